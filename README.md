# Europa-TAG

Europa-TAG is the sectored DRAM-cache tag and miss-queue slice of a server processor. It holds
the tags of 8 MB of the in-package DRAM cache as 2,048 sets of four sectored ways in 16 SRAM
macros, answers hits from the mesh stop within 7 cycles, and turns misses into commands to the
DRAM-cache controller and the memory controller through two miss queues and a shared victim
engine. It is one flat block, `europa_tag`, in ASAP7 at 900 MHz.

![routed europa_tag](runs/routed.png)

## Release 1.0

Release 1.0 is the content of commit `1c53957`. `make signoff` on a clean checkout of it (run 08)
rebuilt the block to GDS, and the sign-off command gave SIGNOFF PASS. Every hand-off view was
read back against it, and the project's own clock, floorplan, Vt, pin-order, scan shift, BIST,
equivalence, hold-cell and four-state checks passed on the routed block. The commits after it up
to `8b1b2ce` change only the README, the plan, the integration notes and the run records, which
no build step or check reads. The RTL is frozen at commit `950126e` and the outline with it, and
an RTL change now needs a reason from a report, a review or a failing test.

Release 1.0 closes these points:

- The outline is held at the frozen 248.400 x 177.390 um by the floorplan script, its check and
  the sign-off limits.
- The scan chains are ordered again by clock leaf after the tree, and the clock stage mends only
  the hold ends that miss the margin. Together these took the hold cells from 3,763 to 619.
- The worst paths of each mode are on record with their class, in
  [runs/08_release.rst](runs/08_release.rst).
- The bench's directed queue cases no longer depend on the allocation order.
- The pin order and the BIST fail-bit map are generated from the layout and checked against it.
- `make views` reads every view back.

What stays open is listed under "Known limits". The figures below name the commit and the run
that produced them, and the run records are in [runs/](runs/README.rst).

Every view is built by `make signoff` (or `make gds`, then `signoff run signoff/europa_tag.toml
--record`, then `make views`) into `build/flow/views/`: the GDS, the abstract LEF, Liberty at SS,
FF and TT, the routed netlist, the SPEF, and the SDC of the modes `func`, `mbist` and `shift` at
SS and FF, with a `MANIFEST`. The integration notes ([doc/integration.rst](doc/integration.rst))
give the pin order, supplies, clocks, port budgets, resets, BIST and scan. The interface
([doc/interface.rst](doc/interface.rst)) gives the register map with each `MBIST_FAIL` bit's
macro.

## Targets and results

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty, every mode | slack >= 0 at 1.111 ns | +120.2 ps | `1c53957`, run 08 (sign-off) |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0 | +7.9 ps (shift mode too) | `1c53957`, run 08 (sign-off) |
| uncontended hit latency | <= 7 cycles | 7 (also with the miss queue full) | `1c53957`, run 08 (bench) |
| sustained address-interleaved hits | >= 666 lookups per kcycle | 1000 | `1c53957`, run 08 (bench) |
| single-bit tag errors | none reaches a response | none in `test=ecc` (every bit of a set) | `1c53957`, run 08 (bench) |
| March C- on all 16 macros | <= 12,000 cycles | 2,564 on the RTL and on the routed netlist | `1c53957`, run 08 (bench, `make bist-sim`) |
| BIST simulation of the routed netlist | passes | pass, fail mask 0, a read and a hit served after BIST mode | `1c53957`, run 08 (`make bist-sim`) |
| clock insertion delay, every flop and macro clock pin | <= 350 ps | 254.2 ps SS, 174.6 ps FF | `1c53957`, run 08 (`make clock-check`) |
| clock skew, flops and macro pins | <= 80 ps | 67.3 ps SS, 49.7 ps FF (macros about 30 ps early by design) | `1c53957`, run 08 (`make clock-check`) |
| SLVT share | <= 28% of cells | 2.7% | `1c53957`, run 08 (`make vt-check`) |
| outline | 1.4:1, long edges north and south, 53% start | 248.400 x 177.390 um (1.400), 44,063.7 um2, 53.0%, frozen with the RTL | `1c53957`, run 08 (`make floorplan-check`, sign-off goal) |
| pin edges | mesh north; dc, mc south; AXI, BIST, scan west | as specified; the pin order in the integration notes is generated from the layout | `1c53957`, run 08 (`make floorplan-check pin-order-check`) |
| layers | signals M1 to M7, power M8 and M9 | as specified, no routing fault | `1c53957`, run 08 (sign-off routing) |
| static IR drop | <= 3% per rail, 3 mW per macro | 2.15% VSS, 1.25% VDD (estimate: typical-only macro views) | `1c53957`, run 08 (sign-off ir) |
| size | about 50,000 cells | 47,251 routed (41,659 after synthesis, 619 of them hold cells), miss-queue depth 12 | `1c53957`, run 08 |
| scan | 24 chains within 10 flops, ordered by placement | 24 chains of 381 to 382 flops, ordered again by clock leaf after the tree, one lockup latch; `scan_en` through 426 buffers | `1c53957`, run 08 (`make floorplan-check`) |
| scan shift at 100 MHz, routed netlist | every chain's length and inversion | all 24 as stitched, 9,158 flops | `1c53957`, run 08 (`make scan-sim`) |
| equivalence of the routed netlist | proved | equivalent (scan enable held at 0) | `1c53957`, run 08 (`make equivalence-routed`) |
| hand-off views | read back | LEF, Liberty at SS and FF, each mode's SDC (slack equal to sign-off's within 1 ps) and GDS read back; each read-back fails on a damaged view | `1c53957`, run 08 (`make views views-selftest`) |
| coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | `1c53957`, run 08 (sign-off coverage) |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30; control 20 of 20 | `1c53957`, run 08 (sign-off mutants) |
| DRC and LVS | no class of error beyond a stock block's | pass (macros as black boxes, no fakeram GDS in the kit) | `1c53957`, run 08 (sign-off decks) |

