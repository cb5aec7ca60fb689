Run 08: release 1.0 sign-off
============================

This run rebuilt commit ``1c53957``, the content of release 1.0, from a clean checkout to GDS
and judged it with ``make signoff THREADS=8 SIGNOFF_JOBS=12``: the whole sign-off command with
``--record``, the hand-off views with their read-backs and their self-tests, and the project's
own checks on the routed block. It took 47 minutes, 23 of them in the sign-off command. Every
part passed and the target exited 0.

Two changes since run 07 came into this run.

- Run 07 left 1,000 hold cells on the macro inputs. All of them came from the clock stage, whose
  hold repair, unlike the later ones, also padded ends that met the 10 ps margin narrowly, and
  did so on placement wire estimates. On the routed wires those paths kept 13 ps or more beyond
  the margin. The clock stage now mends only the ends that miss the margin, as global and
  detailed routing already did, and those stages still repair every end to 10 ps on their own
  wires. The macro-input cells fell to 266 and the block to 47,251 cells.
- The bench's directed queue cases now hold every other miss-queue entry and victim slot busy
  before they reach their targets, so they no longer depend on the lowest-first allocation
  order. Bench, coverage and mutants are as in run 07.

::

    SIGNOFF PASS europa_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=7278.6 wire_length_um=4.9524e+05 power_mw=100.61 setup_slack_ns=0.12025
             hold_slack_ns=0.007946 synth_cells=41659 die_area_um2=44064
    readback PASS: the LEF's size and pins are the routed DEF's
    readback: 420 port bits, 367 with arcs, 53 listed as unused        (SS and FF Liberty)
    readback: mode func corner ss worst setup 120.248 ps, worst hold 26.649 ps
    readback: mode func corner ff worst setup 284.816 ps, worst hold 7.946 ps
    readback: mode shift corner ss worst setup 367.582 ps, worst hold 26.649 ps
    readback PASS: the GDS has the DEF's die and macros
    selftest PASS: 4 view read-backs fail on their damaged views
    CLOCK CHECK PASS    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.70% of 47251 cells)
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset
    hold cells: 619 (scan 125, port 57, macro input 266, flop to flop 171)

``make equivalence-routed`` proved the routed netlist equal to the RTL, with the scan enable and
scan mode held at 0. Each mode's SDC view read back gave sign-off's worst setup and hold slack
to the ps (func, mbist and shift).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (``5b3fcf6``)
     - Run 07 (``339c62a``)
     - Run 08 (``1c53957``)
   * - hold cells
     - 3,763
     - 1,369
     - 619
   * - on scan paths / macro inputs / flop to flop / ports
     - 2,513 / 962 / 225 / 63
     - 126 / 1,000 / 185 / 58
     - 125 / 266 / 171 / 57
   * - cells after the tree / routed
     - 49,862 / 50,306
     - 47,825 / 48,001
     - 47,075 / 47,251
   * - cell area (um2)
     - 7,483.7
     - 7,326.2
     - 7,278.6
   * - power at TT (mW, estimate)
     - 100.64
     - 100.61
     - 100.61
   * - setup WNS at SS, func / mbist / shift (ps)
     - +105.4 / +105.4 / +357.9
     - +123.7 / +123.7 / +382.2
     - +120.2 / +120.2 / +367.6
   * - hold WNS at FF, func / mbist / shift (ps)
     - +9.1 / +9.1 / +9.1
     - +9.0 / +9.0 / +9.0
     - +7.9 / +7.9 / +7.9
   * - clock insertion / skew at SS (ps)
     - 255.1 / 67.6
     - 254.6 / 67.4
     - 254.2 / 67.3
   * - wire length (mm)
     - 482.7
     - 495.6
     - 495.2

Hold at sign-off is now +7.9 ps, where the flow's own timing of the routed block reads +9.2 ps and
does not list the same end among its worst. The flow repairs hold on its router's extraction,
which gave 7% more wire capacitance than sign-off's on run 06's layout (83.6 against 78.0 pF), so
its wires look slower and its hold a little better. That is the likely cause, but it was not
traced path by path. With fewer padded ends the difference now shows at the worst path. It is a
BIST collar path, from ``bist_addr_q[2]`` into ``addr_in[2]`` of macro
``g_bank[0].g_row[3].u_row.u_ram64``, whose input needs 50 ps of hold. The 7.9 ps still leaves
room for the few ps by which a chip's flat timing reads hold across a block's edge worse.
Repairing on sign-off's extraction in the flow was not tried.

