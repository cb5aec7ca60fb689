# Europa-TAG

Europa-TAG is the sectored DRAM-cache tag and miss-queue slice of a server processor. It holds
the tags of 8 MB of the in-package DRAM cache as 2,048 sets of four sectored ways in 16 SRAM
macros, answers hits from the mesh stop within 7 cycles, and turns misses into commands to the
DRAM-cache controller and the memory controller through two miss queues and a shared victim
engine. It is one flat block, `europa_tag`, in ASAP7, with two speed grades on the same outline
and pins, 900 MHz and 1.0 GHz, and a low-power variant of the 1.0 GHz grade that clocks each macro
only in the cycles that access it, also built on a compact outline with a die 12% smaller.
Release 1.7 lays out all four from the current RTL.

![routed europa_tag](runs/routed.png)

The 1.0 GHz grade's layout is [runs/routed_1g.png](runs/routed_1g.png), and its low-power
variant's [runs/routed_1g_lp.png](runs/routed_1g_lp.png), its compact derivative's
[runs/routed_1g_lp_compact.png](runs/routed_1g_lp_compact.png).

## Targets and results

Each cell gives release 1.7's measured figure, then the commit and run that produced it; the
check that measured it is in the run's record ([runs/](runs/README.rst)). Slack through the
macros, power and IR drop rest on the macros' typical-only views and are estimates. The clock
stage's macro lead is an estimate on its own wire model; "routed" is measured on sign-off's
extraction.

