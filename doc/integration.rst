Europa-TAG integration notes
============================

``europa_tag`` is one of the sixteen tag slices of the in-package DRAM cache,
a flat ASAP7 block of 248.400 x 177.390 um (44,063.7 um2) with its 16 SRAM
macros inside. It talks to the mesh stop on its north edge, to the DRAM-cache
controller and the memory controller on its south edge, and to configuration,
BIST and scan on its west edge. These notes give what the chip team needs to
place it, wire it and bring it up. The ports, formats and registers themselves
are specified in the Europa-TAG interface, and the floorplan and clocking in
the Europa-TAG plan. The figures below are those of release 1.7, unless a
run is named: the 900 MHz and 1.0 GHz grades were built and signed off in run
20 from commit ``0e9ea38``, the low-power variant and the compact derivative
in run 21 from commit ``c8c0787``.

Release 1.7
-----------

Release 1.7 lays out every grade again from the current RTL: the 900 MHz
grade, the 1.0 GHz grade, its low-power variant and the compact derivative.
What a neighbour sees:

* No pin, pin order, outline, supply or clock changes in any grade.
* Every grade's layout, netlist, SPEF, Liberty views and SDC are new, and
  replace those of earlier releases.
* One change of behaviour, in which way a miss evicts. When a victim slot
  frees in the cycle of a lookup that finds every slot busy, the miss now
  waits for a slot and then takes the LRU way, as the Europa-TAG interface
  states under "Victim choice" and "Miss queue". Before, it could take the
  freed slot at once and evict the next way in LRU order. Nothing else on
  ``dc``, ``mc`` or the mesh changes.
* The AXI4-Lite ready flops now take the synchronized core reset alone, where
  they took the core reset with its scan bypass before. Nothing changes
  outside scan mode.

Pin order
---------

The mesh stop, the DRAM-cache controller and the memory controller mirror the
pin order below at their own edges. It replaces the order of release 1.0, in
which the pin placer ordered the pins within each edge's stretch and
interleaved the buses, so a neighbour laid out against release 1.0 must change
its pin order. The order is that of the floorplan script, and every grade of
run 20 was laid out with it.

Each interface is one group along its edge, and the AXI4-Lite channels are
groups within it. Each bus runs in ascending bit order, west to east on the
north and south edges and north to south on the west edge, and the valid and
ready of its interface stand next to it. Pins are 0.192 um apart within an
interface on the north and west edges and 0.240 um apart on the south edge,
and adjacent interfaces are 0.96 um apart. North and south pins are on M5 and
west pins on M4, and the east edge has none. The reasons for each stretch are
given in the Europa-TAG plan, "Pins".

The tables below give the order as laid out, with positions as pin centers in
um from the die's lower left corner. A row is one pin, or a run of consecutive
bits of one bus at one pitch, written ``name[a:b]`` from bit ``a`` at the
first position to bit ``b`` at the last.

The tables are generated from the floorplan's pin report and the placed DEF by
``make pin-order``. ``make pin-order-check`` runs in CI after placement and
fails when the layout no longer gives exactly these tables, when a bus is out
of ascending bit order, or when two interfaces or two AXI4-Lite channels
interleave along an edge.

.. include:: generated/pin_order.rst

Supplies
--------

``VDD`` and ``VSS`` enter the block only through its M9 straps, the last table
above. Each net has eleven straps, 1.600 um wide and 21.600 um apart, from
y = 1.071 to 176.319 um. The ``VSS`` straps lie at x = 11.880 um and every
21.600 um after it, and the ``VDD`` straps 10.800 um east of each. The drop
figures below assume that every strap is fed, so the chip's grid must connect
to each of them. The abstract view blocks M1 to M8 over the whole die, so chip
wires can cross the block only on M9, between the straps.

Inside the block the grid is built by the floorplan script. Positions are
strap centers, and each net's straps repeat at the pitch given.

======  ===========  ==========  ==========  ===================  ===================  ===============
Layer   Direction    Width (um)  Pitch (um)  First ``VSS`` (um)   First ``VDD`` (um)   Straps per net
======  ===========  ==========  ==========  ===================  ===================  ===============
M1, M2  east-west    0.018       0.540       y = 1.080            y = 1.350            325, one rail
                                                                                       per row boundary
M5      north-south  0.120       5.400       x = 3.780            x = 6.480            over the cells,
                                                                                       broken over the
                                                                                       macros and
                                                                                       their 1 um halo
