Run 14: the 1.0 GHz grade's low-power variant
=============================================

This run built the low-power variant of the 1.0 GHz grade (release 1.4) and signed it off. The
variant is release 1.3 with a clock gate on each of the 16 macros and on each demand FIFO entry
of the command channels, built through every stage at the grade's clocks on the same outline,
pins and macro placement. ``grades/1g_lp/README.rst`` says how it is built. Everything here is
compared with release 1.3, run 13's layout of the grade (sha256 ``ea5f6bd1...b6a6``), which run
15 rebuilt byte for byte.

Power and the IR drop rest on the macros' typical-only views, and so do the slacks through the
macros: all are estimates.

What was run
------------

1. Before any change, ``make power-breakdown`` split release 1.3's sign-off power, 111.47 mW
   (``power/instances.tsv`` and the workload's activity of the grade's sign-off output; run 15's
   sign-off of the same layout gives the same table).
2. First build, macro gates alone (``01_macro_clock_gates.patch``): ``make 1g-lp-gds`` in
   ``build/1g_lp/`` at 8 threads, then ``signoff run signoff/europa_tag_1g_lp.toml --only power``
   (the inputs of ``9bbb1a3``; the clock stage's later fixes touch only its path without the
   setting).
3. Second build, with the demand FIFO gates (``02_demand_fifo_clock_gates.patch``): the same two
   steps at ``f871276``, then ``--only timing`` and ``make 1g-lp-checks`` on that layout. There
   the four-state check failed for want of a model of the size-5 gate (fixed in ``aef30c3``), and
   the worst-paths check for want of a sign-off output; the other checks passed.
4. The sign-off: ``make -j 6 signoff-1g-lp SIGNOFF_JOBS=12`` in run 15's checkout, fast-forwarded
   to ``4657705``, whose ``build/1g_lp/`` was empty. Its sign-off command failed the ``rtl`` check
   (below) and the target was stopped. After the fix, the variant's build folder and outputs were
   removed, the checkout fast-forwarded to ``a9ff14c``, and the same target ran again in 44
   minutes. It built the variant from synthesis, ran the whole sign-off
   command with ``--record``, wrote and read back the views, ran every project check and compared
   the ports with release 1.2's final DEF.

Power breakdown
---------------

From ``make power-breakdown`` (mW at TT on the workload, 6,902 cycles at 1.000 ns). The class
rows are internal and switching power; their cells' leakage is the cell leakage row.

.. table:: Power by part (mW): release 1.3, the first build (macro gates) and the second (and FIFO gates)

   ==========================  ===========  ===========  ===========  ==========
   Part                        Release 1.3  First build  Second       Change
   ==========================  ===========  ===========  ===========  ==========
   fixed macro power (limits)  53.440       53.440       53.440       0
   macro clock pins            43.040       7.300        7.300        -35.740
   macro data pins             0.311        0.112        0.111        -0.200
   macro leakage               2.062        2.062        2.062        0
   clock tree                  3.651        3.540        3.140        -0.511
   registers                   6.079        6.061        5.592        -0.487
   combinational logic         2.768        2.819        2.719        -0.049
   cell leakage                0.121        0.136        0.138        +0.017
   total (``power_mw``)        111.471      75.470       74.503       -36.968
   design's own part           58.031       22.030       21.063       -36.968
   macros clocked a cycle      16.00        2.71         2.71
   ==========================  ===========  ===========  ===========  ==========

The fixed 3.34 mW a macro is the limits' figure, 53.44 mW that no design change moves. Of the
design's own 58.03 mW, 43.04 mW (74%) was on the 16 macro clock pins: the kit's view charges
1.345 pJ on each rise and fall, with the chip enable high or low. The clock tree row holds the
trunk, the tree buffers and the clock gates, traced from the clock ports. Its sum with the cell
leakage of those cells matches sign-off's own clock group to 0.003 mW, and so do the register and
logic rows.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro got a gate of its own beside its clock pin, opened by the row's chip enable. The
workload then clocks 2.71 macros a cycle on average instead of 16, which is exactly its accesses:
``make macro-activity`` counted 18,658 edges in 6,953 cycles on the routed netlist, each macro's
edges equal to the cycles whose edge finds its chip enable high, and its self-test failed on the
grade's netlist, where every macro has 6,953 edges. The clock pins went from 43.04 to 7.30 mW.
The clock tree lost 0.11 mW, since the macro tree now drives 16 gate pins of about 2 fF instead
of 16 macro pins of 25 fF, and the logic gained 0.05 mW.

How much of that rests on the kit's view: all but 1.2 mW of the 37.0 mW saved is the clock
energy of idle macros, which the view charges in full. A compiled SRAM draws far less in a
clocked cycle without access. The saving scales with that share of an access's energy. If an
idle edge cost a tenth of an access edge, as an illustration (the kit has no such view), the
gates would save about 3.6 mW.

