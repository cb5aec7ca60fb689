Run 12: the 1.0 GHz grade, first build and sign-off
===================================================

This run built the 1.0 GHz grade (release 1.3) for the first time and signed it off. The
grade is release 1.2's function, release 1.1's RTL with the fill-order patch, taken through every
stage at a 1.000 ns core clock and a 2.000 ns AXI4-Lite clock. It keeps the 900 MHz grade's
outline, pins, macro placement, modes and test structures. ``grades/1g/README.rst`` says how it is
built.

What was run
------------

1. ``make 1g-gds``, in 7 min 45 s at 8 threads, built every stage from synthesis to GDS in
   ``build/1g/``. The inputs that it reads (constraints, flow scripts, RTL and patch) are those of
   ``2eb5eb1``.
2. ``signoff run signoff/europa_tag_1g.toml -j 12 --record`` ran in 29 minutes on that layout.
3. ``make 1g-views 1g-checks`` at ``980eb36`` wrote and read back the hand-off views and ran every
   project check on the layout.
4. ``make 1g-path-wires`` ran again at ``fd5aba8``, on openroad's extraction of the routed DEF.
5. ``scripts/compare_pins.py`` compared the layout's ports with release 1.2's final DEF. That DEF
   came from run 13's build, which is byte for byte run 11's.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in and ideal clocks, was
+57.2 ps (``build/1g/place/timing.rpt``; the free test pins aside). Global routing with repair
gave +33.5 ps setup and +10.0 ps hold on its estimated wires. It left 3 tracks of overflow on 3
gcell edges, none short of tracks, as release 1.1's global routing does (run 09). The flow went
on into detailed routing, which ended with 0 router, antenna and wiring faults. The hold ECO on
sign-off's extraction then gave +55.4 ps setup and +11.1 ps hold.

No RTL change, no new macro placement and no Vt change was needed, so none was tried. The grade
met every target at its first build, so the three attempts that a miss would have called for
were not needed. Run 13 repeated it all from a clean checkout.

Sign-off
--------

::

    SIGNOFF PASS europa_tag_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lookups_per_kcycle=1000 bench_cycles=6902 bench_uncontended_hit_latency_cycles=7
             bench_mbist_cycles=2564 synth_cells=41944 die_area_um2=44064 core_area_um2=43149
             cell_area_um2=7357.2 wire_length_um=4.9217e+05 power_mw=111.47 period_ns=1
             setup_slack_ns=0.055296 hold_slack_ns=0.011072 timed_endpoints=60897 exceptions=11
             excepted_endpoints=1362 max_delays_ns=1
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 453 of 29387 compare points rest on 20000 random cycles
    PASS  coverage     lines 99.59 %, branches 98.63 %
    PASS  mutants      30 of 30 caught, control 20 of 20

``--record`` wrote the grade's 17 figures into ``runs/signoff.csv`` (commit ``980eb36``). From
that commit on, ``make signoff-1g`` compares with them instead.

Slack by mode and corner
------------------------

The table gives the worst slack of each check, in ps, from sign-off's ``slack`` check (its
``report.json``). Run 11's layout is release 1.2's. Run 13 rebuilt it byte for byte and signed it
off again, and its figures are the ones below; run 11 recorded only the worst setup and hold.

