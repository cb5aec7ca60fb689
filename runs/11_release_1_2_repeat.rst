Run 11: release 1.2 sign-off repeated from a clean checkout
===========================================================

This run took commit ``194c02c`` from a clean checkout, with an empty build folder on a newly
installed machine, and judged it with ``make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12``. Unlike
run 10, it ran through without a stop: 52 minutes from synthesis to the last project check.
Between ``80d2cdb`` (run 10) and ``194c02c`` only documents, the CI sequence, release 1.1's open
rows and one self-test's expected message changed, so the layout and every figure of release 1.2
should repeat. They did.

What it built and judged
------------------------

1. Release 1.1 from the checkout to GDS. Its final DEF has
   sha256 ``7030ff93854f30c5ee355e244f2a2aeab5629b75486430798a7224520688a0ca``.
2. The fill-order ECO on that layout. The ECO's final DEF has sha256
   ``4cee423621e9611024f36aa5795780ef97f49836f9fc3730568482f9296331ff``. Run 10 recorded no
   hashes; these let a later run be compared byte for byte.
3. The whole sign-off command on ``signoff/europa_tag_fill_order.toml`` with ``--record``.
4. The ECO layout's hand-off views, read back.
5. Every project check on the ECO layout, with its self-tests.

Results
-------

::

    SIGNOFF PASS europa_tag_fill_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 444 of 29387 compare points rest on 20000 random cycles

The 17 figures that ``--record`` wrote into ``runs/signoff.csv`` are run 10's to the last digit:
the file was unchanged after the run. Among them are setup +140.68 ps, hold +11.07 ps, 41,663
synthesized cells, 7,271.4 um2 of cells, 489.71 mm of wire, 100.36 mW, 6,902 bench cycles,
1,000 lookups per kcycle and a hit latency of 7 cycles.

The ECO report names the same four spares, at the same distances, and the same 13 rerouted nets
as run 10 (``spare_14_nor2_1`` 9.5 um, ``spare_11_nor2_1`` 15.0 um, ``spare_11_inv_1`` 7.4 um,
``spare_14_mux_0`` 19.8 um). It added, removed, resized and moved no cell. The point finder again
compared 9,345 register, macro and output inputs against the patched RTL's resynthesis, and none
differed. The slack table before and after the ECO is run 10's in every mode and corner.

The project checks on the ECO layout all passed: views read back (LEF, GDS, Liberty at SS and
FF, each mode's SDC at both corners); four-state reset check; scan shift (24 chains, 9,158 flops);
BIST (2,564 cycles, fail mask 0); spares (4 listed, 556 left as spares); Vt (SLVT 2.91%);
floorplan; pin order (420 pins, 16 macros, generated pin-order document unchanged); hold cells
(367); clock (insertion 263.9 ps SS and 178.9 ps FF, skew 70.5 and 50.3 ps); port slack in all
three modes; the routed equivalence proof against the patched RTL (EQUIVALENT, exit 0). The nine
self-tests that the target runs each failed on their bad input, as expected.

The one figure that differs from run 10 is in a note, not a result. Sign-off's rtl check left
444 of 29,387 compare points to random cycles, against 452 in run 10; the check passed both
times.

Release 1.1 on the same build
-----------------------------

``make signoff-1.1`` then ran at ``df92752`` on this build folder. Release 1.1's layout was
already there. The views were written and read back, and every project check passed on
release 1.1's layout: clock, floorplan, Vt, pin order, spares, scan shift, BIST, routed
equivalence, hold cells (367), port slack and the four-state check, each self-test failing on
its bad input. The sign-off command, which the target then ran with ``--record``, gave:

::

    SIGNOFF FAIL europa_tag (not signed off): 22 passed; failed: record; open: bench, coverage,
        mutants, gatesim, power, ir, goals
    FAIL  record       fail pending/*: nothing fails under the pending row europa_tag:record: remove the row

With ``--record`` the figures are written rather than compared, so the record check passes, and
a row that stands over nothing fails. The fault is in the target, not in the row: release 1.1's
recorded figures are run 09's, and a sign-off of release 1.1 with a bench that fails by design
should compare with them, not replace them. From ``6d92336`` the target runs the command without
``--record``. ``signoff run signoff/europa_tag.toml -j 12`` on the same build then gave:

::

    SIGNOFF OPEN europa_tag (not signed off): 22 passed; open: bench, coverage, mutants, gatesim,
        power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults
    OPEN  record       14 of 16 items passed
          fail measured: 3 recorded figures were not measured: bench_lookups_per_kcycle,
               bench_uncontended_hit_latency_cycles, power_mw [open: release 1.1 RTL: ...]
          fail bench_cycles: 8904, recorded as 6856 (within 137) [open: release 1.1 RTL: ...]

The exit status was 0. The eight open checks are exactly the rows of ``signoff/pending``. The
setup (+140.7 ps) and hold (+11.07 ps) slacks, cells, areas and wire length lie within 2% of run
09's recorded figures.
