Europa-TAG release notes
========================

This document holds the release notes of each release of ``europa_tag``, newest first. Each
release names the commit of its content and the runs that signed it off. The README's table of
targets and results gives the current figures, and the run records are in ``runs/``.

Release 1.7: the victim-slot grant repaired, every grade laid out again
-----------------------------------------------------------------------

Release 1.7 lays out the 900 MHz grade (``europa_tag``), the 1.0 GHz grade
(``europa_tag_1g``), its low-power variant (``europa_tag_1g_lp``) and the compact derivative
(``europa_tag_1g_lp_compact``) again, through every stage, from ``rtl/``. Outlines, pins, pin
order, supplies and port budgets are unchanged in every grade.

* Victim choice. A miss chose its victim at the lookup and took a victim slot one cycle later.
  A slot whose last memory write completed in the lookup's cycle still held its way at the
  lookup, yet was free one cycle later, so a miss that saw every slot busy evicted the next way
  in LRU order with that slot instead of waiting and taking the LRU way. A slot that frees at an
  edge is now granted only from the next cycle on (``rtl/tag_victim.sv``), so the grant rests on
  the slot state that the victim choice saw. The same window could let a slot that a waiting
  entry had matched be granted to another line at the edge that allocated the entry; it is
  closed too. The interface states which slot state a lookup sees.
* The testbench's ``queues`` run holds that set's LRU way in a draining slot, fills the other
  slots and ways, and completes the slot's memory write 3 cycles before to 12 cycles after a new
  miss is taken; the miss must fill the LRU way every time. Before the repair it took way 1 at
  offset 4. All twelve bench runs pass.
* ``rtl/`` now holds the fill-order change that release 1.2 carried as a metal-only ECO, and the
  grades copy it directly. Release 1.1 and the ECO leave the build; ``eco/fill_order/``,
  ``tools/eco.mk`` and their scripts stay in the tree and run at ``29736ba``.
* The AXI4-Lite ready flops take the synchronized core reset alone. The 1.0 GHz grade's
  synthesis had merged the reset's scan bypass into the flops' logic, and sign-off's crossing
  check saw ``rst_n`` reach them. Function mode is unchanged.
* Flow. Port nets are dont_touch from placement on, and ``keep_port_buffers`` puts back behind
  its buffer any load that repair moves onto an input's net: the 1.0 GHz grade's clock stage had
  moved the reset synchronizer onto ``rst_n`` itself. With ``SHARED_GATE_LEAVES`` the clock
  gates that share a leaf go to the centre of their flops first; the derivative's bank-0
  ``stage6_set`` gate had been 112 um away, and its macros' lead fell to 21.5 ps. The variant and
  the derivative repair setup to 55 ps in the hold ECO (``ECO_SETUP_MARGIN_PS``).
* Documents. The interface states the reset and BIST-entry edges, the waits without bound, the
  write-back rule, the strobes, ``MBIST_CYCLES``, ``mbist_done``'s edge and the miss command
  latency; the protocol models and the Python model follow it on uncorrectable lookups, unknown
  operations, drain waiters, the rule-4 wake and the rule-5 write-back.
* Sign-off: run 20 signed off the 900 MHz and 1.0 GHz grades at ``0e9ea38``, run 21 the variant
  and the derivative at ``c8c0787``, each with ``--record``; every project check and self-test
  passed as listed in the run records. Setup at SS is +111.3, +79.2, +55.7 and +54.8 ps, hold
  at FF +10.4, +11.0, +11.1 and +10.9 ps, and power at TT on the workload 100.5, 111.7, 74.55 and
  75.04 mW (estimates) for the 900 MHz grade, the 1.0 GHz grade, the variant and the derivative.
  The derivative's macros lead their input flops by 34.9 to 49.7 ps at FF on sign-off's extraction.
* Open: the derivative's global route reports 9 tracks of overflow (0 routing violations); the
  1.0 GHz grade's macro lead estimate is 26.4 to 38.0 ps, with 408 hold cells at the macro
  inputs; no second run repeated the layouts.

Release 1.6: the low-power variant on a compact outline
-------------------------------------------------------

