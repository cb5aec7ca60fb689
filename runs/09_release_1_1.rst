Run 09: release 1.1 sign-off
============================

This run rebuilt commit ``cb925b6``, the content of release 1.1, from a clean checkout to GDS
and judged it with ``make signoff THREADS=8 SIGNOFF_JOBS=12``: the whole sign-off command with
``--record``, its frozen check of the hold ECO included, the hand-off views with their read-backs
and self-tests, and the project's own checks on the routed block. It took 80 minutes, 26 of them
in the sign-off command and about 22 in the six timing sessions of the port slack table. Every
part passed and the target exited 0.

Four changes since run 08 came into this run.

- The floorplan places every pin by name, one interface after another, each bus in ascending bit
  order with its valid and ready beside it. ``make pin-order-check`` now also fails on a bus out
  of order or on two interleaved groups.
- The place stage adds 35 clusters of spare cells, 560 cells in all, on a 24 um grid, and locks
  them before port buffering and repair.
- A hold ECO stage follows detailed routing. It extracts the routed DEF as sign-off does, repairs
  hold to 11 ps at FF, places the new cells around the locked ones and routes them incrementally.
  Sign-off's ``[frozen]`` check compares the final layout with the routed DEF before it.
- The clock stage bounds the macros' lead over their input flops by the skew limit, not by a
  fixed 30 ps at FF (see below).

::

    SIGNOFF PASS europa_tag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=7271.4 wire_length_um=4.895e+05 power_mw=100.4 setup_slack_ns=0.1407
             hold_slack_ns=0.011065 synth_cells=41659 die_area_um2=44064
    PASS  frozen       6 of 6 items passed (logic, clock_tree, pins, pin_order, outline, placement:
                       0 changes each); cells_added 38, cells_resized 10, cells_moved 0, nets_rerouted 88
    readback: mode func corner ss worst setup 140.697 ps, worst hold 30.335 ps
    readback: mode func corner ff worst setup 305.995 ps, worst hold 11.065 ps
    CLOCK CHECK PASS    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.91% of 46476 cells)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed, every bus in ascending bit order
                          and every interface in one group
    SPARES CHECK PASS
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset
    hold cells: 367 (scan 157, port 63, macro input 66, flop to flop 81)

``make equivalence-routed`` proved the routed netlist equal to the RTL with the scan enable and
scan mode held at 0, and sign-off's equiv and rtl checks passed on it. No sign-off check needed
the spare cells listed. Each mode's SDC view read back gave sign-off's worst setup and hold slack
to the ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (``1c53957``)
     - Run 09 (``cb925b6``)
   * - setup WNS at SS, func / mbist / shift (ps)
     - +120.2 / +120.2 / +367.6
     - +140.7 / +140.7 / +488.7
   * - hold WNS at FF, func / mbist / shift (ps)
     - +7.9 / +7.9 / +7.9
     - +11.1 / +11.1 / +11.1
   * - hold cells
     - 619
     - 367
   * - on scan paths / macro inputs / flop to flop / ports
     - 125 / 266 / 171 / 57
     - 157 / 66 / 81 / 63
   * - cells after placement / the tree / routing / the ECO
     - 45,684 / 47,075 / 47,251 / no ECO
     - 45,910 / 46,919 / 46,998 / 47,036
   * - spare cells (in the cells above)
     - 0
     - 560 in 35 clusters
   * - cell area (um2)
     - 7,278.6
     - 7,271.4
   * - power at TT (mW, estimate)
     - 100.61
     - 100.4
   * - clock insertion / skew at SS (ps)
     - 254.2 / 67.3
     - 263.9 / 70.5
   * - macro lead over input flops at FF, clock-stage estimate (ps)
     - 27.5 to 41.7
     - 31.0 to 39.5
   * - wire length (mm)
     - 495.2
     - 489.5
   * - hold ECO: cells added / resized / moved, nets rerouted
     - no ECO
     - 38 / 10 / 0, 88

Hold ECO
--------

The stage read the routed block on sign-off's extraction at +8.3 ps of hold at FF, on a scan
input of a bank 0 write-data flop, and at +132.1 ps of setup at SS. It added 38 delay cells,
turned 10 cells into delay cells or other sizes, moved none and rerouted 88 nets, with no router
violation or wiring fault. Its own timing then read +11.1 ps of hold and unchanged setup, and
sign-off read +11.1 ps of hold in every mode, on ``stage3_pass[36]`` to ``stage4_pass[36]`` of
bank 1. The stage repairs to 11 ps because on the same SPEF the router's timer reads the macro
clock up to 0.7 ps earlier than sign-off's; here the two agree on the worst end to the 0.1 ps.
Sign-off's frozen check found no change to the logic beyond buffers and sizes, none to the clock
tree, the pins, their order or the outline, and no cell of the routed DEF moved or removed. The
stage took 11 s in the router and about 80 s in the two extractions.

