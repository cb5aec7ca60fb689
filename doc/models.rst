Protocol models
===============

The miss queue of ``europa_tag`` is a small protocol of its own. Requests
meet on one sector through the miss-queue entries, victims and fills meet on
one DRAM-cache location, and two command channels return completions in any
order. We model-checked that protocol before writing the RTL, with two Murphi
models run by rumur, and wrote a Python reference model of the slice from the
interface specification. ``make model`` builds and runs the Murphi models under
``build/model/``. It is not part of CI. ``make model-holes`` turns each ordering
rule off in turn and checks that the models then fail with the expected check,
so the checks are known to catch those holes.

The first model follows the messages of one bank: requests, entries and their
actions, victim slots, commands and completions. The second follows the bank
pipeline cycle by cycle, with its stage registers, port schedule, forwarding
sources and the cancel-and-replay of a miss that finds the queue full.

Message model
-------------

``model/message.m`` holds one bank and one set. Each request is looked up
atomically, as if the pipeline were a single step, and then lives in an entry
whose actions are the rule-1 link, the wait for a way, a slot or a drain, the
memory read, the fill, the tag update and the response. The DRAM-cache
controller keeps the commands it has accepted in order and carries out any
command that has no older command to the same location ahead of it. The memory
controller carries out its commands in any order. Every completion is a
separate event, so completions arrive in any order. Demand commands wait in the
slice until sent and get no completion.

Every DRAM-cache location and every memory sector holds a data value made of the
line it belongs to and a version number. A write hit or a write fill makes a new
version. The model also records the latest version of each sector, so it can
check where the current copy is at every step.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - First run
     - Second run
   * - ways
     - 4
     - 1
     - 2
   * - line tags that meet in the set
     - any
     - 3
     - 2
   * - sectors per line
     - 8
     - 2
     - 2
   * - requests
     - any
     - 3
     - 3
   * - entries
     - 8 per bank
     - 2
     - 2
   * - victim slots
     - 4
     - 1
     - 1
   * - core resets
     - any
     - 1
     - 1

The model starts from any contents of the set with at most one line present,
each sector invalid, clean or dirty. Rule 3 needs a second way, because a line
can only come back while its old copy drains if another way can take it. Rule 4
needs a third line. We therefore run the model at both sizes. Two ways with three
lines was run once by hand and found no error, but its 21,560,467 states took
438 s, past the five-minute limit.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - How
   * - ownership
     - In every state, the copy that the slice's state names as current (the
       last demand write still queued for the location, the location, the
       victim slot's copy in flight, or memory) equals the latest version, and
       a clean sector matches memory. Each line is held by at most one way.
   * - data
     - Every demand read, when the DRAM-cache controller carries it out, finds
       the version that was latest when its request responded.
   * - order
     - A request responds only when no older request to its sector is still
       queued or in an entry.
   * - absent means memory
     - A probe or invalidate that reports the sector absent, or an invalidate
       of a dirty sector when it responds, finds memory current.
   * - unexpected messages
     - A completion that no entry or slot waits for is an error, except a
       completion of a command sent before a core reset, which is dropped and
       counted.
   * - deadlock
     - Every rule moves a request, command or slot to a later step, and a
       waiter repeats its lookup only after a new event, so the state graph has
       no cycles. A state where no rule can fire is then a deadlock unless every
       request has responded, every command has completed and every slot has
       drained (the checker is told to flag such states).
   * - reach
     - Cover statements require that the interesting cases are reached, for
       example three requests to one sector at once, a fill held by rule 2 or
       by an unsent demand command, and a request after a core reset.

The model leaves out the second bank, ECC, LRU (any eligible way may be the
victim, which includes the tree choice), unknown operation codes, the response
FIFO and BIST. The victim engine drains a slot's sectors in any order, which
includes the order that the design uses.

Pipeline model
--------------

``model/pipeline.m`` holds one bank cycle by cycle. Each clock edge moves every
pass one stage: issue loads the macro input flops (edge 1), the macros read at
edge 2, the bank read register, the corrected set and the lookup result follow
at edges 3 to 5, the write-back flops load at edge 6, and the macros write at
edge 7. The model keeps these tables:

* the stage registers, with the set that each pass read at edge 2;
* the port schedule, which issues nothing at an edge where the pass entering
  edge 6 will write at the next edge;
* the forwarding sources, which are the lookup-result register, the write-back
  flops and a history of the bank's last two write-backs;
* the bank input queue, the miss-queue entries and their links;
* the error-injection register.

A set is reduced to a count of its write-backs and the ECC outcome that a read
of it will give. A new request's outcome on a set without errors (hit, probe,
miss) is chosen when it arrives, a woken lookup may hit or miss, and an entry's
completions may arrive at any time. The only stalls are the port schedule and the
wait of the input-queue head after a cancel. The only bypass is the forwarding.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - How
   * - forwarding
     - At edge 5 every pass uses exactly the set that a set-at-a-time order
       gives, meaning the word stored by the last older write-back of its set.
   * - array
     - Once its write is done, each set in the array equals that reference.
   * - port
     - No read and write of the bank at one edge.
   * - order
     - A new lookup that responds has no older request still in the input queue
       or in the pipeline as a new lookup.
   * - deadlock
     - From every state, a state where every request has responded can be
       reached (rumur liveness).

Sizes are two sets, four requests, two entries, a history of two and one
injection. The model leaves out the other bank, the response FIFO and response
backpressure, victim slots and commands (an entry's completions are one event),
and the contents of a set.

Results
-------

Runs were made with rumur v2025.02.02 on four threads, with the checkers
compiled by ``cc -O2 -mcx16``. Times are wall-clock times of the checker alone,
and vary by about a fifth with the load of the machine. Generating and compiling
each checker takes another 20 to 40 s.

.. list-table:: ``make model``
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - message, one way, three lines
     - no error, all covers reached
     - 4,295,407
     - 17,093,967
     - 68 s
   * - message, two ways, two lines
     - no error, all covers reached
     - 7,415,382
     - 26,622,200
     - 110 s
   * - pipeline
     - no error, all covers reached
     - 4,328,572
     - 18,719,018
     - 141 s

In ``make model-holes`` each run fails as expected. The state count at the
failure varies a little from run to run with the timing of the four threads.

.. list-table:: ``make model-holes``
   :header-rows: 1

   * - Rule turned off
     - Check that fails
     - States
     - Time
   * - rule 1 links to the youngest live entry
     - order
     - 373,741
     - 6 s
   * - rule 2 by location (the rule as first written)
     - ownership
     - 362,090
     - 5 s
   * - rule 3, memory read waits for the memory write (two ways)
     - ownership
     - 652,821
     - 10 s
   * - rule 4 waiters wake on the tag update
     - deadlock
     - 591,930
     - 9 s
   * - rule 5, miss or invalidate waits for a free slot
     - ownership
     - 93,526
     - 1 s
   * - probe and invalidate wait for an undrained sector
     - absent means memory
     - 49,027
     - 1 s
   * - fill and drain read wait for earlier demand commands
     - ownership
     - 87,066
     - 1 s
   * - mesh port ready only after old commands complete
     - absent means memory
     - 423,156
     - 6 s
   * - fill sent after the memory read completes
     - deadlock, or ownership
     - 54,543
     - 1 s
   * - cancelled tag updates return to their entries
     - deadlock
     - 4,403,869
     - 181 s
   * - forwarded sets carry the ECC outcome
     - forwarding
     - 688
     - under 1 s
   * - write-back history of two
     - forwarding
     - 7,157
     - under 1 s

Turning off the skip of draining ways in victim choice (rule 4) gives no error
at the model's size. Once rule 2 matches by location, a fill cannot overwrite a
draining sector even if its way is chosen again. We keep the skip, because the
model shows this only for one victim slot.

Findings
--------

Each of these counterexamples is a hole in the ordering rules as first written.
Each one needs a bench case and a sentence in the specification.

Rule 2 must match by location
    The set holds line A with sectors 0 and 1 clean. A write hits A1. A read of
    B0 misses and evicts A, whose dirty sector 1 goes to a victim slot, and B
    takes the way. A read of B1 is then a sector miss in B's way. Its fill is
    not the fill of the miss that made the victim, so rule 2 as written lets it
    go. It overwrites A1 before the drain read, and the drain then writes B1's
    data to A1 in memory. The rule must read: a fill into a location waits until
    every victim slot that holds a dirty sector of that location has read it
    out. Bench case: this sequence, checking that the fill of B1 leaves only
    after the drain read of the same location has completed.

A fill leaves only after its memory read has completed
    The specification does not say how memory data reaches the DRAM cache. We
    take it that the DRAM-cache controller holds the data of a memory read under
    its tag until the fill with that tag arrives. Sending the fill and the
    memory read independently then fails in two ways around a core reset.
    First, a miss's memory read completes, a core reset withdraws its unsent
    fill, and after the reset a new miss in the same entry sends its memory read
    and fill. The fill takes the old data still waiting under the tag. Second,
    a fill is sent while its memory read waits, the reset withdraws the memory
    read, and the fill waits for data forever. Its completion never returns, so
    ``mesh_req_ready`` never rises. We send the fill only after the memory
    read's completion. The memory controller must return that completion only
    once the data is held by the DRAM-cache controller. This costs a miss one
    command and completion hop after the memory data arrives. Bench cases: a
    core reset between a memory read's completion and its fill, and a check that
    no fill precedes its memory read's completion.

Forwarded sets carry the ECC outcome of the stored word
    A hit to set S is followed one cycle later by a probe to S. The injection
    register is armed, and the hit's write-back takes the flipped bit at edge 6.
    The probe forwards the hit's set from the lookup-result register and sees a
    clean set. In a set-at-a-time order it would read the stored word and
    correct it, so its response, ``ECC_CORRECTED`` and ``ECC_LAST`` would differ
    with the timing. Every forwarding source must therefore carry the outcome
    and syndrome that a read of the stored word will give. The lookup-result
    register takes them from the injection register when its pass is the one
    being injected. The syndrome follows from the injection register alone (the
    columns of the flipped bits XORed together), so no decoder is needed. Bench
    case: inject a single and a double error through a lookup of set S and send
    a second lookup of S one, two, four and eight cycles behind it. Every one
    must report the error.

A rule-4 waiter wakes on the tag update, not on the fill's completion
    A read miss of line A takes the last eligible way of a set. Its fill
    completes, and before its tag update a miss to line B looks up the set. B
    finds that way still fill pending and no other way eligible, so it waits
    (rule 4). If waiters were woken by the fill's completion, that event is
    already past, and the tag update that makes the way eligible wakes nobody.
    The bank then deadlocks. The rule's "when a fill completes" must mean the
    tag update that clears the fill-pending state. Bench case: four misses
    that leave every way of a set fill pending, and a fifth line's miss
    accepted between a fill's completion and its tag update.

The model also confirms the fixes that came from the design review and the
later changes. Without linking to the youngest entry, three requests to one
sector respond out of order (design review, R5). Without the slot wait, a dirty
victim or invalidated sector is lost (R4). A drain read sent ahead of an earlier
demand write reads stale data. A probe that does not wait for an undrained
sector reports it absent while memory is stale. Opening the mesh port before old
commands complete lets a new miss read memory ahead of an old write-back (R9).
A cancelled tag update that goes back behind the waiting head deadlocks the
bank (R7).

Decisions
---------

The models and the Python model follow these points.

* The ECC outcome is checked before rule 1. A new lookup that finds its set
  uncorrectable responds at once with status 1, even when a live entry holds
  its sector, and so may overtake an older request to that sector. A lookup
  that rule 1 holds counts a corrected error and scrubs it, and changes nothing
  else.
* Every pass that reads the array and is not cancelled counts an ECC error and
  updates ``ECC_LAST``. It writes back a corrected set unless the error is
  uncorrectable or the pass waits for a slot (rule 5). Either of those leaves
  the set as stored. A cancelled pass counts nothing and takes no injected bits.
* A tag update or woken lookup that finds its set uncorrectable responds with
  status 1, frees its entry and wakes its waiter. The set stays as stored until
  a core reset clears it.
* An entry is freed at edge 5 of the pass that completes it. That pass wakes the
  linked waiter, and a later lookup of the sector no longer matches the entry.
* A woken lookup never links again. Only a new request links, to the youngest
  live entry of its sector.
* A rule-4 waiter repeats its lookup after a tag update of its bank that sets
  a sector clean or dirty, and after any victim slot of either bank frees. A
  tag update that finds its set uncorrectable, and a memory write that leaves
  its slot busy, wake no rule-4 waiter. A rule-5 waiter repeats its lookup when
  a slot frees.
* A sector counts as undrained until its memory write completes (rules 3 and 4,
  probes and invalidates). For rule 2 it counts until its drain read
  completes.
* A fill or drain read is sent only when no demand command is waiting to be
  sent. This is stricter than "no earlier demand command".
* The tag update, probes and invalidates do not move the LRU bits. Allocation
  and hits of reads and writes do.
* An unknown operation passes its bank like a hit but reads nothing from the
  array. It is not held by rule 1, counts no ECC event, writes nothing back and
  responds with status 2 and hit, way, state and corrected 0, whatever its set
  holds.
* A response's hit and corrected bits come from the final lookup of its
  request. For a read or write that allocated that is the tag update. A probe
  or invalidate that missed and waited for a drain looks up again once the
  sector's memory write has completed, and answers from that lookup. An
  invalidate that hit a dirty sector answers after the sector's memory write
  with the bits of its own lookup, without looking up again.
* A core reset withdraws every demand command still waiting in the slice, even
  one whose response the mesh stop has taken, and the DRAM-cache controller
  carries out every demand command that it has already accepted.

Open questions
--------------

* Drain data read out before a core reset, whose memory write is then
  withdrawn, stays with the controllers unpaired. We assume that they drop it,
  and the specification should say so.

Python reference model
----------------------

``model/europa_tag_model.py`` models the slice at the transaction level in plain
Python. It has the 184-bit set format and the SEC-DED code with its column
table, the tree LRU and victim choice, the four operations, the miss-queue rules
with entries and links, the victim slots and their drains, the command formats
and tags, completions, demand commands, the register map with its counters and
error injection, and both resets. It follows the decisions above.

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``EuropaTag()``
     - power-on state
   * - ``request(addr, op, id)``
     - accepts a request and returns an ``Outcome`` with the responses and
       commands that follow
   * - ``completion(channel, tag)``
     - takes a completion on ``"dc"`` or ``"mc"``; an unexpected one is counted
       in ``STALE_CPL``
   * - ``reset_core(withdrawn)``
     - core reset; the commands listed were withdrawn before their handshake
   * - ``power_on()``
     - both resets together
   * - ``ready()``
     - whether ``mesh_req_ready`` may be high
   * - ``read_register(addr)``, ``write_register(addr, value, strobe)``
     - register port, returning the data and the response code

Each command and response has a ``data`` property with the exact port word.
The model runs each tag update and woken lookup as soon as it is ready, ahead
of later requests of its bank, which is one of the orders the slice may take.
Commands are listed in the order the slice generates them. They may leave on
their channels in any order, except that demand commands keep their order on
``dc`` and a fill or drain read leaves only after every demand command listed
before it, in its own or an earlier outcome. Responses of misses, and of
different banks, may reach the mesh stop in any order.

``tests/test_model.py`` holds its self-test: the column table, the zero word,
single and double errors, a hit, misses with a clean and a dirty victim, an
invalidate of a dirty sector followed by a write (R3), three requests to one
sector (R5), error injection through the register port, probes and unknown
operations, an uncorrectable lookup behind a miss of its sector, the final
lookup of probes and invalidates that wait for a drain, a lookup that waits for
a slot, the events that wake a rule-4 waiter, and a core reset with a
completion in flight. Run it with ``python3 -m pytest tests/test_model.py``.
