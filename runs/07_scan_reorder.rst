Run 07: scan chains ordered again after the clock tree
======================================================

This run rebuilt commit ``339c62a`` from a clean checkout to GDS and judged it with ``make signoff
THREADS=8 SIGNOFF_JOBS=12``, which now runs the sign-off command first and then the hand-off
views with their read-backs and the project's own checks. It took 49 minutes, 25 of them in the
sign-off command.

Run 06 needed 3,763 hold cells, 7.5% of the block. Two thirds of them sat on scan paths, because
the chains were ordered by place before the clock tree existed, so a chain often shifted from a
flop on an early leaf into one on a late leaf. The chains are still stitched after the first
global placement, since placement needs them, but the clock stage now takes them apart once the
tree stands and orders them again, before any hold repair (``restitch_scan_chains`` in
``flow/scan.tcl``). The split into 24 chains works on the leaves' centres, so each chain takes
whole leaves except at its two ends, and each chain visits its leaves from the latest clock
arrival at FF to the earliest, each leaf's flops by place. A shift from one leaf to the next then
goes to a flop clocked no later than the one that launches it, as far as the tree-stage estimate
of the arrivals tells. Lengths (381 and 382 flops), the axi_clk flops and the lockup latch of
chain 23, and the rule that no chain ends on a synchronizer's first stage stay as they were.

Two faults of the first version were found on the way and fixed before this run. The walk from a
``scan_out`` port back to its chain's last flop went through a buffer that repair had put on a
net that also drives logic, and reconnecting it broke the function. Equivalence of the routed
netlist failed (6,897 points differed) and the walk now stops at any net with other loads. That
left one chain with a single inverter on its way to the port, which the scan shift simulation
caught (chain 14 inverted), so an inverting way to the port now gets an inverter ahead of it,
and every chain inverts exactly when its length is odd.

The outline is now set as the frozen numbers in ``flow/floorplan.tcl``, and the floorplan check
fails on any other die. The floorplan was unchanged byte for byte.

::

    SIGNOFF PASS europa_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=7326.2 wire_length_um=4.9557e+05 power_mw=100.61 setup_slack_ns=0.12373
             hold_slack_ns=0.008962 synth_cells=41659 die_area_um2=44064
    readback PASS: the LEF's size and pins are the routed DEF's
    readback: mode func corner ss worst setup 123.733 ps ... 123.733 ps at sign-off, -0.000 ps apart
    CLOCK CHECK PASS    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.66% of 48001 cells)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset

Run 06's column comes from its record and from a rebuild of its commit at four threads (same cell
count and sign-off figures); its hold cells by class were counted on that rebuild with the same
script (``make hold-cells``, the worst hold path at FF through each cell).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (``5b3fcf6``)
     - Run 07 (``339c62a``)
   * - hold cells
     - 3,763
     - 1,369
   * - on scan paths
     - 2,513
     - 126
   * - into macro inputs
     - 962
     - 1,000
   * - functional flop to flop
     - 225
     - 185
   * - from ports (minimum input delay 0)
     - 63
     - 58
   * - from macro outputs
     - 0
     - 0
   * - cells after the tree / routed
     - 49,862 / 50,306
     - 47,825 / 48,001
   * - cell area (um2)
     - 7,483.7
     - 7,326.2
   * - power at TT (mW, estimate)
     - 100.64
     - 100.61
   * - setup WNS at SS, func / mbist / shift (ps)
     - +105.4 / +105.4 / +357.9
     - +123.7 / +123.7 / +382.2
   * - hold WNS at FF, func / mbist / shift (ps)
     - +9.1 / +9.1 / +9.1
     - +9.0 / +9.0 / +9.0
   * - wire length (mm) / scan hops (mm)
     - 482.7 / 12.0
     - 495.6 / 27.1
   * - clock insertion / skew at SS (ps)
     - 255.1 / 67.6
     - 254.6 / 67.4

The scan hold cells fell by 95%. The 126 that remain sit on 119 leaf changes where the routed
clock reaches the capturing flop later than the launching one, although the tree-stage estimate
ordered them the other way or level. That cause was not analysed further. The price is wire: the
chains jump between leaves in order of arrival rather than of place, which doubled the length of
the scan hops (from the floorplan check) and added 2.7% to the routed wire. No stage overflowed
(global route reports one track over on one edge, none short of tracks), and the router left no
violation.

The other classes have causes that the layout cannot remove without breaking a target.

