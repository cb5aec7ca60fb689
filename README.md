# Europa-TAG

Europa-TAG is the sectored DRAM-cache tag and miss-queue slice of a server processor. It holds
the tags of 8 MB of the in-package DRAM cache as 2,048 sets of four sectored ways in 16 SRAM
macros, answers hits from the mesh stop within 7 cycles, and turns misses into commands to the
DRAM-cache controller and the memory controller through two miss queues and a shared victim
engine. It is one flat block, `europa_tag`, in ASAP7 at 900 MHz.

![routed europa_tag](runs/routed.png)

## Release 1.2

Release 1.2 is release 1.1's layout with one change made in metal on its spare cells. It is the
content of commit `b0594a5`. Its sign-off is run 10: `make -j 6 signoff THREADS=8
SIGNOFF_JOBS=12` on a clean checkout of `80d2cdb`. Run 11 repeated it on a clean checkout of
`194c02c`, with an empty build folder on a newly installed machine and no stop, in 52 minutes:
SIGNOFF PASS with 29 passed, every recorded figure, the ECO report, the slack table and every
project check as in run 10. The table below cites run 11.

- The run rebuilt release 1.1 from the checkout, and its final DEF came out byte for byte the
  same as run 09's.
- It applied the ECO, and the sign-off command gave SIGNOFF PASS on
  `signoff/europa_tag_fill_order.toml` (29 passed). The frozen check's `base_layers`, `pins`,
  `pin_order`, `outline`, `clock_tree` and `placement` items show 0 changes each.
- The hand-off views were read back against it, and every project check passed on the ECO layout
  but one self-test. That self-test (the port slack on a missing SPEF) expected release 1.1's
  checks folder in its message. `b0594a5` fixes the expected message, and run 10's build ran the
  self-test again and it passed.
- From `80d2cdb` to `b0594a5` only documents, the CI sequence, release 1.1's open rows and that
  expected message changed. Later commits change only documents, run records and release 1.1's
  open rows.

The erratum of release 1.1 that it fixes: the Europa-TAG interface (section Commands) says that
a fill or drain read goes out only when no demand command generated earlier is still waiting.
Release 1.1 chose the next DRAM-cache command from the registered demand-FIFO count. So in the
cycle in which a hit's demand command entered the empty FIFO, a ready fill or drain read could
load into `dc_cmd` ahead of it. The bench's new order check fails release 1.1 in 9 of its 12 runs,
for example:

    ERROR cycle 1080: fill tag 5 (bank 0 set 523 way 1 sector 0) offered at cycle 1080 and accepted
    while the demand command of ID 38 (bank 0 set 1020 way 0 sector 0), whose response was offered
    at cycle 1080, was unsent

The fix:

- **RTL.** `eco/fill_order/tag_cmd.patch`, applied to a copy of `rtl/` under `build/` (`make
  eco-rtl`). In a cycle in which a demand enters the empty FIFO, no fill or drain read is taken
  and the command register loads nothing valid. `rtl/` stays release 1.1's base-layer RTL. Hit
  latency (7 cycles) and throughput (1000 lookups per kcycle) are unchanged.
- **Netlist.** Four gates made of free spares, chosen by query as the nearest of their kind:
  - `spare_14_nor2_1`, 9.5 um from its logic;
  - `spare_11_nor2_1`, 15.0 um;
  - `spare_11_inv_1`, 7.4 um;
  - `spare_14_mux_0`, 19.8 um.

  Four pins move to them and 13 nets are routed again. No cell is added, moved or resized.
  `scripts/eco_points.py` finds the points in the routed netlist by register names and net
  functions, and `flow/eco_metal.tcl` wires and routes them. The plan ("Fill-order ECO") gives
  the patch and the netlist change.
- **Timing.** Setup is +140.7 ps at SS and hold +11.1 ps at FF in func and mbist, and setup is
  +489.7 ps in shift. The paths through the moved pins have +144.6 ps of setup and +44.9 ps of
  hold.
- **Interface.** It now also states who gets the last free victim slot when both banks need it
  in one cycle: bank 0. That is release 1.1's behaviour, written down, with no logic change.
