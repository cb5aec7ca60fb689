Europa-TAG interface
====================

``europa_tag`` is one slice of the tags of the in-package DRAM cache. It takes
requests from the mesh stop, looks up the sector in its tag arrays, answers
hits directly and turns misses into commands to the DRAM-cache controller and
the memory controller. This document gives everything that can be seen at the
ports and registers, fully enough to write a testbench from it.

Ports
-----

Every port is sampled or driven at the rising edge of its clock. All
handshakes are valid/ready: a transfer takes place at an edge where both are
high. Once ``valid`` is high it stays high with its payload unchanged until
the transfer, except when the logic behind the port is reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1
     - clk
     - north
     - request handshake
   * - ``mesh_req_addr``
     - in
     - 48
     - clk
     - north
     - physical address
   * - ``mesh_req_op``
     - in
     - 4
     - clk
     - north
     - operation code
   * - ``mesh_req_id``
     - in
     - 8
     - clk
     - north
     - requester ID
   * - ``mesh_rsp_valid``, ``mesh_rsp_ready``
     - out, in
     - 1
     - clk
     - north
     - response handshake
   * - ``mesh_rsp_data``
     - out
     - 24
     - clk
     - north
     - response payload
   * - ``dc_cmd_valid``, ``dc_cmd_ready``
     - out, in
     - 1
     - clk
     - south
     - DRAM-cache command handshake
   * - ``dc_cmd_data``
     - out
     - 64
     - clk
     - south
     - DRAM-cache command
   * - ``dc_cpl_valid``, ``dc_cpl_ready``
     - in, out
     - 1
     - clk
     - south
     - DRAM-cache completion handshake
   * - ``dc_cpl_data``
     - in
     - 16
     - clk
     - south
     - DRAM-cache completion
   * - ``mc_cmd_valid``, ``mc_cmd_ready``, ``mc_cmd_data[63:0]``
     - out, in, out
     -
     - clk
     - south
     - memory command channel
   * - ``mc_cpl_valid``, ``mc_cpl_ready``, ``mc_cpl_data[15:0]``
     - in, out, in
     -
     - clk
     - south
     - memory completion channel
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - AXI4-Lite clock, 450 MHz, from the root of ``clk`` and edge-aligned
       with every second ``clk`` edge
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI4-Lite reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - west
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - west
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - west
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - west
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - west
     - read data channel
   * - ``mbist_en``
     - in
     - 1
     - async, static
     - west
     - BIST mode
   * - ``mbist_start``
     - in
     - 1
     - clk
     - west
     - starts a BIST run on its rising edge
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - clk
     - west
     - BIST result
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - west
     - scan test mode and shift enable
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24
     - clk, axi_clk
     - west
     - scan chains

The request address bits ``mesh_req_addr[6:0]`` select a byte within the
sector and are not used by the slice. The completion bits ``[15:5]`` are
reserved and ignored.

Slice selection
~~~~~~~~~~~~~~~

The mesh stop must choose the slice from the address so that every value of
``addr[20:10]`` reaches every slice, for example by an XOR of ``addr[13:10]``
with higher address bits. A plain ``addr[13:10]`` slice select would send all
of a slice's traffic to one bank and use only 128 of its 2,048 sets.

Address and set format
----------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - byte
     - ``addr[6:0]``
     - ignored
   * - sector
     - ``addr[9:7]``
     - one of eight 128-byte sectors of a 1 KB macro-line
   * - bank
     - ``addr[10]``
     - bank 0 or 1
   * - set
     - ``addr[20:11]``
     - 1,024 sets in each bank; ``set[9:8]`` is the array row, ``set[7:0]`` the word
   * - tag
     - ``addr[47:21]``
     - 27 bits

