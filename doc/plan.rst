Europa-TAG plan
===============

``europa_tag`` keeps the tags of one sixteenth of the in-package DRAM cache,
8 MB as 2,048 sets of four sectored ways. For every request from the mesh stop
it decides whether the 128-byte sector is present, answers hits itself, and
turns misses into commands to the DRAM-cache controller and the memory
controller. It is one flat level in ASAP7 at 900 MHz, with 16 SRAM macros and
about 50,000 standard cells. The tag scheme is the sectored tertiary-cache tag
of the R18000, with its split of cache work into independent queue actions
(R18000 slides, "Memory Hierarchy: Sectoring", "High-Bandwidth Buses" and
"Cache Control").

This document is the specification of the implementation. Everything seen at
the ports and registers, with the address and set formats, the SEC-DED code,
the ordering rules and the reset behaviour, is in the Europa-TAG interface and
is not repeated here. The budgets below were first estimated from the kit's
LEF and Liberty files. Measured figures come from run 08 (release 1.0, commit
``1c53957``) and run 09 (release 1.1, commit ``cb925b6``), in each of which
``make signoff`` rebuilt the commit from a clean checkout and the sign-off gave
SIGNOFF PASS, and each figure names its run. The macros have only a typical
timing view, so figures that rest on them are estimates at every corner,
measured ones included.

Organization
------------

Address bit 10 picks one of two banks. A bank holds 1,024 sets in four rows,
and a row is one 256x128 and one 256x64 macro that share their address. A set
is one 184-bit word of a row (175 data bits and 9 check bits), so a lookup
reads one row and a state change writes the whole corrected set back into it.

==================  =====  ==========================================================
Unit                Count  Contents
==================  =====  ==========================================================
``tag_ingress``     1      request register, steering to the banks, a request queue
                           per bank, the eight-entry response FIFO and the response
                           register
``tag_bank``        2      issue and port schedule, set hazard check and forwarding,
                           row mux and read register, SEC-DED correction, way
                           compare, sector state, LRU, victim choice and write-back
                           encode
``tag_miss_queue``  2      ``MQ_DEPTH`` entries, each with its sector address and its
                           actions (wait, memory read, fill, tag update, response)
``tag_victim``      1      four victim slots shared by both banks, with bank, set,
                           way, line tag, dirty and drained masks
``tag_cmd``         1      arbitration onto ``dc`` and ``mc``, demand commands,
                           completion routing and the record of command tags in flight
``tag_sram_row``    8      one row of two macros with their input flops and BIST collars
``tag_mbist``       1      the March C- engine and the per-macro fail flags
``tag_regs``        1      the AXI4-Lite slave on ``axi_clk`` and the register file on
                           ``clk``
==================  =====  ==========================================================

Clock gates, synchronizers and the macros themselves sit behind the wrappers
``tag_clock_gate``, ``tag_sync`` and the SRAM wrappers.

A lookup reads its set, corrects it, compares the four tags and resolves the
sector state. A hit responds at once. A miss takes a miss-queue entry, marks
the sector fill pending, and writes the set back. The entry then sends a
memory read and a fill, and when both have completed it passes the bank once
more as a tag update, which sets the sector clean or dirty and responds. An
evicted macro-line with dirty sectors goes to a victim slot, which drains them
after the demand fill, one drain read and one memory write each. A probe or
invalidate whose sector waits undrained in a victim slot also takes an entry,
and answers only after that sector's memory write. Every read or write that
responds with a way sends a demand command on ``dc``, and fills and drain
reads wait behind earlier demand commands, so the DRAM-cache controller sees
each location's accesses in order. The ordering rules between entries, slots
and channels are listed in the Europa-TAG interface, "Miss queue", "Victim
engine" and "Commands".

A lookup uses one port cycle of its bank to read its set and, when it changes
the set or corrects an error, one more to write it back, so a bank can start a
lookup every second cycle even when each one writes back. Requests that
alternate between the banks at the required two lookups every three cycles
therefore load each bank to one in three, two thirds of its capacity. Tag
updates and woken lookups issue ahead of new requests, so the throughput target
is a figure for hits. A lookup whose set has an older pass still in flight
takes that pass's new set from the lookup-result register, the write-back flops
or a short history of the bank's last write-backs, so a stream of sectors in
one set runs at the bank's full rate.

A lookup issues without reserving an entry, because a hit needs none. When a
miss finds its queue full, it is cancelled before its write-back together with
every younger pass of its bank. New requests go back to the head of the bank
queue. Tag updates and woken lookups go back to their own entries and reissue
ahead of the head, because one of them may be the update that frees the entry
the head needs.

Miss-queue depth
~~~~~~~~~~~~~~~~

The depth sets most of the logic area, so it is the sizing parameter. The
first synthesis is at depth 8. The 50,000 cells are those of the implemented
block, so the first placed run adds its scan, tree, hold and repair cells
(taps and fill are not counted). The depth is then set within 6 to 12 to bring
the placed count nearest 50,000. Both queues at depth 8 are planned at 18,000
cells, so one step of depth is about 2,250 cells. The depth cannot exceed 12,
because command tags 12 to 15 belong to the victim slots. The slice holds
twice ``MQ_DEPTH`` outstanding misses.

The first runs measured far fewer cells per entry than planned. Run records 02
and 03 (in ``runs/``) placed the design at depths 8 and 12, and runs 05 to
07 took depth 12 through routing. The depth 8 counts come from commit
``d0bcaef`` and the depth 12 counts from commit ``950126e``, whose miss queue
gained the fill ordering of the interface in between, so the step size is an
estimate.

.. table:: Depth derivation (measured counts)

   ==================================  ===========  ===========
   Figure                              Depth 8      Depth 12
   ==================================  ===========  ===========
   cells after synthesis               36,920       41,659
   flops                               8,456        9,158
   placed cells, before the tree       40,582       45,684
   cells after the tree and hold       not run      47,075
   routed cells                        not run      47,251
   ==================================  ===========  ===========

The depth 12 counts are those of run 08. Its synthesis and placement are
those of runs 06 and 07, and only the cells from the tree on differ, because
the scan chains are now ordered by clock leaf before hold is repaired and the
clock stage repairs only the ends that miss the hold margin (see "Hold").

One step of depth adds about 990 placed cells for both queues together, not the
2,250 that we planned. The tree, hold and repair cells came to about 1,570 at
depth 12 in run 08, of which 619 are hold cells. At depth 8 the block would
therefore end near 42,150 cells, and the depth that brings it to 50,000 would
be 8 + (50,000 - 42,150) / 990, about 16. The depth is held to 12, its upper
limit, and the routed block has 47,251 cells (run 08).

Floorplan
---------

Die size
~~~~~~~~

The macro sizes come from the kit's LEF views. The 256x128 macro is 16.72 x
84.0 um and the 256x64 macro 16.72 x 42.0 um, so the 16 macros cover
8 x 1,404.48 + 8 x 702.24 = 16,853.8 um2. All their signal pins lie on one
vertical edge on M4, with the read outputs in the lower part of the edge and
the write data, address, enables and clock above them. Their supply pins are
horizontal M4 stripes across the whole macro, every 0.768 um for each net.

We estimate the standard-cell area from the planned counts and the kit's cell
sizes (row height 0.27 um, site 0.054 um). The outline is sized on the
synthesized cells, before scan flops replace the plain ones and before taps,
tree, hold and repair cells are added.

.. table:: Standard-cell area estimate

   ==============================  ==============  ===========  ===============================
   Group                           Cells           Area (um2)   Size basis
   ==============================  ==============  ===========  ===============================
   flops after synthesis           5,500           1,604        DFFHQNx1, 0.2916 um2
   other logic after synthesis     41,100          3,288        0.080 um2 average, between
                                                                NAND2xp5 (0.058) and AO22x1
                                                                (0.131)
   synthesized total               46,600          4,892
   scan flops in place of flops                    401          SDFHx1, 0.0729 um2 more each
   hold, tree and repair           3,000 to 8,000  385          0.070 um2 average, HB1xp67
                                                                (0.058) to BUFx4 (0.102)
   taps                            about 3,000     88           TAPCELL, 0.029 um2
   implemented total                               5,766
   ==============================  ==============  ===========  ===============================

