Run 16: the low-power variant's macro lead restored (release 1.5)
=================================================================

Release 1.4's macros led their input flops by only 30.0 ps at FF on average, and its routed
layout carried 961 hold cells, 665 of them at the macro inputs (run 14). This run finds the
cause macro by macro, changes the variant's clock stage, and signs off the result as release
1.5, which replaces release 1.4's layout of the variant. The configuration
(``signoff/europa_tag_1g_lp.toml``), the build folder (``build/1g_lp/``) and the record rows stay
the variant's. Release 1.4 stays buildable from its own commit. The RTL, the patches, the
placement and every stage before the clock tree are release 1.4's.

Power, the IR drop and the slack through the macros rest on the macros' typical-only views:
estimates.

What was run
------------

1. Baseline. A clean checkout of ``77f3f6f`` (release 1.4 and its documents) built the variant
   from an empty build folder with ``make 1g-lp-final``. Its final DEF has sha256
   ``0d707da5...76c2``, run 14's, and its clock stage's ``macro_clocks.rpt`` equals run 14's line
   for line.
2. Cause. ``scripts/macro_lead.tcl`` (new, below) read the clock-stage layouts of release 1.4 and
   of release 1.3 (run 15's build) with the stage's own parasitics, at FF and at SS.
3. Clock stage. Three changes to the variant's clock stage, each built from the baseline's
   placement (``make 1g-lp-cts``) and judged by the stage's estimate and by the hold cells that
   its repair added, classed with ``scripts/hold_cells.tcl`` on the stage's layout. The third was
   routed (``make 1g-lp-final``) and timed with ``signoff run --only timing,power`` before the
   sign-off.
4. Scan hold cells. The chains of both releases' clock-stage layouts were followed SI to SI and
   every shift's hold path was read at FF (below).
5. Sign-off. ``make -j 6 signoff-1g-lp SIGNOFF_JOBS=12 LP_RECORD=--record`` in a clean checkout of
   ``db258bf``, after run 17 in the same folder, so that release 1.2's and 1.3's layouts were
   there for the checks, and ``build/1g_lp/`` was empty. It built the variant from synthesis,
   ran the whole sign-off command with ``--record``, wrote and read back the views, ran every
   project check and compared the ports with release 1.2's final DEF, in 58 minutes. Its final
   DEF (sha256 ``002b2eb2...02c3``) equals that of the routed trial of attempt 3, and its placed
   DEF and synthesized netlist equal the baseline's.
6. The earlier releases were rebuilt and signed off again in run 17.

Baseline and cause, macro by macro
----------------------------------

The gate adds the same 27 to 30 ps at FF (49 to 51 ps at SS) in front of every macro, its own
delay and the short wire to the pin. In release 1.4 the macro tree's root was at its strongest
size and made up for it, so the macros arrived on average 2 ps earlier than in release 1.3. The
deficit lay elsewhere: the register tree of release 1.4's placement came out 8.5 ps earlier at
FF on average than release 1.3's (11.4 ps at SS), and the root had nothing left to follow it
with. Only two macros, the 256x128 of rows 0 and 1 of bank 1, owe most of their deficit to their
own branch, which reached their gates 11 to 12 ps after the other macros'. In the table the
deficit is release 1.3's lead less release 1.4's. It splits into the macro's clock, which is the
branch (the arrival at the gate's clock pin less release 1.3's arrival at the macro pin) plus
the gate (its delay and the wire to the pin), and the input flops (release 1.4's mean arrival
less release 1.3's), with the sign turned: deficit = branch + gate - flops.

.. table:: Lead at FF by macro: release 1.3 against release 1.4, from the clock stage's layouts (ps)

   ========================  ========  ========  =======  ======  ======  ======  =================
   Macro                     Lead 1.3  Lead 1.4  Deficit  Branch  Gate    Flops   Deficit lies in  
   ========================  ========  ========  =======  ======  ======  ======  =================
   bank 0, row 0, 256x128    31.2      30.4      +0.8     -40.5   28.2    -13.1   early input flops
   bank 0, row 0, 256x64     30.7      30.6      +0.1     -40.5   29.0    -11.5   early input flops
   bank 0, row 1, 256x128    33.8      29.2      +4.6     -38.7   29.1    -14.2   early input flops
   bank 0, row 1, 256x64     32.9      33.1      -0.2     -41.5   28.3    -13.0   early input flops
   bank 0, row 2, 256x128    35.6      31.7      +4.0     -30.0   29.3    -4.7    early input flops
   bank 0, row 2, 256x64     32.3      34.0      -1.7     -32.5   29.6    -1.3    early input flops
   bank 0, row 3, 256x128    37.6      25.5      +12.1    -30.1   29.5    -12.7   early input flops
   bank 0, row 3, 256x64     36.5      29.9      +6.7     -32.5   29.1    -10.1   early input flops
   bank 1, row 0, 256x128    37.6      19.2      +18.4    -17.5   29.2    -6.7    own clock arrival
   bank 1, row 0, 256x64     37.4      33.2      +4.2     -30.1   28.4    -5.9    early input flops
   bank 1, row 1, 256x128    40.0      24.4      +15.5    -16.9   28.8    -3.7    own clock arrival
   bank 1, row 1, 256x64     40.1      34.5      +5.5     -28.8   28.8    -5.5    early input flops
   bank 1, row 2, 256x128    39.3      26.7      +12.7    -25.9   28.2    -10.4   early input flops
   bank 1, row 2, 256x64     37.4      31.8      +5.6     -29.7   27.3    -8.0    early input flops
   bank 1, row 3, 256x128    40.5      32.5      +8.1     -25.9   27.8    -6.2    early input flops
   bank 1, row 3, 256x64     40.4      32.6      +7.8     -29.0   27.6    -9.2    early input flops
   ========================  ========  ========  =======  ======  ======  ======  =================

So the change had two aims: move every macro earlier, far enough for the skew bound to set the
lead again, and bring the two late 256x128 macros into line with the rest. Moving the rows'
input flops later was not needed (below).

Clock stage
-----------

With ``MACRO_CLOCK_GATES=1``, which only the variant passes, the stage now:

1. builds the macro tree as release 1.4 did and measures it (``before``);
2. moves the macro root up onto the trunk, level with the rows of gates, and takes its clock
   from the trunk ahead of the center buffer (``tap``). The trunk runs down from the ``clk`` pin
   between the two rows of gates to the die's center, so the root's input adds little wire;
3. builds the macro tree again to a skew target of its own, ``-max_skew 20``, about the least
   that the tree builder reported room for beside its reserve for routing (``balanced``);
4. puts a buffer in front of the gate of each macro more than 2 ps ahead of the macros' median at
   SS, of the size that brings it nearest the median (``trimmed``);
5. lets the skew loop weaken the root, and add delay if needed, until its estimate of the skew
   at SS is back at 72 ps (``after``).

Each step is measured into the stage's new report, ``cts/macro_lead.rpt``. Unset, the stage runs
as before and writes the same layouts (run 17).

Three attempts led there, each from the baseline's placement:

.. list-table:: The clock stage's estimate and its hold repair, by attempt
   :header-rows: 1

   * - Attempt
     - Macro tree
     - Skew at SS
     - Lead at FF: mean, least
     - Hold cells at the stage: all, macro inputs
   * - release 1.4
     - root at the center, behind the center buffer
     - 63.3 ps
     - 30.0, 19.3 ps
     - 714, 565
   * - 1
     - tapped ahead of the center buffer, rebuilt to ``-max_skew 5``
     - 62.1 ps
     - 33.2, 28.7 ps
     - 852 buffers inserted
   * - 2
     - as 1, rebuilt to ``-max_skew 20``
     - 70.3 ps
     - 35.7, 29.8 ps
     - 495, 347
   * - 3
     - root level with the gates on the trunk, ``-max_skew 20``, trim buffers
     - 70.0 ps
     - 40.4, 35.3 ps
     - 167, 19
   * - release 1.3
     - root at the center, behind the center buffer, no gates
     - 68.2 ps
     - 36.6, 30.8 ps
     - 202, 19

- Attempt 1. The tap alone moved the macros 19 ps earlier at SS, to 82.4 ps of skew. At a
  target of 5 ps the tree builder kept 15 ps for its own reserve, added a level and came out
  20 ps later (latency 135.9 to 139.7 ps against 116.7 to 130.4 ps), so the bound was not reached
  and the lead fell back to 33.2 ps. Its message named about 21 ps as a target that leaves room.
- Attempt 2. At 20 ps the tree kept its three levels (9.7 ps of skew at the gates) and the loop
  weakened the root to BUFx10 to meet the bound. But the two macros of bank 1's row 0 arrived
  8 ps ahead of the rest at SS and spent the bound alone. The 347 macro-input cells were all on
  write data. On the path examined (bank 0, row 0, bit 40) the write-data flop reaches ``wd_in``
  44.5 ps after its clock at FF, against 79 ps in release 1.3, where that flop's output also
  drives the scan input of a flop in another row over a long wire.
- Attempt 3, kept. With the root level with the gates, the tap state reached 93.5 ps of skew,
  the trim put a BUFx6f in front of each of bank 1 row 0's gates, and the loop weakened the root
  to BUFx4 to bring the skew to 70.0 ps. The stage's report:

::

    state before   skew_ss 63.3 lead_ff mean 30.0 min 19.3 max 34.6 lead_ss mean 43.8 min 36.6 max 51.6 macro_spread_ff 5.4 macro_spread_ss 7.1
    state tap      skew_ss 93.5 lead_ff mean 51.9 min 41.1 max 56.6 lead_ss mean 73.9 min 66.7 max 81.7 macro_spread_ff 5.4 macro_spread_ss 7.1
    state balanced skew_ss 88.0 lead_ff mean 48.8 min 42.9 max 54.0 lead_ss mean 68.4 min 63.5 max 76.2 macro_spread_ff 7.4 macro_spread_ss 7.1
    state trimmed  skew_ss 82.6 lead_ff mean 48.0 min 42.9 max 54.0 lead_ss mean 66.9 min 62.8 max 74.4 macro_spread_ff 2.1 macro_spread_ss 3.2
    state after    skew_ss 70.0 lead_ff mean 40.4 min 35.3 max 46.3 lead_ss mean 54.4 min 50.3 max 61.8 macro_spread_ff 2.1 macro_spread_ss 3.2
    budget ff mean lead 30.0 to 40.4: earliest macro +7.8, spread +3.3, input flops -0.8, total +10.3
    budget ss mean lead 43.8 to 54.4: earliest macro +8.0, spread +3.9, input flops -1.3, total +10.6
    common path at ff: the centre buffer's late less early delay, 1.63 ps, is no longer removed from hold at the macro inputs

The budget lines split the mean lead's change from ``before`` to ``after``. The earliest macro
moved 7.8 ps earlier at FF, which is the tap and the root's new place, taken up to the skew
bound; the macros' spread over the earliest fell by 3.3 ps, which is the balanced tree and the
trim; the input flops moved -0.8 ps. The branch point above the center buffer takes that buffer
off the common path of each macro and its input flops. On the stage's estimate it costs
1.63 ps of hold at FF at each macro input, against the review's estimate of 0.6 ps. The lead
gained is six times that, and the hold cells below include its cost.

The rows' input-flop leaves were not moved later. After attempt 3 the least lead was 35.3 ps
and the stage's repair put 19 cells on macro inputs, as in release 1.3, so that lever was not
needed.

Lead on the routed layout
-------------------------

``make macro-lead`` (``scripts/macro_lead.tcl`` and ``scripts/check_macro_lead.py``, new) reads
the routed DEF at FF with the flow's SPEF and with sign-off's own extraction, finds each macro's
input flops as the startpoints of its data inputs, and compares the lead with the clock stage's
estimate. It fails on a lead under 30 ps, on a difference over 8 ps, on a missing macro, report
or flop, and on a line it cannot read. Its self-test, a damaged report and a missing one,
failed as expected. On release 1.4's layout, with run 14's sign-off extraction, it failed: bank 1
row 0's 256x128 led by 22.3 ps.

.. table:: Lead of each macro over the mean of its input flops at FF (ps): release 1.4 with run 14's extraction, release 1.5 by the stage's estimate, with the flow's SPEF and with sign-off's extraction

   ========================  ========  ========  ========  ========
   Macro                     1.4       1.5 est.  1.5 flow  1.5 sign-off
   ========================  ========  ========  ========  ========
   bank 0, row 0, 256x128    30.6      39.0      40.0      40.4
   bank 0, row 0, 256x64     33.3      38.7      40.0      40.7
   bank 0, row 1, 256x128    30.1      35.3      38.0      38.0
   bank 0, row 1, 256x64     33.8      36.5      39.3      38.6
   bank 0, row 2, 256x128    32.0      45.4      47.2      47.7
   bank 0, row 2, 256x64     34.4      44.5      45.5      46.4
   bank 0, row 3, 256x128    26.7      39.1      41.3      42.5
   bank 0, row 3, 256x64     29.9      41.0      41.7      42.3
   bank 1, row 0, 256x128    22.3      38.9      39.2      40.0
   bank 1, row 0, 256x64     35.6      39.3      38.3      38.4
   bank 1, row 1, 256x128    26.7      40.2      42.2      41.6
   bank 1, row 1, 256x64     36.6      37.9      39.7      39.3
   bank 1, row 2, 256x128    27.2      40.5      41.2      41.9
   bank 1, row 2, 256x64     31.3      41.2      41.6      41.4
   bank 1, row 3, 256x128    32.1      46.3      45.0      46.2
   bank 1, row 3, 256x64     32.2      41.8      41.3      41.8
   ========================  ========  ========  ========  ========

Least, mean and most: 22.3, 30.9 and 36.6 ps in release 1.4; 35.3, 40.3 and 46.3 ps by the
estimate, 38.0, 41.3 and 47.2 ps with the flow's SPEF and 38.0, 41.7 and 47.7 ps with sign-off's
extraction in release 1.5. Routed, the leads come out 0.9 ps below to 3.4 ps above the
estimate on sign-off's extraction, and every macro leads by at least 38.0 ps, against release
1.3's estimate of 30.8 to 40.6 ps (mean 36.6). The spread between macros, 9.7 ps on
sign-off's extraction, is back near release 1.3's 9.8 ps. What is left of it lies in the input
flops, those of row 2 of bank 0 and row 3 of bank 1 coming latest.

Hold cells by class
-------------------

From ``make hold-cells`` on each routed layout: each hold cell takes the class of the worst
hold path through it.

.. table:: Hold cells by class

   =============  ===========  ===========  ===========  ======
   Class          Release 1.3  Release 1.4  Release 1.5  Target
   =============  ===========  ===========  ===========  ======
   macro input    43           665          56           <= 90
   scan           146          207          211
   flop to flop   123          63           103
   port           69           26           35
   total          381          961          405          <= 450
   =============  ===========  ===========  ===========  ======

The clock stage put 167 of them in (19 at the macro inputs), the routed repair and the hold ECO
the rest (81 cells added, 5 resized, 165 nets rerouted, hold +9.1 to +11.1 ps at FF). Both
targets are met. The 56 macro-input cells all sit on write-data inputs (``wd_in``); release 1.3
has 43.

Scan hold cells
---------------

The scan class grew from 146 in release 1.3 to 207 in release 1.4, 57 of them added by the clock
stage's repair. Each chain visits its clock leaves from the latest estimated arrival at FF to
the earliest, so no shift goes to a later leaf by that measure. But a shift between leaves of
different clock gates is timed at FF from the launch clock's early arrival to the capture
clock's late one, and their common path ends at the register tree's root, which gives back only
about 7 ps of the 12 to 16 ps that on-chip variation takes from the uncommon paths. With a
clock-to-output and wire of about 31 ps, such a shift keeps about 5 ps, under the repair's 10 ps
margin, and gets a cell. Release 1.4's chains have 708 leaf-to-leaf shifts against 598, 465 of
them across gates against 330. The variant's FIFO gates add 8 gates and 40 leaves (38 of the
207 cells), and the tree builder split each ingress gate's 52 flops into 7 to 13 leaves instead
of 4 to 6. The variant's clock-stage setting touches no scan leaf.

The cause is the chains' leaf order, which every release shares, so it is listed, not fixed.
One change was tried on the variant: a leaf order that walks the clock tree depth first, keeping
the leaves of one gate together. On attempt 3's stage it cut the stage's scan cells from 135 to
78, but the stage's setup repair then moved 6,268 flops and the macro-input cells rose from 19
to 69, so it was not kept. In release 1.5 the class holds 211 cells, 135 of them from the clock
stage against 136 in release 1.4.

Sign-off
--------

::

    SIGNOFF PASS europa_tag_1g_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lookups_per_kcycle=1000 bench_cycles=6902 bench_uncontended_hit_latency_cycles=7
             bench_mbist_cycles=2564 synth_cells=40960 die_area_um2=44064 core_area_um2=43149
             cell_area_um2=7306 wire_length_um=5.1871e+05 power_mw=75.02 period_ns=1
             setup_slack_ns=0.050449 hold_slack_ns=0.010793 timed_endpoints=60800 exceptions=11
             excepted_endpoints=1360 max_delays_ns=1
    PASS  goals        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 453 of 29403 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 0.98471 %, drop/VSS 1.4813 % (at most 3)

``--record`` wrote the variant's figures into ``runs/signoff.csv`` again, since release 1.5
replaces release 1.4's layout: setup 56.0 to 50.4 ps, hold 10.4 to 10.8 ps, power 74.99 to
75.02 mW, cell area 7,319.3 to 7,306.0 um2 and wire 517.4 to 518.7 mm; the bench figures, the
synthesis and the areas of die and core are unchanged. From here on ``make signoff-1g-lp``
compares with them.

Slack by mode and corner
------------------------

.. table:: Worst slack by mode and corner (ps): release 1.3 (run 17), 1.4 (run 14) and 1.5

   =====  ======  ==========  ==========  ==========  =========  =========  =========
   Mode   Corner  Setup 1.3   Setup 1.4   Setup 1.5   Hold 1.3   Hold 1.4   Hold 1.5
   =====  ======  ==========  ==========  ==========  =========  =========  =========
   func   SS      +55.3       +56.0       +50.4       +26.3      +30.1      +28.3
   func   TT      +157.4      +162.8      +157.0      +16.0      +16.4      +18.0
   func   FF      +204.8      +208.6      +205.1      +11.1      +10.4      +10.8
   mbist  SS      +55.3       +56.0       +50.4       +26.3      +30.1      +28.3
   mbist  TT      +157.4      +162.8      +157.0      +16.0      +16.4      +18.0
   mbist  FF      +204.8      +208.6      +205.1      +11.1      +10.4      +10.8
   shift  SS      +367.7      +375.4      +378.1      +26.3      +30.1      +28.3
   shift  TT      +517.3      +530.2      +535.3      +16.0      +16.4      +18.0
   shift  FF      +601.4      +609.0      +612.3      +11.1      +10.4      +10.8
   =====  ======  ==========  ==========  ==========  =========  =========  =========

Setup in ``func`` and ``mbist`` at SS is +50.4 ps, 0.4 ps over the target of +50 ps.

Worst paths by class
--------------------

From ``make path-wires`` (the worst path to each endpoint, ``func`` at SS; ``mbist`` gives the
same table). Stages count the cells on the data path, the clock-to-output arc included; the wire
is the routed length of the nets that they drive.

.. table:: Worst setup path of each class, func at SS

   =========================  ========  ========  ========  ===========  ===========
   Class                      1.3 (ps)  1.4 (ps)  1.5 (ps)  Stages, 1.5  Wire, 1.5 (um)
   =========================  ========  ========  ========  ===========  ===========
   port                       +55.3     +56.0     +50.4     9            57.1
   correction and compare     +69.5     +56.0     +53.6     24           225.3
   write-back and forwarding  +70.5     +79.0     +77.1     22           225.2
   queue logic                +96.5     +96.1     +86.5     18           130.6
   AXI4-Lite and registers    +96.5     +88.2     +103.2    25           304.6
   scan                       +180.4    +152.3    +153.8    4            222.6
   BIST collar                +194.6    +166.5    +159.8    15           226.2
   read path                  +220.3    +246.9    +239.5    9            312.7
   =========================  ========  ========  ========  ===========  ===========

The worst path is the grade's: ``mesh_rsp_ready`` into the ingress FIFO count, 9 stages, with
the correction path of bank 1 next at +53.6 ps. The BIST collar's worst path runs inside the
collar's gated branch, from ``expect_read`` to ``bist_fail[0]`` of bank 0's row 1, and passes no
macro input, so the macro-input hold cells were not on it. On sign-off's extraction at SS its
data arrives within 1.1 ps of release 1.4's; the 6.7 ps lost is the setup time of a rising
rather than a falling edge at ``bist_fail[0]`` (24.3 against 17.9 ps).

Power by part
-------------

From ``make power-breakdown`` (mW at TT on the workload, 6,902 cycles at 1.000 ns):

.. table:: Power by part (mW)

   ==========================  ===========  ===========  ===========
   Part                        Release 1.3  Release 1.4  Release 1.5
   ==========================  ===========  ===========  ===========
   fixed macro power (limits)  53.440       53.440       53.440
   macro clock pins            43.040       7.300        7.300
   macro data pins             0.311        0.111        0.112
   macro leakage               2.062        2.062        2.062
   clock tree                  3.651        3.564        3.572
   registers                   6.079        5.605        5.615
   combinational logic         2.768        2.781        2.791
   cell leakage                0.121        0.128        0.129
   total (``power_mw``)        111.471      74.992       75.020
   ==========================  ===========  ===========  ===========

Release 1.5 draws 0.03 mW more than release 1.4, within the target of 75.5 mW and the locked
goal of 83.6 mW. The clock tree, register and logic rows each moved by about 0.01 mW, so the 556
fewer hold cells are worth little power on this workload.

Clock, cells, area and wire
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 17)
     - Release 1.4 (run 14)
     - Release 1.5
   * - macro root, delay cells, trim buffers (the clock stage)
     - BUFx4, 0, none
     - BUFx12f, 0, none
     - BUFx4, 0, 2 BUFx6f
   * - clock skew at SS / FF (ps), flops and macro pins: the stage's estimate
     - 68.2 / 51.0
     - 63.3 / 47.8
     - 70.1 / 54.8
   * - the same, routed (``make clock-check``, the flow's SPEF)
     - 69.4 / 51.0
     - 68.1 / 49.9
     - 70.3 / 53.9
   * - clock insertion at SS / FF (ps), routed
     - 259.9 / 174.8
     - 255.2 / 172.1
     - 253.1 / 171.0
   * - cells after synthesis (sign-off ``size``)
     - 41,944
     - 40,960
     - 40,960
   * - cells after routing, spares included (``cells.rpt`` of the final stage)
     - 47,318
     - 47,354
     - 46,922
   * - cell area (um2)
     - 7,357.2
     - 7,319.3
     - 7,306.0
   * - SLVT share of the logic cells (``make vt-check``)
     - 2.90%
     - 2.91%
     - 2.97% (of 46,362)
   * - wire length (mm)
     - 492.2
     - 517.4
     - 518.7
   * - static IR drop VSS / VDD (estimate)
     - 2.39% / 1.39%
     - 1.48% / 0.95%
     - 1.48% / 0.98%

The stage's estimate of the skew is the latest flop less the earliest macro pin, from its
``clock.rpt`` and ``macro_clocks.rpt``. Routed, the skew came out 0.2 ps above the estimate at
SS and 0.9 ps below at FF, against 4.8 ps above at SS in release 1.4. Insertion and skew keep
96.9 and 9.7 ps under their limits.

Project checks on the variant's layout
--------------------------------------

From ``make -j 6 signoff-1g-lp``'s views and checks, after the sign-off command:

::

    readback PASS: LEF size and pins, LEF with the SS and FF Liberty views, each mode's SDC at SS
                   and FF, the GDS's die and macros; each read-back failed on its damaged view
    CLOCK CHECK PASS (253.1 / 171.0 ps insertion, 70.3 / 53.9 ps skew at SS / FF, 16 macro pins)
    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.97% of 46,362 cells)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    PASS pin positions: 422 ports, every layer, shape, location and orientation as in release
                        1.2's final DEF
    SPARES CHECK PASS       SCAN SHIFT PASS: 24 chains, 9158 scan flops
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles, fail mask 0 (1.000 ns)
    equivalence verdict: EQUIVALENT (exit 0), the routed netlist against the variant's RTL,
                         scan_en=0, scan_mode=0
    hold cells: 405 (scan 211, port 35, macro input 56, flop to flop 103)
    PORT SLACK PASS: 19 port groups in 3 modes
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset
    PATH WIRES PASS
    MACRO ACTIVITY PASS: every one of the 16 macros clocked in exactly the cycles that access it,
                         18658 edges in 6953 cycles
    MACRO LEAD CHECK PASS (38.0 to 47.7 ps on sign-off's extraction)

Every self-test failed on its bad input: the four views, the spare cells, the port slack
(three), the path wires (two), the pin positions, the macro activity on release 1.3's netlist
and the macro lead (a damaged report and a missing one).

Not run or open
---------------

- Power, the IR drop and the slack through the macros rest on the typical-only macro views:
  estimates.
- Setup in ``func`` and ``mbist`` is +50.4 ps, 0.4 ps over its target, on the grade's mesh-stop
  input path; no change was made for it.
- The scan class of hold cells (211) is listed, not fixed (above).
- The rows' input-flop leaves were not moved; the lever was not needed.
- The clock stage's trim and root sizes are chosen by its estimate. The routed leads and skew
  were measured after routing only, as above.
- The rtl check of sign-off left 453 of 29,403 compare points to 20,000 random cycles, as for
  the earlier releases. The routed netlist's proof against the variant's RTL is complete.
- Chip-level flat timing with a neighbour was not run.

Layout
------

.. image:: routed_1g_lp.png
   :alt: the variant's routed layout: the 16 macros in four columns and the logic between them

The routed variant from ``make 1g-lp-routed-picture``.
