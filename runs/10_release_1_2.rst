Run 10: release 1.2 sign-off, the fill-order ECO in metal
=========================================================

This run took commit ``80d2cdb``, the content of release 1.2, from a clean checkout and judged
it with ``make signoff THREADS=8 SIGNOFF_JOBS=12``. The target:

1. rebuilt release 1.1 to GDS;
2. applied the fill-order ECO to its final layout;
3. ran the whole sign-off command on ``signoff/europa_tag_fill_order.toml`` with ``--record``;
4. wrote the hand-off views of the ECO layout and read them back;
5. ran every project check on the ECO layout.

The make was started without ``-j``, so the ECO's twelve timing sessions ran one at a time. It
was stopped 20 minutes in, during the fourth of them, and resumed as ``make -j 6 signoff`` in the
same build folder. Nothing finished before the stop was made again. The ``make signoff`` recipe
runs its parts one after another whatever ``-j`` says, and the layout depends only on
``THREADS``.

Release 1.1 came out of the rebuild with a final DEF byte for byte the same as run 09's.

Why: an erratum of release 1.1
------------------------------

The Europa-TAG interface, section Commands, says that a fill or drain read goes out only when no
demand command generated earlier is still waiting. Release 1.1's channel chose its next command
from the registered demand-FIFO count. A hit's demand that entered the empty FIFO in the same
cycle did not stop a ready fill or drain read from loading into ``dc_cmd`` ahead of it.

The bench's scoreboard now fails a fill or drain read that is accepted while the demand command
of a response offered no later is unsent. On release 1.1's RTL (``signoff run
signoff/europa_tag.toml --only lock,design,bench``) the check fails 9 of the 12 runs, each at
its first such command:

::

    fail run/test=workload: ERROR cycle 1080: fill tag 5 (bank 0 set 523 way 1 sector 0) offered at
         cycle 1080 and accepted while the demand command of ID 38 (bank 0 set 1020 way 0 sector 0),
         whose response was offered at cycle 1080, was unsent
    fail run/test=latency: ERROR cycle 1161: fill tag 22 (bank 1 set 435 way 2 sector 0) ... the
         demand command of ID 204 (bank 0 set 435 way 2 sector 0), whose response was offered at
         cycle 1161, was unsent
    fail run/test=misses: ERROR cycle 1222: fill tag 3 (bank 0 set 1017 way 2 sector 2) ... ID 250
    fail run/test=backpressure,seed=2: ERROR cycle 1786: fill tag 16 ... offered at cycle 1784 ... ID 43
    fail run/test=resets: ERROR cycle 1441: fill tag 19 ... ID 48
    fail run/test=queues: ERROR cycle 2528: fill tag 4 ... ID 132
    fail run/test=random,seed=1 / 2 / 3: ERROR cycles 3190 / 3325 / 3145

``test=misses`` has a directed sweep that makes the case happen on purpose. The port opens in
the very cycle in which a second hit generates its demand command. Once a ready fill meets it,
and once a ready drain read. On release 1.1 both fail at step 5 of the sweep, in a development
run of the bench that let the earlier errors pass:

::

    ERROR cycle 7026: fill tag 16 (bank 1 set 594 way 0 sector 5) offered at cycle 7026 and accepted
          while the demand command of ID 232 (bank 0 set 960 way 0 sector 1), whose response was
          offered at cycle 7026, was unsent
    ERROR cycle 8330: drain read tag 15 (bank 1 set 332 way 1 sector 0) offered at cycle 8330 and
          accepted while the demand command of ID 151 (bank 0 set 133 way 0 sector 1), whose
          response was offered at cycle 8330, was unsent

``test=queues`` also makes both banks want the last free victim slot in one cycle. It does this
with bank 1's miss the older, with it the younger, and with bank 0's pass cancelled for want of
an entry. Bank 0 takes the slot each time. In the cancelled case bank 1's victim is drained 20
cycles after the slot frees, against 12 in the other steps of the sweep. The interface now
states that outcome.

