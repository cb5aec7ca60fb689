Runs 02 and 03: miss-queue depth
================================

The 50,000 cells of the specification are those of the implemented block, so we placed the design
of commit ``d0bcaef`` at depth 8 and at depth 12 (``make place MQ_DEPTH=8`` and ``=12``, 4 threads)
and compared the counts.

.. list-table::
   :header-rows: 1

   * - 
     - Depth 8
     - Depth 12
   * - cells after synthesis
     - 36,920
     - 40,638
   * - cells after placement
     - 40,582
     - 44,542
   * - flops
     - 8,456
     - 9,078
   * - die (um)
     - 244.7 x 174.7
     - 247.8 x 176.9
   * - worst slack at placement (ps)
     - +73.3
     - +83.1
   * - SLVT share
     - 3.1%
     - 4.9%

Each step of depth adds about 990 placed cells (3,960 over four steps, both queues together), far
fewer than the plan's estimate of 2,250, because an entry came out at about 500 cells against the
plan's 1,100. The clock tree, hold repair at the 1,696 macro inputs and repair after the tree
are still to come. The plan estimates them at 3,000 to 8,000 cells, so at depth 12 the block
should land at about 47,500 to 52,500 cells, while depth 8 would reach at most about 48,600 even at the
high end. Depth 12 is the largest that the specification allows and comes nearest 50,000, so we
set it as the default. The measured tree and hold cells will be added here after the first routed run.

The worst paths at depth 12 are in bank 1's lookup stage (``stage5_result`` and ``stage5_set``,
+83 ps) and the dc command register (+85 ps, from ``scan_mode`` through the reset mux, a path
that only the flow's SDC with free test pins times). The read path from the macros keeps over 300
ps. The picture ``placed.png`` is run 03.
