Europa-TAG design review
========================

Before design work, the plan of Europa-TAG was reviewed by working concrete
cases through it: traffic patterns against the bank pipeline and the miss
queues, errors, resets and mode changes, and its area, pin, timing, clock and
power budgets. Every finding came with a failing case, and the Europa-TAG
plan and the Europa-TAG interface now carry the fixes. The tables keep the
case, its severity, the fix and the bench run or model that covers it.

Bench runs are named by their plusargs (``test=misses``), and ``make model``
runs the message model and the pipeline model. All twelve bench runs pass on
commit ``950126e``, and both models pass (``doc/models.rst`` gives their
sizes and results).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits alternate between the banks while ``mesh_rsp_ready`` is low for
       three cycles. The response register and one waiting place are full,
       so the third response is lost. Hits of both banks and tag updates can
       also bring several responses to one edge.
     - serious
     - An eight-entry response FIFO. Every pass that will respond reserves a
       place when it issues. The FIFO is bypassed when empty, so an
       uncontended hit still responds at edge 7.
     - ``test=backpressure``, with every ID answered exactly once
   * - R2
     - Two streams walk the sectors of one macro-line in each bank. Each
       lookup waits for the write-back of the one before it in its set, so a
       bank takes one lookup in six or seven cycles and the slice about 0.3 a
       cycle against 0.67.
     - serious
     - A lookup takes the newer set of an older pass in flight from the
       lookup-result register, the write-back flops or a short history of
       write-backs.
     - ``test=workload`` with same-set streams, and the pipeline
       model
   * - R3
     - An invalidate hits dirty sector X and starts its write-back, leaving X
       dirty. A write to X then hits and responds, and the invalidate's tag
       update sets X invalid, so the acknowledged write is lost.
     - serious
     - The invalidate sets X invalid at once and hands it to a victim slot as
       a one-sector victim. Later fills and memory reads of X then wait for
       its write-back.
     - ``test=misses`` (invalidate a dirty sector, then write and
       read it), and the message model
   * - R4
     - All four victim slots are draining and a fifth miss evicts a dirty
       line. Writing the set loses the victim's tag and dirty mask, and not
       writing it lets a second miss claim the same way.
     - serious
     - The miss leaves the set unchanged, waits in its entry until a slot is
       free, and repeats its lookup.
     - ``test=misses`` with every slot busy, and the message model
   * - R5
     - Read R1 misses X, write W2 waits on R1's entry, and read R3 arrives
       later. When R1's update writes X clean, R3 can issue before W2 wakes
       and complete first.
     - serious
     - Any live entry of the sector, waiting ones included, holds a new
       request. The new entry links to the youngest entry of its sector and
       only that entry wakes it.
     - ``test=misses`` (three requests to one sector),
       ``test=random``, and the message model
   * - R6
     - Line V in way 0 is still draining when the new line X in that way,
       clean, is evicted by Y. Y's fill of sector 3 overwrites V's undrained
       sector 3, and the drain then writes Y's data to V's address.
     - serious
     - Victim choice skips every way that a victim slot still drains.
     - ``test=misses`` directed case, and the message model
   * - R7
     - All entries of bank 0 are busy. A hit to another set is accepted but
       waits at issue for an entry that frees only after a fill, so it misses
       the 7-cycle bound with the bank and response port idle.
     - serious
     - Lookups issue without reserving an entry. A miss that finds the queue
       full is cancelled with every younger pass of its bank, and they issue
       again in order.
     - ``test=latency`` with a full queue and an uncontended hit
       measured at 7 cycles
   * - R8
     - The depth is chosen so that synthesis comes nearest 50,000 cells, but
       the 1,696 macro inputs need about 63 ps of hold at FF against about
       42 ps of natural path, and 3,400 to 8,500 hold cells come on top.
     - serious
     - The 50,000 cells count the implemented block, and the depth is set
       after the first placed run. The macros are clocked about 30 ps ahead
       of their input flops to meet most of that hold by skew.
     - the first synthesis and placed-run counts, run records 01 to 03
       and the depth table of the Europa-TAG plan
   * - R9
     - A memory read with tag 3 is sent, a core reset follows, and a new miss
       takes entry 3 and sends tag 3 again. The old completion returns and
       completes the new entry before its data exists. A completion can also
       arrive during the reset.
     - serious
     - Completion ready is low in reset. The record of tags in flight is
       reset only at power-on, a tag is not reused until its completion has
       returned, and a completion that no action waits for is dropped and
       counted. A core reset frees every mesh ID.
     - ``test=resets`` with a core reset in mid-traffic and
       completions delivered after it
   * - R10
     - A miss is outstanding when ``mbist_en`` rises, and its tag update
       reads March data. A run cut short leaves sets of all ones, which are
       uncorrectable or fill pending in every way, so later misses wait
       forever.
     - serious
     - ``mbist_en`` is synchronized. While it is high the core is held in
       reset except the register file and the engine, and the arrays are
       cleared when it falls.
     - ``test=mbist``, entering BIST in mid-traffic and cutting a
       run short, then traffic
   * - R11
     - The flow repairs hold against the functional SDC only, where
       ``scan_en`` at 0 removes every shift path, so shift hold is never
       repaired (about 30 ps clock to output at FF against up to 80 ps of
       skew).
     - serious
     - The flow repairs against one SDC with ``scan_mode``, ``scan_en`` and
       ``mbist_en`` free, and the sign-off modes hold them by case analysis.
     - shift-mode hold at FF in the first whole sign-off run (run 05), +2.9 ps
   * - R12
     - An error is injected in bit 10, then in bit 11. The second write is
       the write-back of the corrected set, so the array again holds a
       single-bit error and a double-bit error can never be made. A real
       double flip would also be re-encoded as valid by the next write-back.
     - serious
     - Injection flips one or two chosen bits in one write. A lookup with an
       uncorrectable error writes nothing back, allocates nothing and returns
       an error status.
     - ``test=ecc`` with single-bit errors in every field and
       double-bit errors
   * - R13
     - With a plain ``addr[13:10]`` slice select, ``addr[10]`` is constant
       within a slice, so one bank takes all traffic and only 128 of the
       2,048 sets are used.
     - serious
     - The mesh stop must select slices so that every value of
       ``addr[20:10]`` reaches every slice (Europa-TAG interface, "Slice
       selection").
     - ``test=workload`` with addresses that follow the rule
   * - m1
     - A victim slot without its bank and set cannot form the write address
       or match later fills and reads against its sectors.
     - minor
     - Slots hold bank, set, way, tag and both masks.
     - ``test=misses`` and the message model
   * - m2
     - A tag update reads and writes five cycles apart, so it cannot use the
       one free port cycle that hits at two in three cycles leave.
     - minor
     - No fix. Tag updates and woken lookups take priority at issue, and the
       throughput target is stated for hits.
     - ``test=workload``, which measures hits
   * - m3
     - A fallback of comparing raw tags would make a hit with a corrected
       error take eight cycles.
     - minor
     - The fallback is dropped, since the read stage needs about 550 of its
       1,111 ps.
     - ``test=latency`` and ``test=ecc`` with corrected hits at 7
       cycles
   * - m4
     - The kit's macro model ORs each write into the array and reads unknown
       data in a cycle without chip enable.
     - minor
     - The project's simulations use a plain-write model, and no read data is
       used in a cycle after which the macro was not read.
     - every bench run on the plain-write models
   * - m5
     - The stock tap insertion skips rows under 14 um beside a macro, which
       every 12 um channel is.
     - minor
     - The floorplan script places the channel taps.
     - the tap rule of the early sign-off check in CI

Second review
-------------

A second review of the plan found four more cases. Their fixes are in the
Europa-TAG interface and the Europa-TAG plan, and the RTL was written with
them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bank 0's queue is full and the miss at the head of the bank queue is
       cancelled together with a younger tag update. If the update goes back
       behind the head, the head waits for the entry that only that update
       can free, and the bank deadlocks.
     - serious
     - Cancelled new requests return to the head of the bank queue, but
       cancelled tag updates and woken lookups return to their own entries
       and issue again from there, ahead of the head.
     - ``test=misses`` and ``test=queues`` with a full queue and a tag
       update behind the blocked head, and the pipeline model
   * - S2
     - A dirty line is evicted and its sector X waits undrained in a victim
       slot. A probe or invalidate of X misses in the tags and answers miss
       at once, while the only current copy of X is in the DRAM cache, so
       the requester goes to memory and gets stale data.
     - serious
     - The probe or invalidate waits in a miss-queue entry until the memory
       write of X has completed, and then responds miss.
     - ``test=misses`` and the message model
   * - S3
     - A read hits, responds with its way, and the requester then accesses
       the DRAM cache. Nothing orders that access against a later drain or
       refill of the same location, so the requester can read the next
       line's data.
     - serious
     - Every read or write that responds with a way sends a demand command
       (kind 2 or 3, with the requester ID) on ``dc``. Fills and drain reads
       go out only when no earlier demand command is still waiting, and the
       DRAM-cache controller serves each location in order of acceptance.
     - ``test=misses`` and ``test=random`` checking the order of
       ``dc`` commands per location, and the message model
   * - S4
     - A fill is sent and a core reset follows. After the reset a new miss
       takes the same way of the same set, and the old fill completes into
       that location over the new line's sector.
     - serious
     - After a core reset or the end of BIST mode, ``mesh_req_ready`` stays
       low until the array clear is done and no command sent before the
       reset still awaits its completion.
     - ``test=resets`` with fills outstanding at the reset

Model findings
--------------

Writing the protocol models turned up four more holes in the rules as first
written. Each is fixed in the Europa-TAG interface and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Line A has sector 1 dirty in way 0. A read of B sector 0 evicts A,
       then a read of B sector 1 misses on its sector in the same way. Its
       fill overwrites A's sector 1 before the victim engine has read it.
     - serious
     - Rule 2 matches the DRAM-cache location against every victim slot,
       whichever miss made the victim.
     - ``test=queues`` (followers behind a dirty eviction), message model
       hole ``rule2``
   * - M2
     - A fill is sent together with its memory read, and a core reset
       withdraws the read. The fill waits for data that never comes, so its
       completion never returns and ``mesh_req_ready`` never rises.
     - serious
     - A fill is sent only after its memory read's completion, which the
       memory controller returns once the data is at the DRAM-cache
       controller.
     - every bench run checks the order; message model hole ``fill``
   * - M3
     - A lookup follows an injected write-back so closely that it takes the
       new set by forwarding. The stored error is not seen, so the error
       counters depend on timing.
     - minor
     - None. Forwarded lookups count no event and the stored error is
       corrected by the next lookup that reads the array. The interface
       states it, so tests know the rule.
     - ``test=ecc`` (lookups right behind a corrected one), pipeline model
   * - M4
     - A miss waiting for an eligible way wakes on a fill completion. A miss
       that looks up between that completion and the tag update finds no way
       and waits for a wake that has already passed, so the bank stops.
     - serious
     - A waiting entry wakes on any tag update of its bank or any freed
       victim slot.
     - ``test=queues`` (a fifth line while every way is fill pending),
       message model hole ``rule4-wake``

Review of release 1.1
---------------------

A review of release 1.1's RTL against the Europa-TAG interface (sections
Commands, Miss queue and Victim engine) found two more. The first is fixed in
release 1.2 by a metal-only ECO on release 1.1's layout (the Europa-TAG plan,
"Fill-order change"); the second needed only a sentence in the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The demand FIFO is empty, the ``dc`` command register is free and a
       fill is ready. In the same cycle a hit at stage 5 generates a demand
       command and its response. The channel's choice reads the registered
       FIFO count, so the fill loads into ``dc_cmd`` at the next edge while the
       demand enters the FIFO behind it, and the fill is accepted while the
       demand still waits. Per-location order (S3) still holds, but the
       DRAM-cache controller was told that demand commands never queue behind
       a fill or drain read.
     - serious
     - In a cycle in which a demand enters the empty FIFO, no fill or drain
       read is taken and the command register loads nothing valid
       (``eco/fill_order/tag_cmd.patch``, release 1.2).
     - every run: the scoreboard fails a fill or drain read accepted while
       the demand command of a response offered no later is unsent;
       ``test=misses`` sweeps the cycle in which a second hit's demand meets a
       ready fill, and a ready drain read. On release 1.1 the check fails in 9
       of the 12 bench runs.
   * - E2
     - Both banks need the last free victim slot in one cycle. The interface
       did not say who gets it. The RTL gives it to bank 0, also when bank 0's
       pass is then cancelled because its queue is full; bank 1's pass waits
       and repeats its lookup.
     - minor
     - The interface states that outcome (section Victim engine). No logic
       change.
     - ``test=queues``: both banks' waiting misses meet at stage 5 with one
       slot free, with bank 1's miss the older and the younger, and with bank
       0's pass cancelled for want of an entry; bank 1's victim is drained
       later and both misses complete.