At 53% utilization of the core by the macros and the synthesized cells, the
core needs (16,854 + 4,892) / 0.53 = 41,029 um2. The die is 1.4 times as wide
as tall, and its core lies 1.08 um (four rows) inside it on every side to
leave room for the pins. The floorplan script solves for the die height,
rounds the core to whole rows and sites, and gives:

.. table:: Outline at the estimated area

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   die                                 242.244 x 173.070 um
   core                                240.084 x 170.910 um
   rows and sites                      633 rows of 4,446 sites
   aspect ratio of the die             1.400
   starting utilization                53.0%
   utilization with the added cells    55.1%
   ==================================  ==============================

The exact outline is fixed at RTL freeze from the synthesized area. The RTL was
frozen at commit ``950126e`` (miss-queue depth 12). Its synthesis gives 6,018.7
um2 of cells, so the core needs (16,853.8 + 6,018.7) / 0.53 = 43,156 um2, and
the floorplan script gives:

.. table:: Outline at RTL freeze

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   die                                 248.400 x 177.390 um
   die area                            44,063.7 um2
   core                                246.240 x 175.230 um
   rows and sites                      649 rows of 4,560 sites
   aspect ratio of the die             1.400
   starting utilization                53.0%
   ==================================  ==============================

As routed in run 08, the standard cells cover 7,278.6 um2, and sign-off puts
the core's utilization with the macros at 56.2%.

Only the center region and the bands absorb a change, since the bank fields
have a fixed size. At 30% less cell area the die is 234.0 x 167.1 um and the center
39 um wide, and at 30% more it is 250.2 x 178.7 um with a center of 55 um.
Both still hold the pin groups over the center.

Regions
~~~~~~~

Each row is one column of two macros, the 256x64 above the 256x128, 16.72 x
126.528 um, with a gap of about two cell rows (0.528 um) between them.
Abutted, the 256x64's lowest read pin sits 48 nm above its edge, and the
router could not reach it without violations. Two columns face each other
across a 12 um channel, the western one in MY and the eastern one in R0, so
both pin edges face the channel. A bank field is two such pairs placed back to
back, 4 x 16.72 + 2 x 12 = 90.88 um wide. Bank 0's field starts 12 um from the
west edge of the die and bank 1's ends at the east edge of the core. The
fields stand in the middle of the core's height, from y = 25.392 to
151.920 um. The figures below are those of the frozen outline, as placed.

=============  ================  ================  ==========================================
Region         x (um)            y (um)            Contents
=============  ================  ================  ==========================================
west strip     0 to 12.00        full height       AXI4-Lite slave, register file, BIST
                                                   engine, west pins
bank 0 field   12.00 to 102.88   25.39 to 151.92   from the west, row 3 MY at 12.00, channel
                                                   28.72 to 40.72, row 2 R0 at 40.72, row 1
                                                   MY at 57.44, channel 74.16 to 86.16, row
                                                   0 R0 at 86.16
center         102.88 to 156.44  full height       both banks' read registers, correction
                                                   and lookup at the field edges, ingress
                                                   and response to the north, miss queues,
                                                   victim engine and command channels to
                                                   the south
bank 1 field   156.44 to 247.32  25.39 to 151.92   from the west, row 0 MY at 156.44,
                                                   channel 173.16 to 185.16, row 1 R0 at
                                                   185.16, row 2 MY at 201.88, channel
                                                   218.60 to 230.60, row 3 R0 at 230.60
south band     full width        0 to 25.39        command and completion registers, spill
                                                   from the center
north band     full width        151.92 to 177.39  request and response registers, spill
                                                   from the center
=============  ================  ================  ==========================================

In each column the 256x128 macro spans y = 25.392 to 109.392 um and the
256x64 macro y = 109.920 to 151.920 um. The center is 53.56 um wide, and
``clk`` enters by its middle. The corners of each macro, with its
``MBIST_FAIL`` bit, are listed in the Europa-TAG interface, "BIST fail bits".

Row ``r`` of a bank sits in column ``r`` counted from the center outward, so
rows 0 and 1 share the inner channel and rows 2 and 3 the outer one. The
macro origins are snapped to the row grid. Macros are placed only at R0 or MY,
because their pins must face a channel. Rows stop 1 um short of every macro,
which keeps the pin edges clear for access.

A channel holds the input flops of its two rows (424), the collar muxes and
comparators, the first level of the row mux and the hold cells. By the sizes
above that is about 340 um2 of its 1,518 um2, or 410 um2 if every macro input
needs five hold cells, so the channel stays under 30% full and every pin keeps
a free route. The stock tap insertion skips rows this short beside a macro,
so the floorplan script places the taps itself, at most 40 um apart and
within 20 um of the ends of every row piece, the channel rows included. It
placed 4,543 taps, and no cell of run 08 is more than 17.6 um from one.

Read wire and routing tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The farthest read pins of bank 0 are those of its outer MY column at x =
28.72 um, low in the 256x128. The read register stands at the west edge of the
center near the middle of the height, about 76 um across and 63 um up, so the
longest read net is about 140 um in Manhattan distance and 150 um as routed.

Over the macros, M1 to M4 are blocked, so horizontal signals use M6 alone
(about 1,970 tracks over the 126 um height, of which the M6 power straps take
14%). The row mux is written as two levels, and the first one selects between
the two rows of a channel, so only two 184-bit read buses per bank cross the
fields. Over the inner column that
is 368 read wires, about 390 write-data, address and enable wires to the two
channels, and about 120 register and BIST wires, some 880 in all, or 52% of
the free M6 tracks. With a four-way mux at the read register it would be 74%.

Pins
~~~~

The floorplan script places every port by name, one interface after another,
in the order that the mesh stop, the DRAM-cache controller and the memory
controller mirror at their own edges. Each bus runs in ascending bit order,
west to east on the north and south edges and north to south on the west
edge, and its valid and ready stand next to it. North and south pins are on M5
and west pins on M4. Within an interface the pins are four tracks (0.192 um)
apart on the north and west edges and five tracks (0.240 um) apart on the
south edge, and adjacent interfaces are 0.96 um apart. Every pin keeps
2 um clear of the die's corners.

=====  ==============================  ====  =========================
Edge   Interface                       Pins  Stretch (um)
=====  ==============================  ====  =========================
north  mesh request                    62    x = 116.89 to 128.60
north  ``clk``, ``rst_n``              2     x = 129.56 to 129.76
north  mesh response                   26    x = 130.72 to 135.52
south  DRAM-cache command              66    x = 108.54 to 124.14
south  DRAM-cache completion           18    x = 125.10 to 129.18
south  memory command                  66    x = 130.14 to 145.74
south  memory completion               18    x = 146.70 to 150.78
west   AXI4-Lite                       108   y = 175.31 to 154.76
west   BIST                            4     y = 153.80 to 153.23
west   scan                            50    y = 93.42 to 84.01
=====  ==============================  ====  =========================

The stretches follow the data flow. The clock trunk starts at ``clk`` in the
middle of the center's north edge, so ``clk`` and ``rst_n`` stay there. The
ingress and the response merge lie below them at the north of the center, so
the mesh request takes the stretch west of the clock and the mesh response the
stretch east of it, with both handshakes nearest the clock.

Each command channel carries requests from both banks' miss queues and from
the victim engine, which sit side by side across the south of the center, and
returns its completions to the same three units. Neither channel prefers a
side, so the four south groups share one stretch under the middle of the
center, the DRAM-cache channel to the west and the memory channel to the east,
each command group ahead of its completions. At five tracks apart they cover
42 um of the center's 53.6 um.

The placer puts the AXI4-Lite slave at the west end of the north band, and the
register file and the BIST engine at the east end of bank 0's part of that
band, next to the center. The AXI4-Lite pins therefore take the top of the
west edge, channel by channel (AW, W, B, then ``axi_clk`` and ``axi_rst_n``,
then AR and R), with the BIST pins just below them. The scan chains start and
end all over the die, so the scan pins sit in the middle of the west edge.