M5      north-south  0.120       2.700       1.350 east of the    2.700 east of the    six over each
                                             macro's west edge    macro's west edge    macro
M6      east-west    0.288       5.400       y = 3.780            y = 6.480            32
M7      north-south  0.544       21.600      x = 11.880           x = 22.680           11, under the
                                                                                       M9 straps
M8      east-west    1.600       21.600      y = 11.880           y = 22.680           8
M9      north-south  1.600       21.600      x = 11.880           x = 22.680           11, the pins
======  ===========  ==========  ==========  ===================  ===================  ===============

The macros' own supply pins are horizontal M4 stripes, which the M5 straps over
each macro cross. Signals use M1 to M7 only.

Static drop at the typical corner (0.70 V), counted from the M9 pins with 3 mW
for each macro, is 15.1 mV (2.15%) on ``VSS`` and 8.8 mV (1.25%) on ``VDD``
(run 20), both over 256x64 macros of bank 1, in rows 3 and 2. These are
estimates, because the macros have typical-only views. The block's limit is
3% per rail, and the drop from the chip's bumps to the M9 pins comes on top of
it.

Compact outline
---------------

The compact derivative, ``europa_tag_1g_lp_compact``, is the 1.0 GHz grade's
low-power variant on a smaller die. Its ports, port budgets, clocks, modes,
test structures and function are the variant's, and so are its 16 macros with
their arrangement, orientations and ``MBIST_FAIL`` bits. A neighbour sees a
smaller outline and pins in new places, in the same order on the same edges
and layers.

=================  ========================  ========================
Figure             Other grades              Compact derivative
=================  ========================  ========================
die (um)           248.400 x 177.390         232.956 x 166.320
die area (um2)     44,063.7                  38,745.2
core (um)          246.240 x 175.230         230.796 x 164.160
rows and sites     649 rows of 4,560 sites   608 rows of 4,274 sites
=================  ========================  ========================

The core lies 1.08 um inside the die on every side, in rows 0.270 um high of
sites 0.054 um wide.

The derivative's tables are generated from its own placed layout into
``grades/1g_lp_compact/generated/``, and its sign-off checks its layout
against them. ``pin_order.rst`` gives its pin order in the form of "Pin
order" above, with the M9 supply pins. ``bist_macros.rst`` gives each
``MBIST_FAIL`` bit with its macro's corners, and ``supply_straps.rst`` the M9
and M8 straps of each net. Against the other grades:

* Every pin moves with the outline. The north pins lie at y = 166.278 um, from
  x = 109.164 to 127.788 um, and the south pins from x = 100.812 to
  143.052 um, both 7.728 um west of the other grades' pins. The west pins run
  from y = 164.220 to 78.444 um. The edges, the order, the pitch within an
  interface, the 0.96 um between interfaces, the layers and the pin shapes
  are those of the other grades. The derivative's sign-off compares its ports
  with the 900 MHz grade's by edge, order, pitch and layer.
* Every macro moves 5.376 um south and up to 15.444 um west. Bank 0's row 3
  keeps its x, and bank 1's row 3 moves furthest.
* The M9 straps are still the supply pins, with the same width (1.600 um),
  pitch (21.600 um) and first positions (``VSS`` at x = 11.880 um, ``VDD`` at
  x = 22.680 um), from y = 1.071 to 165.249 um. ``VDD`` has 10 of them
  instead of 11, because the die ends before the eleventh, and ``VSS`` keeps
  11. On M8 ``VDD`` has 7 straps instead of 8 and ``VSS`` keeps 8. The chip's
  grid must connect to every M9 strap, as for the other grades.

The pin order under "Pin order", the supply straps under "Supplies" and the
BIST fail bits in the Europa-TAG interface ("BIST fail bits") are those of the
other grades. The derivative's views are built in
``build/1g_lp_compact/views/`` by ``make signoff-1g-lp-compact``. Its clock
insertion is 264.5 ps at SS and 176.7 ps at FF, with 66.6 ps of skew at SS
over the flops and the gated macro pins. It draws 75.0 mW at TT on the
workload, and its static drop is 1.02% on ``VSS`` and 0.95% on ``VDD``, both
estimates on the macros' typical-only views (run 21).

Clocks
------

``clk`` runs at 900 MHz. ``axi_clk`` runs at 450 MHz from the same root,
edge-aligned with every second ``clk`` edge at the block's pins, and the
AXI4-Lite master must run on that same ``axi_clk``. In scan shift both run at
100 MHz in phase.