A set is a 184-bit codeword. Bits ``[174:0]`` are data and ``[183:175]`` are
the SEC-DED check bits. Way ``w`` (0 to 3) holds its tag in bits
``[43w+26:43w]`` and the state of sector ``s`` in bits
``[43w+28+2s:43w+27+2s]``. The tree-LRU bits are ``[174:172]``. Codeword bits
``[127:0]`` are stored in the row's 256x128 macro and bits ``[183:128]`` in
bits ``[55:0]`` of its 256x64 macro, whose bits ``[63:56]`` are written as
zero.

Sector states are 00 invalid, 01 clean, 10 dirty and 11 fill pending. A way is
empty when all eight of its sectors are invalid. A request hits a way when the
way is not empty and its tag equals the request's tag, and hits the sector when
it also holds the sector clean or dirty.

SEC-DED code
~~~~~~~~~~~~

Each data bit ``i`` (0 to 174) has a 9-bit column ``h(i)``: the ``i``-th
9-bit value, in increasing numeric order, among those with exactly three bits
set, followed by those with exactly five bits set. Check bit ``j`` is the XOR
of the data bits whose column has bit ``j`` set. The all-zero word is therefore
a valid codeword and means an empty set.

On a read the syndrome is the XOR of the stored and the recomputed check bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to ``h(i)``
     - data bit ``i`` is corrected
   * - one bit set
     - a check bit is wrong, the data is used as read
   * - anything else
     - uncorrectable

A corrected error of either kind counts as corrected.

Tree LRU
~~~~~~~~

LRU bit 0 points at the pair to replace next (0 for ways 0 and 1, 1 for ways 2
and 3). Bit 1 points within ways 0 and 1 (0 for way 0), bit 2 within ways 2
and 3 (0 for way 2). An access to way ``w`` points the bits on its path away
from it: bit 0 to the other pair, and the bit of its own pair to its sibling.
The bit of the other pair keeps its value.

Victim choice
~~~~~~~~~~~~~

A way is eligible as a victim unless one of its sectors is fill pending or a
victim slot still holds an undrained sector of that way (same bank, set and
way). The victim is the lowest-numbered eligible empty way if there is one.
Otherwise it is the first eligible way in this order: the way that the LRU
bits point at, its sibling, the way that the other pair's bit points at, and
that way's sibling. If no way is eligible the request waits (see Miss queue).
A slot that frees in the lookup's cycle counts as busy for that lookup, both
in its victim choice and for rule 5 of the miss queue.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Sector hit
     - Otherwise
   * - 0
     - read
     - respond hit, update LRU
     - allocate, fill the sector from memory, respond after the fill
   * - 1
     - write
     - sector becomes dirty, update LRU, respond hit
     - allocate, fill, mark dirty, respond after the fill
   * - 2
     - probe
     - respond with the state, no change
     - respond miss, no allocation
   * - 3
     - invalidate
     - clean sector becomes invalid and the response is immediate; a dirty
       sector becomes invalid, goes to a victim slot as a one-sector victim and
       the response waits for its memory write
     - respond miss
   * - 4 to 15
     - none
     - error response, no change
     - error response, no change

A probe or an invalidate that does not hit the sector, but whose sector is
held undrained by a victim slot, waits until that sector's memory write has
completed and then repeats its lookup. Since rule 1 holds every later request
to the sector behind it, that lookup responds miss, unless the set has taken an
uncorrectable error in the meantime (status 1). An invalidate that hits responds with the way
that held the sector. A read or write miss allocates a way: on a
tag miss it takes the victim way, hands the victim's dirty sectors to a victim
slot, writes the new tag and sets every other sector of the way invalid; on a
sector miss it keeps the way. Either way the requested sector becomes fill
pending and the LRU bits point away from the way.

Only read and write hits and allocating misses move the LRU bits. Probes,
invalidates and tag updates leave them as they are. An unknown operation reads
nothing from the array, is not held by rule 1 and counts no ECC event. It
responds with status 2 and hit, way, state and corrected 0, whatever its set
holds. It passes the bank pipeline like a hit, so hits of a bank keep their
order.