The full order is given in the Europa-TAG integration notes, "Pin order",
generated from the layout. ``make pin-order-check`` fails when it no longer
matches the layout, when a bus is out of ascending bit order, or when two
interfaces or two AXI4-Lite channels interleave along an edge.

Spare cells
~~~~~~~~~~~

A logic fix after tape-out should need new metal masks only, so the block
carries spare cells that such a fix can wire in. We size the set for a fix of a
few dozen gates in any logic region, at about 1% of the cells. The place stage
creates the spares after global placement, puts them on legal sites and locks
them, ahead of port buffering and repair.

The spares stand in clusters on a 24 um grid that starts 6 um from the west
edge and 12 um from the south edge, so that one column runs down the middle of
the west strip. A grid point is kept when it lies at least 4 um from every
macro and outside the channels. That leaves 35 clusters, ten in each band, ten
in the center and five in the west strip. Each cluster fills two rows eastward
from its point, over about 3.6 um.

=====  ===================  ======  ======
Kind   Cell                 Count   Inputs
=====  ===================  ======  ======
nand2  NAND2x1              2       low
nor2   NOR2x1               2       high
inv    INVx2                3       low
buf    BUFx2                2       low
aoi22  AOI22x1              1       low
oai22  OAI22x1              1       high
mux    AO22x1               1       low
flop   SDFHx1               2       low
tie    TIELOx1 and TIEHIx1  1 each
=====  ===================  ======  ======

The kit has no 2-input mux, so the AO22 stands in for one, with one of the
cluster's three inverters on its select. Every cell is LVT. A cluster holds 14
gates and 2 tie cells, and the block 490 gates and 70 tie cells, 560 cells in
all.

Every input is tied to its cluster's TIELO or TIEHI cell. NOR2 and OAI22 inputs
are tied high and all others low, which turns off the series transistor stacks
and keeps the leakage lowest. Outputs are left open. The flops' clocks are tied
low with their data, scan input and scan enable, so the spare flops are on no
clock tree and no scan chain. The gates, the tie cells and the two tie nets of
each cluster are dont_touch, so repair neither sizes nor removes them. The
flops are not, because a dont_touch flop stops the tree builder, and their lock
alone keeps them in place. A change that uses a spare flop must wire its clock
and its scan pins as well.

Instances are named ``spare_<cluster>_<kind>_<index>`` (``spare_07_nand2_1``),
the tie cells ``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``, and
their nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``, so an ECO
script finds every spare with ``get_cells spare_*``. Clusters are numbered by
grid row from the south and then from west to east. ``make spares-check``
counts the spares of the placed or final DEF by kind and cluster and fails on
a shortfall, an input off its tie net, a connected output or a spare that is
not fixed. The floorplan, clock, Vt and scan shift checks leave the spares out
by that name and report how many they left out.

A metal-only change that wires spares in lists them, one line a spare with its
cluster, its distance in um from the logic that it serves and the net that it
drives (``spare_14_nor2_1 14 9.5 eco_fill_order_hold``), and lines that start
with ``#`` are comments. Given the
list (``USED_SPARES``), the spare-cell check takes every listed spare as logic,
which must have an input off its cluster's tie net or a connected output, and
it fails on a listed spare that is not wired and on a wired spare that is not
listed. The other spares are checked as before. The floorplan, clock, Vt and
scan shift checks count the listed spares as logic too, so a spare flop that a
change uses must be clocked, stitched into a chain and reached by ``scan_en``.

Timing
------

Stage budgets of the hit path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request is accepted at edge 0, and the mesh stop must be able to sample
the response at edge 7. Each stage has one period of 1,111 ps. From the slow
LVT Liberty, a flop-to-flop stage spends about 213 ps on fixed terms (61 ps
clock to output of SDFHx1, 37 ps setup, 80 ps skew and 35 ps uncertainty),
and a gate level costs 33 to 47 ps at 1 fF. The estimates below add 5% OCV on
cells and wire.

=====  ================================  ==========  ===================================
Edge   Register loaded                   Estimate    Work in the cycle before it
                                         (ps)
=====  ================================  ==========  ===================================
0      ingress register                  port        the mesh stop's request
1      input flops of the addressed row  580         bank queue, response FIFO place,
                                                     port schedule, same-set compare,
                                                     about 150 um of wire to the outer
                                                     channel
2      (the macros sample their pins)    300         collar mux, 55 ps macro setup,
                                                     30 ps of early macro clock
3      bank read register                550         macro read, row mux, read wire
4      corrected set                     730         syndrome trees of about 80 inputs
                                                     (7 XOR levels), column match and
                                                     correction, error flags
5      lookup result                     650         four 27-bit tag compares, sector
                                                     state, hit, LRU update, victim
                                                     choice
6      response register and             630         response format and bank merge,
       write-back flops                              check-bit encode of the new set,
                                                     wire back to the channel
7      (the mesh stop samples the        port        output port path
       response, the macros write)
=====  ================================  ==========  ===================================

The bound is met with no spare stage, so a hit that corrects an error takes
the same seven edges. Only the wire to and from the channels cannot be
pipelined away, and the floorplan keeps it short. If a stage runs long, work
moves to a neighbour (the syndrome trees can start in the read stage), never
into an eighth stage.

The read stage is the first risk. Its estimate is 240 ps for the macro's
clock to output (218 ps in its view plus the 10% derate for a typical-only
view), 75 ps for the row mux (an AO22 and an OR2 level), 66 ps for 150 um of
wire (half of 4.85 kOhm times 26 fF at the platform's average signal RC, plus
OCV), then 37 ps setup, 80 ps skew, 35 ps uncertainty and about 10 ps of OCV
on the mux. That is about 550 ps of the period. The macros' clock runs 30 ps
early, which this stage gains as well but which we keep as margin. The
macro's view gives the same delay for any load up to 0.5 pF, so the BIST
comparators that tap the read nets cost nothing in this estimate.

The stages were not measured one by one. Where the measured margin sits is
given under "Measured margins" below.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the
insertion delay does not come out of them. Port registers therefore take no
intentional skew. Every output comes from a flop through at most a buffer,
every input reaches its first flop through a buffer and a few gates, and no
path runs from an input to an output within one cycle.

============================  ============  ===========  ================  =================
Ports                         Outside (ps)  Period (ps)  Left inside (ps)  Estimated use (ps)
============================  ============  ===========  ================  =================
``mesh_`` inputs              445           1,111        594               60
``mesh_`` outputs             445           1,111        631               110
``dc_``, ``mc_`` inputs       555           1,111        484               60
``dc_``, ``mc_`` outputs      555           1,111        521               110
``s_axi_`` inputs             1,110         2,222        1,040             60
``s_axi_`` outputs            1,110         2,222        1,077             110
============================  ============  ===========  ================  =================

What is left inside is the period less the outside delay, the uncertainty
and, for inputs, the setup. The port registers sit in the band behind their
pins, within about 25 um. In run 08 the worst input had +121.8 ps of setup
slack at SS and the worst output +182.5 ps, and every one of the 631 ``clk``
port registers was clocked within 10.6 ps of their mean arrival. In run 09,
with the pin plan of release 1.1, the worst input had +142.0 ps
(``mesh_rsp_ready``) and the worst output +192.1 ps.

Measured margins
~~~~~~~~~~~~~~~~

The figures here come from the five worst setup paths at SS and hold paths at
FF of each mode in run 09's sign-off reports. The functional and BIST modes
have the same worst paths.

Setup has about 140 ps of margin, an eighth of the period, and three path
classes set it within 5 ps. The worst path, at +140.7 ps, is bank 0's
write-back forwarding into the lookup result, from ``stage4_forward[1]``
through 23 stages to ``stage5_result[17]``. The ``mesh_rsp_ready`` input
follows at +142.0 ps into the count of the ingress FIFO. It has 445 ps of the
period outside the block and spends 430.7 ps in 12 stages inside. The error
counters of the register file follow at +142.9 and +144.3 ps, fed from the
miss-queue valid bits of bank 1. The ``axi_clk`` paths keep at least +647.3 ps.
In shift mode the worst setup path is the 1,111 ps bound on the ``rst_n``
input, at +488.7 ps. Run 08's worst path, bank 0's correction stage at
+120.2 ps, is no longer among the five. The pin plan moved the worst setup by
up to 40 ps between variants that differ only in pin pitch, with the worst
paths inside the banks, so this margin depends on the placement more than on
any one path class.