The change
----------

``eco/fill_order/tag_cmd.patch`` adds one term to the channel's choice. In a cycle in which a
demand enters the empty FIFO, ``fill_taken``, ``drain_taken`` and the command's valid bit are
held low; the command data are left as before. ``scripts/eco_points.py`` found its four gates in
release 1.1's routed netlist by function:

::

    empty:         _09395_   complement: u_cmd._00529_
    push is stage5_valid & stage5_result[76]
    push:          u_cmd._02868_   complement: u_cmd._01467_
    load:          _09390_   complement: net3365
    request:       _09394_   complement: -
    taken   fill_taken[0]: root _11137_, load at _16974_/B on _09390_
    taken   fill_taken[1]: root _10897_, load at _16734_/B on _09390_
    taken   drain_taken: root u_victim._1469_, load at u_victim._3147_/D on net3365
    request u_cmd._07366_/B1 on _09394_
    against build/fill_order/resynth/europa_tag.v: 9345 register, macro and output inputs compared, 0 differ

The ECO stage (``build/fill_order/final/eco.rpt``):

::

    spare spare_14_nor2_1  cluster 14  NOR2x1  -> eco_fill_order_hold      0 loads,  9.5 um from its logic
    spare spare_11_nor2_1  cluster 11  NOR2x1  -> eco_fill_order_load      2 loads, 15.0 um
    spare spare_11_inv_1   cluster 11  INVx2   -> eco_fill_order_load_bar  1 load,   7.4 um
    spare spare_14_mux_0   cluster 14  AO22x1  -> eco_fill_order_request   1 load,  19.8 um
    cells added 0, resized 0, moved 0, removed 0
    nets rerouted 13: _09390_ _09394_ eco_fill_order_hold eco_fill_order_load eco_fill_order_load_bar
        eco_fill_order_request net3365 spare_11_high spare_11_low spare_14_high spare_14_low
        u_cmd._00529_ u_cmd._01467_
    router violations: 0, antenna violations: 0, wiring faults: 0

The hold gate's load is the load gate, which is placed after it, so its distance counts from
its inputs' drivers alone. The stage took 17 s in the router.

.. image:: eco_spares.png
   :alt: the centre channel of the ECO layout with the four spares ringed and named

A first form of the patch sent the FIFO's word as the command data in such a cycle. Its netlist
change gated the FIFO-empty term of the choice with the late push signal, ahead of the data
multiplexer, and missed setup by 46.9 ps into ``dc_cmd_data[32]``. The patch was changed to leave
the data alone.

Sign-off
--------

::

    SIGNOFF PASS europa_tag_fill_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=41663 cell_area_um2=7271.4 wire_length_um=4.8971e+05 power_mw=100.36
             setup_slack_ns=0.14068 hold_slack_ns=0.011069 bench_cycles=6902
             bench_lookups_per_kcycle=1000 bench_uncontended_hit_latency_cycles=7
    PASS  frozen       6 of 6 items passed (base_layers, pins, pin_order, outline, clock_tree,
                       placement: 0 changes each); cells_added 0, cells_removed 0, cells_resized 0,
                       cells_moved 0, nets_rerouted 13
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed (452 of 29387 compare points rest on random runs)
    PASS  coverage     lines 99.59 %, branches 98.63 %
    PASS  mutants      30 of 30 caught, control 20 of 20

``files.synth`` is the patched RTL synthesized as an ECO: release 1.1's synthesized netlist with
the same four gates (41,663 cells). An earlier trial of this layout had a synthesis of the patched
RTL from scratch as its reference, and sign-off's equiv check failed there. It left 397 registers
undecided at its time limit: ``stage4_set`` and ``stage4_corrected`` of both banks, and the write
check bits of the rows. The same sweep run alone ended after 55 minutes with part of the miter
unproved. A synthesis that built its operators as release 1.1's did left 394 undecided.

Slack before and after, from ``make fill-order-slack``
------------------------------------------------------