.. table:: Worst slack by mode and corner (ps): release 1.2 at 900 MHz (run 11's layout) and the grade at 1.0 GHz (run 12)

   =====  ======  =============  =============  ============  ============
   Mode   Corner  Setup, 900MHz  Setup, 1 GHz   Hold, 900MHz  Hold, 1 GHz
   =====  ======  =============  =============  ============  ============
   func   SS      +140.7         +55.3          +30.4         +26.3
   func   TT      +244.9         +157.4         +17.6         +16.0
   func   FF      +300.4         +204.8         +11.1         +11.1
   mbist  SS      +140.7         +55.3          +30.4         +26.3
   mbist  TT      +244.9         +157.4         +17.6         +16.0
   mbist  FF      +300.4         +204.8         +11.1         +11.1
   shift  SS      +489.7         +367.7         +30.4         +26.3
   shift  TT      +642.0         +517.3         +17.6         +16.0
   shift  FF      +724.9         +601.4         +11.1         +11.1
   =====  ======  =============  =============  ============  ============

The shift figure is the reset tree's bound. In scan mode ``rst_n`` reaches every register
through the bypassed synchronizer, within one core period, which is now 1,000 ps instead of
1,111. The hand-off views read back the same slacks: 55.296 ps setup at SS and 11.072 ps hold at
FF in ``func``.

Worst paths by class
--------------------

From ``make path-wires`` (the worst path to each of the 3,218 worst endpoints, ``func`` at SS),
on the grade's layout and, for the 900 MHz column, on release 1.2's layout from run 13's build.
The stages are cells along the data path, the clock-to-output arc included. The wire is the
routed length of the nets that those stages drive, each net whole. Its slacks are sign-off's to
the 0.1 ps. ``mbist`` gives the same table. The class's worst path may end at another endpoint in
the two grades. The port class ends at ``dc_cmd_ready`` into ``u_cmd.fifo_count[3]`` at
900 MHz and at ``mesh_rsp_ready`` into ``u_ingress.fifo_count[3]`` at 1.0 GHz.

.. table:: Worst setup path of each class, func at SS

   =========================  ==============  ==========  ============  ============  ===========  ===========
   Class                      900 MHz (ps)    1 GHz (ps)  Stages 900    Stages 1 GHz  Wire 900 um  Wire 1G um
   =========================  ==============  ==========  ============  ============  ===========  ===========
   port                       +142.7          +55.3       8             9             127.5        40.5
   correction and compare     +151.7          +69.5       23            22            145.0        111.3
   write-back and forwarding  +140.7          +70.5       23            24            293.1        200.8
   AXI4-Lite and registers    +142.9          +96.5       27            22            259.0        340.4
   queue logic                +166.1          +96.5       19            18            127.7        180.7
   scan                       +230.5          +180.4      4             4             220.0        220.9
   BIST collar                +221.0          +194.6      16            16            416.3        260.8
   read path                  +252.4          +220.3      12            9             263.9        273.9
   =========================  ==============  ==========  ============  ============  ===========  ===========

The grade's worst path ends in the mesh-stop input ``mesh_rsp_ready``. It runs through the
ingress FIFO count's adder into ``u_ingress.fifo_count[3]``. It has 445 ps of input delay, then
400.9 ps of data path in 9 cell stages, the largest three of them full adders (80.8, 68.5 and
52.5 ps). At 900 MHz it had 111 ps more inside the block. Next come ``dc_cmd_ready`` into the
command FIFO count (+62.8 ps), the syndrome tree of bank 1's correction (+69.5 ps, 22 stages from
``read_word[126]``) and the forwarding select into ``stage5_result[17]`` (+70.5 ps, 24 stages).
At 900 MHz the write-back and forwarding, port and register classes sat within 2.2 ps of each
other. The slack of each class fell by 26 to 87 ps, less than the 111 ps that the
period lost. The grade was synthesized and repaired at 1.0 ns, with 281 more cells after
synthesis (41,944 against 41,663). Setup repair made one full adder of the command FIFO count's
path SLVT (``u_cmd._07357_``).

Port slack by interface
-----------------------

From ``make port-slack``: setup at SS and hold at FF in ``func`` (``mbist`` gives the same).

.. table:: Worst port slack by interface, func mode (ps)

   ==========================  =============  ===========  ============  ==========
   Interface                   Setup, 900MHz  Setup, 1GHz  Hold, 900MHz  Hold, 1GHz
   ==========================  =============  ===========  ============  ==========
   mesh request, in            +206.9         +186.4       +12.2         +11.2
   mesh request, out           +273.1         +274.9       +85.4         +77.1
   mesh response, in           +143.0         +55.3        +17.2         +23.4
   mesh response, out          +474.8         +350.1       +44.1         +43.4
   DRAM-cache command, in      +142.7         +62.8        +16.4         +21.8
   DRAM-cache command, out     +226.7         +136.8       +51.0         +51.4
   DRAM-cache completion, in   +240.6         +152.8       +12.7         +13.2
   DRAM-cache completion, out  +191.6         +135.8       +106.9        +107.0
   memory command, in          +167.9         +93.9        +18.5         +19.4
   memory command, out         +262.7         +158.6       +48.5         +46.1
   memory completion, in       +259.6         +128.5       +14.5         +13.5
   memory completion, out      +191.1         +135.2       +107.4        +107.5
   AXI4-Lite, in               +647.3         +387.0       +11.2         +11.6
   AXI4-Lite, out              +871.3         +668.6       +51.6         +43.3
   BIST, in                    +336.8         +243.7       +26.6         +31.2
   BIST, out                   +267.2         +218.9       +95.2         +96.0
   scan, in                    +260.1         +199.7       +12.3         +11.2
   scan, out                   +230.5         +180.4       +66.7         +80.6
   ==========================  =============  ===========  ============  ==========

The 900 MHz column is run 13's port slack on release 1.2's layout, which equals run 10's
table. The input and output delays are the locked ones in both grades: 445, 555 and 1,110 ps.