Hold has 11.1 to 11.2 ps of margin in all five paths of every mode, at the
11 ps to which the ECO stage repairs it on sign-off's extraction (see "Hold
ECO"), so the repair target sets it and no path class does. The worst paths
run from ``stage3_pass[36]`` to ``stage4_pass[36]`` and from
``history1_set`` to ``history2_set`` in bank 1, and from ``s_axi_wdata`` and
``s_axi_awaddr`` inputs on ``axi_clk``.

Clocking
--------

``clk`` enters at the north edge at x = 129.564 um, by the middle of the center
region, around which the two fields stand. A trunk of two SLVT BUFx16f buffers,
placed by the clock script, carries it to the die's center. One buffer sits
4 um below the pin and the other at the center, (124.2, 88.6) um, and the wire
between them is routed on M6 and M7. The trees are built and balanced below
the trunk's end. The farthest sinks are the corners of the west strip and of
bank 1, about 300 um from the pin and 210 um from the trunk's end.

Every flop and all 16 macro clock pins must see at most 350 ps of insertion
and at most 80 ps of skew. We planned for about 5,500 sinks, some 350 leaf
buffers, four tree levels above them and two trunk buffers, with a clock gate
in most branches. From the slow Liberty:

.. table:: Insertion estimate

   =====================================  ========  =========
   Stage                                  LVT (ps)  SLVT (ps)
   =====================================  ========  =========
   two trunk buffers, BUFx12f at 25 fF    68        55
   four tree levels, BUFx12f at 25 fF     136       110
   clock gate, ICGx1                      60        50
   leaf buffer, BUFx4f at 8 fF            42        32
   wire                                   20        20
   total                                  326       267
   =====================================  ========  =========

LVT leaves only 24 ps of margin, so the clock buffers and clock gates are
SLVT. Tree nets use M4 to M7.

The clock script builds the trees in three steps below the trunk. The
branches below the clock gates come first, so that the tree above them sees
their delay. The register tree follows from the trunk's end, and then a tree
of its own for the macro clock pins. Run 08 built these trees:

.. table:: Clock trees as built (run 08)

   =====================  ==================================  ===============================
   Part                   Cells                               Sinks
   =====================  ==================================  ===============================
   trunk                  2 BUFx16f                           the register and macro trees
   clock gates            72 ICGx2 to ICGx4                   their gated branches
   gated branches         563 buffers                         5,992 flops behind the clock
                                                              gates
   register tree          323 buffers, 292 of them leaves,    the clock gates and the 3,081
                          up to 8 levels                      flops that no gate drives
   macro tree             BUFx12f root and 23 buffers, 16     16 macro clock pins
                          leaves, 4 levels
   ``axi_clk`` tree       11 BUFx2 delay buffers and 6        85 flops and the lockup latch
                          buffers, 5 of them leaves
   =====================  ==================================  ===============================

The 9,158 flops thus have 915 tree buffers (BUFx4, BUFx6f, BUFx8, BUFx12f and
BUFx16f), 725 of them leaves, all SLVT. With the trunk, the macro root, the
delay buffers and the clock gates that is about 1,000 cells, 2% of the block.

Measured on the routed design with its extracted wires (run 08), ``clk``
reaches its sinks between 186.8 and 254.2 ps at SS and between 124.8 and
174.6 ps at FF, so the insertion keeps 95.8 ps of margin under 350 ps and the
skew of 67.3 ps keeps 12.7 ps under 80 ps. The skew at FF is 49.7 ps. The
earliest sinks are macro clock pins, and the skew is mostly their planned lead.
In run 09 ``clk`` reaches its sinks between 193.4 and 263.9 ps at SS and
between 128.7 and 178.9 ps at FF, with 70.5 ps of skew at SS and 50.3 ps at FF,
since the macro lead now takes the skew as near the limit as the clock stage's
estimate allows (see below). The tree table above is run 08's and was not
counted again for run 09.

Each macro needs 50 ps of hold on every input (55 ps with the derate) plus
8 ps of hold uncertainty. Its input flops give about 30 ps of clock to output
at FF and the collar mux about 15 ps, so the natural path is about 45 ps
against 63 ps needed. We therefore take the macro clock pins off before the
register tree is built and give them their own tree from the trunk's end, with
its root 3 um east of the trunk's center buffer. Every ps by which the macros
lead their input flops is a ps of hold that no delay cell on the 1,696 macro
inputs has to give, and the lead widens the skew, which at SS runs from the
earliest macro to the latest flop. The skew limit therefore bounds the lead,
and nothing else does. The clock script holds the macros back only while its
estimate of that skew is over 72 ps, keeping 8 ps of the 80 ps limit for the
routed tree. It first weakens the root one size at a time from BUFx12f, since
a delay buffer moves the macros by about 22 ps at SS, and adds a delay buffer
only when the sizes run out.

Up to run 08 the rule was a lead of about 30 ps at FF, with a delay buffer at
the root whenever the mean lead exceeded 35 ps. Run 08's tree needed none and
led by 27.5 to 41.7 ps. With the pin plan and the spare cells of release 1.1
the tree led by 39.6 ps, so one delay buffer went in and took the lead to
26.3 ps, and the routed block then carried 1,099 macro-input hold cells
against 266. Under the skew bound, run 09's tree has a BUFx10 root and no
delay buffer. The estimate before routing was 71.6 ps of skew at SS with a
mean lead of 36.5 ps at FF, and each macro led the mean of its input flops by
31.0 to 39.5 ps at FF and 51.2 to 58.2 ps at SS. The routed skew was 70.5 ps
at SS. The macros'
read outputs change at least 196 ps after their clock, so the read registers
need no hold repair.

``axi_clk`` comes from the same root and is edge-aligned with every second
``clk`` edge, so the two domains are timed as synchronous clocks without
synchronizers. Its small tree starts at its west pin and serves only the 85
AXI4-Lite handshake flops in the west strip and the scan lockup latch. Delay
buffers at its pin bring the mean arrival at its flops to that of the ``clk``
flops at SS, so that paths between the domains see no offset. Run 08 needed 11
of them, and measured ``axi_clk`` at 247.6 to 250.7 ps at SS and 150.7 to
153.4 ps at FF. Run 09 needed 12, and measured 257.8 to 259.6 ps at SS and
155.8 to 157.1 ps at FF. In shift mode both clocks run at 10 ns in phase.

Macro clock gates (low-power variant)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's macro view charges 1.345 pJ on every clock edge, with the chip
enable high or low, so at 1.0 GHz an ungated macro draws 2.69 mW of clock
power in every cycle. The low-power variant of the 1.0 GHz grade (release 1.4)
therefore puts a clock gate in front of each macro, opened by the chip enable
that the row gives its macros: the row's chip-enable input flop in functional
mode and the collar's in BIST, both local flop outputs with most of a cycle to
spare. ``scan_mode`` opens the gates, while the chip enable stays low in scan.
Every cycle that reads or writes a macro keeps its edge: lookups,
write-backs, the array clear after reset and after BIST, and every March C-
operation.

One gate a row would drive two 25 fF pins and about 43 um of wire, about
58 fF, which no gate that the flow allows drives within the 60 ps clock slew
limit at TT. Each macro therefore has its own gate, an ICGx5 (about 47 ps of
slew into 28 fF), which the clock script places beside the macro's clock pin.
With ``MACRO_CLOCK_GATES=1`` the script takes the gates' clock pins off the
tree in place of the macro pins and puts them on the macro tree, so the macro
pins stay on their gates. The lead and the skew are still measured at the
macro pins, through the gates.