One openroad session a mode and corner, on openroad's extraction of each DEF, as sign-off times
the block. "change" is the worst path through the four instance pins that are reconnected to the
new gates: before the ECO they hang on the old nets, after it on the gates' nets. In ps:

.. table:: Slack before (release 1.1, run 09's layout) and after (run 10)

   =====  ======  ======  =====  =======  =======
   Mode   Corner  Paths   Check  Before   After
   =====  ======  ======  =====  =======  =======
   func   SS      block   setup  +140.70  +140.68
   func   SS      block   hold   +30.34   +30.37
   func   SS      change  setup  +213.81  +144.55
   func   SS      change  hold   +67.95   +102.74
   func   FF      block   setup  +305.99  +300.41
   func   FF      block   hold   +11.07   +11.07
   func   FF      change  setup  +355.69  +320.32
   func   FF      change  hold   +27.27   +44.87
   shift  SS      block   setup  +488.70  +489.74
   shift  FF      block   hold   +11.07   +11.07
   =====  ======  ======  =====  =======  =======

``mbist`` gives the ``func`` figures to the 0.01 ps. In ``shift`` the change paths have over 4.5
ns of setup and the ``func`` hold figures. The worst FF setup path, from ``dc_cmd_ready`` into the
FIFO count, lost 5.6 ps: the register-busy net on it now also drives the load gate.

Against run 09
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (``cb925b6``, release 1.1)
     - Run 10 (``80d2cdb``, release 1.2)
   * - setup WNS at SS, func / mbist / shift (ps)
     - +140.7 / +140.7 / +488.7
     - +140.7 / +140.7 / +489.7
   * - hold WNS at FF, every mode (ps)
     - +11.1
     - +11.1
   * - cells, of them spares / spares wired
     - 47,036, 560 / 0
     - 47,036, 560 / 4
   * - cell area (um2)
     - 7,271.4
     - 7,271.4
   * - wire length (mm)
     - 489.5
     - 489.7
   * - power at TT (mW, estimate)
     - 100.4
     - 100.4
   * - IR drop VSS / VDD (estimate)
     - 2.15% / 1.25%
     - 2.15% / 1.25%
   * - nets rerouted by the run's ECO
     - 88 (hold ECO)
     - 13 (fill-order ECO, base layers unchanged)
   * - bench runs with a fill or drain read ahead of a waiting demand command
     - 9 of 12 (check added after run 09)
     - 0 of 12

Project checks on the ECO layout
--------------------------------

From ``make fill-order-views fill-order-checks``:

::

    readback PASS: the LEF's size and pins are the routed DEF's; LEF and SS / FF Liberty views;
                   each mode's SDC at SS and FF; the GDS has the DEF's die and macros
    readback: mode func corner ss worst setup 140.683 ps, worst hold 30.368 ps
    readback: mode func corner ff worst setup 300.413 ps, worst hold 11.069 ps
    readback: mode shift corner ss worst setup 489.742 ps, worst hold 30.368 ps
    CLOCK CHECK PASS (263.9 / 178.9 ps insertion, 70.5 / 50.3 ps skew at SS / FF)
    FLOORPLAN CHECK PASS    VT CHECK PASS    SPARES CHECK PASS (4 listed spares wired, 556 tied)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0
    equivalence verdict: EQUIVALENT (exit 0), routed netlist against the patched RTL,
                     scan_en=0, scan_mode=0
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset
    hold cells: 367 (scan 157, port 63, macro input 66, flop to flop 81)
    PORT SLACK PASS: 19 port groups in 3 modes
    WORST PATHS: 6 excerpts of 5 paths

Each self-test failed on its damaged input as it should: the four views, the spare cells on a
damaged DEF and on the ECO's list with its first line dropped, and the port slack.

The port-slack self-test on a missing SPEF failed once in this run. Its expected message named
the checks folder of release 1.1 (``build/checks/selftest/...``), and the ECO's checks write to
``build/checks/fill_order``. Commit ``b0594a5`` makes the expected text name no folder. The same
build then ran ``make fill-order-port-slack`` again: the six sessions were up to date, and all
three self-tests passed. No other file that the run reads changed.

Port slack by interface
-----------------------

Setup at SS and hold at FF, func mode, against run 09 (``mbist`` gives the same figures). Only
the DRAM-cache command input moved by more than 1.1 ps. ``dc_cmd_ready`` reaches the
register-busy net, which now also drives the load gate.

.. table:: Worst port slack by interface, func mode (ps)

   ==========================  =============  =============  ============  ============
   Interface                   Setup, run 09  Setup, run 10  Hold, run 09  Hold, run 10
   ==========================  =============  =============  ============  ============
   mesh request, in            +205.9         +206.9         +12.3         +12.2
   mesh response, in           +142.0         +143.0         +17.4         +17.2
   DRAM-cache command, in      +153.7         +142.7         +12.6         +16.4
   DRAM-cache command, out     +227.9         +226.7         +50.8         +51.0
   DRAM-cache completion, in   +239.5         +240.6         +12.9         +12.7
   memory command, in          +166.9         +167.9         +18.7         +18.5
   memory completion, in       +258.6         +259.6         +14.7         +14.5
   AXI4-Lite, in               +647.3         +647.3         +11.2         +11.2
   scan, in                    +259.0         +260.1         +12.4         +12.3
   ==========================  =============  =============  ============  ============

Worst paths
-----------

From ``make fill-order-worst-paths``:

::

    func, setup at SS; worst of each group: path delay +721.8 (port), axi_clk +647.3, clk +140.7
    1  +140.7  write-back and forwarding  g_bank[0].u_bank.stage4_forward[1] -> stage5_result[17]/D
    2  +142.7  port                       dc_cmd_ready -> u_cmd.fifo_count[3]/D
       launch clock 258.7, input delay 555.0, data path 313.1 in 9 stages, arrival 1126.8
    3  +142.9  AXI4-Lite and registers    g_bank[1].u_miss_queue.valid[1] -> u_regs.corrected_count[6]/D

    func, hold at FF; worst of each group: axi_clk +11.2 (port), clk +11.1 (queue logic)
    1  +11.1  queue logic                 g_bank[1].u_bank.stage3_pass[36] -> stage4_pass[36]/D

Release 1.1's configuration
---------------------------

With the new bench, release 1.1's configuration (``signoff/europa_tag.toml``) fails by design.
A whole sign-off run of it was made on release 1.1's layout, the same build as run 09, with the
open rows of ``signoff/pending`` as they stood:

::

    SIGNOFF FAIL europa_tag (not signed off): 22 passed; failed: goals; open: bench, coverage,
        mutants, gatesim, power, ir, record; not applicable: antenna, rebuilt, levels, faults
    ERROR goals  error bench_lookups_per_kcycle: this run measured no figure bench_lookups_per_kcycle
    OPEN  record fail measured: 3 recorded figures were not measured: bench_lookups_per_kcycle,
                 bench_uncontended_hit_latency_cycles, power_mw

The workload and latency runs stop at their first order error, so they print no throughput or
latency figure, and the goals check has nothing to judge. A row for goals with the same reason
was added. ``signoff run signoff/europa_tag.toml --only lock,design,bench,goals`` then gave
SIGNOFF PARTIAL (exit 0) with bench and goals open.

Not run or open
---------------

- Chip-level flat timing of the views and the Murphi models were not run.
- The equivalence reference is the ECO synthesis. A synthesis of the patched RTL from scratch
  could not be decided by sign-off's equivalence (see above). It is tied to the patched RTL by a
  random comparison with that synthesis, by sign-off's rtl check, and by the equivalence
  checker's proof of the routed netlist.
- The picture's rings are drawn by ``scripts/mark_picture.py`` from the cells' places in the DEF,
  on openroad's picture of the window. The placer's own highlight does not work without its GUI.