Release 1.6 is a derivative of release 1.5, ``europa_tag_1g_lp_compact``: the low-power
variant's RTL, patches, clocks, modes and clock scheme on a die of 232.956 x 166.320 um
(38,745.2 um2, 1.4006:1), 12.1% less than 44,063.7 um2, under locked goals of at most 38,776 um2
and 1.39 to 1.41:1. Releases 1.1 to 1.5 are unchanged. ``grades/1g_lp_compact/README.rst`` says
how it is built; the integration notes, "Compact outline", give its outline, pin
table, macro corners and straps.

* Floorplan, from settings that only the derivative passes: a core of 608 rows of 4,274 sites
  (``CORE_ROWS``, ``CORE_SITES``) and 9 um channels in front of the macro pins (``CHANNEL_UM``).
  The macros keep their arrangement, the pins their edges, order, pitch and layers. The plan's
  section "Compact outline (low-power variant)" derives it.
* Clock stage, with ``SHARED_GATE_LEAVES=1``, which only the derivative passes: clock gates whose
  flops shift straight into each other's take their clock from one leaf. On this outline the
  tree had put bank 1's history gates on leaves 3.2 ps apart, and the routed block took 353
  flop-to-flop hold cells; with the setting it takes 12.
* Checks: the floorplan check takes the die, the starting utilization and the channel width as
  options; the derivative has its own generated pin, macro-corner and supply-strap tables, and
  its ports are compared with release 1.2's by edge, order, pitch and layer. Each changed check
  fails on a bad input (run 19).
* Floorplans: the plan's, one with 8 um channels, and each with the shared leaves were judged at
  global route, two of them routed; the plan's with the shared leaves was kept (run 18).
* Result (run 19): setup +67.3 ps at SS, hold +11.1 ps at FF, 343 hold cells (23 at the macro
  inputs), skew 62.6 / 50.2 ps and insertion 260.0 / 174.5 ps at SS / FF, every macro leading its
  input flops by 38.7 to 44.3 ps at FF, power 75.10 mW at TT on the workload (estimate), IR drop
  1.04%, 47,451 cells at 64.2% utilization, DRC and LVS clean, spares 1.18%. Against release 1.5:
  setup +16.9 ps, hold cells 62 fewer, power +0.08 mW, wire the same within 0.1 mm.
* Sign-off: run 18, ``make -j 6 signoff-1g-lp-compact SIGNOFF_JOBS=12 CP_RECORD=--record`` from a
  clean checkout of ``83b19cc``, gave SIGNOFF PASS and wrote the derivative's record rows. Run 19,
  from a clean checkout of ``74df6c6``, gave SIGNOFF PASS again with the record compared, read
  the views back and passed every project check, then signed off releases 1.2, 1.3 and 1.5 with
  their final DEFs, and release 1.1's, byte for byte as before.
* Open: detailed routing started with 11 tracks of overflow in the flow's global route (none on
  the congestion map, 0 violations after routing). The scan class of hold cells, 260, is the
  chains' leaf order, as in every release.

Release 1.5: the low-power variant's macro lead
-----------------------------------------------

Release 1.5 replaces release 1.4's layout of the low-power variant,
``europa_tag_1g_lp``. The RTL, the patches, the configuration, the placement and the ports are
release 1.4's; the clock stage changes under the variant's setting only. Release 1.4 stays
buildable from its commit (``77f3f6f``), which run 16 rebuilt byte for byte.

* Cause. Each gate adds 27 to 30 ps at FF in front of its macro, which release 1.4's macro root,
  at its strongest size, made up for. But the register tree of the variant's placement came out
  8.5 ps earlier than the grade's, and the root could not follow, so the macros led their input
  flops by 30.0 ps at FF on average instead of 36.6 ps, and 665 hold cells went in at the macro
  inputs. Two macros, the 256x128 of bank 1's rows 0 and 1, also arrived late through their own
  branch.