| target | specification | 900 MHz | 1.0 GHz | 1.0 GHz low power | 1.0 GHz low power compact |
| --- | --- | --- | --- | --- | --- |
| setup at SS, every mode | >= 0 at 1.111 ns (1.000 ns at 1.0 GHz); variant and derivative >= +50 ps | +111.3 ps<br>`0e9ea38`, run 20 | +79.2 ps<br>`0e9ea38`, run 20 | +55.7 ps<br>`c8c0787`, run 21 | +54.8 ps<br>`c8c0787`, run 21 |
| hold at FF, every mode | >= 0, repaired to 10 ps | +10.4 ps<br>`0e9ea38`, run 20 | +11.0 ps<br>`0e9ea38`, run 20 | +11.1 ps<br>`c8c0787`, run 21 | +10.9 ps<br>`c8c0787`, run 21 |
| port budgets, every interface | the neighbours' delays (445, 555, 1,110 ps) | worst +120.7 ps<br>`0e9ea38`, run 20 | worst +80.0 ps<br>`0e9ea38`, run 20 | worst +55.7 ps<br>`c8c0787`, run 21 | worst +54.8 ps<br>`c8c0787`, run 21 |
| uncontended hit latency | <= 7 cycles | 7<br>`0e9ea38`, run 20 | 7<br>`0e9ea38`, run 20 | 7<br>`c8c0787`, run 21 | 7<br>`c8c0787`, run 21 |
| address-interleaved hits | >= 666 lookups per kcycle | 1000<br>`0e9ea38`, run 20 | 1000<br>`0e9ea38`, run 20 | 1000<br>`c8c0787`, run 21 | 1000<br>`c8c0787`, run 21 |
| March C- on all 16 macros | <= 12,000 cycles, passes on the routed netlist | 2,564<br>`0e9ea38`, run 20 | 2,564 at 1.0 ns<br>`0e9ea38`, run 20 | 2,564 at 1.0 ns<br>`c8c0787`, run 21 | 2,564 at 1.0 ns<br>`c8c0787`, run 21 |
| clock insertion, flops and macro pins | <= 350 ps | 258.3 ps<br>`0e9ea38`, run 20 | 259.6 ps<br>`0e9ea38`, run 20 | 257.0 ps<br>`c8c0787`, run 21 | 264.5 ps<br>`c8c0787`, run 21 |
| clock skew, flops and macro pins | <= 80 ps | 73.7 ps SS, 53.1 ps FF<br>`0e9ea38`, run 20 | 69.8 ps SS, 47.8 ps FF<br>`0e9ea38`, run 20 | 74.1 ps SS, 55.4 ps FF<br>`c8c0787`, run 21 | 66.6 ps SS, 51.9 ps FF<br>`c8c0787`, run 21 |
| macro lead over input flops at FF | release 1.3's 30.8 to 40.6 ps; derivative >= 30 ps | 30.1 to 40.0 ps (estimate)<br>`0e9ea38`, run 20 | 26.4 to 38.0 ps (estimate)<br>`0e9ea38`, run 20 | 42.6 to 47.9 ps routed, 42.1 to 47.5 ps estimate<br>`c8c0787`, run 21 | 34.9 to 49.7 ps routed, 33.7 to 49.2 ps estimate<br>`c8c0787`, run 21 |
| hold cells: all, macro inputs | variant and derivative <= 450, <= 90 | 495, 41<br>`0e9ea38`, run 20 | 785, 408<br>`0e9ea38`, run 20 | 286, 7<br>`c8c0787`, run 21 | 335, 39<br>`c8c0787`, run 21 |
| power at TT on the workload | recorded; variant <= 83.6 mW | 100.5 mW<br>`0e9ea38`, run 20 | 111.7 mW<br>`0e9ea38`, run 20 | 74.6 mW<br>`c8c0787`, run 21 | 75.0 mW<br>`c8c0787`, run 21 |
| macro clock activity | variant: each macro clocked only when accessed | every cycle<br>`0e9ea38`, run 20 | every cycle<br>`0e9ea38`, run 20 | each macro's edges equal its accesses<br>`c8c0787`, run 21 | each macro's edges equal its accesses<br>`c8c0787`, run 21 |
| static IR drop | <= 3% per rail | 2.15%<br>`0e9ea38`, run 20 | 2.39%<br>`0e9ea38`, run 20 | 1.48%<br>`c8c0787`, run 21 | 1.02%<br>`c8c0787`, run 21 |
| SLVT share | <= 28% of cells | 2.71%<br>`0e9ea38`, run 20 | 3.07%<br>`0e9ea38`, run 20 | 3.01%<br>`c8c0787`, run 21 | 6.71%<br>`c8c0787`, run 21 |
| outline, pins and layers | 1.4:1, 53% start (compact: <= 38,776 um2, 1.39 to 1.41:1, 60.4% start); pin edges and order; signals M1 to M7 | 248.400 x 177.390 um<br>`0e9ea38`, run 20 | the 900 MHz grade's, every port equal<br>`0e9ea38`, run 20 | the 900 MHz grade's, every port equal<br>`c8c0787`, run 21 | 232.956 x 166.320 um (38,745.2 um2, 1.4006:1); ports by edge, order, pitch and layer as the 900 MHz grade's<br>`c8c0787`, run 21 |
| size | about 50,000 cells | 47,556<br>`0e9ea38`, run 20 | 48,152<br>`0e9ea38`, run 20 | 46,358<br>`c8c0787`, run 21 | 47,618<br>`c8c0787`, run 21 |
| scan | 24 chains within 10 flops, shift passes | 24 of 381 to 382<br>`0e9ea38`, run 20 | 24 of 381 to 382<br>`0e9ea38`, run 20 | 24 of 381 to 382<br>`c8c0787`, run 21 | 24 of 381 to 382<br>`c8c0787`, run 21 |
| equivalence of the routed netlist | proved | equivalent<br>`0e9ea38`, run 20 | equivalent<br>`0e9ea38`, run 20 | equivalent<br>`c8c0787`, run 21 | equivalent<br>`c8c0787`, run 21 |
| hand-off views | read back | read back<br>`0e9ea38`, run 20 | read back<br>`0e9ea38`, run 20 | read back<br>`c8c0787`, run 21 | read back<br>`c8c0787`, run 21 |
| coverage | 90% of lines and branches | 99.6%, 98.6%<br>`0e9ea38`, run 20 | 99.6%, 98.6%<br>`0e9ea38`, run 20 | 99.6%, 98.6%<br>`c8c0787`, run 21 | 99.6%, 98.6%<br>`c8c0787`, run 21 |
| mutants | 26 of 30, 14 of 20 in control | 30, 20<br>`0e9ea38`, run 20 | 30, 20<br>`0e9ea38`, run 20 | 30, 20<br>`c8c0787`, run 21 | 30, 20<br>`c8c0787`, run 21 |
| DRC and LVS | no class of error beyond a stock block's | pass<br>`0e9ea38`, run 20 | pass<br>`0e9ea38`, run 20 | pass<br>`c8c0787`, run 21 | pass<br>`c8c0787`, run 21 |
| spare cells | about 1%, in clusters, tied | 560 (1.18%)<br>`0e9ea38`, run 20 | 560 (1.16%)<br>`0e9ea38`, run 20 | 560 (1.21%)<br>`c8c0787`, run 21 | 560 (1.18%)<br>`c8c0787`, run 21 |
| command order on `dc` | no fill or drain read ahead of a waiting demand | met in 12 of 12<br>`0e9ea38`, run 20 | met in 12 of 12<br>`0e9ea38`, run 20 | met in 12 of 12<br>`c8c0787`, run 21 | met in 12 of 12<br>`c8c0787`, run 21 |
| global route overflow | derivative: none | 3 tracks, 0 after routing<br>`0e9ea38`, run 20 | 5 tracks, 0 after routing<br>`0e9ea38`, run 20 | 0 tracks<br>`c8c0787`, run 21 | 9 tracks, 0 after routing<br>`c8c0787`, run 21 |