- Macro inputs (1,000). The kit's macros need about 50 ps of hold on every input at every
  corner. Their tree has no delay cells and already reaches them 27.5 to 41.7 ps before their
  input flops at FF (``cts/macro_clocks.rpt``). They are the earliest sinks, and the skew at SS
  is 67.4 ps against the limit of 80 ps, so a larger lead would break the skew target. Macros
  whose flops lead by 38 ps or more needed 8 to 24 cells each, the others 100 to 127.
- Functional flop to flop (185). 131 of them are on the write-back history, where
  ``history1_set`` shifts into ``history2_set`` with no logic between, on flops of different
  leaves. The rest are pipeline registers of the bank and the ingress queue.
- Ports (58). The inputs have a minimum delay of 0, as the constraints give the neighbours' port
  budgets, and 25 of the cells are on ``mesh_req_addr``.

Worst paths
-----------

``make worst-paths`` takes the five worst paths of each mode from the sign-off command's timing
reports (five a path group, so the five worst of the mode are among them) and gives each its
class. The ``mbist`` excerpts are the ``func`` ones line for line, since BIST mode times the same
paths at the same period. Shift hold is the ``func`` hold list too, apart from its heading. Delays
are in ps, a stage's delay includes the wire into it.

::

    func, setup at SS; worst of each group: path delay +695.0 (port), axi_clk +562.6, clk +123.7
    1  +123.7  port                       dc_cmd_ready -> u_cmd.fifo_count[3]/D
       launch clock 244.6, input delay 555.0, data path 334.7 in 10 stages, arrival 1134.3
    2  +136.8  correction and compare     g_bank[1].u_bank.read_word[20] -> stage4_uncorrectable/D
    3  +138.0  correction and compare     g_bank[0].u_bank.read_word[16] -> stage4_uncorrectable/D
    4  +138.2  correction and compare     g_bank[0].u_bank.read_word[24] -> stage4_corrected/D
    5  +143.3  write-back and forwarding  g_bank[0].u_bank.stage4_forward[1] -> stage5_result[17]/D

    func, hold at FF; worst of each group: axi_clk +10.2 (port), clk +9.0 (port)
    1  +9.0  port   mesh_req_addr[21] -> u_ingress.request[25]/D
       launch clock 141.5, input delay 0.0, data path 48.7 in 4 stages, arrival 190.2
         25.0  hold7589/Y (HB3xp67_ASAP7_75t_L)
         11.7  input5074/Y (BUFx2_ASAP7_75t_L)
         11.3  u_ingress._1060_/Y (AO32x1_ASAP7_75t_L)
       capture clock 168.2, uncertainty +8.0, pessimism +0.0, hold +5.0, required 181.2
    2  +9.1  scan   g_bank[1].g_row[3].u_row.req_wdata_q[90] -> g_bank[1].u_bank.read_word[140]/SI
       launch clock 140.4, data path 34.6 in 1 stage, arrival 175.0
       capture clock 164.6, uncertainty +8.0, pessimism -10.4, hold +3.7, required 165.9
    3  +9.4  scan   g_bank[1].g_row[3].u_row.req_wdata_q[179] -> g_bank[1].g_row[0].u_row.req_wdata_q[140]/SI
    4  +9.8  scan   g_bank[0].g_row[3].u_row.req_wdata_q[102] -> g_bank[0].g_row[2].u_row.req_wdata_q[19]/SI
    5  +9.8  port   mesh_req_addr[47] -> u_ingress.request[51]/D

    shift, setup at SS; worst of each group: path delay +382.2 (port), axi_clk +4537.1, clk +4493.9
    1  +382.2  port   rst_n -> g_bank[1].u_miss_queue.valid[10]/D  (1,111 ps bound on the reset)
       launch clock 244.6, input delay 0.0, data path 466.1 in 16 stages, arrival 710.7
    2 to 5  +383.0 to +383.9  port, rst_n into u_cmd.dc_cmd_data[11], the bank 1 queue's valid[2]
            and valid[1], and u_mbist.fail_any

Setup is limited by the ``dc_cmd_ready`` input, whose 555 ps outside the block leave 335 ps for
the command FIFO's count, and within 20 ps by the bank's correction, compare and forwarding
stages. Hold sits at the 10 ps to which the flow repairs it, on ports and scan paths alike, and
reads about 1 ps less at sign-off. The excerpt in full is ``build/checks/worst_paths.rst`` of the
run.

``make equivalence-routed`` proved the routed netlist equal to the RTL, with the scan enable and
scan mode held at 0.

What this run did not check: the mutants and bench ran on the bench of ``339c62a``, before the
queue cases were made independent of the allocation order. Equivalence was proved on the routed
netlist with the scan enable held at 0, as in CI.