- **Neighbours.** They see no pin change and one ordering fix on `dc` (integration notes,
  "Release 1.2").

How each layout is built:

- **Release 1.2.** `make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12` does it all: release 1.1's
  layout, the ECO (`make fill-order-final` into `build/fill_order/final/`), the sign-off of
  `signoff/europa_tag_fill_order.toml` with `--record`, the views in `build/fill_order/views/`
  with their read-backs, and every project check on the ECO layout (`make fill-order-checks`).
- **Release 1.1.** `make signoff-1.1 THREADS=8 SIGNOFF_JOBS=12` rebuilds and signs it off
  (`make gds` alone builds its layout into `build/flow/`). Its sign-off compares with run 09's
  figures in `runs/signoff.csv` and does not write them again.

With the new order check in the bench, release 1.1's own configuration fails by design. Its open
rows in `signoff/pending` give the reason for each check that fails: the bench, and the checks
that run the bench or read its figures. Those are gate simulation, coverage, mutants, power, IR
drop, the goals and the record.

A whole sign-off of release 1.1's configuration was run on its layout (run 09's build) after
release 1.2's run. It gave 22 passed and 7 open (bench, coverage, mutants, gatesim, power, ir,
record), and it failed on goals. The goals check could not read the throughput and hit-latency
figures from runs that now stop early. A row for goals was then added. One cause thus fails
eight checks. On run 11's build, `make signoff-1.1` at `df92752` passed every project check on
release 1.1's layout, but its sign-off wrote the figures with `--record`, so the record check
passed and the sign-off failed on that row alone. From `6d92336` the target compares with run
09's figures instead. The whole sign-off command on that build then gave SIGNOFF OPEN: 22
passed, open exactly bench, coverage, mutants, gatesim, power, ir, goals and record, exit 0
(run 11's record). The record check's other 14 figures, setup, hold, cells, area and wire among
them, lie within 2% of run 09's.

The record of run 10, with the table against run 09, the spares and the picture of them, is
[runs/10_release_1_2.rst](runs/10_release_1_2.rst); run 11's, with the hashes of both final
DEFs, is [runs/11_release_1_2_repeat.rst](runs/11_release_1_2_repeat.rst).

![spares used by the fill-order ECO](runs/eco_spares.png)

## Release 1.1

Release 1.1 is the content of commit `cb925b6`. `make signoff` on a clean checkout of it (run 09)
rebuilt the block to GDS, and the sign-off command gave SIGNOFF PASS, its frozen check included.
Every hand-off view was read back against it, and the project's own checks passed on the routed
block: clock, floorplan, Vt, pin order, spare cells, scan shift, BIST, equivalence, hold cells,
port slack and four-state. Later commits change only the README, the plan, the integration notes
and the run records, which no build step or check reads. The RTL is still frozen at commit
`950126e` and the outline with it.

What changed from release 1.0:

- The pin order is new. The floorplan script places every port by name: each interface is one
  group, each bus runs in ascending bit order with its valid and ready beside it, and each group
  faces the logic that it serves. The mesh stop, the DRAM-cache controller and the memory
  controller must mirror the order given in the integration notes, which replaces release 1.0's.
  `make pin-order-check` fails on a bus out of bit order and on interleaved groups.
- The block carries 560 spare cells for metal-only changes, in 35 locked clusters on a 24 um
  grid, each with NAND2, NOR2, inverters, buffers, AOI22, OAI22, AO22 (as the mux) and scan flops,
  all inputs tied. `make spares-check` counts them in the routed DEF.
- A hold ECO stage (`make eco`) follows routing. It repairs hold on the parasitics that sign-off
  extracts, places the new cells without moving any other and routes them incrementally.
  Sign-off's `[frozen]` check proves that it changed only what an ECO may (38 cells added, 10
  resized, none moved, 88 nets rerouted). Hold at sign-off rose from +7.9 to +11.1 ps.
- The macro clock tree now leads the macros' input flops by as much as the 80 ps skew limit
  allows, keeping 8 ps for the routed tree, in place of a fixed 30 ps lead. The hold cells fell
  from 619 to 367.

Run 09's record, with the port slack of each interface before and after the pin plan, is
[runs/09_release_1_1.rst](runs/09_release_1_1.rst). Release 1.0 (commit `1c53957`, run 08) is
described in [runs/08_release.rst](runs/08_release.rst).