A lookup writes its corrected set back when the operation changed it (state
or LRU bits) or when it corrected an error, and only then. A lookup with an
uncorrectable error, and one that waits for a slot (rule 5 of the miss queue),
writes nothing back, allocates nothing and changes no LRU bit.

Every accepted request gets exactly one response, unless a core reset or BIST
entry drops it. The mesh stop must not reuse an ID until its response has
returned.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[7:0]``
     - id
     - the request's ID
   * - ``[8]``
     - hit
     - 1 when the request hit the sector at its final lookup
   * - ``[10:9]``
     - way
     - the way that holds the sector (0 when there is none)
   * - ``[12:11]``
     - state
     - the sector's state after the operation
   * - ``[14:13]``
     - status
     - 0 done, 1 uncorrectable tag error, 2 unknown operation, 3 unused
   * - ``[15]``
     - corrected
     - 1 when the final lookup corrected a single-bit error
   * - ``[23:16]``
     -
     - zero

The final lookup of a read or write that allocated is its tag update, and
that of a probe or invalidate that missed and waited for a drain is its
repeated lookup.

A read or write that allocated responds with hit 0, the way it filled and the
state clean (read) or dirty (write). An invalidate responds with hit 1 when it
found the sector, and state invalid. A lookup with an uncorrectable error
responds with status 1, hit 0, way 0 and state 0, changes nothing and writes
nothing back.

Commands
~~~~~~~~

Each command carries a 5-bit tag that its completion returns. A miss-queue
entry uses tag ``{bank, entry}`` and victim slot ``v`` uses tag ``12 + v``,
which no entry can have since ``MQ_DEPTH`` is at most 12.

.. list-table:: DRAM-cache command ``dc_cmd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - kind: 0 fill, 1 drain read, 2 demand read, 3 demand write
   * - ``[7:3]``
     - tag (zero for demand commands)
   * - ``[15:8]``
     - requester ID for demand commands, else zero
   * - ``[31:16]``
     - DRAM-cache location: ``[16]`` bank, ``[26:17]`` set, ``[28:27]`` way, ``[31:29]`` sector
   * - ``[58:32]``
     - tag of the macro-line that the location holds for this command
   * - ``[63:59]``
     - zero

.. list-table:: Memory command ``mc_cmd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - kind: 0 read sector, 1 write sector
   * - ``[7:3]``
     - tag
   * - ``[48:8]``
     - sector address ``addr[47:7]``
   * - ``[63:49]``
     - zero

A completion ``[4:0]`` returns the tag of a command of its own channel. Fills,
drain reads and both memory commands get one completion each. Demand commands
get none: the DRAM-cache controller moves the data to or from the requester
named by the ID.

The DRAM-cache controller must carry out commands to one location in the order
in which it accepted them. The slice sends a fill or a drain read only when no
demand command that it generated earlier is still waiting to be sent. This
includes a demand command generated in the same cycle: in a cycle in which one
enters the slice's empty demand queue, no fill or drain read is taken, and the
demand command leaves first at the next edge at which ``dc`` is free. A
requester's access is thus always ordered ahead of any later drain or refill of
that location. Nothing else is assumed about order within or between the
channels.

Every read or write that responds with a way (a hit, or a miss after its fill)
sends one demand command for that location. Probes, invalidates and error
responses send none.

Miss queue
----------

Each bank has ``MQ_DEPTH`` entries (12 in this implementation; the plan derives
the depth from the cell counts).
An entry is allocated by a request that can't finish at its lookup, and holds
its actions: wait for another entry, memory read, fill, tag update, response.

1. A request for a sector that a live entry of its bank holds (filling,
   invalidating or waiting) takes a new entry in the wait state, linked to the
   youngest live entry of that sector. It repeats its lookup when that entry
   completes. Requests to one sector thus complete in order of acceptance,
   except that a lookup that finds its set uncorrectable responds at once
   with status 1.
