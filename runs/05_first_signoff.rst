Run 05: first whole sign-off run
================================

The design of commit ``2eb378a`` (RTL of ``950126e``, depth 12) was built from synthesis to GDS in
``build/flow`` (``make gds THREADS=8``, 2 min 12 s after placement) and judged by a whole run of
the sign-off command (``signoff run signoff/europa_tag.toml -j 12 --record``, 21 minutes). The
first whole run failed only its structure check, which wanted the lockup latch, the reserved
response bits and the unread address, completion and write-data bits listed with their reasons.
After that listing (commit ``2eb378a``) the check passed alone (``--only structure``), and the
whole run was repeated on the same layout.

::

    SIGNOFF PASS europa_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.095755 hold_slack_ns=0.002933 clock_latency_ns=0.233 clock_skew_ns=0.023
             power_mw=100.63 (macros 89.0, an estimate from power.macro_mw) ir_drop_pct=2.15 (VSS)
    coverage lines 99.589 %, branches 98.621 %; mutants 27 of 30, control 20 of 20
    real 22m4s

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - synthesis
     - 41,659
     -
     -
   * - placement
     - 45,684
     - +57 (flow, ideal clocks)
     -
   * - clock tree
     - 49,278
     -
     -
   * - routed
     - 49,313
     - +94.2 (flow)
     - +3.9 (flow)
   * - sign-off
     -
     - +95.8
     - +2.9

The project's clock check (``make clock-check`` on the routed DEF with its SPEF, one session a
corner) gives the insertion and skew over every flop and all 16 macro clock pins, which sign-off's
own clock figures leave out:

::

    ss clk: 9073 flops, 16 macro pins, insertion 254.0 ps, skew 67.1 ps (earliest 186.9 ps at a macro clock pin)
    ff clk: 9073 flops, 16 macro pins, insertion 173.2 ps, skew 48.2 ps
    ss axi_clk: 85 flops, insertion 252.2 ps, skew 5.1 ps
    CLOCK CHECK PASS

The skew is mostly the macros' intended lead of about 30 ps over their input flops. The 2,779 hold
buffers are the main cost of the tree stage; most sit on scan paths between flops on different
clock leaves, so stitching the chains by clock leaf after the tree should remove most of them.

What this run does not show: the scan shift simulation through every chain and the BIST
simulation on the routed netlist are not written yet, and the macros' timing and power rest on
their typical-only views, so the slack through them and the IR drop are estimates.