Macro clock lead
----------------

The first build of this content with the old rule put one delay buffer at the macro tree's root,
since the tree led the macros' input flops by 39.6 ps at FF against the 35 ps that the rule
allowed. A delay buffer moves the macros by about 22 ps at SS, so the lead fell to 26.3 ps, and
that layout carried 1,432 hold cells, 1,099 of them on macro inputs. The lead only serves hold
and only the skew limit bounds it, so the clock stage now weakens the root one size at a time,
and adds delay buffers only after the sizes, while its estimate of the skew at SS exceeds 72 ps.
Here a BUFx10 root was enough: the estimate was 71.6 ps and the routed skew 70.5 ps. The macro
input hold cells fell to 66.

Port slack by interface
-----------------------

From ``make port-slack``: the worst slack of each interface's port paths, setup at SS and hold at
FF, timed as sign-off times the routed block. Run 08's figures come from the same target on
release 1.0's layout rebuilt from ``8b1b2ce``. The ``mbist`` figures equal the ``func`` ones in
both runs, and so do the ``shift`` hold figures except on the mesh request and response outputs.

.. table:: Worst port slack by interface, func mode (ps)

   ==========================  =============  =============  ============  ============
   Interface                   Setup, run 08  Setup, run 09  Hold, run 08  Hold, run 09
   ==========================  =============  =============  ============  ============
   mesh request, in            +277.4         +205.9         +8.6          +12.3
   mesh request, out           +231.1         +274.1         +95.0         +85.2
   mesh response, in           +158.7         +142.0         +12.7         +17.4
   mesh response, out          +493.6         +475.9         +37.8         +44.0
   core clock and reset, in    +681.6         +734.2         none          none
   DRAM-cache command, in      +121.8         +153.7         +12.0         +12.6
   DRAM-cache command, out     +195.5         +227.9         +50.0         +50.8
   DRAM-cache completion, in   +261.6         +239.5         +11.1         +12.9
   DRAM-cache completion, out  +183.4         +192.7         +107.9        +106.8
   memory command, in          +144.9         +166.9         +25.4         +18.7
   memory command, out         +260.9         +263.7         +49.6         +48.4
   memory completion, in       +324.5         +258.6         +11.4         +14.7
   memory completion, out      +183.3         +192.1         +108.0        +107.2
   AXI4-Lite, in               +648.5         +647.3         +9.0          +11.2
   AXI4-Lite, out              +852.5         +871.3         +46.1         +51.6
   BIST, in                    +352.9         +335.8         +16.4         +26.8
   BIST, out                   +294.7         +268.2         +85.4         +95.0
   scan, in                    +196.4         +259.0         +11.4         +12.4
   scan, out                   +182.5         +231.6         +72.8         +66.6
   ==========================  =============  =============  ============  ============

Worst paths
-----------

From ``make worst-paths`` (sign-off's timing reports, five a path group, classed by start and
end). The ``mbist`` lists are the ``func`` lists line for line. Delays are in ps.

::

    func, setup at SS; worst of each group: path delay +721.8 (port), axi_clk +647.3, clk +140.7
    1  +140.7  write-back and forwarding  g_bank[0].u_bank.stage4_forward[1] -> stage5_result[17]/D
       launch clock 256.5, data path 885.0 in 23 stages, arrival 1141.5
    2  +142.0  port                       mesh_rsp_ready -> u_ingress.fifo_count[3]/D
       launch clock 259.8, input delay 445.0, data path 430.7 in 12 stages
    3  +142.9  AXI4-Lite and registers    g_bank[1].u_miss_queue.valid[1] -> u_regs.corrected_count[6]/D

    func, hold at FF; worst of each group: axi_clk +11.2 (port), clk +11.1 (queue logic)
    1  +11.1  queue logic                 g_bank[1].u_bank.stage3_pass[36] -> stage4_pass[36]/D
    2  +11.1  write-back and forwarding   g_bank[1].u_bank.history1_set[169] -> history2_set[169]/D
    4  +11.2  port  (axi_clk)             s_axi_wdata[6] -> u_regs.u_axi_slave.request_wdata[6]/D

    shift, setup at SS; worst of each group: path delay +488.7 (port), axi_clk +4535.3, clk +4476.0
    1  +488.7  port   rst_n -> u_mbist.fail_any/D  (1,111 ps bound on the reset)

The setup margin moved from bank 0's correction stage (run 08) to its write-back forwarding into
the lookup result, 20 ps further from the limit. Every hold path of the list sits at the ECO's
margin.

Not run or open
---------------

- Chip-level flat timing of the views and the Murphi models were not run.
- The scan hold cells rose from 125 to 157 and their cause was not analysed.
- The router's timer and sign-off's were compared on release 1.0's layout only (0.7 ps on the
  macro clock leaf); on this layout they agree on the worst hold end.