The gate and its wire to the pin add 27 to 30 ps at FF in front of every
macro. In release 1.4 the macro root at its strongest made up for that, but
the register tree of the variant's placement came out about 8.5 ps earlier at
FF than the grade's, the skew estimate stayed at 63.3 ps under the 72 ps
bound, and the macros led their input flops by only 19.3 to 34.6 ps at FF
(mean 30.0 ps). The routed block then carried 665 macro-input hold cells
against the grade's 43 (run 14). From release 1.5 the script does four more
things with the setting, and only with it:

1. It moves the macro root up onto the trunk, level with the two rows of
   gates, and takes the root's clock from the trunk ahead of the center
   buffer. The trunk runs down from the ``clk`` pin between the rows of gates,
   so the root's input costs little wire, and the macros arrive about 30 ps
   earlier at SS than release 1.4's tree would put them.
2. It builds the macro tree again to a skew target of its own, 20 ps, about
   the least that the tree builder reports room for beside its reserve for
   routing. A 5 ps target made it add a level and 20 ps of delay.
3. It puts a buffer in front of the gate of every macro more than 2 ps ahead
   of the macros' median at SS, sized to bring it nearest the median. The
   skew bound is spent on the earliest macro, while the hold cells follow the
   latest, so an early outlier holds every other macro back.
4. Its skew loop then weakens the root, and adds delay if needed, until the
   estimate is back at 72 ps. The skew bound, not the root's strength, sets
   the lead again.

The stage writes each macro's lead at FF and SS after each step, with the
budget of the mean lead, to ``macro_lead.rpt``. Taking the branch point above
the center buffer removes that buffer from the common path of the macros and
their input flops, which the stage measures at 1.63 ps of hold at FF. In
release 1.5 the estimate gives 70.0 ps of skew at SS, a BUFx4 root, trim
buffers in front of bank 1 row 0's two gates, and a lead of 35.3 to 46.3 ps at
FF (mean 40.4 ps), against 30.8 to 40.6 ps in the grade. Routed, the macros lead
by 38.0 to 47.7 ps on sign-off's extraction, and the block carries 56
macro-input hold cells and 405 in all (run 16).
Moving a row's input-flop leaf later, within its setup slack, was not needed.

The variant also clocks each of the eight demand FIFO entries of the command
channels through a gate of its own, opened in the cycles that write it. The
entries are the largest group of flops that the grade clocks in every cycle
(472 flops, 0.58 mW).

Compact outline (low-power variant)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the slice is placed sixteen times on the chip, the compact derivative
puts the low-power variant (its function, clocks, clock scheme and limits) on
a die of at most 38,776 um2, 12% less than the released one, and 1.39 to 1.41
times as wide as tall. Only its build passes the floorplan settings
``CORE_ROWS=608``, ``CORE_SITES=4274`` and ``CHANNEL_UM=9``.

A die of exactly 38,776 um2 at 1.4:1 is 232.99 x 166.42 um. Its core, 1.08 um
inside, would hold 608.4 rows of 4,274.7 sites, and we round both down. The
core is set in rows and sites, because a core of 230.8 x 164.3 um would make a
die of 38,778.5 um2. A row adds 62.9 um2 against the 30.8 um2 left, and 609
rows give 38,808.1 um2. Three more sites would still fit, but they buy 0.05
points of utilization and move the shape away from 1.4. A row or a site fewer
only raises the utilization.

.. table:: Outline, released and compact

   ====================================  ========================  ========================
   Figure                                Released                  Compact
   ====================================  ========================  ========================
   die (um)                              248.400 x 177.390         232.956 x 166.320
   die area (um2)                        44,063.7                  38,745.2
   core (um)                             246.240 x 175.230         230.796 x 164.160
   rows and sites                        649 rows of 4,560 sites   608 rows of 4,274 sites
   width over height                     1.4003                    1.4006
   core outside the macros (um2)         26,294.8                  21,033.7
   starting utilization                  52.9%                     60.3%
   utilization as placed, taps included  55.7%                     63.5%
   ====================================  ========================  ========================

The starting utilization counts the variant's 5,979.8 um2 of synthesized cells
and the 16,853.8 um2 of macros. Release 1.5's 7,306.0 um2 of routed cells (run
16) would cover 34.7% of the compact core outside the macros, against 27.8%.