Review of the low-power variant's plan
--------------------------------------

The plan of release 1.4, the 1.0 GHz grade with a clock gate on each macro,
was reviewed before it was built. Four findings, each covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock stage takes every macro clock pin off the tree and
       reconnects it to the macro tree. With the RTL change alone the gates
       would drive nothing, and every macro would still be clocked in every
       cycle.
     - serious
     - The variant passes ``MACRO_CLOCK_GATES=1`` to the clock stage, which
       then leaves each macro pin on its gate and puts the gates' clock pins
       on the macro tree in its place. Unset, the stage runs as before.
     - ``make macro-activity`` on the routed netlist (every macro's edges
       equal its accesses, and its self-test fails on the 1.0 GHz grade's
       netlist); the routed netlist's equivalence with the variant's RTL;
       the grade's and release 1.1's final DEFs rebuilt byte for byte.
   * - P2
     - One gate per row would drive two 25 fF pins and about 43 um of wire,
       about 58 fF, above the smallest gate's 46 fF limit. The largest gate
       that the flow allows still misses the clock slew limit there, and a
       buffer below it costs 15 to 21 ps of lead, so about a thousand hold
       cells at the macro inputs.
     - serious
     - One gate a macro, placed beside its clock pin. The clock-gate wrapper
       gains a size choice, and the macro gates are ICGx5, about 47 ps of
       slew at TT into 28 fF.
     - sign-off clocks and electrical checks (run 14: worst clock-pin slew
       22.7 ps at TT); ``make clock-check`` (insertion and skew over the
       macro pins, through the gates); the macro lead and the hold cells by
       class in the variant's run record, which shows the lead 6.6 ps below
       release 1.3's and 665 macro-input hold cells.
   * - P3
     - A target outside the limits would let a 90 mW layout, or release
       1.3's own, pass the variant's sign-off.
     - serious
     - The locked limits of the variant add a ``power_mw`` goal of at most
       83.6 mW.
     - sign-off goals on ``signoff/europa_tag_1g_lp.toml``.
   * - P4
     - 53.44 mW of the power figure is the limits' fixed macro power, which
       no design change moves.
     - minor
     - The breakdown gives it a row of its own, and the saving is stated
       against the design's own 58.03 mW too.
     - ``make power-breakdown`` and the variant's run record.