What stays open is listed under "Known limits". The figures below name the commit and the run
that produced them, and the run records are in [runs/](runs/README.rst).

Every view of release 1.1 is built by `make signoff-1.1` (or `make gds`, then `signoff run
signoff/europa_tag.toml`, then `make views`) into `build/flow/views/`: the GDS, the
abstract LEF, Liberty at SS, FF and TT, the routed netlist, the SPEF, and the SDC of the modes `func`, `mbist` and `shift` at
SS and FF, with a `MANIFEST`. The integration notes ([doc/integration.rst](doc/integration.rst))
give the pin order, supplies, clocks, port budgets, resets, BIST and scan. The interface
([doc/interface.rst](doc/interface.rst)) gives the register map with each `MBIST_FAIL` bit's
macro.

## Targets and results

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty, every mode | slack >= 0 at 1.111 ns | +140.7 ps (func, mbist), +489.7 ps (shift) | `194c02c`, run 11 (sign-off) |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0, repaired to 10 ps | +11.1 ps in every mode | `194c02c`, run 11 (sign-off) |
| uncontended hit latency | <= 7 cycles | 7 (also with the miss queue full) | `194c02c`, run 11 (bench) |
| sustained address-interleaved hits | >= 666 lookups per kcycle | 1000 | `194c02c`, run 11 (bench) |
| single-bit tag errors | none reaches a response | none in `test=ecc` (every bit of a set) | `194c02c`, run 11 (bench) |
| March C- on all 16 macros | <= 12,000 cycles | 2,564 on the RTL and on the routed netlist | `194c02c`, run 11 (bench, `make fill-order-bist`) |
| BIST simulation of the routed netlist | passes | pass, fail mask 0, a read and a hit served after BIST mode | `194c02c`, run 11 (`make fill-order-bist`) |
| clock insertion delay, every flop and macro clock pin | <= 350 ps | 263.9 ps SS, 178.9 ps FF | `194c02c`, run 11 (`make fill-order-clock`) |
| clock skew, flops and macro pins | <= 80 ps | 70.5 ps SS, 50.3 ps FF (macros 31 to 40 ps ahead of their input flops at FF by design) | `194c02c`, run 11 (`make fill-order-clock`) |
| SLVT share | <= 28% of cells | 2.9% of the logic cells | `194c02c`, run 11 (`make fill-order-floorplan`) |
| outline | 1.4:1, long edges north and south, 53% start | 248.400 x 177.390 um (1.400), 44,063.7 um2, 53.0%, frozen with the RTL | `194c02c`, run 11 (`make fill-order-floorplan`, sign-off goal) |
| pin edges and order | mesh north; dc, mc south; AXI, BIST, scan west; one group per interface, buses in bit order | as specified; the order in the integration notes is generated from the layout | `194c02c`, run 11 (`make fill-order-floorplan`) |
| layers | signals M1 to M7, power M8 and M9 | as specified, no routing fault | `194c02c`, run 11 (sign-off routing) |
| static IR drop | <= 3% per rail, 3 mW per macro | 2.15% VSS, 1.25% VDD (estimate: typical-only macro views) | `194c02c`, run 11 (sign-off ir) |
| size | about 50,000 cells | 47,036 routed with 560 spare cells, 4 of them wired by the ECO (41,659 after synthesis, 367 hold cells), miss-queue depth 12 | `194c02c`, run 11 |
| scan | 24 chains within 10 flops, ordered by placement | 24 chains of 381 to 382 flops, ordered again by clock leaf after the tree, one lockup latch; `scan_en` through 366 buffers | `194c02c`, run 11 (`make fill-order-floorplan`) |
| scan shift at 100 MHz, routed netlist | every chain's length and inversion | all 24 as stitched, 9,158 flops | `194c02c`, run 11 (`make fill-order-scan`) |
| equivalence of the routed netlist | proved | equivalent to the patched RTL (scan enable held at 0); sign-off equiv against the ECO synthesis | `194c02c`, run 11 (`make fill-order-equivalence`, sign-off equiv) |
| hand-off views | read back | LEF, Liberty at SS and FF, each mode's SDC (slack equal to sign-off's within 1 ps) and GDS read back; each read-back fails on a damaged view | `194c02c`, run 11 (`make fill-order-views`) |
| coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | `194c02c`, run 11 (sign-off coverage) |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30; control 20 of 20 | `194c02c`, run 11 (sign-off mutants) |
| DRC and LVS | no class of error beyond a stock block's | pass (macros as black boxes, no fakeram GDS in the kit) | `194c02c`, run 11 (sign-off decks) |
| spare cells | about 1% of the cells, a fixed mix in clusters over the logic, inputs tied | 560 (1.2%) in 35 clusters on a 24 um grid, all locked; 556 tied, the 4 that the ECO lists wired | `194c02c`, run 11 (`make fill-order-spares`) |
| hold ECO | on sign-off's extraction, changing only what an ECO may | 38 cells added, 10 resized, none moved, 88 nets rerouted; logic, clock tree, pins, pin order, outline and placement unchanged | `cb925b6`, run 09 (sign-off frozen) |
| command order on `dc` (interface, Commands) | no fill or drain read ahead of a waiting demand command, one generated in the same cycle included | met by release 1.2 in all 12 bench runs, on the RTL and on the synthesized and final netlists; release 1.1 misses it in 9 of 12 | `194c02c`, run 11 (sign-off bench, gatesim); release 1.1's 9 of 12: `80d2cdb`, run 10's record (release 1.1's bench) |
| metal-only ECO | base layers, pins, pin order, outline, clock tree and placement of release 1.1 unchanged | 0 changes each; 0 cells added, removed, resized or moved, 13 nets rerouted, 4 spares wired | `194c02c`, run 11 (sign-off frozen) |

## Known limits

- The macros have typical-only timing and power views, so the slack through them, the power
  (100.4 mW) and the IR drop (2.15%) are estimates.
- The hold ECO repairs to 11 ps on sign-off's extraction, 1 ps over the flow's 10 ps margin,
  because on the same SPEF the router's timer reads the macro clock up to 0.7 ps earlier than
  sign-off's timer does. The offset was measured on release 1.0's layout only, and a layout with
  a larger offset could sign off a little under 10 ps.
- 367 hold cells remain (runs 09 and 10): 157 on scan paths where the routed clock reverses the order that
  the tree-stage estimate gave, 81 between functional flops on different leaves, 66 into macro
  inputs and 63 from inputs with a minimum delay of 0. The scan class was not analysed further.
- The macro lead now takes the skew at SS to 70.5 ps, 9.5 ps under the 80 ps limit, against
  67.3 ps in release 1.0.
- The pin plan moved the worst setup slack by up to 40 ps between variants that differ only in
  pin pitch, with the worst paths inside the banks, so the setup margin is sensitive to
  placement. Run 09's +140.7 ps is one such draw.
- Each spare cluster's TIELO drives 25 inputs and its TIEHI 8, and the placement repair warns
  that it leaves them so, since they are dont_touch.
- The GDS holds the macros as empty cells by name, because the kit ships no layout for them; the
  chip's GDS merge must supply it.
- The Liberty views time the functional mode only; the test modes are timed at the chip level
  from the block's SDC, netlist and SPEF.
- Ordering the chains by clock leaf doubled the scan wire (27.1 mm of hops between flops in run 08
  against 12.0 mm in run 06).
- Release 1.2's equivalence reference (`files.synth`) is an ECO synthesis: release 1.1's
  synthesized netlist with the same four gates. Sign-off's equivalence check could not decide a
  synthesis of the patched RTL from scratch: it left 397 registers of the ECC logic undecided at
  its time limit, and 394 with the operators built as release 1.1's. The ECO synthesis is tied
  to the patched RTL three ways:
  - a random comparison with the synthesis from scratch, at 9,345 ends;
  - sign-off's `rtl` check, in which 452 of 29,387 points rest on random runs;
  - `make fill-order-equivalence`, a full proof of the routed netlist.
- Release 1.1's configuration now fails by design. The bench's order check fails 9 of 12 runs, and
  gate simulation, coverage, mutants, power, IR drop and the record fail with it, since they run
  the bench or compare its figures. The open rows in `signoff/pending` name that one cause for
  each.
- No mutant of the draw falls on the patch's line. Taking the line out gives release 1.1's RTL,
  which 9 bench runs catch.
- The order check assumes that a response never reaches the mesh before its demand command has
  been generated, as the interface's one-lookup rule gives. A design that generated the demand a
  cycle after the response would read as failing.
- The directed case for the last free victim slot holds in `test=queues` only; random runs never
  fill all four slots.
- Run 10's make was stopped once during the ECO's timing sessions, which ran one at a time, and
  resumed with `-j 6` in the same build folder. Nothing built before the stop was made again.
  Run 11 ran through without a stop and gave the same figures.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, in order: `signoff run signoff/europa_tag.toml --only lock,design,bench` (release 1.1,
whose bench fails on its open row) beside the same groups of the fill-order ECO's configuration
on the patched RTL (`make eco-bench`), then the mutants and coverage checks on the ECO's
configuration; the flow through placement (`make ci-flow place`), which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply; the equivalence proof of the placed, scan-stitched netlist against the RTL; `signoff run
--early` on the placed DEF; the floorplan, spare-cell, scan and Vt checks; the four-state reset
simulation; the scan shift and BIST simulations of the placed netlist; the check of the generated
pin order against the layout; and the reference model's tests. Each of the project's checks also
runs on a bad input that must fail.

`make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12` is the sign-off of release 1.2, outside CI (runs 10 and 11).
`-j 6` lets the timing sessions of the ECO, the views and the port slack run side by side; the
layout depends on THREADS alone. It builds
release 1.1's layout from the checkout to GDS, applies the fill-order ECO to the layout with its
equivalence reference and timing before and after (`make fill-order-final`), runs the whole sign-off command
on `signoff/europa_tag_fill_order.toml` with `--record`, writes the ECO layout's hand-off views
into `build/fill_order/views/` and reads them back (`make fill-order-views`), and then runs every
project check on the ECO layout (`make fill-order-checks`). These are the checks that release 1.1's
sign-off runs, with three differences. The spare-cell, floorplan, clock, Vt and scan checks read
the ECO's list of used spares (`build/fill_order/final/spares_used.txt`), the equivalence proof
and the four-state simulation take the patched RTL, and the floorplan, pin report and scan stitch
record stay release 1.1's, since the ECO changes wiring only. Every part runs even when an
earlier one fails, and the target fails if any did.

`make signoff-1.1 THREADS=8 SIGNOFF_JOBS=12` is release 1.1's sign-off, as run 09 ran it
(80 minutes). It builds every stage from the checkout to GDS, runs the whole sign-off command
(without `--record` since release 1.2: release 1.1's recorded figures stay run 09's), writes the hand-off views and reads them back against its results (each read-back also on a
damaged view, `make views-selftest`), and then runs the clock check
(insertion delay and skew to every flop and macro clock pin, one session a corner), the
floorplan, pin-order, spare-cell, scan and Vt checks, the scan shift and BIST simulations of the
routed netlist, the equivalence proof of the routed netlist, the hold cells by class, the worst
port slack of each interface in every mode (`make port-slack`), the four-state simulation and the
excerpt of the worst paths with their class. The layout repeats exactly at a
given thread count, and runs 06 to 09 used 8.

Other targets: `make synth floorplan gplace place picture cts groute route eco final gds
routed-picture` (one database a stage under `build/flow/`, redone when the content of its inputs
changes), `make views` (GDS, abstract LEF, Liberty at SS, FF and TT, netlist, SPEF and the SDC
of each mode at SS and FF, in `build/flow/views/`, each read back; it needs the sign-off
command's output), `make pin-order` (rewrites the generated tables in `doc/generated/`),
`make model` (the Murphi protocol models, outside CI), `make checks-selftest`, and each check on
the ECO layout alone (`make fill-order-clock`, `fill-order-floorplan`, `fill-order-spares`,
`fill-order-scan`, `fill-order-bist`, `fill-order-equivalence`, `fill-order-hold-cells`,
`fill-order-port-slack`, `fill-order-xcheck`, `fill-order-worst-paths`).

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