Since the macros, their columns and the fields' height of 126.528 um stay, the
core's loss of 15.444 um in width and 11.070 um in height falls on the room
around them, 3 um on each channel, 3.444 um on the center and all of the
height on the bands (from the floorplan reports' macro boxes).

.. table:: Regions, released and compact (um)

   ===================  ============================  ============================
   Region               Released                      Compact
   ===================  ============================  ============================
   west strip           x = 0 to 12.00                x = 0 to 12.00
   bank 0 field         x = 12.00 to 102.88           x = 12.00 to 96.88
   channels             12.00 wide, 10.00 of rows     9.00 wide, 7.00 of rows
   center               x = 102.88 to 156.44, 53.56   x = 96.88 to 147.00, 50.12
   bank 1 field         x = 156.44 to 247.32          x = 147.00 to 231.88
   fields and channels  y = 25.39 to 151.92           y = 20.02 to 146.54
   south band           y = 0 to 25.39                y = 0 to 20.02
   north band           y = 151.92 to 177.39, 25.47   y = 146.54 to 166.32, 19.78
   ===================  ============================  ============================

The channels start at x = 28.72, 71.16, 163.72 and 206.16 um. Every macro
moves down by 5.376 um (112 M4 tracks), so its pins keep their places on the
horizontal tracks.

The channels give most of the width because of what they carry. With the west
strip and the macros fixed, the center is 86.12 um less four channel widths. A
channel holds only its rows' input flops, collars, clock gates and first mux
level, cells fixed by the macros, while the center carries both banks'
lookups, the miss queues, the victim engine and the command channels, with the
south pins over it. With 12 um channels the center would be 38.1 um, less than
the south pins' 42.24 um. With 9 um it keeps 94% of its width and a channel
885.7 um2 of rows.

.. table:: Estimated fill of one channel

   ===============================================  =====  ==========
   Content                                          Cells  Area (um2)
   ===============================================  =====  ==========
   input flops of the two rows, SDFHx1              424    154.5
   other cells of the rows (collars, clock gates)          89.9
   first level of the row mux, AO22x1               184    24.1
   taps                                             469    13.7
   all 56 macro-input hold cells, HB1xp67           56     3.3
   total, 32% of 885.7 um2                                 285.5
   with five hold cells on each of the 424 inputs   2,120  405.8 (46%)
   ===============================================  =====  ==========

The placer also puts bank logic into the channels, mostly the inner ones. As
placed, before any hold cell, the four channels hold 254.2 to 498.4 um2 (29% to
56%, the most in bank 1's inner channel), against 241.9 to 588.4 um2 of
1,265.3 um2 (19% to 47%) in release 1.5. Five hold cells on every input would
bring that channel to about 70%, which makes the macro-input hold cells (56 in
release 1.5, at most 90 as a target) the figure to watch.

Over the macros nothing changes, since the columns are as tall as before and
the same 880 wires cross the inner column, 52% of the free M6 tracks (see "Read
wire and routing tracks"). The busiest line across the center lies just south
of the read registers, between the lookups and the miss queues, victim engine
and command channels. It is crossed by the read wires that climb to the
registers from below, 368 of both banks' 736, and by about 585 wires a bank
between each pipeline and those units by the port widths (passes, queue
events, match and victim requests, slot status, demand commands), some 1,540
in all. Over the 50.12 um, M3, M5 and M7 give 1,392, 971 and 736 tracks less
their straps, 3,099 against 3,313, and the line is 50% full against 46%. M3
also carries the wiring among the cells, and on M5 and M7 alone it would be
90% against 84%, so congestion shows first in the center.

The pins keep their stretches over the center and move 7.728 um west with it.
The north pins span x = 109.16 to 127.79 um, 18.62 um of the center's 50.12 um,
and the south pins x = 100.81 to 143.05 um, 3.93 and 3.94 um inside its edges
against 5.66 um before. Every mesh and channel pin thus runs straight down
into its band on M5 without passing over a macro, and the port registers
behind them stay within the bands, 19.8 um deep in the north and 20.0 um in
the south.

.. table:: Spares, taps, straps and clock trunk

   ============================================  ==============  ==============
   Figure                                        Released        Compact
   ============================================  ==============  ==============
   spare clusters (bands, center, west strip)    35 (20, 10, 5)  35 (20, 10, 5)
   spare columns in the center (x, um)           126, 150        102, 126
   taps                                          4,543           4,125
   M9 straps, VDD and VSS                        11, 11          10, 11
   M8 straps, VDD and VSS                        8, 8            7, 8
   ``clk`` pin (x, um)                           129.564         121.836
   trunk's end, the die's center (um)            (124.2, 88.7)   (116.5, 83.2)
   ``clk`` pin to the trunk's end (um)           94.1            88.5
   trunk's end to the farthest sink (um)         about 211       about 198
   ============================================  ==============  ==============

The spare grid keeps its rule, and its 35 points are the placement log's 35
clusters, 560 cells or 1.2% of the 46,238 placed. Each 7 um channel row takes
one tap, and a tap and two ICGx5 gates fill 2.48 um of it. The straps keep
their widths, pitches and offsets from the core's corner, and six M5 straps of
each net still cross each macro, so the drop estimated under "Power grid"
stands. The clock stage places each macro gate beside its clock pin and the
macro root on the trunk level with the gates, so both follow the macros. At
placement the worst setup path at SS is the ``mesh_rsp_ready`` input into the
ingress FIFO count at +81.4 ps, with 6.2% of the cells SLVT against 2.0% in
release 1.5's placement. That path set release 1.5's routed +50.4 ps (run 16).

The clock tree needs one change on this outline. Each bank shifts its lookup
result through ``stage6_set``, ``history1_set`` and ``history2_set``, 175 bits
each, flop to flop through the flop's own inverter, and each of the three has
a clock gate of its own. Such a path has about 10 ps of hold at FF with no
skew, so a few ps between the leaves that clock two of its gates costs a hold
cell on every bit. On the plan's floorplan the tree put bank 1's
``history1_set`` gate on a leaf 3.2 ps earlier than its ``history2_set`` gate,
and the routed block took 353 hold cells between flops, 295 of them in that
bank's shift. With ``SHARED_GATE_LEAVES=1``, which only the derivative
passes, the clock stage finds the gates whose flops shift straight into each
other's (at least 8 bits, through at most two inverters or buffers) while the
gates still drive their flops, and after the tree is built moves every gate
of such a group onto the leaf of the first. It finds one group a bank, the
gates of ``stage6_set``, ``history1_set``, ``history2_set`` and the result
register. The routed block then has 12 hold cells between flops and 343 in
all. A tighter skew bound for the tree, evening out the built tree, and
leaves of at most 10 um across were tried first and did not help (run 18).

The floorplan keeps the fields' arrangement and orientations, the macro pin
edges facing the channels, the west strip, and the pins' edges, order, pitch
within an interface and grouping over the center. The data flow that set them
is the same. Each row meets its inputs and read data at its pin edge, the read
buses and write data cross the fields to the center, and the neighbours meet
the block at the same edges in the same order. Only the room around the macros
changes, and with it every position. The checks take the derivative's targets:

- The floorplan check takes the die, the starting utilization and the channel
  width from a setting that only the derivative's build passes, and its
  defaults (the released die, 53% and 12 um) still guard releases 1.1 to 1.5.
- The derivative's own generated pin, macro-corner and supply-strap tables
  hold its pin check. The Europa-TAG integration notes, "Pin order", and the
  Europa-TAG interface, "BIST fail bits", stay those of releases 1.2 to 1.5.
- Its ports are compared with release 1.2's final DEF by edge, order, pitch
  and layer, since every position moves.
- Each floorplan is judged at global route by its overflow, congestion map and
  timing before any detailed route.

Hold
~~~~

Hold is met in this order through the flow:

1. The macro inputs get part of their hold from the macros' early clock, and
   delay cells make up the rest where that lead falls short.
2. The read registers need none, as the macros' outputs change late.
3. The scan chains, stitched by place after the first global placement, are
   ordered again by the clock script once the tree stands, before any hold is
   repaired. Each chain takes its flops leaf by leaf, from the leaf with the
   latest arrival at FF to the earliest, and each leaf's flops by place. A
   shift then stays on one leaf or goes to a flop clocked no later than the one
   that launches it. The chain lengths, the lockup latch of chain 23 and the
   rule for synchronizers stay as at the first stitch (see "Scan").
4. What remains is repaired after the tree, at global route and on the routed
   wires, to 10 ps beyond the 8 ps hold uncertainty, because the chip's flat
   timing reads hold across the block's edge a few ps worse than the block
   alone. Only ends that miss that margin are repaired, and the kit's delay
   cells, which data paths may not use, serve there.
5. The ECO stage repairs the routed block once more, on the parasitics that
   sign-off extracts (see "Hold ECO").

Repair works against the flow's constraints, in which the test pins are free
(see "Modes and resets"), so that shift paths are repaired as well.

Run 07 was the first layout with the chains ordered by leaf, and its routed
block had 1,369 hold cells against 3,763 in run 06. Run 08's layout differs
from it only at the clock stage's hold repair, which now mends just the ends that miss the
10 ps margin, as the routing stages already did. Padding the narrow ends as
well, on the placement's wire estimates, had put about 750 cells on the block
that the routed block did not need, most of them on the macro inputs. The
design after the clock stage holds 443 hold cells in run 08 against 1,193 in
run 07. The routed block of run 08 has 619 hold cells, and it signed off with
+7.9 ps of hold at FF, on a BIST address input of bank 0's row 3 256x64 macro.
Run 09 is release 1.1. Its macro tree leads by as much as the skew limit
allows (see "Clocking"), which took the macro-input cells to 66, and its ECO
stage added 38 cells on sign-off's extraction. It has 367 hold cells and
signed off with +11.1 ps of hold at FF in every mode.

``make signoff`` counts the hold cells by the class of the worst hold path
through each at FF, on the routed wires and the flow's constraints. The run 06
column was counted afterwards by the same script on run 06's routed design.

.. table:: Hold cells by class

   ===================  ======  ======  ======  ======
   Class                Run 06  Run 07  Run 08  Run 09
   ===================  ======  ======  ======  ======
   scan shift           2,513   126     125     157
   macro input          962     1,000   266     66
   flop to flop         225     185     171     81
   input port           63      58      57      63
   total                3,763   1,369   619     367
   ===================  ======  ======  ======  ======

Scan shift. In run 06 the chains passed from one clock leaf to another 4,590
times and came back 3,550 times to a leaf that they had left, and about half
of those shifts needed a cell. In runs 07 and 08 they change leaf 677 times
and never come back, and only 20 of the 681 leaves are cut between chains. Of
the 125 cells of run 08, 6 stand behind a ``scan_in`` port or the lockup latch
and the rest on shifts between flops.

Macro input. Each macro input needs 50 ps of hold in the macros' view, and
repair adds the 8 ps uncertainty and its 10 ps margin. The macros are the
earliest ``clk`` sinks and their tree has no delay cells, so their lead over
their input flops is what the tree gives, 27.5 to 41.7 ps at FF as the clock
stage estimates it. The hold check then applies the 5% early and late derates
to the two branches below the trunk, and the lead is a mean over the macro's
input flops, so the lead that one path sees can be far smaller. On the worst
hold path of run 08's sign-off, the clock of bank 0's row 3 256x64 macro
arrives only 10.3 ps ahead of its BIST address flop's (128.9 against 139.2 ps), where the clock stage estimates a mean lead
of 39.7 ps for that macro. All 266 cells of run 08 were still inserted at the
clock stage, 245 of them on write-data inputs, and they sit on 250 inputs of
13 of the 16 macros. The two macros of bank 0's row 0, which lead by only 27.5
and 27.9 ps, took 171 of them, and the 256x128 macro of bank 0's row 3, which
leads by 41.7 ps, took 24, as in run 07. On the routed wires the worst hold
path through each cell keeps 22.9 to 47.0 ps, 12.9 ps or more beyond what
repair asks for. A larger lead would widen the skew, which at SS runs from the
earliest macro to the latest flop and was 67.3 ps of the 80 ps allowed. Run 09
takes the lead as far as the skew limit allows. Its macros lead by 31.0 to
39.5 ps at FF, the routed skew at SS is 70.5 ps, and the macro inputs keep 66
hold cells.

Flop to flop. 108 of the 171 cells (131 of 185 in run 07 and 121 of 225 in
run 06) sit on the shift from ``history1_set`` to ``history2_set`` in each
bank, the two latest write-backs that a lookup may forward from. The two
registers have clock gates of their own, so no bit of them shares a leaf, and
``history2_set`` takes ``history1_set`` through nothing but the inverter that
the kit's flop, with its inverted output only, calls for. The next groups lie
between the ingress queues and a bank's first stage (24 cells, as in run 07,
against 51 in run 06) and between ``stage6_set`` and ``history1_set`` (17
cells).

Input port. Every input has a minimum input delay of 0 from the mean clock
arrival at the port registers, so the path from the pin must cover the
register's hold, the uncertainty and the margin, and any lateness of the
register's clock behind that mean. All 57 cells are on inputs, 36 of them on
``mesh_req`` inputs, and none is on an output.

Hold ECO
~~~~~~~~

The ``eco`` stage takes the routed database, repairs hold on sign-off's
extraction, and hands the result to the final stage, which adds only fill. We
need it because the routing stages repair on the router's own extraction,
which gave 7% more wire capacitance than sign-off's on run 06's layout (83.6
against 78.0 pF). Slower wires make hold look better, so run 08 was repaired
to 10 ps and still signed off at +7.9 ps.

The stage writes the SPEF from the routed DEF in openroad, exactly as the
hand-off SPEF is made, and reads it for both corners. It then repairs every
end that misses the margin at FF with delay cells, without trading setup for
hold. The cells of the routed block are locked while the new ones are
legalized, so none of them moves, and only the nets whose pins changed are
routed again. The stage fails on any router violation or wiring fault. It
extracts the result again, times it and prints the cells added and resized,
the nets rerouted and the worst setup and hold slack before and after.

The repair aims at 11 ps rather than 10. On the same SPEF the flow's timer
reads the clock at the macros up to 0.7 ps earlier than sign-off does. On run
08's worst path it gave the leaf buffer of the macro tree 19.23 ps of delay
where sign-off gave 19.87 ps, and read the path at +8.6 ps against +7.9 ps.

Sign-off compares the final layout with the routed DEF before the ECO
(``[frozen]`` in the sign-off configuration). Logic, clock tree, pins, pin
order, outline and placement must be unchanged, apart from new buffers and
new sizes, and no cell of the start may move.

On release 1.0's routed layout the stage added 27 delay cells (18 on scan
shifts, 6 on macro inputs and 3 on input ports), turned 16 input port buffers
into delay cells, moved no cell and rerouted 71 nets. It took 101 s with 8
threads, 82 s of them in the two extractions, and gave the same DEF when run
again. On run 09, release 1.1, it added 38 cells, resized 10, moved none and
rerouted 88 nets, and the whole sign-off passed on the result.

.. table:: Hold ECO on release 1.0's layout and in run 09

   ====================================  ==========  =========  ==========  =========
   Figure                                1.0 before  1.0 after  Run 09      Run 09
                                                                before      after
   ====================================  ==========  =========  ==========  =========
   hold at FF, sign-off, every mode      +7.9 ps     +10.7 ps   not run     +11.1 ps
   setup at SS, sign-off, every mode     +120.2 ps   +120.2 ps  not run     +140.7 ps
   hold at FF, flow timer                +8.6 ps     +11.1 ps   +8.3 ps     +11.1 ps
   setup at SS, flow timer               +119.6 ps   +119.6 ps  +132.1 ps   +132.1 ps
   cells                                 47,251      47,278     46,998      47,036
   ====================================  ==========  =========  ==========  =========

On release 1.0's layout the sign-off figures after the ECO come from its slack,
electrical, frozen, placement and routing checks, and the routed netlist was
proved equal to the RTL again. Run 09's come from the whole sign-off. Its
worst hold end after the ECO is ``stage3_pass[36]`` to ``stage4_pass[36]`` of
bank 1, which both timers read at +11.1 ps.

Fill-order change
~~~~~~~~~~~~~~~~~

The Europa-TAG interface (section Commands) says that a fill or a drain read
leaves only when no earlier demand command is still waiting. The DRAM-cache
channel chooses its next command from the registered demand-FIFO count, which
misses a demand generated in the same cycle, so ``rtl/tag_cmd.sv`` ends the
channel's choice with one more term:

.. code-block:: systemverilog

   // a demand that enters the empty FIFO goes first: nothing else is taken this cycle
   if (fifo_count == 4'd0 && demand_valid != 2'b00) begin
     fill_taken = '0;
     drain_taken = 1'b0;
     dc_next_valid = 1'b0;
   end

The command data are left as they were, under a low valid bit, so the data
multiplexer keeps its early select from ``fifo_count``. Sending the FIFO's
word instead would gate that select with the late push signal, which cost
46.9 ps of setup into ``dc_cmd_data[32]``.

Release 1.2 carried this term as a metal-only ECO of four spare gates on
release 1.1's layout. ``eco/fill_order/README.rst`` describes that ECO, whose
scripts build it at commit ``29736ba``; every grade is laid out from ``rtl/``.

Power grid
----------

Both supplies use the same grid, and each pitch runs from one strap of a net
to the next of the same net. Signals stay on M1 to M7.

=====  ==========  ==========  =================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  =================================================
M1     0.018       0.54        cell rails along every row boundary
M2     0.018       0.54        rails on the M1 rails, so that the V1 cuts of the
                               rail vias have M2 ends, as the kit's own grid has
M5     0.12        5.4         vertical straps over the cells, and every 2.7 um
                               over the macros, where they cross the macros' M4
                               supply pins
M6     0.288       5.4         horizontal straps
M7     0.544       21.6        vertical straps under the M9 straps, which join
                               M6 to M8
M8     1.6         21.6        horizontal mesh
M9     1.6         21.6        vertical mesh, the block's supply pins
=====  ==========  ==========  =================================================

The routed design has exactly these straps. Each net's first strap on each
layer and the M9 pins are given in the Europa-TAG integration notes,
"Supplies". VDD and VSS alternate, 2.7 um apart on M5 and M6 and 10.8 um
apart on M7 to M9.

M6 and M8 run the same way, so the M7 straps join them, at a cost of about 6%
of the M7 tracks. The M5 straps take about 7% of M5 over the cells and 14%
over the macros, and the M6 straps 14% of M6. Each macro is crossed by six M5
straps of each net.

Static drop is judged at the typical corner (0.70 V), where 3% is 21 mV per
rail, and the block's own drop is counted from its M9 pins. The drop from the
chip's bumps to those pins is the chip's share. Each macro draws 3 mW. The
logic comes to about 15 mW by the estimate below, and we carry 25 mW for it.

.. table:: Logic power estimate at 900 MHz, typical corner

   ==================  =====  ================================================
   Part                mW     Basis
   ==================  =====  ================================================
   flop clock pins     5.1    5,500 flops, 0.49 fF pin and about 0.8 fJ
                              internal energy a cycle
   clock tree          3.0    about 500 buffers and 4.5 pF of clock wire and
                              pins, each cycle
   data logic          5.4    41,100 nets of about 1.5 fF, toggling once in ten
                              cycles, internal energy equal to switching
   macro input pins    0.9    1,696 pins of 5 fF, toggling once in four cycles
   leakage             0.1    LVT, typical corner
   total               14.5
   ==================  =====  ================================================

The highest current density is over a 256x64 macro, 3 mW on 702 um2 or
6.1 uA/um2. Over the center logic we take twice the average, 3.0 uA/um2. We
sum the worst drop of each layer and via level in series, which overstates the
result, with resistances from the platform's RC figures and the extraction
rules and with few cuts per via.

.. table:: Static drop estimate for each rail (mV)

   ==============================  ===================  ======================
   Level                           Over a 256x64 macro  Over the center logic
   ==============================  ===================  ======================
   M1 rails and V1 to V4 stacks                         1.0
   macro M4 pins and V4            0.2
   M5 straps and V5                0.8                  0.7
   M6 straps and V6                4.0                  1.9
   M7 straps, V7 and V8            9.7                  4.7
   total                           14.7                 8.3
   ==============================  ===================  ======================

The worst drop is about 2.1% against the 3% limit, and most of it lies in the
M7 straps between the 21.6 um mesh. Twice the logic power would bring the
center to about 17 mV. If the sign-off figure comes close to the limit, the
M7, M8 and M9 pitch halves to 10.8 um, which brings the worst case to about
4 mV.

Sign-off measured 15.1 mV (2.15%) on VSS and 8.8 mV (1.25%) on VDD, both over
256x64 macros of bank 1, close to the 14.7 mV estimated over such a macro, so
the pitch stays at 21.6 um (run 08). The same run put the power at the
workload's activity at 100.6 mW, of which 89.0 mW is in the macros and 11.6 mW
in the logic, against the 15 mW estimated for the logic. Both figures rest on
the macros' typical-only views and are estimates.

At 1.0 GHz the grade's 111.47 mW splits into the 53.44 mW that the limits add
to the macros (3.34 mW each), 43.04 mW on the 16 macro clock pins, 2.06 mW of
macro leakage and 0.31 mW on their data pins, and 12.62 mW in the logic. The
macro clock pins are thus three quarters of the design's own 58.03 mW. With
the macro clock gates and the demand FIFO gates of the low-power variant the
workload clocks 2.71 macros a cycle on average instead of 16, and the power
falls to 74.99 mW, of which 21.55 mW is the design's own (run 14). That
saving rests on the kit's view, which charges an idle macro's clock pin in
full; a compiled SRAM draws less clock energy in a cycle without access, so
on silicon the saving would be smaller.

Test
----

Scan
~~~~

Every flop is a scan flop, the macro input flops and read registers
included, so the macros are bounded by scan flops and are black boxes to
scan. The flops become scan flops after the floorplan. After the first global
placement the flops are split by place into 24 groups of equal size, each cut
across the longer side of its group, and each group is stitched as a path from
its ``scan_in`` pin, always to the nearest flop left. The ``axi_clk`` flops
open the last chain (chain 23), followed by the ``clk`` flops nearest them.
Placement and routing need the chains in place before the tree is built.

After the clock tree, and before hold is repaired, the clock script takes the
chains apart and stitches them again by clock leaf. For the split into groups
every flop stands at the mean place of its leaf's flops, so a leaf falls into
one group unless a cut must pass through it to keep the lengths. Each chain
then visits its leaves from the latest arrival at FF to the earliest, as the
clock stage estimates them, and each leaf's flops from the nearest onward (see
"Hold"). Chain 23 again opens with the ``axi_clk`` flops, followed by the
``clk`` leaves nearest the last of them. The chain lengths are those of the
first stitch, so the chains stay balanced within 10 flops. A lockup latch
(DLLx1, on the clock of the flop before it) stands wherever a chain passes
between ``clk`` and ``axi_clk`` flops, and no chain ends on the first flop of
a synchronizer.