171 of the 266 macro-input cells sit on the two macros of bank 0, row 0, whose clock leads their
input flops least (27.5 and 27.9 ps at FF, ``cts/macro_clocks.rpt``). The other macros need 0 to
24 each. The other classes are as in run 07: scan
cells on leaf changes where the routed clock reverses the order that the tree-stage estimate
gave, functional cells mostly on the write-back history shift between flops of different
leaves, and port cells on inputs with a minimum delay of 0.

Worst paths
-----------

From ``make worst-paths`` (sign-off's timing reports, five a path group, classed by start and
end). The ``mbist`` lists are the ``func`` lists line for line. Delays are in ps, and a stage's
delay includes the wire into it.

::

    func, setup at SS; worst of each group: path delay +681.6 (port), axi_clk +569.2, clk +120.2
    1  +120.2  correction and compare     g_bank[0].u_bank.read_word[98] -> stage4_corrected/D
       launch clock 252.5, data path 898.6 in 19 stages, arrival 1151.1
        134.3  g_bank[0].u_bank._07074_/SN (FAx1_ASAP7_75t_L)
         88.6  g_bank[0].u_bank.read_word[98]/QN (SDFHx1_ASAP7_75t_L)
         82.7  g_bank[0].u_bank._06781_/Y (INVx1_ASAP7_75t_L)
       capture clock 1313.2, uncertainty -35.0, pessimism +11.5, setup -18.3, required 1271.4
    2  +121.8  port                       dc_cmd_ready -> u_cmd.fifo_count[3]/D
       launch clock 245.9, input delay 555.0, data path 334.7 in 10 stages, arrival 1135.6
    3  +127.4  correction and compare     g_bank[0].u_bank.read_word[98] -> stage4_uncorrectable/D
    4  +128.5  correction and compare     g_bank[1].u_bank.read_word[32] -> stage4_uncorrectable/D
    5  +135.0  write-back and forwarding  g_bank[0].u_bank.stage4_forward[1] -> stage5_result[17]/D

    func, hold at FF; worst of each group: axi_clk +9.0 (port), clk +7.9 (BIST collar)
    1  +7.9  BIST collar  g_bank[0].g_row[3].u_row.bist_addr_q[2] -> u_ram64/addr_in[2]
       launch clock 139.2, data path 50.2 in 2 stages, arrival 189.4
         31.0  bist_addr_q[2]/QN (SDFHx1_ASAP7_75t_L)
         16.6  g_bank[0].g_row[3].u_row._0782_/Y (OAI22x1_ASAP7_75t_L)
       capture clock 128.9, uncertainty +8.0, pessimism -5.4, hold +50.0, required 181.5
    2  +8.5  port   mesh_req_addr[11] -> u_ingress.request[15]/D
    3  +8.8  port   mesh_req_addr[21] -> u_ingress.request[25]/D
    4  +9.0  port   s_axi_wstrb[0] -> u_regs.u_axi_slave.request_wstrb[0]/D  (axi_clk)
    5  +9.1  scan   g_bank[1].g_row[3].u_row.req_wdata_q[179] -> g_bank[1].g_row[0].u_row.req_wdata_q[140]/SI

    shift, setup at SS; worst of each group: path delay +367.6 (port), axi_clk +4536.4, clk +4492.7
    1  +367.6  port   rst_n -> u_mbist.fail_any/D  (1,111 ps bound on the reset)
    2  +370.5  port   rst_n -> g_bank[1].u_miss_queue.valid[10]/D
    3  +370.5  port   rst_n -> u_mbist.fail_mask[4]/D

Setup is now set by the bank's correction stage, from the read register through the syndrome
and correction trees (19 stages, +120.2 ps), with the ``dc_cmd_ready`` input into the command
FIFO's count 1.6 ps behind. Hold is set by the flow's 10 ps repair target less the difference of
the two extractions.

Not run: a chip-level flat timing of the views, and the model checker (``make model``, outside
CI and sign-off). The mutants and the bench ran on the bench of this commit.