The 1.0 GHz grade (``europa_tag_1g``) runs ``clk`` at 1.0 GHz and
``axi_clk`` at 500 MHz, with the same alignment. It has the same outline,
pins, pin order, port budgets, modes, test structures and function as the
900 MHz grade, so a neighbour sees only the faster clock. Its insertion is
259.6 ps at SS and 174.8 ps at FF, with 69.8 ps of skew at SS, within the same
limits (run 20). Its views are built in ``build/1g/views/`` as
``make signoff-1g`` writes them.

The 1.0 GHz grade's low-power variant (``europa_tag_1g_lp``) changes nothing
at the ports: the same pins, positions, layers, order, port budgets, clocks,
modes and function as the 1.0 GHz grade. Inside, each macro is clocked only in
the cycles that access it. Its insertion is 257.0 ps at SS and 172.6 ps at FF,
with 74.1 ps of skew at SS over the flops and the gated macro pins (run 21),
and its views are built in ``build/1g_lp/views/``. For the chip's power
budget, the variant draws 74.6 mW at TT on the workload (run 21) against the
1.0 GHz grade's 111.7 mW (run 20), both with 3.34 mW a macro from the limits
and both estimates on the macros' typical-only views. The static drop is
1.48% on ``VSS`` and 0.93% on ``VDD`` (run 21), also an estimate.

The mesh stop and the two controllers are balanced to 350 ps of insertion at
their port registers, and the block's own insertion to every flop and macro
clock pin is at most 350 ps. The 900 MHz grade's trees were measured on the
routed design with its extracted wires, one timing session a corner (run 20).

===========  ======  =====  ==========  ======================  ==============  =========
Clock        Corner  Flops  Macro pins  Insertion, latest (ps)  Earliest (ps)   Skew (ps)
===========  ======  =====  ==========  ======================  ==============  =========
``clk``      SS      9,077  16          258.3                   184.5           73.7
``clk``      FF      9,077  16          173.9                   120.7           53.1
``axi_clk``  SS      85     0           255.3                   251.6           3.7
``axi_clk``  FF      85     0           155.8                   152.7           3.1
===========  ======  =====  ==========  ======================  ==============  =========

The earliest ``clk`` sinks are macro clock pins, which are clocked ahead of
their input flops on purpose, by 30.1 to 40.0 ps at FF by the clock stage's
estimate (run 20). The insertion and skew limits of the specification are
350 ps and 80 ps.

Sign-off takes the mean clock arrival at the port registers as the reference
of the port delays. It measured 231.6 ps for ``clk`` and 236.5 ps for
``axi_clk`` at SS, and 155.0 ps and 144.7 ps at FF, with every one of the 633
``clk`` and 84 ``axi_clk`` port registers within 12.4 ps of its clock's mean
(run 20). These means are sign-off's own measure and read lower than the late
arrivals of the table.

The port budgets below count from that mean, so the block's registers must line
up with those of its neighbours there. At SS the mean is 118 ps short of the
350 ps to which the neighbours are balanced, so the chip's tree must reach the
block's ``clk`` pin about 118 ps later than the neighbours' tree roots, or the
difference comes out of the port budgets. The same delay goes ahead of
``axi_clk``, so that the two clocks stay edge-aligned at the pins. The block
matches its ``axi_clk`` tree to ``clk`` inside, with twelve delay buffers at
the ``axi_clk`` pin.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers. The
block is built for these budgets outside it:

==================================================  =========  ===============  ================  =========
Ports                                               Clock      Input, max (ps)  Output, max (ps)  Load (fF)
==================================================  =========  ===============  ================  =========
``mesh_``                                           clk        445              445               5
``dc_``, ``mc_``                                    clk        555              555               10
``s_axi_``                                          axi_clk    1,110            1,110             10
``mbist_start``, ``mbist_done``, ``mbist_fail``     clk        half the period  half the period   10
``scan_in``, ``scan_out``                           clk        half the period  half the period   10
==================================================  =========  ===============  ================  =========

Inputs are taken as driven by a BUFx4 cell, and their minimum input delay is
0, so every input must hold its value until the mean clock arrival. Outputs
have a minimum output delay of 0. ``scan_in[23]`` is timed on ``axi_clk`` and
the other scan ports on ``clk``. In scan shift every port has half the 10 ns
period, and the ``mesh_`` outputs are loaded with 10 fF. ``mbist_en``,
``scan_mode`` and ``scan_en`` are static and have no budget. Each reset input
is bounded to one core period to the first flop of its synchronizer.

