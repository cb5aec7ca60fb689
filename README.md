# Europa-TAG

Europa-TAG is the sectored DRAM-cache tag and miss-queue slice of a server processor. It holds
the tags of 8 MB of the in-package DRAM cache as 2,048 sets of four sectored ways in 16 SRAM
macros, answers hits from the mesh stop within 7 cycles, and turns misses into commands to the
DRAM-cache controller and the memory controller through two miss queues and a shared victim
engine. It is one flat block, `europa_tag`, in ASAP7 at 900 MHz.

![routed europa_tag](runs/routed.png)

It is **not signed off**. The layout has been taken through routing and GDS and through a whole
run of the sign-off command (run 05, SIGNOFF PASS), but the project's own scan shift
simulation and the BIST simulation of the routed netlist are not written yet, and RTL freeze has
not been declared. `signoff/pending` lists what is open. The figures below name
the commit and the run that produced them; run records are in [runs/](runs/README.rst).

## Targets and results

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty, every mode | slack >= 0 at 1.111 ns | +95.8 ps | `2eb378a`, run 05 (sign-off) |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | +2.9 ps (shift mode too) | `2eb378a`, run 05 (sign-off) |
| uncontended hit latency | <= 7 cycles | 7 (also with the miss queue full) | `950126e`, run 05 (bench) |
| sustained address-interleaved hits | >= 666 lookups per kcycle | 1000 | `950126e`, run 05 (bench) |
| single-bit tag errors | none reaches a response | none in `test=ecc` (every bit of a set) | `950126e`, run 05 (bench) |
| March C- on all 16 macros | <= 12,000 cycles | 2,564 | `950126e`, run 05 (bench) |
| clock insertion delay, every flop and macro clock pin | <= 350 ps | 254.0 ps SS, 173.2 ps FF | `2eb378a`, run 05 (`make clock-check`) |
| clock skew, flops and macro pins | <= 80 ps | 67.1 ps SS, 48.2 ps FF (macros 30 ps early by design) | `2eb378a`, run 05 (`make clock-check`) |
| SLVT share | <= 28% of cells | 2.6% | `2eb378a`, run 05 (`scripts/check_vt.py`) |
| outline | 1.4:1, long edges north and south, 53% start | 248.40 x 177.39 um (1.400), 53.0% | `2eb378a`, run 05 (`make floorplan-check`) |
| pin edges | mesh north; dc, mc south; AXI, BIST, scan west | as specified | `2eb378a`, run 05 (`make floorplan-check`) |
| layers | signals M1 to M7, power M8 and M9 | as specified, no routing fault | `2eb378a`, run 05 (sign-off routing) |
| static IR drop | <= 3% per rail, 3 mW per macro | 2.15% VSS, 1.25% VDD (estimate: typical-only macro views) | `2eb378a`, run 05 (sign-off ir) |
| size | about 50,000 cells | 49,313 routed (41,659 after synthesis), miss-queue depth 12 | `2eb378a`, run 05 |
| scan | 24 chains within 10 flops | 24 chains of 381 to 382 flops, one lockup latch | `2eb378a`, run 05 (`make floorplan-check`) |
| coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | `950126e`, run 05 (sign-off coverage) |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30; control 20 of 20 | `950126e`, run 05 (sign-off mutants) |
| DRC and LVS | no class of error beyond a stock block's | pass (macros as black boxes, no fakeram GDS in the kit) | `2eb378a`, run 05 (sign-off decks) |


## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, in order: `signoff run signoff/europa_tag.toml --only lock,design,bench`, then the
mutants and coverage checks; the flow through placement (`make ci-flow place`), which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply; the equivalence proof of the placed, scan-stitched netlist against the RTL; `signoff run
--early` on the placed DEF; the floorplan, scan and Vt checks (each also run on a bad input that
must fail); the four-state reset simulation; and the reference model's tests.

Other targets: `make synth floorplan gplace place picture` (one database a stage under
`build/flow/`, redone when the content of its inputs changes), `make model` (the Murphi protocol
models, outside CI), `make checks-selftest`.

Tools that the project needs: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
Yosys, OpenROAD, Python 3.11 with pytest, and rumur for the protocol models. `build/` may be a
link to a cache folder; CI starts from an empty one.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification with floorplan and clocking), the interface specification with the register map, integration notes, the design review, the protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, macro models and the four-state test |
| `model/` | the Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift`, and the flow's SDC |
| `flow/` | the layout stages in OpenROAD's commands |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