The kit's scan flop has only an inverted output, so a chain of an odd number
of flops inverts, and the flush test allows for it. ``scan_en`` reaches the
flops through a buffer tree of at most 64 pins a net. ``scan_mode`` holds every
macro's chip enable low, bypasses the reset synchronizers and turns every
clock gate on. Shift runs at 100 MHz.

Run 08 stitched the chains after global placement and again after the tree.
Its 9,158 scan flops formed 24 chains of 381 and 382 flops, with one lockup
latch in chain 23, and ``scan_en`` reached them through 426 buffers and
inverters. The scan inputs lie at the south end of the west edge and the scan
outputs at its north end. The order by leaf costs wire. The distances between
consecutive flops of the routed chains add up to about 27,100 um, against
12,000 um in run 06, with a mean of 3.0 um against 1.3 um and a longest hop of
98.3 um against 58.9 um. Sign-off's wire length was 482,686 um in run 06 and
495,240 um in run 08. The shift simulation of the routed netlist passed through
all 24 chains at 100 MHz, and shift mode signed off with +367.6 ps of setup at
SS and +7.9 ps of hold at FF.

Memory BIST
~~~~~~~~~~~

Each macro's collar has a mux ahead of every input, choosing the engine or the
functional flops, and a comparator on its read outputs. The engine in the west
strip broadcasts one March C- sequence to all 16 collars at the full clock and
keeps one fail flag per macro. The broadcast is registered at the engine and
at each collar, so its 230 um flight to bank 1 has a whole cycle.