In run 20 the 900 MHz grade met these budgets with a worst setup slack of
+120.7 ps at SS on an input (``dc_cmd_ready``) and +172.9 ps on an output
(``dc_cmd_data[7]``). The worst hold slack was +10.4 ps at FF on an input
(``scan_in[5]``) and +45.1 ps on an output (``mesh_rsp_data[7]``). The table
gives the worst slack of each interface in the ``func`` mode, timed as
sign-off times the routed block (run 20). The ``mbist`` mode gives the same
figures. In ``shift`` every port has at least +460.7 ps of setup slack, and
hold slack no smaller than in ``func``. ``rst_n`` has no hold check, and its
setup slack is against the one-period bound.

==========================  =====  ================  ===============
Interface                   Ports  Setup at SS (ps)  Hold at FF (ps)
==========================  =====  ================  ===============
mesh request, in            61     +305.9            +11.2
mesh request, out           1      +275.4            +78.2
mesh response, in           1      +122.8            +15.8
mesh response, out          25     +475.4            +45.1
core reset (``rst_n``), in  1      +769.1            none
DRAM-cache command, in      1      +120.7            +19.6
DRAM-cache command, out     65     +172.9            +48.9
DRAM-cache completion, in   17     +259.0            +16.0
DRAM-cache completion, out  1      +178.0            +134.8
memory command, in          1      +170.6            +21.5
memory command, out         65     +279.8            +48.8
memory completion, in       17     +259.2            +11.5
memory completion, out      1      +177.3            +135.5
AXI4-Lite, in               66     +631.3            +11.4
AXI4-Lite, out              41     +911.9            +49.8
BIST, in                    1      +340.8            +25.7
BIST, out                   2      +282.3            +94.7
scan, in                    24     +305.7            +10.4
scan, out                   24     +212.9            +81.5
==========================  =====  ================  ===============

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
generated earlier is still waiting to be sent, one generated in the same cycle
included (Europa-TAG interface, "Commands"), so the DRAM-cache controller may
rely on demand commands never waiting behind a fill or drain read. Together
with the per-location order, this keeps every requester's access ahead of a
later drain or refill of its location. Probes, invalidates and error responses
send no demand command.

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

A BIST run tests all 16 macros at the full clock in 2,564 core cycles on the
routed netlist (against the limit of 12,000, run 20). The mesh stop should be
idle before BIST mode is entered, because entering it drops traffic as a core
reset does.

1. Stop sending requests and wait for every response.
2. Raise ``mbist_en`` and hold it. Counting the first ``clk`` edge at which it
   is high as edge 1, the core is held in reset from edge 3, the mesh port and
   both completion channels are not ready from edge 3, and the AXI4-Lite port
   keeps working. A response can still be taken at edge 3 and none after it. A
   demand command that ``dc`` has not taken by then is withdrawn, even if its
   response was taken.
3. Start a run with a rising edge of ``mbist_start`` or by writing 1 to
   ``MBIST_CTRL.start``.
4. Wait for ``mbist_done``, or for ``MBIST_STATUS.done``. ``mbist_fail`` is
   then high if any macro failed. ``MBIST_FAIL`` has one bit for each macro and
   ``MBIST_CYCLES`` the length of the run.
5. Lower ``mbist_en``. The arrays are cleared in 1,024 cycles, and
   ``mesh_req_ready`` rises once the clear is done and no command sent before
   BIST still awaits its completion.

Bit ``8b + 2r`` of ``MBIST_FAIL`` is the 256x128 macro of row ``r`` of bank
``b``, and bit ``8b + 2r + 1`` its 256x64 macro. The Europa-TAG interface,
"BIST fail bits", gives each bit's instance name and place on the die.

Scan
----

The block has 24 scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``, with 9,162 scan flops in all (run 20). ``scan_mode`` is held
at 1 for the whole test and ``scan_en`` at 1 selects shift. ``mbist_en`` is
held at 0. Shift runs at 100 MHz, with ``clk`` and ``axi_clk`` in phase.

The chains of the 900 MHz grade as laid out in run 20 are listed below, from
the flop nearest ``scan_in`` to the flop nearest ``scan_out``, each named by
its register and bit.