Cells, Vt, hold cells, clock, power and area
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (``194c02c``, release 1.2, 900 MHz)
     - Run 12 (the grade, 1.0 GHz)
   * - cells after synthesis (sign-off ``size``)
     - 41,663 (release 1.1's 41,659 and the ECO's four gates)
     - 41,944
   * - cells after routing, spares included (``cells.rpt`` of the final stage)
     - 47,036
     - 47,318
   * - cell area (um2)
     - 7,271.4
     - 7,357.2
   * - utilization of the core, macros included
     - 56.2%
     - 56.4%
   * - SLVT share of the logic cells (``make vt-check``)
     - 2.91%
     - 2.90% (1,356 of 46,758)
   * - hold cells: total, scan / port / macro input / flop to flop
     - 367: 157 / 63 / 66 / 81
     - 381: 146 / 69 / 43 / 123
   * - hold ECO on sign-off's extraction
     - 38 cells added, 10 resized, 88 nets rerouted (run 09)
     - 38 cells added, 7 resized, 0 moved, 84 nets rerouted
   * - clock insertion at SS / FF (ps)
     - 263.9 / 178.9
     - 259.9 / 174.8
   * - clock skew at SS / FF (ps)
     - 70.5 / 50.3
     - 69.4 / 51.0
   * - wire length (mm)
     - 489.7
     - 492.2
   * - power at TT on the workload (mW, estimate)
     - 100.36 (macros 89.04)
     - 111.47 (macros 98.85)
   * - leakage at TT (mW, estimate)
     - 2.18
     - 2.18
   * - static IR drop VSS / VDD (estimate)
     - 2.15% / 1.25% at 3.0 mW a macro
     - 2.39% / 1.39% at 3.34 mW a macro

The leakage, the power split and the TT and FF slacks of release 1.2 come from run 13's sign-off of
release 1.2's layout. Run 11 recorded the total power (100.36 mW) and the same setup and hold.
The 900 MHz utilization is from release 1.1's final ``cells.rpt`` in run 13. The two
grades have the same Vt mix, so the same leakage. Power rises with the clock, and the macros'
share rises most (3.34 mW a macro against 3.0). The workload takes the same 6,902 cycles in
6,902.5 ns instead of 7,675.6 ns, for nearly the same energy (769.4 against 770.3 nJ).

The Vt lever was not used. The grade met setup with the flow's own repair, which uses SLVT only
where a path fails, so the SLVT share stayed at the 900 MHz grade's 2.9%. The ceiling is 28%.

Project checks on the grade's layout
------------------------------------

From ``make 1g-views 1g-checks``, with the compare of the ports run alone:

::

    readback PASS: LEF size and pins, LEF with the SS and FF Liberty views, each mode's SDC at SS
                   and FF, the GDS's die and macros; each read-back failed on its damaged view
    CLOCK CHECK PASS (259.9 / 174.8 ps insertion, 69.4 / 51.0 ps skew at SS / FF; axi_clk
                      251.2 / 152.5 ps, skew 3.2 / 3.3 ps)
    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.90%)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    PASS pin positions: 422 ports (420 signal ports on M4, M5), every layer, shape, location and
                        orientation as in release 1.2's final DEF
    SPARES CHECK PASS: 560 cells in 35 clusters, 1.18% of 47318 cells
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0, a
                    read and a hit served after BIST mode (core clock period 1.000 ns)
    equivalence verdict: EQUIVALENT (exit 0), the routed netlist against the grade's RTL, scan_en=0,
                     scan_mode=0
    hold cells: 381 (scan 146, port 69, macro input 43, flop to flop 123)
    PORT SLACK PASS: 19 port groups in 3 modes
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset (1.000 ns)
    WORST PATHS: 6 excerpts of 5 paths
    PATH WIRES PASS

The scan chains hold 381 or 382 flops each, with one lockup latch on chain 23, and ``scan_en``
reaches the 9,158 scan flops through 448 buffers and inverters. The self-tests each failed on
their bad input: the four views, the spare cells, the port slack (three), the path wires (two)
and the pin positions (``mesh_req_valid`` moved and ``s_axi_awvalid`` on M6).

Not run or open
---------------

- Power, the IR drop and the slack through the macros rest on the typical-only macro views:
  estimates.
- Chip-level flat timing of the views with a neighbour, and the Murphi models, were not run.
- The grade's equivalence reference for sign-off is its own synthesis. The rtl check left 453 of
  29,387 compare points to 20,000 random cycles, as for the earlier releases. The routed netlist's
  proof against the RTL is complete.

Layout
------

.. image:: routed_1g.png
   :alt: the grade's routed layout: the 16 macros in four columns and the logic between them

The routed grade from ``make 1g-routed-picture``. The macro placement, channels and pin groups
are the 900 MHz grade's (``routed.png``).