## Releases

Newest first; the [release notes](doc/release_notes.rst) give each release's changes and
sign-off. Each earlier release builds from its own commit.

- **1.7**, every grade laid out again from `rtl/`, which now holds the victim-slot grant repair,
  the fill-order change and the AXI4-Lite ready flops on the synchronized reset: the 900 MHz
  and 1.0 GHz grades (`0e9ea38`, run 20), the low-power variant and its compact derivative
  (`c8c0787`, run 21).
- **1.6**, the low-power variant on a compact outline (`83b19cc`, runs 18 and 19).
- **1.5**, the low-power variant with its macro lead restored (`db258bf`, run 16).
- **1.4**, the first low-power variant (`a9ff14c`, run 14).
- **1.3**, the 1.0 GHz grade (`120826f`, runs 13, 15 and 17).
- **1.2**, the `dc` command-order fix by a metal-only ECO on release 1.1's layout (`b0594a5`,
  runs 11, 15 and 17); its ECO scripts, outside the build and CI, run at `29736ba`.
- **1.1** (`cb925b6`, run 09), which keeps the `dc` erratum. **1.0** (`1c53957`, run 08).

## Open items

`signoff/pending` holds no row: every configuration gives SIGNOFF PASS (runs 20 and 21). Open
against the plan's targets: the compact derivative's detailed routing started with 9 tracks of
overflow in the flow's global route (none short of a track, 0 routing violations after), against
its target of none, as release 1.6's did with 11 (run 21). The 1.0 GHz grade's macro lead and
macro-input hold cells, which have no target, are in the known limits. No second run repeated
release 1.7's layouts from a fresh checkout.

## Known limits

- Power, IR drop and the slack through the macros rest on the macros' typical-only views. The
  variant's saving is nearly all the clock energy that the view charges an idle macro, which a
  compiled SRAM would not draw in full (run 14).
- The 1.0 GHz grade's macros lead their input flops by 26.4 to 38.0 ps at FF (the clock stage's
  estimate), under release 1.3's 30.8 to 40.6 ps, and its routed block takes 408 hold cells at
  the macro inputs against release 1.3's 43 (run 20). The grade has no hold-cell target, and its
  clock stage was not changed in this release.