=====  =====  =======  ==================================================  ==================================================
Chain  Flops  Inverts  First flop                                          Last flop
=====  =====  =======  ==================================================  ==================================================
0      382    no       ``g_bank[0].u_bank.read_word[1]``                   ``g_bank[0].u_miss_queue.fill_select[5]``
1      382    no       ``g_bank[0].g_row[2].u_row.req_wdata_q[22]``        ``g_bank[0].u_bank.read_word[65]``
2      382    no       ``g_bank[0].u_miss_queue.g_entry[8].payload[19]``   ``g_bank[0].u_bank.stage1_pass[3]``
3      382    no       ``g_bank[0].u_miss_queue.g_entry[8].payload[46]``   ``u_cmd.fifo[7][44]``
4      381    yes      ``g_bank[0].u_miss_queue.g_entry[11].payload[38]``  ``g_bank[0].u_bank.stage4_pass[31]``
5      382    no       ``g_bank[0].g_row[2].u_row.req_wdata_q[93]``        ``g_bank[0].g_row[1].u_row.req_addr_q[4]``
6      382    no       ``g_bank[0].u_bank.stage4_set[48]``                 ``u_ingress.g_queue[0].g_entry[3].stored[36]``
7      381    yes      ``g_bank[0].g_row[3].u_row.bist_clear_q``           ``g_bank[0].u_bank.stage6_set[97]``
8      382    no       ``g_bank[0].u_miss_queue.g_entry[8].payload[31]``   ``u_ingress.g_queue[0].g_entry[3].stored[24]``
9      382    no       ``g_bank[0].u_miss_queue.g_entry[3].payload[26]``   ``u_ingress.g_queue[0].g_entry[3].stored[10]``
10     381    yes      ``g_bank[0].u_miss_queue.g_entry[7].payload[11]``   ``u_ingress.g_queue[0].g_entry[3].stored[2]``
11     382    no       ``g_bank[1].u_miss_queue.g_entry[7].payload[12]``   ``u_cmd.fifo[6][25]``
12     382    no       ``g_bank[1].u_miss_queue.g_entry[3].payload[45]``   ``u_cmd.fifo[5][40]``
13     382    no       ``g_bank[1].u_miss_queue.g_entry[3].payload[29]``   ``g_bank[0].u_bank.stage1_pass[20]``
14     382    no       ``g_bank[1].u_bank.read_word[15]``                  ``g_bank[1].u_miss_queue.victim_slot[6][0]``
15     382    no       ``g_bank[1].u_miss_queue.g_entry[7].payload[37]``   ``g_bank[1].u_bank.stage5_pass[32]``
16     381    yes      ``g_bank[1].g_row[2].u_row.req_wdata_q[30]``        ``g_bank[1].g_row[1].u_row.req_wdata_q[92]``
17     382    no       ``u_ingress.g_queue[0].g_entry[7].stored[30]``      ``u_ingress.g_queue[0].g_entry[3].stored[43]``
18     382    no       ``g_bank[1].u_bank.history1_set[72]``               ``u_ingress.g_queue[1].g_entry[4].stored[34]``
19     381    yes      ``u_ingress.g_queue[0].g_entry[7].stored[31]``      ``u_ingress.g_queue[1].g_entry[4].stored[21]``
20     382    no       ``g_bank[1].u_miss_queue.g_entry[1].payload[2]``    ``g_bank[1].u_bank.stage6_set[100]``
21     382    no       ``g_bank[1].g_row[3].u_row.req_wdata_q[177]``       ``g_bank[1].g_row[0].u_row.req_wdata_q[125]``
22     381    yes      ``g_bank[1].u_bank.read_word[138]``                 ``g_bank[1].u_bank.stage4_syndrome[6]``
23     382    no       ``u_regs.u_axi_slave.request_wdata[0]``             ``g_bank[0].g_row[0].u_row.req_addr_q[3]``
=====  =====  =======  ==================================================  ==================================================

The kit's scan flop passes the chain on its inverted output, so a chain of an
odd number of flops delivers the complement of what was shifted in. Chain 23
starts on the 85 ``axi_clk`` flops and passes to its ``clk`` flops through a
lockup latch (``scan_lockup_23``) clocked by ``axi_clk``, so ``scan_in[23]``
is timed on ``axi_clk``. The macros are black boxes to scan and are bounded by
scan flops on their inputs and read registers. A shift simulation of the
routed netlist through all 24 chains, with these lengths and inversions,
passes (run 20).

