Run 04: first clock tree and routing
====================================

The first pass through the new clock, route and final stages, at depth 12, on the RTL of commit
``0b5e557`` in a build folder of its own, with sign-off's timing, layout and deck checks run on its
database (``--only slack,electrical,clocks`` and ``--only drc,lvs,placement,macros,grid,routing,antenna``).

Two layout faults showed up and were fixed in the floorplan before the result below:

- Abutted, the 256x64 macro's lowest read pin (48 nm above its edge) left 10 router violations
  that would not clear. The macros of a column now stand two rows (0.54 um) apart.
- Sign-off's DRC deck failed rule V1.S.3 at 33 places, where the grid's M1-to-M5 via arrays had no
  M2 end past their last cut. M2 rails now lie on the M1 rails, as in the kit's own grid.

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    figures: setup_slack_ns=0.074802 hold_slack_ns=0.005365 clock_latency_ns=0.241
             clock_skew_ns=0.026 port_skew_ns=0.009 clock_slew_ps=28.3
    PASS  drc, lvs, placement, macros, grid, routing; antenna N/A (the kit has no antenna rules)

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placement
     - 44,918
     - +57.5
     -
   * - clock tree
     - 49,092
     - +33.0
     - +6.7
   * - detailed route
     - 49,178
     - +68.9
     - +5.6
   * - sign-off
     -
     - +74.8
     - +5.4

The clock tree is a placed trunk of two BUFx16f buffers from the north pin to the die's center on
M7 and M6, with the tree built below it. The 16 macro clock pins hang on a small tree of their own
from the trunk's end and lead their input flops by 32 ps at FF and 47 ps at SS. Hold repair added
3,674 buffers at first, mostly on scan paths between flops on different clock leaves; repairing
after routing only ends under 5 ps brought that down. Routing left no overflow, no DRC marker and
no wiring fault. The fakeram macros have no GDS in the kit, so the GDS holds them as empty cells
and sign-off takes them as black boxes by their LEF pins.