2. A fill waits until no victim slot holds an unread dirty copy of its
   DRAM-cache location (bank, set, way and sector), whichever miss made that
   victim.
3. A memory read of a sector that a victim slot still holds undrained waits
   until that sector's memory write has completed.
4. Victim choice skips ways as stated above. If no way is eligible the entry
   waits and repeats its lookup after any tag update of its bank that sets a
   sector clean or dirty, or after any victim slot frees.
5. If all four victim slots are busy, a miss that would evict a dirty line, or
   an invalidate of a dirty sector, leaves the set unchanged, waits in its
   entry until a slot frees, and repeats its lookup.

The wait for an eligible way or a free slot has no bound. Waiting entries
repeat their lookups lowest entry first, a new miss takes the lowest free
entry, and bank 0 takes a slot before bank 1, so later misses can pass a
waiting entry for as long as they keep every way of its set or every slot
busy.

A tag update or a repeated lookup that finds an uncorrectable error responds
with status 1 and frees its entry. A fill-pending sector that no live entry
holds (possible only after such an error) is treated as invalid.

A miss sends its memory read as soon as rule 3 allows and its tag is free on
``mc``. The memory controller delivers the sector's data to the DRAM-cache
controller under the read's tag and returns the completion once the data is
there. The miss then sends its fill with the same tag, as soon as rule 2 allows
and the tag is free on ``dc``. A fill is thus never left waiting for data that
a reset withdrew. When the fill's completion has returned, the entry passes
the bank pipeline once more as a tag update, which sets the sector clean (read)
or dirty (write) and responds.

With the bank idle and the channels ready, the memory read is taken at the
ninth ``clk`` edge after acceptance and the fill at the fourth ``clk`` edge
after the memory read's completion. Rules 2 and 3, earlier demand commands and
other commands on the channel add to this.

A request that needs an entry and finds none free at its lookup is cancelled
before its write-back, together with every younger pass of its bank. Cancelled
new requests go back to the head of the bank's input queue in their order and
wait there until an entry frees. Cancelled tag updates and woken lookups return
to their entries and issue again from there, ahead of the waiting head, so that
the update that frees an entry is never stuck behind the request that needs it.
Tag updates and woken lookups always have priority over new requests at issue.
A tag update or woken lookup is ready to issue a few cycles after the event
that wakes it, so its order against new requests of other sectors accepted
meanwhile is free.

A lookup that hits needs no entry, so an uncontended hit to a bank whose queue
is full still responds within 7 cycles.

Victim engine
-------------

Four victim slots are shared by both banks. A slot holds bank, set, way, line
tag, dirty mask and drained mask. It drains each dirty sector with a drain read
on ``dc`` and, after its completion, a memory write on ``mc``; the slot is free
once the memory write of its last dirty sector has completed. The sector that
the evicting miss fills, and any sector that a fill into the way waits for
(rule 2), are read out first. The line's other dirty sectors are drained after
the evicting miss's fill has been taken on ``dc``, lowest sector first. A dirty
sector that an invalidate hands over is drained without waiting for a fill.

When both banks need a slot in the same cycle and only one is free, bank 0
takes it. Bank 1's pass then finds all slots busy and follows rule 5: it leaves
its set unchanged, waits until a slot frees and repeats its lookup. This holds
even when bank 0's pass is cancelled in that cycle because its miss queue is
full: the slot stays free for that cycle, and bank 1 does not take it. No
response is lost; only the order and timing of the commands differ.

Timing
------

A request is accepted at edge 0, the rising edge at which ``mesh_req_valid``
and ``mesh_req_ready`` are both high. When neither the bank nor the response
port is busy, the response of a hit is on ``mesh_rsp_valid`` so that the mesh
stop samples it at edge 7 at the latest. With requests alternating between
banks, hits are accepted at a sustained rate of at least two every three
cycles. ``mesh_rsp_ready`` may fall at any time and no response is lost: the
slice has an eight-entry response FIFO and stops accepting requests when it
could overflow.