- The scan class of hold cells (168, 219, 148 and 204 in the 900 MHz grade, the 1.0 GHz grade, the variant
  and the derivative) comes from the chains' leaf order, which every grade shares: a shift
  between leaves of different clock gates loses 12 to 16 ps of hold to on-chip variation. A
  depth-first leaf order was tried and not kept, since the setup repair then added macro-input
  cells (run 16).
- The variant and the derivative reach their +50 ps of setup through the hold ECO's setup
  repair to 55 ps, on `mesh_rsp_ready` into the ingress FIFO count; without it they signed off
  at +49.7 ps (run 20) and their ECO's timer read +43.3 ps (run 21). No RTL change was used
  there, so that lever remains.
- The hold ECO repairs to 11 ps, because the router's timer reads the macro clock up to 0.7 ps
  earlier than sign-off's; that offset was measured on release 1.0's layout only (run 09).
- The worst setup slack moves by tens of ps between layouts of the same RTL and outline (the
  900 MHz grade's from +140.7 ps in run 11 to +111.3 ps in run 20), so the margins are
  sensitive to placement.
- The GDS holds the macros as empty cells, since the kit ships no layout for them. The Liberty
  views time the functional mode only.
- The directed cases for the last free victim slot, and for a slot that frees in a lookup's
  cycle, hold in `test=queues` only: the random runs' scheduler keeps completions away from
  requests to the same set.

## Building and testing

The test command, which `.ci/run` calls, is `make ci`: the lock, design and bench groups of each
configuration, mutants and coverage, the flow through placement with its checks, the placed
netlist's equivalence proof, `signoff run --early`, the netlist simulations and the reference
model's tests, each project check also on a bad input that must fail.

Sign-off, outside CI, each from a checkout and an empty build folder:

| grade | command | time (runs 20 and 21) |
| --- | --- | --- |
| 900 MHz | `make -j 6 signoff SIGNOFF_JOBS=12` | flow about 5 min, sign-off 13 min, views and checks 29 min |
| 1.0 GHz | `make -j 6 signoff-1g SIGNOFF_JOBS=12` | flow about 5 min, sign-off 12 min, views and checks 34 min |
| 1.0 GHz low power | `make -j 6 signoff-1g-lp SIGNOFF_JOBS=12` | flow about 5 min, sign-off 14 min, views and checks 38 min |
| compact | `make -j 6 signoff-1g-lp-compact SIGNOFF_JOBS=12` | flow about 5 min, sign-off 13 min, views and checks 36 min |

The 900 MHz target builds at its pinned 8 threads, and `RECORD=--record` (`GRADE_1G_RECORD`,
`LP_RECORD`, `CP_RECORD` for the others) writes the figures to the record again; unset, the
command compares with them. The other grades' port checks build the 900 MHz layout first if
needed. Each builds every stage into `build/` (one database a stage, redone when its inputs' content
changes), runs the whole `signoff` command, writes and reads back the hand-off views (GDS, LEF,
Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode) and runs the project's checks on the
routed block. The [grade](grades/1g/README.rst) and [variant](grades/1g_lp/README.rst)
descriptions list their targets; the [integration notes](doc/integration.rst) and the
[interface](doc/interface.rst) are for the chip team.

Tools that the project needs: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, Yosys, OpenROAD, KLayout, ImageMagick, Python 3 with pytest, and rumur for the
protocol models. `build/` may be a link to a cache folder; CI starts from an empty one.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification, floorplan, clocking), the interface, integration notes, the design review, the protocol models, the release notes |
| `rtl/`, `tb/` | SystemVerilog, one module per file, and the self-checking testbench with the netlist benches |
| `model/` | the Murphi protocol models and the Python reference model |
| `constraints/`, `flow/` | SDC by mode, and the layout stages in OpenROAD's commands |
| `eco/`, `grades/` | release 1.2's ECO (outside the build, runs at `29736ba`), the 1.0 GHz grade, its low-power variant and the variant's compact derivative |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | the sign-off configurations, the locked limits and the open rows |
| `runs/` | the table of runs and a record of each run that decided something |
