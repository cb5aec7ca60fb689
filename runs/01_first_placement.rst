Run 01: first placement of the full design
==========================================

The whole RTL at ``MQ_DEPTH`` 8 went through synthesis, floorplan, scan swap, global placement
with chain stitching and detailed placement with repair (``make place``, 4 threads), on the RTL of
commit ``cff0883`` with the first version of the reset-ready change in the working tree. Register
to register the design had 116 ps to spare, but six output paths failed.

::

    worst slack max -695.6
    tns max -2872.6
    Startpoint: scan_mode (input port clocked by clk)
    Endpoint: s_axi_awready (output port clocked by axi_clk)      -695.62 (VIOLATED)
    Endpoint: dc_cpl_ready (output port clocked by clk)           -310.84 (VIOLATED)
    Endpoint: mesh_req_ready (output port clocked by clk)         -165.00 (VIOLATED)

The readies had been masked by the reset after the synchronizer's scan bypass, so ``scan_mode``,
``rst_n`` and ``axi_rst_n`` reached output pins through gates only. The flow's SDC leaves the test
pins free, so it times those paths, and in shift mode the reset pins would reach outputs too.

Fix: the readies are now masked by the synchronized reset flop itself, ahead of the bypass mux
(commit ``d0bcaef``). In scan mode the readies carry no meaning, so the mask needs no bypass.
Run 02 shows the result.

Cell counts: 36,840 after synthesis and 40,856 after placement, with 8,456 flops, on a die of
244.8 x 175.0 um at 53.0% starting utilization.