The chains are stitched by place after global placement and stitched again by
clock leaf after the clock tree, as the Europa-TAG plan describes under "Scan".
The second stitch keeps each chain's length, and so its inversion, from the
first. The flops in between, and so the first and last flops, follow the
placement and the tree, and a new layout's scan record replaces this table.
The other grades' chains have the same lengths, and so the same inversions,
with other first and last flops, which each grade's build folder records in
``cts/scan_chains.rpt``.

Spare cells
-----------

The block holds 560 spare cells for metal-only changes in 35 clusters on a 24
um grid over the west strip, the center and the north and south bands (the
Europa-TAG plan, "Spare cells"). Each is named ``spare_<cluster>_<kind>_<index>``,
for example ``spare_07_nand2_1``, and its inputs are tied to the cluster's
``spare_<cluster>_low`` or ``spare_<cluster>_high`` net. In run 20 all 560 are
placed in every grade and none is wired into the logic.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed design into
``build/flow/views``, with a ``MANIFEST`` of their sizes and checksums, and
then reads each one back as its user would. It runs after the sign-off
command, because the timing read-back compares with sign-off's results.

=====================  ==============================  ========================================
View                   File                            Contents
=====================  ==============================  ========================================
layout                 ``europa_tag.gds``              routed block; the macros are empty cells
                                                       by name, to be filled from the macros'
                                                       own layout at the chip's GDS merge
abstract               ``europa_tag.lef``              outline, pins, supply pins on M9, and
                                                       blockages over the whole die on M1 to M8
timing, slow           ``europa_tag_ss.lib``           setup view, SS at 0.63 V, 100 C
timing, fast           ``europa_tag_ff.lib``           hold view, FF at 0.77 V, 0 C
timing, typical        ``europa_tag_tt.lib``           power view, TT at 0.70 V, 25 C
netlist                ``europa_tag.v``                routed netlist with the scan chains
                                                       stitched, without fill cells
parasitics             ``europa_tag.spef``             extracted from the routed design as
                                                       sign-off extracts it (the kit has one
                                                       RC set, so it serves every corner)
constraints            ``europa_tag_<mode>_<c>.sdc``   each mode (``func``, ``mbist``,
                                                       ``shift``) at SS and at FF
=====================  ==============================  ========================================

Each Liberty view is written from its own corner alone, from the functional
constraints without a driving cell on the clock port, so its clock-to-output
figures are those of that corner and include no driver. Its clock-to-output
arcs leave out the 5% on-chip variation, which the chip applies itself, while
its setup and hold values already include it but not the clock uncertainty.
The mode pins, which the functional mode holds by case analysis, the unread
address, completion and write-data bits and the reserved response bits have
no arcs. The Liberty views time the functional mode only. The macros have
typical-only views, so every arc through them is an estimate.

The SDC files are written from the routed block with propagated clocks, one
corner a session, so the port delays already count from this layout's mean
clock arrival at that corner. Each file states its units (ps and fF), because
the macros' Liberty is in ns and pF. The reasons for each exception stay in
the block's own constraints. An OpenSTA session that times the shift mode
needs the kit's clock-gate cells without the enable condition on their gated
clock, as sign-off reads them, or the gated registers go untimed.

The read-backs, each of which fails ``make views`` on a fault:

- The LEF's size is the die, and each of its 422 pins lies on the layer and
  rectangle that the routed DEF gives.
- The LEF with the SS and then the FF Liberty, linked under a top that ties
  every block port to a top port, timed with the block's port budgets. Every
  port bit has its arcs or is a listed unused bit, and no endpoint is
  unconstrained apart from the reserved response bits.
- Each mode's SDC at SS and FF on the netlist and SPEF, with no warning and no
  unconstrained endpoint, and with the worst setup slack at SS and hold slack
  at FF equal to sign-off's within 1 ps.
- The GDS in KLayout holds one top cell ``europa_tag`` with the die as its
  extent, and every macro at the DEF's place and orientation.

``make views-selftest`` shows each read-back failing on a damaged copy of its
view (a moved LEF pin, a port without arcs, a misspelt port in an SDC and a
missing macro in the GDS).

Inside the block hold is repaired to 10 ps beyond the 8 ps uncertainty,
because the chip's flat timing reads hold across a block's edge a few ps
worse than the block alone.

The pin order above and the register map in the Europa-TAG interface,
"Registers", complete the hand-off.
