Runs 20 and 21: release 1.7, every grade laid out again from the repaired RTL
=============================================================================

A directed test found that a miss could evict the wrong way when a victim slot freed in the
cycle of its lookup. The lookup chose its victim from the slots' valid bits, and stage 5 took a
slot one cycle later. A slot whose last memory write completed in the lookup's cycle still held
its way at the lookup, so that way was skipped as ineligible, but the slot was free at stage 5.
With all four slots busy at the lookup, the miss then evicted the next way in LRU order (dirty)
with the freed slot, instead of waiting for a slot and taking the LRU way on its repeated lookup.
We now leave a slot that freed at the last edge out of the grants for one cycle
(``rtl/tag_victim.sv``, four flops), so a grant rests on the slots that were free at the lookup
and not taken since. This also closes the case where a slot matched by a waiting entry freed and
was granted to another line at the edge that allocated the entry.

The ``queues`` run holds a set's LRU way in a draining slot, fills the other three slots and the
other ways, and completes the slot's memory write from 3 cycles before to 12 cycles after a new
write miss is taken. Before the change it stops at offset 4:

::

    ERROR cycle 31134: a write miss took way 1, not way 0, with the victim slot of way 0 freeing 4 cycles from its acceptance (drain read)

After it every offset fills way 0, and all twelve bench runs pass.

Since the RTL of every release changes, we took the fill-order change into ``rtl/`` and laid out
all four grades again from it, rather than an ECO on each. Run 20 built them from a clean
checkout of ``0e9ea38`` with an empty build folder, at the grades' pinned 8 threads, and signed
them off one at a time with ``--record`` (``make BUILD=build/flow THREADS=8 release-signoff
RECORD=--record``, ``make 1g-signoff GRADE_1G_RECORD=--record`` and the same for the variant and
the derivative), each grade's views and project checks running beside the next sign-off.

Found on the way
----------------

Trial sign-offs before run 20, and run 20 itself, failed in four places. Each was mended at its
cause, and every layout was built again:

* ``crossings`` on the 1.0 GHz grade (at ``01ad4f3``): ``rst_n`` reached the AXI4-Lite ready
  flops. Synthesis had merged the reset synchronizer's scan bypass into an OA22 whose ``rst_n``
  input the ``scan_mode`` constant no longer blocks. The flops now take the synchronized reset
  alone (``00371bd``).
* ``electrical`` on the 1.0 GHz grade (``port_buffers``: ``rst_n`` met logic with no buffer).
  Setup repair in the clock stage had moved the synchronizer's first stage onto the port net.
  Port nets are dont_touch from placement on (``f58a195``), and since repair still moved the
  load, ``keep_port_buffers`` puts such loads back behind the buffer after every repair
  (``0e9ea38``).
* The routed equivalence check of the project (``make equivalence-routed``) stopped on the
  dont_touch port nets in run 20's 900 MHz, 1.0 GHz and compact checks. The script
  now clears dont_touch on the scan outputs it removes (``4e30e5c``); with it, the 900 MHz and
  1.0 GHz grades' routed netlists were proved equivalent on run 20's layouts.
* The variant signed off at +49.7 ps, under its +50 ps target, on ``mesh_rsp_ready`` into the
  ingress FIFO count, and the derivative's macro-lead check failed (21.5 to 32.9 ps routed
  against 30 ps). Bank 0's ``stage6_set`` clock gate stood 112 um from its 175 flops, and its
  branch off the leaf that it shares arrived up to 40 ps after the mean at SS, so the skew loop
  held the macros back. With ``SHARED_GATE_LEAVES`` the gates of a group now go to the centre of
  their flops first (``8ce7e16``); the stage's lead estimate rose from 20.0-30.1 to 33.7-49.2 ps.
  The hold ECO of the variant and the derivative now repairs setup to 55 ps on sign-off's
  extraction (``e9158ba``, ``c8c0787``). Run 21 built and signed off both again from a clean
  checkout of ``c8c0787``. The 900 MHz and 1.0 GHz grades' final DEFs came out of the changed
  clock and ECO scripts byte for byte as in run 20.
* The derivative's floorplan self-test expected release 1.5's starting utilization of 52.92% on
  the variant's placement, which now starts at 52.90% (``6935605``).
