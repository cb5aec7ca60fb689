Run 06: hold margin, and sign-off from a clean checkout
=========================================================

This run rebuilt the design of commit ``5b3fcf6`` (RTL frozen at ``950126e``, depth 12) from a
clean checkout to GDS and the hand-off views, and judged it with ``make signoff THREADS=8
SIGNOFF_JOBS=12``. That target runs the whole sign-off command with ``--record`` and then the
project's own checks on the routed block. It took 27 minutes, about 4 of them in the flow.

Two changes since run 05 decided the result.

- Hold was repaired to 5 ps in the flow and came out at +2.9 ps in sign-off. The ten worst ends
  were AXI4-Lite inputs, a completion input, a scan input and a few flop-to-flop paths. Hold across a block's edge reads a
  few ps worse in the chip's flat timing than in the block alone, so the flow now repairs hold to
  10 ps after the tree, at global route and on the routed wires. That cost 993 delay cells (2,770
  to 3,763) and 0.8% of cell area.
- The bench gained four directed queue cases and counts the drain-order allowance from the
  fill's memory read completion. The three mutants that survived run 05 are now caught.

A first pass of the same target on commit ``b94fed8`` (run 05's layout, rebuilt from a clean
checkout) gave the same netlist, byte for byte, and the same sign-off figures as run 05.

::

    SIGNOFF PASS europa_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.10536 hold_slack_ns=0.009123 power_mw=100.64 cell_area_um2=7483.7
             wire_length_um=4.8269e+05 synth_cells=41659 die_area_um2=44064
    mutants 30 of 30, control 20 of 20; coverage 99.6% of lines, 98.6% of branches
    CLOCK CHECK PASS
    FLOORPLAN CHECK PASS
    VT CHECK PASS
    SCAN SHIFT PASS: 24 chains, 9158 scan flops, every chain's length and inversion as stitched, 64-bit pattern at 10 ns
    BIST GATE PASS: March C- on all 16 macros in 2564 core cycles (limit 12000), fail mask 0, a read and a hit served after BIST mode
    XCHECK PASS: 13 control outputs known in all 3044 cycles from 12 cycles into reset

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, run 05
     - Cells, run 06
     - Setup WNS at SS (ps), run 05 / 06
     - Hold WNS at FF (ps), run 05 / 06
   * - placement
     - 45,684
     - 45,684
     - +83.1 / +83.1 (flow, ideal clocks)
     -
   * - clock tree
     - 49,278
     - 49,862
     - / +71.2 (flow)
     - / +10.0 (flow)
   * - routed and filled
     - 49,313
     - 50,306
     - +94.2 / +97.8 (flow)
     - +3.9 / +8.9 (flow)
   * - sign-off
     -
     -
     - +95.8 / +105.4
     - +2.9 / +9.1

The project's clock check on the routed DEF and its SPEF, one session a corner:

::

    ss clk: 9073 flops, 16 macro pins, insertion 255.1 ps, skew 67.6 ps (earliest 187.5 ps at a macro clock pin)
    ff clk: 9073 flops, 16 macro pins, insertion 174.8 ps, skew 49.5 ps
    ss axi_clk: 85 flops, insertion 251.9 ps, skew 5.1 ps
    ff axi_clk: 85 flops, insertion 154.2 ps, skew 4.0 ps

The floorplan check on the routed DEF found the outline at 248.400 x 177.390 um (1.400), 53.01%
starting utilization, pins on their edges, 24 chains of 381 to 382 flops, and ``scan_en`` reaching
all 9,158 scan flops through 426 buffers and inverters. The Vt check counted 1,265 SLVT cells of
50,306 (2.51%).

Findings and what stays open:

- The scan shift simulation showed that the flow's legal placement replaced nine of the 24
  ``scan_out_buffer_N`` cells with its own port buffers. Shifting is unaffected, and the scan
  checks trace chains by net, not by those names.
- The new queue cases reach entry 0, entry 5 and victim slots 1 and 2 only because entries are
  taken lowest first and bank 0 is granted the lowest free slot. The interface leaves that order
  free, and the bench does not assert it, so a design that allocated otherwise would still pass
  those cases without reaching the same entries.
- Macro timing, power and the IR drop rest on the macros' typical-only views, so the slack through
  the macros, the 100.6 mW and the 2.15% drop are estimates.
- Most hold cells sit on scan paths between flops on different clock leaves (run 05). Stitching
  the chains by leaf after the tree could remove many of them. It was not tried, since the chains
  are specified to be stitched after the first global placement.