* Clock stage, with ``MACRO_CLOCK_GATES=1``: the macro root moves up onto the trunk, level with
  the rows of gates, and takes its clock ahead of the center buffer; the macro tree is built
  again to a skew target of its own (20 ps); a macro more than 2 ps ahead of the median gets a
  trim buffer in front of its gate; the skew loop then delays the macros until the skew estimate
  is at its 72 ps budget. The stage reports each macro's lead at each step and the budget in
  ``cts/macro_lead.rpt``. Unset, the stage writes the same layouts: releases 1.1 to 1.3 rebuild
  byte for byte and sign off again (run 17).
* Result. Each macro leads its input flops by 38.0 to 47.7 ps at FF on sign-off's extraction
  (the stage's estimate 35.3 to 46.3 ps, mean 40.3), against 22.3 to 36.6 ps in release 1.4 and
  an estimate of 30.8 to 40.6 ps in release 1.3. The routed block carries 405 hold cells, 56 at
  the macro inputs, against 961 and 665. Routed skew is 70.3 ps at SS and 53.9 ps at FF, and
  insertion 253.1 ps. Setup is +50.4 ps at SS, hold +10.8 ps at FF, and power 75.02 mW at TT on
  the workload (estimate), 0.03 mW above release 1.4's.
* New check: ``make macro-lead``, each macro's lead over its input flops at FF on the routed
  layout, with the flow's SPEF and with sign-off's extraction, against the stage's estimate.
  It fails on release 1.4's layout.
* The scan class of hold cells was analysed: its growth comes from the chains' leaf order, which
  all releases share, meeting more clock gates in the variant. A depth-first leaf order was
  tried on the variant and not kept (run 16).
* Sign-off: run 16, ``make -j 6 signoff-1g-lp SIGNOFF_JOBS=12 LP_RECORD=--record`` at
  ``db258bf`` with an empty ``build/1g_lp/``, gave SIGNOFF PASS with 28 passed and wrote the
  variant's record rows again; the views were read back, every project check and self-test
  passed, the activity check among them, and all 422 ports equal release 1.2's final DEF.
  Run 17 signed off releases 1.2 and 1.3 again from a clean checkout of the same commit.

Release 1.4: the 1.0 GHz grade's low-power variant
--------------------------------------------------

Release 1.4 is a low-power variant of the 1.0 GHz grade, ``europa_tag_1g_lp``: release 1.3's
function, clocks, outline, pins, pin order and macro placement, with each macro clocked only in
the cycles that access it. It is signed off by ``signoff/europa_tag_1g_lp.toml`` against the
grade's limits and a locked goal of at most 83.6 mW at TT on the workload, 25% below release
1.3. Release 1.3 stays as it is. ``grades/1g_lp/README.rst`` says how it is built.

* Each of the 16 macros has a clock gate of its own (ICGx5) beside its clock pin, opened by the
  chip enable that the row gives its macros; ``scan_mode`` opens it in scan. The clock-gate
  wrapper gains a size choice. Each demand FIFO entry of the command channels is clocked only in
  the cycles that write it. Both are patches on release 1.2's RTL in ``grades/1g_lp/``; ``rtl/``
  and the earlier releases' RTL are unchanged.
* The clock stage takes ``MACRO_CLOCK_GATES=1``, which only the variant passes: the gates' clock
  pins take the macro pins' place on the macro tree. Unset, the stage writes the same layouts as
  before: release 1.1's, 1.2's and 1.3's final DEFs come out byte for byte as in run 13, and
  both earlier grades give SIGNOFF PASS again (run 15).
* Power on the workload at TT: 74.99 mW against release 1.3's 111.47 mW and the 83.6 mW goal
  (estimates on the macros' typical-only views). The design's own part, less the limits'
  53.44 mW of fixed macro power, falls from 58.03 to 21.55 mW. The macro gates take the macro
  clock pins from 43.04 to 7.30 mW (2.71 macros clocked a cycle instead of 16); the FIFO gates
  take 0.48 mW more off the registers. Nearly all of the saving is the clock energy that the
  kit's view charges an idle macro; a compiled SRAM's idle clock energy is smaller.
* Sign-off: run 14, ``make -j 6 signoff-1g-lp SIGNOFF_JOBS=12`` at ``a9ff14c`` in a checkout
  whose variant build folder was empty, gave SIGNOFF PASS with 28 passed and recorded the
  variant's figures, read the views back, passed every project check on the variant's layout
  (the check of macro clock activity among them: 18,658 edges in 6,953 cycles, each macro's
  equal to its accesses) and compared every port equal to release 1.2's final DEF. Setup is
  +56.0 ps at SS and hold +10.4 ps at FF. A first sign-off at ``4657705`` failed its ``rtl``
  check, because the FIFO array written from the entries' gated blocks read as a memory.
* The macros lead their input flops by 30.0 ps at FF on average (the clock stage's estimate),
  against 36.6 ps in release 1.3, because the macro tree's root was already at its strongest,
  and the routed variant carries 665 macro-input hold cells against 43 (961 in all against
  381). The README's known limits say what would restore the lead.
* New checks: ``make macro-activity`` (each macro's clock edges in the workload on the routed
  netlist against its accesses; fails on release 1.3's netlist) and ``make power-breakdown``
  (the power by part, held to sign-off's total).
* The four-state check models the larger clock-gate sizes.

Release 1.3: the 1.0 GHz grade
------------------------------

Release 1.3 is a second speed grade of ``europa_tag``: release 1.2's function built through
every stage at a 1.000 ns core clock and a 2.000 ns AXI4-Lite clock, on the same outline, pins,
pin order and macro placement, so that it takes the 900 MHz grade's place on the chip. It is
signed off against its own locked limits by ``signoff/europa_tag_1g.toml``. The neighbours' port
delays are unchanged (445, 555 and 1,110 ps), so a mesh-stop path has 555 ps inside the block
instead of 666. ``grades/1g/README.rst`` says how it is built.

* The constraint scripts take the periods, the port delays and the asynchronous bound from
  variables whose defaults are the 900 MHz figures; each of the grade's sign-off modes sets
  ``CORE_PERIOD_PS = 1000`` and ``AXI_PERIOD_PS = 2000``. Release 1.1's final DEF still comes
  out byte for byte as run 09's, and release 1.2's as run 11's (run 13).
* The gate-level March C- bench and the four-state bench take ``+period_ns``, 1.111 by default;
  the grade runs them at 1.0.
* The grade's RTL is release 1.2's. The first build met every target, so no timing patch, no
  new macro placement and no Vt change was made. SLVT stays at 2.9% of the cells.
* Sign-off: run 12, on the first build, gave SIGNOFF PASS with 28 passed and recorded the
  grade's figures. In run 13, on a clean checkout of ``980eb36`` with an empty build folder,
  ``make -j 6 signoff-1g SIGNOFF_JOBS=12`` built the same layout byte for byte and gave SIGNOFF
  PASS with 29 passed, the record among them. Three of its check parts failed through faults in
  the make files (a stamp race under ``-j``, a self-test ahead of its sessions, release 1.2's
  layout asked for at 4 threads). After the fixes (``0730e2d``, ``120826f``) the same target at
  ``120826f`` gave SIGNOFF PASS again, read the views back, passed every project check on the
  grade's layout and compared every port equal to release 1.2's final DEF. Setup is +55.3 ps at
  SS and hold +11.1 ps at FF.
* New checks: ``make path-wires`` (the worst path of each class with its stages and wire length)
  and ``make 1g-pin-positions`` (every port against release 1.2's final layout), each with a
  bad input that must fail.
* The README now opens with the targets table, with a column for each grade; the release
  narratives moved here.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with one change made in metal on its spare cells. It is the
content of commit ``b0594a5``. Its sign-off is run 10: ``make -j 6 signoff THREADS=8
SIGNOFF_JOBS=12`` on a clean checkout of ``80d2cdb``. Run 11 repeated it on a clean checkout of
``194c02c``, with an empty build folder on a newly installed machine and no stop, in 52 minutes:
SIGNOFF PASS with 29 passed, every recorded figure, the ECO report, the slack table and every
project check as in run 10. The README's table of targets and results cites run 11.

* The run rebuilt release 1.1 from the checkout, and its final DEF came out byte for byte the
  same as run 09's.
* It applied the ECO, and the sign-off command gave SIGNOFF PASS on
  ``signoff/europa_tag_fill_order.toml`` (29 passed). The frozen check's ``base_layers``,
  ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``placement`` items show 0 changes
  each.
* The hand-off views were read back against it, and every project check passed on the ECO layout
  but one self-test. That self-test (the port slack on a missing SPEF) expected release 1.1's
  checks folder in its message. ``b0594a5`` fixes the expected message, and run 10's build ran
  the self-test again and it passed.
* From ``80d2cdb`` to ``b0594a5`` only documents, the CI sequence, release 1.1's open rows and
  that expected message changed. Later commits change only documents, run records and release
  1.1's open rows.

Run 10's make was stopped once during the ECO's timing sessions, which ran one at a time, and
resumed with ``-j 6`` in the same build folder. Nothing built before the stop was made again.
Run 11 ran through without a stop and gave the same figures.

Erratum of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The Europa-TAG interface (section Commands) says that a fill or drain read goes out only when no
demand command generated earlier is still waiting. Release 1.1 chose the next DRAM-cache command
from the registered demand-FIFO count. So in the cycle in which a hit's demand command entered
the empty FIFO, a ready fill or drain read could load into ``dc_cmd`` ahead of it. The bench's
new order check fails release 1.1 in 9 of its 12 runs, for example:

::

    ERROR cycle 1080: fill tag 5 (bank 0 set 523 way 1 sector 0) offered at cycle 1080 and accepted
    while the demand command of ID 38 (bank 0 set 1020 way 0 sector 0), whose response was offered
    at cycle 1080, was unsent

The fix
~~~~~~~

* **RTL.** ``eco/fill_order/tag_cmd.patch``, applied to a copy of ``rtl/`` under ``build/``
  (``make eco-rtl``). In a cycle in which a demand enters the empty FIFO, no fill or drain read
  is taken and the command register loads nothing valid. ``rtl/`` stays release 1.1's base-layer
  RTL. Hit latency (7 cycles) and throughput (1000 lookups per kcycle) are unchanged.
* **Netlist.** Four gates made of free spares, chosen by query as the nearest of their kind:

  * ``spare_14_nor2_1``, 9.5 um from its logic;
  * ``spare_11_nor2_1``, 15.0 um;
  * ``spare_11_inv_1``, 7.4 um;
  * ``spare_14_mux_0``, 19.8 um.

  Four instance pins are reconnected to the new gates, and 13 nets are routed again. No cell is
  added, moved or resized, and no port of the block changes. ``scripts/eco_points.py`` finds
  the points in the routed netlist by register names and net functions, and
  ``flow/eco_metal.tcl`` wires and routes them. The Europa-TAG plan (section "Fill-order change")
  gives the RTL change, and "Fill-order ECO (release 1.2)", the description that stands with the
  ECO's scripts, gives the netlist change.
* **Timing.** Setup is +140.7 ps at SS and hold +11.1 ps at FF in func and mbist, and setup is
  +489.7 ps in shift. The paths through the four reconnected instance pins have +144.6 ps of
  setup and +44.9 ps of hold.
* **Interface.** It now also states who gets the last free victim slot when both banks need it
  in one cycle: bank 0. That is release 1.1's behaviour, written down, with no logic change.
* **Neighbours.** They see no pin change and one ordering fix on ``dc`` (integration notes,
  "Release 1.2").

How each layout is built
~~~~~~~~~~~~~~~~~~~~~~~~

* **Release 1.2.** ``make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12`` does it all: release 1.1's
  layout, the ECO (``make fill-order-final`` into ``build/fill_order/final/``), the sign-off of
  ``signoff/europa_tag_fill_order.toml`` with ``--record``, the views in
  ``build/fill_order/views/`` with their read-backs, and every project check on the ECO layout
  (``make fill-order-checks``).
* **Release 1.1.** ``make signoff-1.1 THREADS=8 SIGNOFF_JOBS=12`` rebuilds and signs it off
  (``make gds`` alone builds its layout into ``build/flow/``). Its sign-off compares with run
  09's figures in ``runs/signoff.csv`` and does not write them again.

Release 1.1's configuration after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the new order check in the bench, release 1.1's own configuration fails by design. Its open
rows in ``signoff/pending`` give the reason for each check that fails: the bench, and the checks
that run the bench or read its figures. Those are gate simulation, coverage, mutants, power, IR
drop, the goals and the record.

A whole sign-off of release 1.1's configuration was run on its layout (run 09's build) after
release 1.2's run. It gave 22 passed and 7 open (bench, coverage, mutants, gatesim, power, ir,
record), and it failed on goals. The goals check could not read the throughput and hit-latency
figures from runs that now stop early. A row for goals was then added. One cause thus fails
eight checks. On run 11's build, ``make signoff-1.1`` at ``df92752`` passed every project check
on release 1.1's layout, but its sign-off wrote the figures with ``--record``, so the record
check passed and the sign-off failed on that row alone. From ``6d92336`` the target compares
with run 09's figures instead. The whole sign-off command on that build then gave SIGNOFF OPEN:
22 passed, open exactly bench, coverage, mutants, gatesim, power, ir, goals and record, exit 0
(run 11's record). The record check's other 14 figures, setup, hold, cells, area and wire among
them, lie within 2% of run 09's.

Records
~~~~~~~

Run 10's record (``runs/10_release_1_2.rst``) has the table against run 09, the spares and the
picture of them. Run 11's record (``runs/11_release_1_2_repeat.rst``) has the hashes of both
final DEFs.

.. image:: ../runs/eco_spares.png
   :alt: spares used by the fill-order ECO

Release 1.1
-----------

Release 1.1 is the content of commit ``cb925b6``. ``make signoff`` on a clean checkout of it
(run 09) rebuilt the block to GDS, and the sign-off command gave SIGNOFF PASS, its frozen check
included. Every hand-off view was read back against it, and the project's own checks passed on
the routed block: clock, floorplan, Vt, pin order, spare cells, scan shift, BIST, equivalence,
hold cells, port slack and four-state. Later commits change only the README, the plan, the
integration notes and the run records, which no build step or check reads. The RTL is still
frozen at commit ``950126e`` and the outline with it.

What changed from release 1.0:

* The pin order is new. The floorplan script places every port by name: each interface is one
  group, each bus runs in ascending bit order with its valid and ready beside it, and each group
  faces the logic that it serves. The mesh stop, the DRAM-cache controller and the memory
  controller must mirror the order given in the integration notes, which replaces release 1.0's.
  ``make pin-order-check`` fails on a bus out of bit order and on interleaved groups.
* The block carries 560 spare cells for metal-only changes, in 35 locked clusters on a 24 um
  grid, each with NAND2, NOR2, inverters, buffers, AOI22, OAI22, AO22 (as the mux) and scan
  flops, all inputs tied. ``make spares-check`` counts them in the routed DEF.
* A hold ECO stage (``make eco``) follows routing. It repairs hold on the parasitics that
  sign-off extracts, places the new cells without moving any other and routes them
  incrementally. Sign-off's ``[frozen]`` check proves that it changed only what an ECO may (38
  cells added, 10 resized, none moved, 88 nets rerouted). Hold at sign-off rose from +7.9 to
  +11.1 ps.
* The macro clock tree now leads the macros' input flops by as much as the 80 ps skew limit
  allows, keeping 8 ps for the routed tree, in place of a fixed 30 ps lead. The hold cells fell
  from 619 to 367.

Every view of release 1.1 is built by ``make signoff-1.1`` (or ``make gds``, then ``signoff run
signoff/europa_tag.toml``, then ``make views``) into ``build/flow/views/``: the GDS, the
abstract LEF, Liberty at SS, FF and TT, the routed netlist, the SPEF, and the SDC of the modes
``func``, ``mbist`` and ``shift`` at SS and FF, with a ``MANIFEST``.

Run 09's record (``runs/09_release_1_1.rst``) has the port slack of each interface before and
after the pin plan. What stays open is listed in the README under "Known limits".

Release 1.0
-----------

Release 1.0 is the content of commit ``1c53957``. Run 08 rebuilt it from a clean checkout with
``make signoff THREADS=8 SIGNOFF_JOBS=12``, and the sign-off command gave SIGNOFF PASS with 28
passed. Its record is ``runs/08_release.rst``. Release 1.1 replaces its pin order.