## Known limits

- The macros have typical-only timing and power views, so the slack through them, the power
  (100.61 mW) and the IR drop (2.15%) are estimates.
- Release 1.0 signs off with hold at +7.9 ps, below the 10 ps to which the flow repairs it,
  because the routing stages repair on the router's extraction, which gave 7% more wire
  capacitance than sign-off's on run 06's layout. The `eco` stage after routing now repairs on
  sign-off's extraction. On release 1.0's layout it took sign-off's hold to +10.7 ps in every
  mode with setup unchanged, as measured by sign-off's slack, electrical, frozen, placement and
  routing checks (see "Hold ECO" in the plan). No whole sign-off has run with it yet.
- 619 hold cells remain (run 08): 266 into macro inputs, 171 of them on the two macros whose clock
  leads their input flops least, since a larger lead would break the 80 ps skew limit; 171
  between functional flops on different leaves, most on the write-back history shift; 125 on
  scan paths where the routed clock reverses the order that the tree-stage estimate gave; 57
  from inputs with a minimum delay of 0.
- The GDS holds the macros as empty cells by name, because the kit ships no layout for them; the
  chip's GDS merge must supply it.
- The Liberty views time the functional mode only; the test modes are timed at the chip level
  from the block's SDC, netlist and SPEF.
- The pin placer orders pins freely within each edge's stretch, so bus bits are not in bit
  order. The generated table in the integration notes gives every pin's place.
- Ordering the chains by clock leaf doubled the scan wire (27.1 mm of hops between flops against
  12.0 mm in run 06), and the routed wire grew by 2.6% (482.7 to 495.2 mm).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, in order: `signoff run signoff/europa_tag.toml --only lock,design,bench`, then the
mutants and coverage checks; the flow through placement (`make ci-flow place`), which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply; the equivalence proof of the placed, scan-stitched netlist against the RTL; `signoff run
--early` on the placed DEF; the floorplan, spare-cell, scan and Vt checks; the four-state reset
simulation; the scan shift and BIST simulations of the placed netlist; the check of the generated
pin order against the layout; and the reference model's tests. Each of the project's checks also
runs on a bad input that must fail.

`make signoff THREADS=8 SIGNOFF_JOBS=12` is the sign-off, outside CI (47 minutes in run 08).
It builds every stage from the checkout to GDS, runs the whole sign-off command with `--record`,
writes the hand-off views and reads them back against its results (each read-back also on a
damaged view, `make views-selftest`), and then runs the clock check
(insertion delay and skew to every flop and macro clock pin, one session a corner), the
floorplan, pin-order, spare-cell, scan and Vt checks, the scan shift and BIST simulations of the
routed netlist, the equivalence proof of the routed netlist, the hold cells by class, the four-state
simulation and the excerpt of the worst paths with their class. The layout repeats exactly at a
given thread count, and runs 06 to 08 used 8.

Other targets: `make synth floorplan gplace place picture cts groute route eco final gds
routed-picture` (one database a stage under `build/flow/`, redone when the content of its inputs
changes), `make views` (GDS, abstract LEF, Liberty at SS, FF and TT, netlist, SPEF and the SDC
of each mode at SS and FF, in `build/flow/views/`, each read back; it needs the sign-off
command's output), `make pin-order` (rewrites the generated tables in `doc/generated/`),
`make model` (the Murphi protocol models, outside CI) and `make checks-selftest`.

Tools that the project needs: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
Yosys, OpenROAD, KLayout, ImageMagick, Python 3 with pytest, and rumur for the protocol models. `build/` may be a
link to a cache folder; CI starts from an empty one.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification with floorplan and clocking), the interface specification with the register map, integration notes, the design review, the protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, macro models, the four-state test, and the scan shift and BIST benches of the netlist |
| `model/` | the Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift`, and the flow's SDC |
| `flow/` | the layout stages in OpenROAD's commands |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
