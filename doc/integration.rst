Europa-TAG integration notes
============================

``europa_tag`` is one of the sixteen tag slices of the in-package DRAM cache,
a flat ASAP7 block of about 242 x 173 um with its 16 SRAM macros inside. It
talks to the mesh stop on its north edge, to the DRAM-cache controller and the
memory controller on its south edge, and to configuration, BIST and scan on
its west edge. These notes give what the chip team needs to place it, wire it
and bring it up. The ports, formats and registers themselves are specified in
the Europa-TAG interface, and the floorplan and clocking in the Europa-TAG
plan.

Pin order
---------

Pins on the north and south edges are on M5, and pins on the west edge on M4.
Positions are pin centers measured from the die's lower left corner, and the
pin script snaps them to the nearest track. Buses run from their highest bit
to bit 0, west to east on the north and south edges and north to south on the
west edge.

North edge, 90 pins at a 0.384 um pitch, west to east. ``clk`` and ``rst_n``
sit 0.5 um either side of the middle of the center region (x = 126.58 um).

======  ======  ==========================================
From x  To x    Pins
======  ======  ==========================================
107.65  125.70  ``mesh_req_addr[47:0]``
126.08  126.08  ``clk``
127.08  127.08  ``rst_n``
127.47  132.46  ``mesh_req_valid``, ``mesh_req_ready``,
                ``mesh_req_op[3:0]``, ``mesh_req_id[7:0]``
132.84  142.44  ``mesh_rsp_valid``, ``mesh_rsp_ready``,
                ``mesh_rsp_data[23:0]``
======  ======  ==========================================

South edge, 168 pins at a 0.192 um pitch, west to east, centered on the middle
of the center region.

======  ======  =========================================================
From x  To x    Pins
======  ======  =========================================================
110.55  123.03  ``dc_cmd_valid``, ``dc_cmd_ready``, ``dc_cmd_data[63:0]``
123.22  126.49  ``dc_cpl_valid``, ``dc_cpl_ready``, ``dc_cpl_data[15:0]``
126.68  139.16  ``mc_cmd_valid``, ``mc_cmd_ready``, ``mc_cmd_data[63:0]``
139.35  142.61  ``mc_cpl_valid``, ``mc_cpl_ready``, ``mc_cpl_data[15:0]``
======  ======  =========================================================

West edge, 162 pins at a 0.768 um pitch, north to south, centered on the
middle of the height. ``axi_clk`` and ``axi_rst_n`` sit in the middle of the
AXI4-Lite group.

======  ======  =============================================================
From y  To y    Pins
======  ======  =============================================================
148.36  138.37  ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
137.61  109.19  ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
                ``s_axi_wstrb[3:0]``
108.42  108.42  ``axi_clk``
107.65  107.65  ``axi_rst_n``
106.89  104.58  ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
103.81  93.83   ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
93.06   66.18   ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
                ``s_axi_rresp[1:0]``
65.41   63.11   ``mbist_en``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
62.34   61.57   ``scan_mode``, ``scan_en``
60.81   43.14   ``scan_in[23:0]``
42.37   24.71   ``scan_out[23:0]``
======  ======  =============================================================

The supplies are the M9 straps ``VDD`` and ``VSS``, 1.6 um wide and 21.6 um
apart for each net, across the whole height. The block's static drop is within
3% measured from these pins, and the drop from the chip's bumps to them comes
on top.

Clocks and port timing
----------------------

``clk`` runs at 900 MHz. ``axi_clk`` runs at 450 MHz from the same root,
edge-aligned with every second ``clk`` edge, and the AXI4-Lite master must run
on that same ``axi_clk``. Inside the block every flop and macro clock pin sees
at most 350 ps of insertion with at most 80 ps of skew, and the mesh stop and
the two controllers balance their own port registers to that figure.

Port delays count from the mean clock arrival at the block's registers. The
block is built for these budgets outside it:

==============================  =========  ===============  ================  ===========
Ports                           Clock      Input, max (ps)  Output, max (ps)  Load (fF)
==============================  =========  ===============  ================  ===========
``mesh_``                       clk        445              445               5
``dc_``, ``mc_``                clk        555              555               10
``s_axi_``                      axi_clk    1,110            1,110             10
``mbist_``, ``scan_``           own clock  half the period  half the period   10
==============================  =========  ===============  ================  ===========

Inputs are taken as driven by a BUFx4 cell, and their minimum input delay is
0, so every input must hold its value until the mean clock arrival. In scan
shift every port has half the 10 ns period.

Slice selection
---------------