Every response given at a new request's lookup (hits, probe and invalidate
misses, clean invalidates, status 1 and status 2) leaves in order of acceptance
within its bank. Responses of different banks, and responses after a wait in
the miss queue, may return in any order.

Completions are always accepted (``dc_cpl_ready`` and ``mc_cpl_ready`` high)
except while the core is in reset or in BIST mode. A completion whose tag no
action waits for, including every completion of a command sent before the last
core reset or BIST entry, is taken, dropped and counted in ``STALE_CPL``.

Resets
------

Both resets are active low, may be asserted at any time and are synchronized in
their own domain by two flops. The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` and ``axi_rst_n`` low together (power-on)
     - everything is reset, the record of command tags in flight included
   * - ``rst_n`` low alone (core reset)
     - queued requests, outstanding misses, victim slots and pending responses
       are dropped and every mesh ID is freed without a response; a command or
       response whose handshake has not completed is withdrawn; registers
       return to their reset values. Counting the first ``clk`` edge after
       ``rst_n`` falls as edge 1, the core is in reset from edge 3, and
       ``mesh_req_ready`` and both completion readies are low from edge 3. A
       request or completion taken at edge 1 or 2 is taken before the reset,
       so the request is dropped with the others and the completion clears its
       tag from the record. A response can still be taken at edge 3 and none
       after it. A demand command that ``dc`` has not taken by edge 3 is
       withdrawn, even if its response was taken. The AXI4-Lite ready signals
       are low from the second ``axi_clk`` edge at or after edge 3. An
       AXI4-Lite transfer taken at edge 2 or later is held by the slave and
       carried out when the reset ends. The record of command tags in flight
       is kept, and a tag is not reused until its completion has returned.
   * - core reset ends
     - both banks write zeros to all 1,024 sets (1,024 cycles). AXI4-Lite
       transfers are accepted again once the core is out of reset. Completions
       are accepted once the core is out of reset. ``mesh_req_ready`` rises when
       the clear is done and no command sent before the reset is still awaiting
       its completion, so that no old fill can land on a location after a new
       line takes it.
   * - ``axi_rst_n`` low alone
     - the AXI4-Lite handshake state is reset and any transfer in progress is
       dropped; the AXI4-Lite ready signals are low from the third ``axi_clk``
       edge after ``axi_rst_n`` falls. The core keeps running and its
       registers are unchanged. A register write already handed to the core
       still takes effect.

No port accepts a transfer while the logic behind it is in reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - functional
     - ``mbist_en`` 0, ``scan_mode`` 0, ``scan_en`` 0
     - as above
   * - memory BIST
     - ``mbist_en`` 1
     - the pipeline, queues and slots are held in reset as by a core reset,
       with the first ``clk`` edge at which ``mbist_en`` is high as edge 1
       (the tag record and registers are kept); the mesh port and both
       completion channels are not ready; the AXI4-Lite port works
   * - scan
     - ``scan_mode`` 1
     - every macro's chip enable is low, the reset synchronizers are bypassed
       and every clock gate is on; ``scan_en`` selects shift

``mbist_en`` is a static pin, synchronized into ``clk``. A BIST run starts on a
rising edge of ``mbist_start`` or by a write of 1 to ``MBIST_CTRL.start``,
while BIST mode is on and no run is in progress. A start during a run is
ignored. The run is March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) with all-zero and all-one words on all 16 macros at once, all 64 or 128
bits of each. ``mbist_done`` is high from the 2,566th ``clk`` edge after the
edge that samples ``mbist_start`` high, or from the 2,567th after the edge that
takes the ``MBIST_CTRL`` write, and ``MBIST_CYCLES`` then reads 2,564. It stays
high until the next start or the end of BIST mode. ``mbist_fail`` is high while
``mbist_done`` is high and any macro failed. When ``mbist_en`` falls, a run in
progress stops, the arrays are cleared to zeros as after a core reset, and only
then is ``mesh_req_ready`` high again, so no March data is left behind.

Macro ``8b + 2r`` is the 256x128 macro of row ``r`` of bank ``b``, and
``8b + 2r + 1`` its 256x64 macro. Bit ``8b + 2r`` of ``MBIST_FAIL`` belongs to
the first and bit ``8b + 2r + 1`` to the second (see "BIST fail bits" below).

Registers
---------

The AXI4-Lite slave follows the AXI4-Lite protocol and handles one transfer at
a time. Write address and write data may arrive in either order. When a write
and a read are offered in the same cycle, the write is taken first.
``s_axi_bresp`` and ``s_axi_rresp`` are 0 (OKAY) or 2 (SLVERR).

The registers are 32 bits wide at byte addresses that are multiples of four,
and all 12 address bits are decoded. An access to any other address, an
unaligned one included, responds SLVERR, and a read of it returns zero. Writes
honour ``s_axi_wstrb``, so an RW field changes, and a WO field acts, only when
the strobe of its byte is set. Writes to read-only fields are ignored and
respond OKAY. Bits that belong to no field read as zero and ignore writes. The
register file is in the ``clk`` domain. A core reset returns every field to its
reset value, and an AXI4-Lite reset alone leaves the register file unchanged.

Access RO is read-only and RW is read and write. WC fields are read-only, but a
write to the register with any byte strobe set clears them, whatever the data.
WO fields act on a write and read as zero. The reset values are those at the
end of a power-on reset with ``mbist_en`` low.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - ``[31:0]``
     - id
     - RO
     - 0x4554_0100
     - block identifier and version
   * - 0x004
     - ``CONFIG``
     - ``[0]``
     - accept
     - RW
     - 1
     - when 0, ``mesh_req_ready`` is held low from the second ``clk`` edge
       after the write's response at the latest
   * - 0x008
     - ``STATUS``
     - ``[0]``
     - clearing
     - RO
     - 1
     - array clear running. It reads 0 while a core reset or BIST mode holds
       the core, and 1 for the 1,024 cycles of the clear that follows.
   * -
     -
     - ``[1]``
     - bist_mode
     - RO
     - 0
     - BIST mode, which is ``mbist_en`` after its synchronizer
   * -
     -
     - ``[2]``
     - old_commands
     - RO
     - 0
     - waiting for completions of commands sent before the last core reset or
       BIST entry
   * -
     -
     - ``[3]``
     - live
     - RO
     - 0
     - a miss-queue entry or a victim slot is live
   * - 0x010
     - ``ECC_CORRECTED``
     - ``[15:0]``
     - count
     - WC
     - 0
     - lookups that corrected an error, saturating at 0xFFFF
   * - 0x014
     - ``ECC_UNCORRECTABLE``
     - ``[15:0]``
     - count
     - WC
     - 0
     - lookups with an uncorrectable error, saturating at 0xFFFF
   * - 0x018
     - ``ECC_LAST``
     - ``[9:0]``
     - set
     - RO
     - 0
     - set within the bank (``addr[20:11]``) of the last error
   * -
     -
     - ``[10]``
     - bank
     - RO
     - 0
     - bank of the last error
   * -
     -
     - ``[19:11]``
     - syndrome
     - RO
     - 0
     - syndrome of the last error
   * -
     -
     - ``[20]``
     - uncorrectable
     - RO
     - 0
     - 1 when the last error was uncorrectable
   * -
     -
     - ``[31]``
     - valid
     - WC
     - 0
     - the other fields hold an error. A write clears valid only and keeps
       the other fields.
   * - 0x01C
     - ``ECC_INJECT``
     - ``[7:0]``
     - first_bit
     - RW
     - 0
     - codeword bit flipped by the first flip
   * -
     -
     - ``[15:8]``
     - second_bit
     - RW
     - 0
     - codeword bit flipped by the second flip
   * -
     -
     - ``[16]``
     - first_enable
     - RW
     - 0
     - enables the first flip
   * -
     -
     - ``[17]``
     - second_enable
     - RW
     - 0
     - enables the second flip
   * -
     -
     - ``[31]``
     - armed
     - RW
     - 0
     - the next write-back is stored with the enabled flips. It clears when
       they are applied.
   * - 0x020
     - ``MQ_OCCUPANCY``
     - ``[3:0]``
     - bank0_entries
     - RO
     - 0
     - live miss-queue entries of bank 0
   * -
     -
     - ``[11:8]``
     - bank1_entries
     - RO
     - 0
     - live miss-queue entries of bank 1
   * -
     -
     - ``[18:16]``
     - busy_slots
     - RO
     - 0
     - busy victim slots
   * - 0x024
     - ``STALE_CPL``
     - ``[15:0]``
     - count
     - WC
     - 0
     - completions dropped because no action waited for them, saturating at
       0xFFFF
   * - 0x030
     - ``MBIST_CTRL``
     - ``[0]``
     - start
     - WO
     - 0
     - writing 1 starts a BIST run
   * - 0x034
     - ``MBIST_STATUS``
     - ``[0]``
     - running
     - RO
     - 0
     - a run is in progress
   * -
     -
     - ``[1]``
     - done
     - RO
     - 0
     - the last run has ended, as on ``mbist_done``
   * -
     -
     - ``[2]``
     - fail
     - RO
     - 0
     - the last run found a fault, as on ``mbist_fail``
   * - 0x038
     - ``MBIST_FAIL``
     - ``[15:0]``
     - mask
     - RO
     - 0
     - bit ``i`` is set when macro ``i`` failed the last run
   * - 0x03C
     - ``MBIST_CYCLES``
     - ``[15:0]``
     - cycles
     - RO
     - 0
     - counts up while a run is in progress and holds the run's length from
       ``mbist_done`` on

After a core reset alone, ``STATUS.old_commands`` stays 1 until every command
sent before the reset has completed.

A write to a WC register clears its count in the cycle of the write, and
events of that same cycle still count, so the count reads 0, 1 or 2 after it.
An error in the cycle of a write to ``ECC_LAST`` sets valid again, with its own
fields. When both banks report an error in one cycle, ``ECC_LAST`` takes the
error of bank 1, and both are counted.

A lookup counts as corrected or uncorrectable when it reads a set with such an
error from the array, whatever its operation. A lookup that follows an older
pass to the same set closely takes that pass's new set instead of the array
word, and then counts no event and reports corrected 0. A pass that is
cancelled counts when it repeats. Every such lookup also updates ``ECC_LAST``.

``ECC_INJECT`` bit numbers index the 184-bit codeword, and numbers above 183
flip nothing. Enabling both flips with one bit number flips that bit once.
While armed, the next set written back by either bank (bank 0 first, when both
write in one cycle) is stored with the enabled bits flipped, and armed then
clears, even when neither flip is enabled. Array clears are not affected. A
write that sets armed in the cycle of a flip leaves it set.

``MBIST_STATUS.done`` and ``fail`` clear when a run starts or BIST mode ends.
``MBIST_FAIL`` and ``MBIST_CYCLES`` clear when a run starts and keep the last
run's values after BIST mode ends, until the next start or a core reset.

BIST fail bits
~~~~~~~~~~~~~~

The 16 macros stand in four columns of each bank field, each column a 256x64
macro above a 256x128 macro. Bank 0 lies west of the center and bank 1 east of
it, and row ``r`` of a bank is the ``r``-th column counted from the center
outward. The table below is generated from the RTL's fail-bit wiring and the
floorplan's macro report, and ``make pin-order-check`` fails when it differs
from the layout. Coordinates are in um from the die's lower left corner.

.. include:: generated/bist_macros.rst
