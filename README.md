# Europa-TAG

Europa-TAG is the sectored DRAM-cache tag and miss-queue slice of a server processor. It holds
the tags of 8 MB of the in-package DRAM cache as 2,048 sets of four sectored ways in 16 SRAM
macros, answers hits from the mesh stop within 7 cycles, and turns misses into commands to the
DRAM-cache controller and the memory controller through two miss queues and a shared victim
engine. It is one flat block, `europa_tag`, in ASAP7, in two speed grades on the same outline and
pins: 900 MHz (release 1.2) and 1.0 GHz (release 1.3), and a low-power variant of the 1.0 GHz
grade that clocks each macro only in the cycles that access it (release 1.4).

![routed europa_tag](runs/routed.png)

The 1.0 GHz grade's layout is [runs/routed_1g.png](runs/routed_1g.png), and its low-power
variant's [runs/routed_1g_lp.png](runs/routed_1g_lp.png).

## Targets and results

Each figure names the commit and run that produced it and, in parentheses, the check (records in
[runs/](runs/README.rst)). Slack through the macros and the IR drop are estimates (Known limits).

| target | specification | 900 MHz grade (release 1.2) | 1.0 GHz grade (release 1.3) | 1.0 GHz low-power variant (release 1.4) |
| --- | --- | --- | --- | --- |
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty, every mode | slack >= 0 at 1.111 ns (1.000 ns at 1.0 GHz) | +140.7 ps (func, mbist), +489.7 ps (shift)<br>`194c02c`, run 11 (sign-off) | +55.3 ps (func, mbist), +367.7 ps (shift)<br>`120826f`, run 13 (sign-off) | +56.0 ps (func, mbist), +375.4 ps (shift)<br>`a9ff14c`, run 14 (sign-off) |
| hold at FF, 8 ps uncertainty, every mode | slack >= 0, repaired to 10 ps | +11.1 ps in every mode<br>`194c02c`, run 11 (sign-off) | +11.1 ps in every mode<br>`120826f`, run 13 (sign-off) | +10.4 ps in every mode<br>`a9ff14c`, run 14 (sign-off) |
| port budgets | 445 ps on `mesh_*`, 555 ps on `dc_*` and `mc_*`, 1,110 ps on `s_axi_*`, the neighbours' figures in both grades | worst +142.7 ps (`dc_cmd_ready`), every interface in [run 12's record](runs/12_grade_1g.rst)<br>`980eb36`, run 13 (`make fill-order-port-slack`) | worst +55.3 ps (`mesh_rsp_ready`, 555 ps inside the block), every interface in [run 12's record](runs/12_grade_1g.rst)<br>`120826f`, run 13 (`make 1g-checks`) | every interface met, worst +56.0 ps (`mesh_rsp_ready`)<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| uncontended hit latency | <= 7 cycles | 7 (also with the miss queue full)<br>`194c02c`, run 11 (bench) | 7<br>`120826f`, run 13 (bench) | 7<br>`a9ff14c`, run 14 (bench) |
| sustained address-interleaved hits | >= 666 lookups per kcycle | 1000<br>`194c02c`, run 11 (bench) | 1000<br>`120826f`, run 13 (bench) | 1000<br>`a9ff14c`, run 14 (bench) |
| single-bit tag errors | none reaches a response | none in `test=ecc` (every bit of a set)<br>`194c02c`, run 11 (bench) | none in `test=ecc` (every bit of a set)<br>`120826f`, run 13 (bench) | none in `test=ecc`<br>`a9ff14c`, run 14 (bench) |
| March C- on all 16 macros | <= 12,000 cycles | 2,564 on the RTL and on the routed netlist<br>`194c02c`, run 11 (bench, `make fill-order-bist`) | 2,564 on the RTL and on the routed netlist at 1.0 ns<br>`120826f`, run 13 (bench, `make 1g-checks`) | 2,564 on the RTL and on the routed netlist at 1.0 ns<br>`a9ff14c`, run 14 (bench, `make 1g-lp-checks`) |
| BIST simulation of the routed netlist | passes | pass, fail mask 0, a read and a hit served after BIST mode<br>`194c02c`, run 11 (`make fill-order-bist`) | pass at 1.0 ns, fail mask 0, a read and a hit served after BIST mode<br>`120826f`, run 13 (`make 1g-checks`) | pass at 1.0 ns, fail mask 0<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| clock insertion delay, every flop and macro clock pin | <= 350 ps | 263.9 ps SS, 178.9 ps FF<br>`194c02c`, run 11 (`make fill-order-clock`) | 259.9 ps SS, 174.8 ps FF<br>`120826f`, run 13 (`make 1g-checks`) | 255.2 ps SS, 172.1 ps FF, through the macro gates<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| clock skew, flops and macro pins | <= 80 ps | 70.5 ps SS, 50.3 ps FF (macros 31 to 40 ps ahead of their input flops at FF by design)<br>`194c02c`, run 11 (`make fill-order-clock`) | 69.4 ps SS, 51.0 ps FF<br>`120826f`, run 13 (`make 1g-checks`) | 68.1 ps SS, 49.9 ps FF, the gated macro pins included; macros 19 to 35 ps ahead of their input flops at FF (mean 30.0, the clock stage's estimate), so 665 macro-input hold cells (Known limits)<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| SLVT share | <= 28% of cells | 2.9% of the logic cells<br>`194c02c`, run 11 (`make fill-order-floorplan`) | 2.9% of the logic cells (1,356 of 46,758); not needed as a lever<br>`120826f`, run 13 (`make 1g-checks`) | 2.9% of the logic cells (1,363 of 46,794)<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| outline | 1.4:1, long edges north and south, 53% start | 248.400 x 177.390 um (1.400), 44,063.7 um2, 53.0%, frozen with the RTL<br>`194c02c`, run 11 (`make fill-order-floorplan`, sign-off goal) | 248.400 x 177.390 um, 44,063.7 um2, the 900 MHz grade's<br>`120826f`, run 13 (sign-off goal, `make 1g-checks`) | the grades' outline, 44,063.7 um2<br>`a9ff14c`, run 14 (sign-off goal, `make 1g-lp-checks`) |
| pin edges and order | mesh north; dc, mc south; AXI, BIST, scan west; one group per interface, buses in bit order | as specified; the order in the integration notes is generated from the layout<br>`194c02c`, run 11 (`make fill-order-floorplan`) | as the 900 MHz grade: every port's layer, shape, position and orientation equal to release 1.2's final DEF<br>`120826f`, run 13 (`make 1g-pin-positions`, `make 1g-checks`) | as the 900 MHz grade: every port equal to release 1.2's final DEF<br>`a9ff14c`, run 14 (`make 1g-lp-pin-positions`) |
| layers | signals M1 to M7, power M8 and M9 | as specified, no routing fault<br>`194c02c`, run 11 (sign-off routing) | as specified, no routing fault<br>`120826f`, run 13 (sign-off routing) | as specified, no routing fault<br>`a9ff14c`, run 14 (sign-off routing) |
| static IR drop | <= 3% per rail, 3 mW per macro (3.34 mW at 1.0 GHz) | 2.15% VSS, 1.25% VDD (estimate: typical-only macro views)<br>`194c02c`, run 11 (sign-off ir) | 2.39% VSS, 1.39% VDD at 3.34 mW a macro (estimate)<br>`120826f`, run 13 (sign-off ir) | 1.48% VSS, 0.95% VDD at 3.34 mW a macro (estimate)<br>`a9ff14c`, run 14 (sign-off ir) |
| power at TT on the workload | recorded (estimate: typical-only macro views) | 100.4 mW, of it 2.18 mW leakage<br>`194c02c`, run 11 (sign-off power); the leakage from run 13's sign-off of the same layout (`980eb36`) | 111.5 mW, of it 2.18 mW leakage<br>`120826f`, run 13 (sign-off power) | **75.0 mW** against the variant's goal of at most 83.6 (estimate); the design's own part 21.6 mW against release 1.3's 58.0; 2.71 macros clocked a cycle instead of 16<br>`a9ff14c`, run 14 (sign-off power and goals, `make power-breakdown`) |
| size | about 50,000 cells | 47,036 routed with 560 spare cells, 4 of them wired by the ECO (41,659 after synthesis, 367 hold cells), miss-queue depth 12<br>`194c02c`, run 11 | 47,318 routed with 560 spare cells (41,944 after synthesis, 381 hold cells)<br>`120826f`, run 13 | 47,354 routed with 560 spare cells (40,960 after synthesis, 961 hold cells)<br>`a9ff14c`, run 14 |
| scan | 24 chains within 10 flops, ordered by placement | 24 chains of 381 to 382 flops, ordered again by clock leaf after the tree, one lockup latch; `scan_en` through 366 buffers<br>`194c02c`, run 11 (`make fill-order-floorplan`) | 24 chains of 381 to 382 flops, one lockup latch; `scan_en` through 448 buffers and inverters<br>`120826f`, run 13 (`make 1g-checks`) | 24 chains of 381 to 382 flops, one lockup latch<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| scan shift at 100 MHz, routed netlist | every chain's length and inversion | all 24 as stitched, 9,158 flops<br>`194c02c`, run 11 (`make fill-order-scan`) | all 24 as stitched, 9,158 flops<br>`120826f`, run 13 (`make 1g-checks`) | all 24 as stitched, 9,158 flops<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| equivalence of the routed netlist | proved | equivalent to the patched RTL (scan enable held at 0); sign-off equiv against the ECO synthesis<br>`194c02c`, run 11 (`make fill-order-equivalence`, sign-off equiv) | equivalent to the grade's RTL (release 1.2's), scan enable held at 0; sign-off equiv against its synthesis<br>`120826f`, run 13 (`make 1g-checks`, sign-off equiv) | equivalent to the variant's RTL (release 1.2's with the two gate patches), scan enable held at 0; sign-off equiv against its synthesis<br>`a9ff14c`, run 14 (`make 1g-lp-checks`, sign-off equiv) |
| hand-off views | read back | LEF, Liberty at SS and FF, each mode's SDC (slack equal to sign-off's within 1 ps) and GDS read back; each read-back fails on a damaged view<br>`194c02c`, run 11 (`make fill-order-views`) | written with the grade's clocks and read back as for release 1.2 (slack equal to sign-off's)<br>`120826f`, run 13 (`make 1g-views`) | written in `build/1g_lp/views/` and read back<br>`a9ff14c`, run 14 (`make 1g-lp-views`) |
| coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches<br>`194c02c`, run 11 (sign-off coverage) | 99.6% of lines, 98.6% of branches<br>`120826f`, run 13 (sign-off coverage) | 99.6% of lines, 98.6% of branches<br>`a9ff14c`, run 14 (sign-off coverage) |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30; control 20 of 20<br>`194c02c`, run 11 (sign-off mutants) | 30 of 30; control 20 of 20<br>`120826f`, run 13 (sign-off mutants) | 30 of 30; control 20 of 20<br>`a9ff14c`, run 14 (sign-off mutants) |
| DRC and LVS | no class of error beyond a stock block's | pass (macros as black boxes, no fakeram GDS in the kit)<br>`194c02c`, run 11 (sign-off decks) | pass (macros as black boxes)<br>`120826f`, run 13 (sign-off decks) | pass (macros as black boxes)<br>`a9ff14c`, run 14 (sign-off decks) |
| spare cells | about 1% of the cells, a fixed mix in clusters over the logic, inputs tied | 560 (1.2%) in 35 clusters on a 24 um grid, all locked; 556 tied, the 4 that the ECO lists wired<br>`194c02c`, run 11 (`make fill-order-spares`) | 560 (1.18%) in 35 clusters on a 24 um grid, all tied<br>`120826f`, run 13 (`make 1g-checks`) | 560 (1.18%) in 35 clusters, all tied<br>`a9ff14c`, run 14 (`make 1g-lp-checks`) |
| hold ECO | on sign-off's extraction, changing only what an ECO may | 38 cells added, 10 resized, none moved, 88 nets rerouted; logic, clock tree, pins, pin order, outline and placement unchanged<br>`cb925b6`, run 09 (sign-off frozen) | 38 cells added, 7 resized, none moved, 84 nets rerouted<br>`120826f`, run 13 (the ECO stage's report) | 93 cells added, 5 resized, none moved, 192 nets rerouted<br>`a9ff14c`, run 14 (the ECO stage's report) |
| command order on `dc` (interface, Commands) | no fill or drain read ahead of a waiting demand command, one generated in the same cycle included | met by release 1.2 in all 12 bench runs, on the RTL and on the synthesized and final netlists<br>`194c02c`, run 11 (sign-off bench, gatesim)<br>release 1.1 misses it in 9 of 12<br>`80d2cdb`, run 10's record (release 1.1's bench) | met in all 12 bench runs, on the RTL and on the synthesized and final netlists<br>`120826f`, run 13 (sign-off bench, gatesim) | met in all 12 bench runs, on the RTL and on the synthesized and final netlists<br>`a9ff14c`, run 14 (sign-off bench, gatesim) |
| metal-only ECO | base layers, pins, pin order, outline, clock tree and placement of release 1.1 unchanged | 0 changes each; 0 cells added, removed, resized or moved, 13 nets rerouted, 4 spares wired<br>`194c02c`, run 11 (sign-off frozen) | not applicable: the grade is built through every stage, with the fill-order change in its RTL | not applicable: built through every stage |
| macro clock activity | each macro clocked only in the cycles that access it (the variant) | not applicable: every macro is clocked in every cycle | not applicable: every macro is clocked in every cycle, on which the activity check fails | 18,658 edges in 6,953 workload cycles on the routed netlist, each macro's edges equal to its accesses<br>`a9ff14c`, run 14 (`make macro-activity`) |

## Releases

Newest first. The [release notes](doc/release_notes.rst) give each release's changes and
sign-off in full.

- **1.4, the 1.0 GHz grade's low-power variant** (`europa_tag_1g_lp`). Release 1.3 with a clock
  gate on each macro, opened by the row's chip enable, and on each demand FIFO entry, built through
  every stage in `build/1g_lp/` on the same outline, pins and macro placement and signed off
  against the grade's limits and a locked goal of at most 83.6 mW (`signoff/europa_tag_1g_lp.toml`).
  In run 14, `make -j 6 signoff-1g-lp` at `a9ff14c` built it from an empty folder and gave
  SIGNOFF PASS with 28 passed at 75.0 mW, against release 1.3's 111.5 mW; the views were read back
  and every project check passed, the check of macro clock activity among them. Run 15 showed
  releases 1.1 to 1.3 unchanged byte for byte by the clock stage's new setting.
  [grades/1g_lp/README.rst](grades/1g_lp/README.rst) says how it is built and
  [run 14's record](runs/14_low_power_1g.rst) compares it with release 1.3.

- **1.3, the 1.0 GHz grade.** Release 1.2's function at a 1.000 ns core clock (`axi_clk` 2.000
  ns) on the same outline, pins and macro placement, built through every stage in `build/1g/`
  with no RTL change and signed off against its own limits (`signoff/europa_tag_1g.toml`).
  Its first build gave SIGNOFF PASS with 28 passed in run 12. In run 13, on a clean checkout of
  `980eb36` with an empty build folder, it was built again byte for byte and gave SIGNOFF PASS with
  29 passed, the record check among them; after two fixes to the make files of the checks, `make
  -j 6 signoff-1g` at `120826f` in the same folder gave SIGNOFF PASS again with every project check
  passing. The table cites that run. Its limits are
  listed below; [grades/1g/README.rst](grades/1g/README.rst) says how it is built and
  [run 12's record](runs/12_grade_1g.rst) compares it with release 1.2.
- **1.2**, the content of `b0594a5`. It closes release 1.1's erratum on the `dc` command order
  with a metal-only ECO on four spare cells, and gave SIGNOFF PASS with 29 passed in run 10
  (`80d2cdb`) and in run 11 (`194c02c`), which the table cites. Its limits are listed below.
- **1.1**, the content of `cb925b6`. It brought the pin order that the neighbours mirror, 560
  spare cells, the hold ECO stage and the macro clock lead, and gave SIGNOFF PASS in run 09. It
  keeps the `dc` erratum, so on run 11's build its configuration gives SIGNOFF OPEN with 22
  passed and the eight open rows below.
- **1.0**, the content of `1c53957`. It gave SIGNOFF PASS with 28 passed in run 08. Release 1.1
  replaces its pin order.

## Open items

`signoff/pending` holds release 1.1's eight open rows (bench, gatesim, coverage, mutants, power,
ir, goals, record). They share one cause. The bench's order check fails 9 of release 1.1's 12
runs, and the other checks run the bench or compare its figures. Releases 1.2 to 1.4 have no
open row.

## Known limits

- The macros have typical-only timing and power views, so the slack through them, the power
  (100.4 mW, runs 09 and 10; 111.5 mW at 1.0 GHz, run 13; 75.0 mW for the variant, run 14) and
  the IR drop (2.15%; 2.39% at 1.0 GHz; 1.48% for the variant) are estimates.
- The variant's saving, 36.5 mW, is nearly all the clock energy of idle macros, which the kit's
  view charges at the full 1.345 pJ an edge. A compiled SRAM draws much less in a clocked cycle
  without access, so on silicon the saving would be smaller (run 14).
- The variant's macros lead their input flops by 19 to 35 ps at FF (mean 30.0 ps, the clock
  stage's estimate), against 31 to 41 ps in release 1.3, and the routed variant carries 665
  macro-input hold cells against 43 (961 hold cells in all against 381). The gates put about
  38 ps between the macro tree and the macro pins, and the tree's root was already at its
  strongest, so the clock stage had no lever left to move the macros earlier; its skew estimate
  was 63.3 ps, under its 72 ps bound. A first build of the same patches, whose FIFO entries
  synthesized differently, led by 38.6 ps with 22 such cells. Taking the variant's macro tree
  from the trunk ahead of the center buffer would let the skew bound set the lead again; it was
  not made in this release, since it changes the clock stage that releases 1.1 to 1.3 run and
  their layouts would have to be rebuilt to show it leaves them unchanged.
- The 1.0 GHz grade's setup margin is 55.3 ps, on the mesh-stop input `mesh_rsp_ready` into the
  ingress FIFO count; the next classes (command FIFO count, correction, forwarding) lie within
  15.2 ps of it. No SLVT beyond the repair's own (2.9%) and no RTL change was used, so both
  levers remain for a faster grade.
- The 1.0 GHz grade's hold cells (381) were classed but, as for release 1.2, the scan class (146)
  was not analysed further.
- The hold ECO repairs to 11 ps, 1 ps over the flow's 10 ps margin, because on the same SPEF the
  router's timer reads the macro clock up to 0.7 ps earlier than sign-off's. That offset was
  measured on release 1.0's layout only, so another layout could sign off a little under 10 ps.
- 367 hold cells remain (runs 09 and 10): 157 on scan paths where the routed clock reverses the
  order that the tree-stage estimate gave, 81 between functional flops on different leaves, 66
  into macro inputs and 63 from inputs with a minimum delay of 0. The scan class was not
  analysed further.
- The macro lead takes the skew at SS to 70.5 ps (run 11), 9.5 ps under the 80 ps limit, against
  67.3 ps in release 1.0 (run 08).
- The pin plan moved the worst setup slack by up to 40 ps between variants that differ only in
  pin pitch, with the worst paths inside the banks, so the setup margin is sensitive to
  placement. Run 09's +140.7 ps is one such draw.
- Each spare cluster's TIELO drives 25 inputs and its TIEHI 8, and the placement repair warns
  that it leaves them so, since they are dont_touch.
- The GDS holds the macros as empty cells by name, because the kit ships no layout for them; the
  chip's GDS merge must supply it.
- The Liberty views time the functional mode only; the test modes are timed at the chip level
  from the block's SDC, netlist and SPEF.
- Ordering the chains by clock leaf doubled the scan wire (27.1 mm of hops between flops in run
  08 against 12.0 mm in run 06).
- Release 1.2's equivalence reference (`files.synth`) is release 1.1's synthesized netlist with
  the same four gates, because sign-off's equivalence check left 397 registers of the ECC logic
  undecided against a synthesis of the patched RTL from scratch (394 with the operators built as
  release 1.1's). It is tied to the patched RTL by a random comparison with that synthesis at
  9,345 ends, by sign-off's `rtl` check (452 of 29,387 points on random runs in run 10) and by
  `make fill-order-equivalence`, a full proof of the routed netlist.
- No mutant of the draw falls on the patch's line. Taking the line out gives release 1.1's RTL,
  which 9 bench runs catch.
- The order check assumes that a response never reaches the mesh before its demand command has
  been generated, as the interface's one-lookup rule gives. A design that generated the demand a
  cycle after the response would read as failing.
- The directed case for the last free victim slot holds in `test=queues` only; random runs never
  fill all four slots.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, in order: `signoff run signoff/europa_tag.toml --only lock,design,bench` (release 1.1,
whose bench fails on its open row) beside the same groups of the fill-order ECO's configuration
on the patched RTL (`make eco-bench`), of the 1.0 GHz grade's (`make 1g-bench`) and of its low-power
variant's (`make 1g-lp-bench`), then the mutants and coverage checks on the ECO's
configuration; the flow through placement (`make ci-flow place`), which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply; the equivalence proof of the placed, scan-stitched netlist against the RTL; `signoff run
--early` on the placed DEF; the floorplan, spare-cell, scan and Vt checks; the four-state reset
simulation; the scan shift and BIST simulations of the placed netlist; the check of the generated
pin order against the layout; and the reference model's tests. Each of the project's checks also
runs on a bad input that must fail.

`make signoff-1.1 THREADS=8 SIGNOFF_JOBS=12` is release 1.1's sign-off, as run 09 ran it (80
minutes). It builds every stage to GDS, runs the whole sign-off command without `--record`
(release 1.1's recorded figures stay run 09's), writes the hand-off views into
`build/flow/views/` and reads them back (each also on a damaged view, `make views-selftest`),
and runs the project's checks on the routed block: clock insertion and skew, floorplan, pin
order, spare cells, scan, Vt, scan shift and BIST simulations, the routed equivalence proof, hold
cells by class, port slack of each interface in every mode (`make port-slack`), the four-state
simulation and the worst paths by class. The layout repeats exactly at a given thread count, and
runs 06 to 09 used 8.

`make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12` is release 1.2's sign-off, outside CI (runs 10 and
11). It builds release 1.1's layout, applies the fill-order ECO with its equivalence reference
and timing before and after (`make fill-order-final`), runs the whole sign-off command on
`signoff/europa_tag_fill_order.toml` with `--record`, writes and reads back the views in
`build/fill_order/views/` (`make fill-order-views`), and runs the same project checks on the ECO
layout (`make fill-order-checks`). There the spare-cell, floorplan, clock, Vt and scan checks
read the ECO's list of used spares (`build/fill_order/final/spares_used.txt`), the equivalence
proof and the four-state simulation take the patched RTL, and the floorplan, pin report and scan
stitch record stay release 1.1's, since the ECO changes wiring only. `-j 6` lets the timing
sessions of the ECO, the views and the port slack run side by side; the layout depends on
THREADS alone. Every part runs even when an earlier one fails, and the target fails if any did.
`make -j 6 signoff-1g SIGNOFF_JOBS=12` is release 1.3's sign-off (runs 12 and 13). It builds the
grade from the checkout in `build/1g/` at 8 threads (`make 1g-gds`; any stage alone as `make
1g-STAGE`), runs the whole sign-off command on `signoff/europa_tag_1g.toml`, comparing with the
recorded figures, writes and reads back the views in `build/1g/views/` with the grade's clocks,
runs every project check on the grade's layout (`make 1g-checks`, in `build/checks/1g/`, the
March C- and four-state runs at 1.0 ns) with the worst path of each class and its wire length
(`make path-wires`), and compares every port with release 1.2's final layout (`make
1g-pin-positions`, which builds release 1.2 first if needed).
`make -j 6 signoff-1g-lp SIGNOFF_JOBS=12` is release 1.4's sign-off (run 14). It builds the
variant in `build/1g_lp/` (`make 1g-lp-STAGE`), runs the whole sign-off command on
`signoff/europa_tag_1g_lp.toml`, comparing with the figures that run 14 recorded, writes and reads back the views in
`build/1g_lp/views/`, runs the grade's project checks on the variant's layout with the check of
macro clock activity (`make macro-activity` and its self-test on the grade's netlist), and
compares every port with release 1.2's final layout. `make power-breakdown` splits a sign-off
run's power by part (with `POWER_AGAINST`, beside a second run).

The hand-off views are the GDS, the abstract LEF, Liberty at SS, FF and TT, the routed netlist,
the SPEF, and the SDC of the modes `func`, `mbist` and `shift` at SS and FF, with a `MANIFEST`.
The [integration notes](doc/integration.rst) give the pin order, supplies, clocks, port budgets,
resets, BIST and scan, and the [interface](doc/interface.rst) the register map with each
`MBIST_FAIL` bit's macro.

Other targets: `make synth floorplan gplace place picture cts groute route eco final gds
routed-picture` (one database a stage under `build/flow/`, redone when the content of its inputs
changes), `make views` (the hand-off views in `build/flow/views/`, each read back; it needs the
sign-off command's output), `make pin-order` (rewrites the generated tables in `doc/generated/`),
`make model` (the Murphi protocol models, outside CI), `make checks-selftest`, and each check on
the ECO layout alone (`make fill-order-clock`, `fill-order-floorplan`, `fill-order-spares`,
`fill-order-scan`, `fill-order-bist`, `fill-order-equivalence`, `fill-order-hold-cells`,
`fill-order-port-slack`, `fill-order-xcheck`, `fill-order-worst-paths`).

Tools that the project needs: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, Yosys, OpenROAD, KLayout, ImageMagick, Python 3 with pytest, and rumur for the
protocol models. `build/` may be a link to a cache folder; CI starts from an empty one.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification with floorplan and clocking), the interface specification with the register map, integration notes, the design review, the protocol models, the release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, macro models, the four-state test, and the scan shift and BIST benches of the netlist |
| `model/` | the Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift`, and the flow's SDC |
| `flow/` | the layout stages in OpenROAD's commands |
| `eco/` | the fill-order ECO of release 1.2: its RTL patch, file list, make include and description |
| `grades/` | the 1.0 GHz grade of release 1.3 and its low-power variant of release 1.4: their file lists, patches, make includes and descriptions |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | the sign-off configurations, the locked limits and the open rows |
| `runs/` | the table of runs and a record of each run that decided something |