March C- performs 10 operations on each address (one write, then four
elements of a read and a write, then a read). The engine issues one operation
a cycle with no gap between elements, so the 256 addresses take 2,560 cycles.
The last read then passes the engine's and the collar's flops and the compare
before the fail flags are captured, which brings a run to 2,564 cycles on the
RTL and on the routed netlist (run 08), against the limit of 12,000. All bits
of every macro are tested, including the unused upper eight bits of each
256x64 word.
Starting a run, the result pins and the registers are described in the
Europa-TAG interface, "Modes" and "Registers".

Modes and resets
----------------

==========  ========================================  ==============================================
Mode        Clocks                                    Held by case analysis
==========  ========================================  ==============================================
``func``    ``clk`` 1.111 ns, ``axi_clk`` 2.222 ns    ``scan_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
``mbist``   ``clk`` 1.111 ns, ``axi_clk`` 2.222 ns    ``mbist_en`` 1, ``scan_mode`` 0, ``scan_en`` 0
``shift``   ``clk`` and ``axi_clk`` 10 ns, in phase   ``scan_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
==========  ========================================  ==============================================

In the 1.0 GHz grade (``signoff/europa_tag_1g.toml``) ``func`` and ``mbist``
time ``clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns; ``shift`` stays 10 ns.
Each mode sets ``CORE_PERIOD_PS`` and ``AXI_PERIOD_PS``, which the constraint
scripts read, and the port delays keep their defaults, the neighbours'
figures.

The flow repairs setup and hold against one SDC in which ``scan_mode``,
``scan_en`` and ``mbist_en`` are free, so that shift paths get hold repair and
gated registers stay timed. The sign-off modes then hold them as above.

Each reset is synchronized by two flops of its own domain and then resets that
domain synchronously, because the kit's scan flops have no asynchronous reset.
A core reset alone drops all traffic and frees every ID without a response,
but keeps the record of command tags in flight, so that a completion for a
command sent before the reset is recognized and dropped. After every core
reset, power-on included, both banks clear their arrays (1,024 cycles), and
the mesh port becomes ready only when the clear is done and every command sent
before the reset has completed. An AXI4-Lite reset alone resets only the
handshake. BIST mode holds the core as a core reset does and clears the arrays
when it ends. The Europa-TAG interface,
"Resets" and "Modes", is the reference for this behaviour.

Vt mix and corners
------------------

LVT is the base library. SLVT is allowed on at most 28% of the cells and goes
first to the clock tree and then to whatever the read and lookup stages need.
Run 08 used 1,275 SLVT cells of 47,251 (2.7%), about 1,000 of them in the
clock trees and clock gates.

======  ==============  ====================================================
Corner  Conditions      Use
======  ==============  ====================================================
SS      0.63 V, 100 C   setup in every mode, with 5% OCV, 35 ps setup
                        uncertainty and 10% derate on the macros
FF      0.77 V, 0 C     hold, with 8 ps hold uncertainty
TT      0.70 V, 25 C    power and static drop
======  ==============  ====================================================

Protocol models
---------------

The ordering rules were checked by two small Murphi models, at the smallest
size at which requests collide, before the miss queue's RTL was written. The
message model treats any message that a state does not expect as an error. The
pipeline model steps one bank cycle by cycle with its tables, forwarding,
cancel and replay, against a reference that applies one set at a time. Both
check ownership, data, order and deadlock. ``make model`` runs them outside
CI. Their sizes, results, what they leave out and what their writer had to
decide are given in "Protocol models".