* Run 21's path-wires check on the derivative stopped on an unclassed path, ``u_bist_sync``
  into a macro's own clock gate, which the variant's patch adds; the macro place now takes its
  gate (``29aba43``), and the check, run again on run 21's sessions, passed.

Run 21 signed off the variant in 14 minutes and the derivative in 13, with ``--record``; their
views and checks took 38 and 36 minutes beside them. The variant's routed macros lead their
input flops by 42.6 to 47.9 ps at FF and the derivative's by 34.9 to 49.7 ps, both on sign-off's
extraction, and both macro-lead checks passed.

Results
-------

::

    run 20, 0e9ea38
    SIGNOFF PASS europa_tag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS europa_tag_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run 21, c8c0787
    SIGNOFF PASS europa_tag_1g_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS europa_tag_1g_lp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable because each run wrote its figures with ``--record``. Each
grade's views were read back and its project checks and self-tests passed, apart from the
routed equivalence step of run 20 named above, which passed when run again with the mended
script on the same layouts (``EQUIVALENT``).

.. table:: Before (the grade's previous release) and after (release 1.7)

   ===============================  ====================  ====================  ====================  ====================
   Figure                           900 MHz               1.0 GHz               low power             compact
   ===============================  ====================  ====================  ====================  ====================
   release before                   1.2, run 11           1.3, run 13           1.5, run 16           1.6, run 19
   setup at SS (ps)                 +140.7, +111.3        +55.3, +79.2          +50.4, +55.7          +67.3, +54.8
   hold at FF (ps)                  +11.1, +10.4          +11.1, +11.0          +10.8, +11.1          +11.1, +10.9
   hold cells, all                  367, 495              381, 785              405, 286              343, 335
   hold cells, macro inputs         66, 41                43, 408               56, 7                 23, 39
   insertion at SS (ps)             263.9, 258.3          259.9, 259.6          253.1, 257.0          260.0, 264.5
   skew at SS (ps)                  70.5, 73.7            69.4, 69.8            70.3, 74.1            62.6, 66.6
   skew at FF (ps)                  50.3, 53.1            51.0, 47.8            53.9, 55.4            50.2, 51.9
   macro lead at FF, estimate (ps)  31.0-39.5, 30.1-40.0  30.8-40.6, 26.4-38.0  35.3-46.3, 42.1-47.5  36.1-43.1, 33.7-49.2
   power at TT (mW, estimate)       100.4, 100.5          111.5, 111.7          75.0, 74.6            75.1, 75.0
   IR drop, worst rail (estimate)   2.15%, 2.15%          2.39%, 2.39%          1.48%, 1.48%          1.04%, 1.02%
   cells                            47,036, 47,556        47,318, 48,152        46,922, 46,358        47,451, 47,618
   SLVT share                       2.9%, 2.71%           2.9%, 3.07%           2.97%, 3.01%          3.61%, 6.71%
   global route overflow (tracks)   not kept, 3           3, 5                  5, 0                  11, 9
   ===============================  ====================  ====================  ====================  ====================

Each cell gives the figure before, then after; release 1.2's hold cells are run 10's and its
macro lead run 09's. Detailed routing ended with 0 violations in every grade.

.. table:: Final DEFs (sha256)

   ============================================  ===================  ==============================
   Layout                                        sha256               Run
   ============================================  ===================  ==============================
   900 MHz grade (``build/flow``)                ``5f2e5d1b...2c4e``  20, and the checkout of run 21
   1.0 GHz grade (``build/1g``)                  ``45ff9e8a...4905``  20, and the checkout of run 21
   low-power variant (``build/1g_lp``)           ``e3b31d60...b3a9``  21
   compact derivative (``build/1g_lp_compact``)  ``fc31c676...142a``  21
   ============================================  ===================  ==============================

Not done
--------

* No second run repeated these layouts from a fresh checkout, as runs 13, 17 and 19 did for
  earlier releases. The 900 MHz and 1.0 GHz grades' final DEFs were built twice, in two
  checkouts (run 20 and the checkout of run 21), and agreed.
* The 1.0 GHz grade's macro lead (26.4 to 38.0 ps, the stage's estimate) and its 408 macro-input
  hold cells were not worked on; the grade has no target for either.
* The derivative's global route still reports 9 tracks of overflow, against its target of none;
  detailed routing ended with 0 violations.
* The variant's first layout of this release signed off at +49.7 ps; its figures above are run
  21's, after the ECO's setup repair.