The mesh stop must choose the slice from the address so that every value of
``addr[20:10]`` reaches every slice (Europa-TAG interface, "Slice
selection"). An XOR of ``addr[13:10]`` with higher address bits does this. A
plain ``addr[13:10]`` select would leave one bank of every slice idle and use
only 128 of its 2,048 sets, so the hit rate and the throughput would both
collapse.

DRAM-cache and memory controllers
---------------------------------

The slice assumes no order between its two command channels or within either
of them, except for one rule. The DRAM-cache controller must carry out
commands to one location (bank, set, way and sector, ``dc_cmd_data[31:16]``)
in the order in which it accepted them.

Every read or write that responds to the mesh stop with a way also sends one
demand command on ``dc`` (kind 2 for a read, 3 for a write) with the
requester's ID, the location and the line tag. The DRAM-cache controller moves
that sector's data to or from the requester, and returns no completion. The
slice sends a fill or a drain read only when no demand command that it
generated earlier is still waiting to be sent. Together with the per-location
order, this keeps every requester's access ahead of a later drain or refill of
its location. Probes, invalidates and error responses send no demand command.

Fills, drain reads and both memory commands each get exactly one completion,
carrying the command's 5-bit tag in bits ``[4:0]``. The slice holds a place
for every command that it has sent, so ``dc_cpl_ready`` and ``mc_cpl_ready``
stay high except during a core reset or BIST mode. A completion must then stay
valid until it is taken. A completion whose tag no action waits for is taken,
dropped and counted in ``STALE_CPL``.

Resets
------

Both resets are active low and synchronized inside, and the clocks must run
while they are asserted. We ask that each reset is held low for at least four
cycles of its own clock, so that its synchronizer and the synchronous reset
behind it both see it. Power-on is both resets low together for at least four
``axi_clk`` cycles, which is the only event that clears the record of command
tags in flight.

A core reset alone (``rst_n``) drops every queued request, outstanding miss
and pending response, and frees every mesh ID without a response, so the mesh
stop must treat all its outstanding IDs as free. It does not cancel commands
already sent. The controllers must still complete every command that the slice
sent before the reset, even while ``dc_cpl_ready`` and ``mc_cpl_ready`` are
low. After the reset the slice clears its arrays in 1,024 cycles, and
``mesh_req_ready`` rises only once that clear is done and every such command
has completed. A controller that loses commands across the slice's reset will
therefore keep the mesh port closed, so a controller that is reset together
with the slice calls for both of the slice's resets, as at power-on.

An AXI4-Lite reset alone (``axi_rst_n``) drops a transfer in progress and
leaves the core and its registers unchanged. The full behaviour of each reset
is in the Europa-TAG interface, "Resets".

BIST
----

A BIST run tests all 16 macros at the full clock in about 2,600 cycles (at
most 12,000). The mesh stop should be idle before BIST mode is entered,
because entering it drops traffic as a core reset does.

1. Stop sending requests and wait for every response.
2. Raise ``mbist_en`` and hold it. The core stays in reset, the mesh port and
   both completion channels are not ready, and the AXI4-Lite port keeps
   working.
3. Start a run with a rising edge of ``mbist_start`` or by writing 1 to
   ``MBIST_CTRL.start``.
4. Wait for ``mbist_done``. ``mbist_fail`` is then high if any macro failed.
   ``MBIST_FAIL`` has one bit for each macro and ``MBIST_CYCLES`` the length
   of the run.
5. Lower ``mbist_en``. The arrays are cleared, and ``mesh_req_ready`` rises
   once the clear is done and no command sent before BIST still awaits its
   completion.

Macro ``8b + 2r`` is the 256x128 macro of row ``r`` of bank ``b``, and
``8b + 2r + 1`` its 256x64 macro. Bank 0 lies west of the center and bank 1
east of it, row ``r`` is the ``r``-th column counted from the center outward,
and the 256x64 macro is the upper one of its column.

Scan
----

The block has 24 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 381 or 382
flops each. Chain 23 starts on the
``axi_clk`` flops, so ``scan_in[23]`` is timed on ``axi_clk`` and the others on
``clk``. ``scan_mode`` is held at 1 for
the whole test and ``scan_en`` selects shift. Shift runs at 100 MHz with
``clk`` and ``axi_clk`` in phase. ``mbist_en`` is held at 0. A chain may
invert, because the kit's scan flop has only an inverted output. The macros
are black boxes to scan and are bounded by scan flops on their inputs and read
registers.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed design into
``build/flow/views``, with a ``MANIFEST`` of their sizes and checksums.

=====================  ===========================  ========================================
View                   File                         Contents
=====================  ===========================  ========================================
layout                 ``europa_tag.gds``           routed block with the macros
abstract               ``europa_tag.lef``           outline, pins, supply pins on M9, and
                                                    blockages over the whole die on M1 to M8
timing, slow           ``europa_tag_ss.lib``        setup view, SS at 0.63 V, 100 C
timing, fast           ``europa_tag_ff.lib``        hold view, FF at 0.77 V, 0 C
timing, typical        ``europa_tag_tt.lib``        power view, TT at 0.70 V, 25 C
netlist                ``europa_tag.v``             routed netlist with the scan chains
                                                    stitched, without fill cells
parasitics             ``europa_tag.spef``          extracted from the routed design (the
                                                    kit has one RC set)
constraints, func      ``europa_tag_func.sdc``      functional mode
constraints, mbist     ``europa_tag_mbist.sdc``     memory BIST mode
constraints, shift     ``europa_tag_shift.sdc``     scan shift mode
=====================  ===========================  ========================================

Each Liberty view is written from its own corner alone, from the functional
constraints without a driving cell on the clock port, so its clock-to-output
figures are those of that corner and include no driver. Its clock-to-output
arcs leave out the 5% on-chip variation, which the chip applies itself, while
its setup and hold values already include it but not the clock uncertainty.
The mode pins, which the functional mode holds by case analysis, the unread
address, completion and write-data bits and the reserved response bits have
no arcs. The macros have typical-only views, so every arc through them is an
estimate.

The SDC files are written from the routed block with propagated clocks, so
the port delays already count from this layout's mean clock arrival. The
reasons for each exception stay in the block's own constraints.

Inside the block hold is repaired to 10 ps beyond the 8 ps uncertainty, and
sign-off reads +9.1 ps at FF (run 06), because the chip's flat timing reads hold
across a block's edge a few ps worse than the block alone.

The pin order above and the register map in the Europa-TAG interface,
"Registers", complete the hand-off.
