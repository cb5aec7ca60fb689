Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 35 ps of setup uncertainty, scan flops and clock gates in, and ideal clocks before the
tree up to run 03 and propagated after it. Cells exclude taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - MQ_DEPTH
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 01
     - working tree after ``cff0883``
     - placement
     - 8
     - -695.6
     - -2,872.6
     - not run
     - not run
     - not run
     - 40,856
     - 6,282
     - ``01_first_placement.rst``
   * - 02
     - ``d0bcaef``
     - placement
     - 8
     - +73.3
     - 0
     - not run
     - not run
     - not run
     - 40,582
     - 6,260
     - ``02_queue_depth.rst``
   * - 03
     - ``d0bcaef``
     - placement
     - 12
     - +83.1
     - 0
     - not run
     - not run
     - not run
     - 44,542
     - 6,893
     - ``02_queue_depth.rst``
   * - 04
     - ``0b5e557``
     - routed, sign-off timing and decks
     - 12
     - +74.8
     - 0
     - +5.4
     - 0
     - 0
     - 49,178
     - 7,327
     - ``04_first_route.rst``
   * - 05
     - ``2eb378a``
     - GDS, whole sign-off
     - 12
     - +95.8
     - 0
     - +2.9
     - 0
     - 0
     - 49,313
     - 7,421
     - ``05_first_signoff.rst``
   * - 06
     - ``5b3fcf6``
     - GDS, views, whole sign-off and own checks (``make signoff``)
     - 12
     - +105.4
     - 0
     - +9.1
     - 0
     - 0
     - 50,306
     - 7,484
     - ``06_release_signoff.rst``
   * - 07
     - ``339c62a``
     - GDS, whole sign-off, views read back and own checks (``make signoff``)
     - 12
     - +123.7
     - 0
     - +9.0
     - 1 track (none short)
     - 0
     - 48,001
     - 7,326
     - ``07_scan_reorder.rst``
   * - 08
     - ``1c53957``
     - release 1.0: GDS, whole sign-off, views read back and own checks (``make signoff``)
     - 12
     - +120.2
     - 0
     - +7.9
     - 1 track (none short)
     - 0
     - 47,251
     - 7,279
     - ``08_release.rst``
   * - 09
     - ``cb925b6``
     - release 1.1: pin plan, spare cells, hold ECO; GDS, whole sign-off, views read back and own
       checks (``make signoff``)
     - 12
     - +140.7
     - 0
     - +11.1
     - 3 tracks (none short)
     - 0
     - 47,036
     - 7,271
     - ``09_release_1_1.rst``
   * - 10
     - ``80d2cdb``
     - release 1.2: the fill-order ECO in metal on release 1.1's layout; whole sign-off of the ECO
       configuration, views read back and own checks (``make signoff``)
     - 12
     - +140.7
     - 0
     - +11.1
     - release 1.1's (13 nets rerouted)
     - 0
     - 47,036
     - 7,271
     - ``10_release_1_2.rst``
   * - 11
     - ``194c02c``
     - release 1.2 repeated: clean checkout, empty build folder, new machine, no stop; whole
       sign-off, views and own checks (``make signoff``), every figure equal to run 10's
     - 12
     - +140.7
     - 0
     - +11.1
     - release 1.1's (13 nets rerouted)
     - 0
     - 47,036
     - 7,271
     - ``11_release_1_2_repeat.rst``
   * - 12
     - ``2eb5eb1`` (layout and sign-off), ``980eb36`` (views and checks)
     - 1.0 GHz grade, first build: every stage, whole sign-off with ``--record``, views and own
       checks
     - 12
     - +55.3
     - 0
     - +11.1
     - 3 tracks (none short)
     - 0
     - 47,318
     - 7,357
     - ``12_grade_1g.rst``
   * - 13
     - ``980eb36``
     - clean checkout, empty build folder: release 1.2 (``make -j 6 signoff``, every figure and both
       final DEFs as run 11's), then the 1.0 GHz grade (``make -j 6 signoff-1g``, the layout byte
       for byte run 12's, the record compared)
     - 12
     - +55.3 (1.0 GHz), +140.7 (900 MHz)
     - 0
     - +11.1
     - 3 tracks (none short)
     - 0
     - 47,318 (1.0 GHz)
     - 7,357
     - ``13_grades_repeat.rst``
   * - 14
     - ``4657705``
     - the 1.0 GHz grade's low-power variant: a clock gate on each macro and on each demand FIFO
       entry, built from synthesis in a clean checkout's empty ``build/1g_lp`` and signed off
       (``make -j 6 signoff-1g-lp``), 74.50 mW against 111.47 mW
     - 12
     - +52.6
     - 0
     - +10.5
     - 1 track (none short)
     - 0
     - 46,909
     - 7,303
     - ``14_low_power_1g.rst``
   * - 15
     - ``d314225``
     - clean checkout, empty build folder: release 1.2 (``make -j 6 signoff``) and the 1.0 GHz
       grade (``make -j 6 signoff-1g``) after the clock stage's new setting, all three final DEFs
       as run 13's
     - 12
     - +55.3 (1.0 GHz), +140.7 (900 MHz)
     - 0
     - +11.1
     - 3 tracks (none short)
     - 0
     - 47,318 (1.0 GHz)
     - 7,357
     - ``15_releases_repeat.rst``
   * - 16
     - ``db258bf``
     - release 1.5: the low-power variant's clock stage with the macro root on the trunk ahead
       of the center buffer, its own skew target and trim buffers, from an empty
       ``build/1g_lp`` (``make -j 6 signoff-1g-lp LP_RECORD=--record``); 405 hold cells, 56 at
       the macro inputs, against release 1.4's 961 and 665
     - 12
     - +50.4
     - 0
     - +10.8
     - 5 tracks (none short)
     - 0
     - 46,922
     - 7,306
     - ``16_low_power_lead.rst``
   * - 17
     - ``db258bf``
     - clean checkout, empty build folder: release 1.2 (``make -j 6 signoff``) and the 1.0 GHz
       grade (``make -j 6 signoff-1g``) after the variant's new clock stage, all three final
       DEFs as run 13's
     - 12
     - +55.3 (1.0 GHz), +140.7 (900 MHz)
     - 0
     - +11.1
     - 3 tracks (none short)
     - 0
     - 47,318 (1.0 GHz)
     - 7,357
     - ``17_releases_repeat.rst``
   * - 18
     - ``83b19cc``
     - release 1.6: the low-power variant on a compact outline, 232.956 x 166.320 um
       (38,745.2 um2), floorplans judged at global route, clock gates that shift into each
       other's on one leaf; sign-off from an empty build folder
       (``make -j 6 signoff-1g-lp-compact CP_RECORD=--record``); 343 hold cells, 23 at the
       macro inputs
     - 12
     - +67.3
     - 0
     - +11.1
     - 11 tracks (none short); 0 on the congestion map
     - 0
     - 47,451
     - 7,348
     - ``18_compact_outline.rst``
   * - 19
     - ``74df6c6``
     - clean checkout, empty build folder: the derivative, release 1.2, the 1.0 GHz grade and
       release 1.5 signed off one after the other, with every project check; all five final
       DEFs as before
     - 12
     - +67.3 (derivative), +50.4 (1.5), +55.3 (1.0 GHz), +140.7 (900 MHz)
     - 0
     - +10.8
     - as runs 16 to 18
     - 0
     - 47,451 (derivative)
     - 7,348
     - ``19_releases_repeat.rst``
   * - 20
     - ``0e9ea38``
     - clean checkout, empty build folder: every grade laid out from the repaired ``rtl/`` and
       signed off with ``--record``; the 900 MHz and 1.0 GHz grades kept
     - 12
     - +111.3 (900 MHz), +79.2 (1.0 GHz)
     - 0
     - +10.4
     - 3 and 5 tracks (none short)
     - 0
     - 47,556 (900 MHz)
     - 7,345
     - ``20_release_1_7.rst``
   * - 21
     - ``c8c0787``
     - clean checkout: the variant with the ECO's setup repair and the derivative with its gates
       at their flops, signed off with ``--record``
     - 12
     - +55.7 (variant), +54.8 (derivative)
     - 0
     - +10.9
     - 0 and 9 tracks (none short)
     - 0
     - 47,618 (derivative)
     - 7,353
     - ``20_release_1_7.rst``

RTL freeze
----------

The RTL is frozen at commit ``950126e`` (miss-queue depth 12), from which runs 04 to 08 were
built. Its synthesis gives 6,018.7 um2 of cells, and at 53% starting utilization the outline is
248.400 x 177.390 um (44,063.7 um2), 1.400 times as wide as tall. From here on an RTL change
needs a reason from a report, a review or a failing test, and its commit names it. Since run 07
the floorplan sets this outline as numbers, so no later synthesis or ECO can move it. From
release 1.1 on the base layers are frozen too: ``rtl/`` stays release 1.1's, and a change to
the function is a patch under ``eco/`` made in metal on the spare cells (run 10). The 1.0 GHz
grade (runs 12 and 13) is a layout of its own, built through every stage from release 1.2's RTL
in ``build/1g/``; it changes neither ``rtl/`` nor release 1.1's or 1.2's layout. Its low-power
variant (run 14) adds its own patches to that RTL in ``build/1g_lp/`` and changes none of the
others (run 15); release 1.5's layout of the variant (run 16) replaces release 1.4's and leaves
the others unchanged (run 17). Release 1.6 puts the variant on a compact outline of its own in
``build/1g_lp_compact/`` (run 18) and moves none of the others (run 19). Release 1.7 changes
``rtl/`` for a victim-slot grant fault found by a directed test, takes the fill-order change into
``rtl/`` and lays out every grade again from it (runs 20 and 21); release 1.1's layout and the
ECO under ``eco/`` are no longer built.