Review of the variant's macro lead plan
---------------------------------------

The plan of release 1.5, which restores the low-power variant's macro lead in
the clock stage, was reviewed before the change, by reading the plan's
clocking section, the clock stage and run 14's record. Five findings, each
covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - The new tap is switched by the variant's setting, which release 1.4
       passes too, with the same configuration, build folder and record rows.
       After the change release 1.4's layout can no longer be made from the
       head, and ``make signoff-1g-lp`` fails its record check.
     - serious
     - Release 1.5 replaces release 1.4's layout of the variant. Release 1.4
       stays buildable from its commit, its final DEF's hash is taken from a
       build at that commit before the change, and the record's rows are
       written again at release 1.5, with the reason in the commit.
     - run 16: release 1.4 built at ``77f3f6f`` (``0d707da5...76c2``, run
       14's); the sign-off with ``--record`` gave SIGNOFF PASS and wrote the rows again (``be756c9``)
   * - L2
     - The tap alone returns at most 8.7 ps at SS before the 72 ps bound,
       about 6 ps at FF, which leaves the worst macro near 25 ps, and the
       gates' size and place can only delay a macro.
     - serious
     - A lead budget; the rest from the spread, through a skew target of the
       macro tree's own, and where a deficit lies in early input flops, that
       row's input-flop leaf later within its setup slack. Each macro's
       deficit is located first. Targets: at most 90 hold cells at the macro
       inputs and 450 in all.
     - run 16: the deficit by macro (two macros in their own branch, the
       rest in input flops that came 8.5 ps earlier); the stage's
       ``macro_lead.rpt`` with its budget; the root moved level with the
       gates on the trunk, the 20 ps target and two trim buffers; the hold
       cells by class (56 at the macro inputs, 405 in all)
   * - L3
     - No script measures macro lead on a routed layout.
     - minor
     - Measure each macro's lead over its own input flops at FF on the
       routed layout.
     - ``make macro-lead`` with the flow's SPEF and sign-off's extraction,
       against the stage's estimate, with its self-test; it fails on
       release 1.4's layout (22.3 ps)
   * - L4
     - In release 1.4 the routed skew came out 4.8 ps above the estimate;
       with the estimate at 72 ps about 3 ps would remain under 80 ps.
     - minor
     - The record shows the estimate and the routed skew side by side, and
       routed skew within 80 ps stays a target.
     - ``make clock-check`` on the routed layout and the stage's estimate in
       run 16's record (70.3 ps routed at SS against an estimate of 70.1 ps; 53.9 against 54.8 ps at FF)
   * - L5
     - Taking the branch above the center buffer removes it from the common
       path of the macros and their input flops, about 0.6 ps of hold at FF
       at each macro input.
     - minor
     - The lead budget counts it.
     - the stage's ``macro_lead.rpt`` measures it (1.63 ps at FF); the
       hold repair and the hold cells by class in run 16

Review of the compact outline
-----------------------------

The plan of release 1.6, the low-power variant on a compact outline, was
reviewed before the flow was changed, by reading the plan's section on the
outline, the locked limits, the floorplan and clock stages, the floorplan
check and run 16's record. Four findings, each covered as listed. Where the
cover is the derivative's sign-off, runs 18 and 19 show it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan check holds every block to the frozen die of 248.400 x
       177.390 um, 53% starting utilization within 2 points and 12 um in
       front of every macro pin edge. The derivative, at 232.956 x
       166.320 um, about 60.4% and 9 um channels, fails it on the outline,
       the utilization and all 16 pin edges, and new constants would stop
       guarding releases 1.1 to 1.5.
     - serious
     - The check takes the die, the starting utilization and the channel
       width from the options ``--die``, ``--utilization`` and
       ``--channel``, whose defaults are the released targets. Only the
       derivative's make include passes its own.
     - the floorplan check with the derivative's targets in ``make
       1g-lp-compact-ci`` and in its sign-off (runs 18 and 19); ``make
       1g-lp-compact-floorplan-selftests``, in which the check with those
       targets fails on a damaged copy of the derivative's placed DEF, on
       release 1.5's placed layout and on the check's bad case, and with the
       released targets fails on the derivative's outline, utilization and
       16 pin edges
   * - C2
     - The plan's die and core figures disagreed, and the ceiling of
       38,776 um2 leaves no room for rounding. A core of 230.8 x 164.3 um
       typed in gives a die of 38,778.5 um2, and rounding up to 609 rows
       gives 38,808 um2. Both fail the area goal.
     - serious
     - The plan gives the outline in whole rows and sites, and the
       floorplan takes it as ``CORE_SITES=4274`` and ``CORE_ROWS=608``.
       The core is 230.796 x 164.160 um and the die 232.956 x 166.320 um,
       38,745.2 um2 at 1.4006:1, 31 um2 under the ceiling.
     - the floorplan check's ``--die 232.956 166.320`` in ``make
       1g-lp-compact-ci``; the ``die_area_um2`` goal in the sign-off of runs
       18 and 19
   * - C3
     - A ceiling on area alone lets a wrongly shaped die pass. A square die
       of 196.9 um, or a die of 166.3 x 233.0 um with its long edges east
       and west, meets every locked limit.
     - serious
     - The locked limits add a ``die_aspect_ratio`` goal on
       ``die_width_um / die_height_um`` of 1.39 to 1.41.
     - the goal, measured by the sign-off command in runs 18
       and 19 (1.4006)
   * - C4
     - The pin order in the Europa-TAG integration notes and the macro
       corners with their BIST fail bits in the Europa-TAG interface are one
       generated pair, which every release's sign-off checks against its
       layout, and the variant's sign-off compares all 422 port positions
       with release 1.2's final DEF. In the derivative the mesh request pins
       start 7.728 um further west, bank 0's row 0 macros move 6 um in x and
       5.376 um in y, and ``VDD`` has ten M9 straps instead of eleven.
       Regenerating the shared tables fails the pin checks of releases 1.2,
       1.3 and 1.5, keeping them fails the derivative's, and the position
       comparison fails on every port.
     - serious
     - The shared tables and the position comparison stay as they are for
       releases 1.2 to 1.5. The derivative gets its own generated pin,
       macro-corner and supply-strap tables, its pin check runs against
       them, and its ports are compared with release 1.2's by edge, order,
       pitch and layer.
     - the tables in ``grades/1g_lp_compact/generated/`` and ``make
       1g-lp-compact-tables``, which checks the layout against them and
       fails on copies with a moved pin, two swapped pins and a moved M8
       strap; ``make 1g-lp-compact-pin-sequence`` against release 1.2's
       final DEF, with self-tests on three damaged copies; both in the
       sign-off of run 19

Two minor findings corrected the plan's figures. The center is about 50.1 um,
6% narrower rather than 8%, and the channels' fill is taken over their 7 um of
rows, since rows stop 1 um short of each macro.

Budgets checked
---------------

The review also recomputed the die, the pin counts on every edge, each stage
of the hit path, the port budgets, the March C- cycle count and the scan chain
length, and found that they close by estimate. The Europa-TAG plan derives
them again from the kit's files, and the first placed run replaces the
estimates.