Further savings
~~~~~~~~~~~~~~~

After the macro gates the macro clock pins (7.30 mW) are at their floor: one edge for each
access that the function makes, lookups, write-backs and the array clear. The largest part that
the design could move was the registers (6.06 mW), and in them the 3,166 flops that no gate
drives, at about 1.3 uW each against about 0.2 uW for a flop behind a gate. Their largest
group was the command channels' demand FIFO: 8 entries of 59 bits, 472 flops, 0.58 mW, each
loaded only when written but clocked in every cycle behind a hold multiplexer. The second patch
gives each entry a gate of its own, opened in the cycles that write it. Each entry then loads the
same value at the same edges as before, so the change is equivalent register by register; the
routed netlist is proved against the patched RTL. In the second build it gained 0.97 mW:
registers -0.47 mW, clock tree -0.40 mW (the leaf buffers below the new gates idle too), logic
-0.10 mW (the hold multiplexers are gone, 42,068 to 40,976 cells after synthesis). It was kept.
The signed-off build, whose FIFO entries are written as separate registers (below), gains
0.48 mW from it.

Considered and not made:

- The bank pipeline's pass registers (``stage1_pass`` to ``stage5_pass``) and ``stage5_result``,
  804 flops and about 1.3 mW, load in every cycle. A gate opened by the stage's valid bit would
  change what they hold in idle cycles, and the forwarding compares read ``stage3_pass`` without
  its valid bit. The change would need a proof that no idle content reaches an output, which the
  equivalence checker's register-by-register proof does not give. It was not tried.
- The mesh response FIFO (128 flops, 0.16 mW) and the ``dc`` and ``mc`` command registers (128
  flops, 0.19 mW) are written on a port's ready input. A gate's enable must settle before the
  gate's own clock, which runs ahead of the flops', and ``mesh_rsp_ready`` already carries the
  grade's worst path (+55.3 ps). They were not tried.

Nothing was tried and discarded. The signed-off variant draws 74.99 mW against the 83.6 mW
goal.

Sign-off
--------

The first sign-off, at ``4657705``, gave SIGNOFF FAIL with 27 passed: the ``rtl`` check could
not read the RTL. Written by index from eight gated blocks, the demand FIFO array was read as a
memory, which the check's RTL read left as an unmapped memory cell. In ``a9ff14c`` each entry is
a register of its own inside its gated block and the array is only wired from them; ``--only
rtl`` then passed 7 of 7. The same logic synthesizes to the same 40,976 cells before the flow's
repair, but its flop names changed, so the layout was built again from synthesis. Its figures,
below, are the variant's.

::

    SIGNOFF PASS europa_tag_1g_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lookups_per_kcycle=1000 bench_cycles=6902 bench_uncontended_hit_latency_cycles=7
             bench_mbist_cycles=2564 synth_cells=40960 die_area_um2=44064 core_area_um2=43149
             cell_area_um2=7319.3 wire_length_um=5.1744e+05 power_mw=74.992 period_ns=1
             setup_slack_ns=0.055968 hold_slack_ns=0.010401 timed_endpoints=60800 exceptions=11
             excepted_endpoints=1360 max_delays_ns=1
    PASS  goals        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 453 of 29403 compare points rest on 20000 random cycles
    PASS  coverage     3 of 3 items passed (lines 99.59 %, branches 98.63 %)
    PASS  mutants      30 of 30 caught, control 20 of 20
    PASS  ir           drop/VDD 0.94714 %, drop/VSS 1.4811 % (at most 3)

``--record`` wrote the variant's 17 figures into ``runs/signoff.csv``. From then on ``make
signoff-1g-lp`` compares with them.

The final power, 74.99 mW, is 0.49 mW above the first FIFO build's 74.50 mW. The rebuilt layout
carries 961 hold cells against 469 there, and 517 mm of wire against 484 mm (below).
On the final layout the FIFO gates gain 0.48 mW against the macro gates alone: registers
-0.46 mW, the clock tree +0.02 mW, logic -0.04 mW. In the first FIFO build the clock tree had
come out 0.40 mW lower as well. The final breakdown against release 1.3:

.. table:: Power by part (mW): release 1.3 and the signed-off variant (run 14's build)

   ==========================  ===========  =======  ========
   Part                        Release 1.3  Variant  Change
   ==========================  ===========  =======  ========
   fixed macro power (limits)  53.440       53.440   0
   macro clock pins            43.040       7.300    -35.740
   macro data pins             0.311        0.111    -0.199
   macro leakage               2.062        2.062    0
   clock tree                  3.651        3.564    -0.087
   registers                   6.079        5.605    -0.474
   combinational logic         2.768        2.781    +0.013
   cell leakage                0.121        0.128    +0.007
   total (``power_mw``)        111.471      74.992   -36.480
   design's own part           58.031       21.552   -36.480
   ==========================  ===========  =======  ========

The workload's energy falls from 769.4 to 517.6 nJ in the same 6,902 cycles.

Slack by mode and corner
------------------------

.. table:: Worst slack by mode and corner (ps): release 1.3 (run 15) and the variant (run 14)

   =====  ======  ============  ============  ===========  ===========
   Mode   Corner  Setup, 1.3    Setup, 1.4    Hold, 1.3    Hold, 1.4
   =====  ======  ============  ============  ===========  ===========
   func   SS      +55.3         +56.0         +26.3        +30.1
   func   TT      +157.4        +162.8        +16.0        +16.4
   func   FF      +204.8        +208.6        +11.1        +10.4
   mbist  SS      +55.3         +56.0         +26.3        +30.1
   mbist  TT      +157.4        +162.8        +16.0        +16.4
   mbist  FF      +204.8        +208.6        +11.1        +10.4
   shift  SS      +367.7        +375.4        +26.3        +30.1
   shift  TT      +517.3        +530.2        +16.0        +16.4
   shift  FF      +601.4        +609.0        +11.1        +10.4
   =====  ======  ============  ============  ===========  ===========

Worst paths by class
--------------------

From ``make path-wires`` (the worst path to each of the worst endpoints, ``func`` at SS; ``mbist``
gives the same table), on release 1.3's layout from run 15's build and on the variant's. The
stages are cells along the data path, the clock-to-output arc included, and the wire is the
routed length of the nets that those stages drive. The slacks are sign-off's to the 0.1 ps.

.. table:: Worst setup path of each class, func at SS

   =========================  ========  ========  ===========  ===========  ==========  ==========
   Class                      1.3 (ps)  1.4 (ps)  Stages, 1.3  Stages, 1.4  Wire 1.3    Wire 1.4
                                                                            (um)        (um)
   =========================  ========  ========  ===========  ===========  ==========  ==========
   port                       +55.3     +56.0     9            9            40.5        52.3
   correction and compare     +69.5     +56.0     22           26           111.3       136.8
   write-back and forwarding  +70.5     +79.0     24           19           200.8       194.2
   AXI4-Lite and registers    +96.5     +88.2     22           22           340.4       152.7
   queue logic                +96.5     +96.1     18           18           180.7       123.4
   scan                       +180.4    +152.3    4            4            220.9       222.4
   BIST collar                +194.6    +166.5    16           15           260.8       224.4
   read path                  +220.3    +246.9    9            9            273.9       314.0
   =========================  ========  ========  ===========  ===========  ==========  ==========

The variant's worst paths are the grade's mesh-stop input ``mesh_rsp_ready`` into the ingress
FIFO count, as in release 1.3, and at the same +56.0 ps a correction path from bank 1's
``stage4_pass[27]`` into ``stage5_result[17]`` in 26 stages. None of the classes' worst paths
ends at a new gate's enable. The command FIFO count's path from ``dc_cmd_ready`` is at +74.1 ps
(+62.8 ps in release 1.3).

Clock, macro lead, hold cells, cells and area
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 13's layout, rebuilt in run 15)
     - Variant (run 14)
   * - cells after synthesis (sign-off ``size``)
     - 41,944
     - 40,960
   * - cells after routing, spares included (``cells.rpt`` of the final stage)
     - 47,318
     - 47,354
   * - cell area (um2)
     - 7,357.2
     - 7,319.3
   * - utilization of the core, macros included
     - 56.4%
     - 56.3%
   * - SLVT share of the logic cells (``make vt-check``)
     - 2.90% (1,356 of 46,758)
     - 2.91% (1,363 of 46,794)
   * - clock gates (``make power-breakdown``'s trace)
     - 72
     - 96 (72, 16 on the macros, 8 on the FIFO entries)
   * - clock insertion at SS / FF (ps, ``make clock-check``)
     - 259.9 / 174.8
     - 255.2 / 172.1
   * - clock skew at SS / FF (ps), macro pins included
     - 69.4 / 51.0
     - 68.1 / 49.9
   * - macro root, delay cells, skew estimate at SS (the clock stage)
     - BUFx4, 0, 68.2 ps
     - BUFx12f, 0, 63.3 ps
   * - macro lead over the mean of its input flops at FF (the clock stage's estimate)
     - 30.8 to 40.6 ps, mean 36.6
     - 19.3 to 34.6 ps, mean 30.0
   * - hold cells: total, scan / port / macro input / flop to flop (``make hold-cells``)
     - 381: 146 / 69 / 43 / 123
     - 961: 207 / 26 / 665 / 63
   * - hold ECO on sign-off's extraction
     - 38 cells added, 7 resized, 84 nets rerouted
     - 93 cells added, 5 resized, 192 nets rerouted
   * - global routing overflow
     - 3 tracks, none short
     - 5 tracks, none short
   * - wire length (mm)
     - 492.2
     - 517.4
   * - static IR drop VSS / VDD (estimate)
     - 2.39% / 1.39%
     - 1.48% / 0.95%

The macro lead fell. The gates put about 38 ps (TT) between the macro tree and the macro pins,
and the tree, now driving 16 gate pins of about 2 fF, made up for it only in part: with its root
at the strongest size, BUFx12f, the clock stage's skew estimate was 63.3 ps, under its 72 ps
bound, so the stage had no lever left to move the macros earlier. The register tree of this
placement also came out about 9 ps faster at FF than in the first FIFO build, where the same
stage gave a mean lead of 38.6 ps and the routed block 22 macro-input hold cells. With a mean
lead of 30.0 ps and 19.3 ps at the worst macro (bank 1, row 0, 256x128), the flow added 622 more
hold cells at the macro inputs than release 1.3 has, as run 09 saw for a 13 ps smaller lead.
Taking the variant's macro tree from the trunk ahead of the center buffer would let the skew
bound set the lead again. That was not made in this release: it changes the clock stage that
releases 1.1 to 1.3 also run, whose layouts would then have to be rebuilt to show them
unchanged. The hold cells cost little power (their leakage and switching are in the logic and
cell-leakage rows above) and the hold slack is +10.4 ps at FF.

Project checks on the variant's layout
--------------------------------------

From ``make -j 6 signoff-1g-lp``'s views and checks, after the sign-off command:

::

    readback PASS: LEF size and pins, LEF with the SS and FF Liberty views, each mode's SDC at SS
                   and FF, the GDS's die and macros; each read-back failed on its damaged view
    CLOCK CHECK PASS (255.2 / 172.1 ps insertion, 68.1 / 49.9 ps skew at SS / FF, 16 macro pins;
                      axi_clk 246.8 / 149.8 ps, skew 1.9 / 2.1 ps)
    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.91% of 46,794 cells)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    PASS pin positions: 422 ports (420 signal ports on M4, M5), every layer, shape, location and
                        orientation as in release 1.2's final DEF
    SPARES CHECK PASS: 560 cells in 35 clusters, 1.18% of 47,354 cells
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0, a
                    read and a hit served after BIST mode (core clock period 1.000 ns)
    equivalence verdict: EQUIVALENT (exit 0), the routed netlist against the variant's RTL,
                     scan_en=0, scan_mode=0
    hold cells: 961 (scan 207, port 26, macro input 665, flop to flop 63)
    PORT SLACK PASS: 19 port groups in 3 modes
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset (1.000 ns)
    WORST PATHS: 6 excerpts of 5 paths
    PATH WIRES PASS
    MACRO ACTIVITY PASS: every one of the 16 macros clocked in exactly the cycles that access it,
                         18658 edges in 6953 cycles

The self-tests each failed on their bad input: the four views, the spare cells, the port slack
(three), the path wires (two), the pin positions, and the macro activity on release 1.3's routed
netlist, where each macro shows an edge in every one of the 6,953 cycles.

.. table:: Macro clock edges and accesses in the workload on the routed netlist (``make macro-activity``)

   ===========  =============================  ============================
   Macro row    256x128: edges = accesses      256x64: edges = accesses
   ===========  =============================  ============================
   bank 0, 0    833                            833
   bank 0, 1    879                            879
   bank 0, 2    1,486                          1,486
   bank 0, 3    1,465                          1,465
   bank 1, 0    871                            871
   bank 1, 1    849                            849
   bank 1, 2    1,459                          1,459
   bank 1, 3    1,487                          1,487
   ===========  =============================  ============================

Not run or open
---------------

- Power, the IR drop and the slack through the macros rest on the typical-only macro views:
  estimates. The power saving rests on the view's full clock energy for an idle macro (above).
- The macro activity check covers the workload in functional mode. BIST's chip enables and the
  gates opened by ``scan_mode`` are covered by the March C- run on the routed netlist and the
  scan shift run, which pass, not by an edge count.
- The macro lead fell to 30.0 ps at FF on average, and 665 macro-input hold cells went in
  against release 1.3's 43 (above). The change that would let the skew bound set the lead again
  was not made in this release.
- The scan class of the hold cells (207) was not analysed further, as for release 1.3.
- Chip-level flat timing with a neighbour and the protocol models were not run.
- The rtl check of sign-off left 453 of 29,403 compare points to 20,000 random cycles, as for
  the earlier releases. The routed netlist's proof against the variant's RTL is complete.

Layout
------

.. image:: routed_1g_lp.png
   :alt: the variant's routed layout: the 16 macros in four columns and the logic between them

The routed variant from ``make 1g-lp-routed-picture``. Macro placement, channels and pin groups
are the grades' (``routed_1g.png``).
