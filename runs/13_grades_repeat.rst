Run 13: both grades from a clean checkout
=========================================

This run took commit ``980eb36`` from a clean checkout, with an empty build folder, and signed
off both grades on one build, one after the other:

1. ``make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12``, release 1.2 at 900 MHz, in 56 minutes;
2. ``make -j 6 signoff-1g SIGNOFF_JOBS=12``, the 1.0 GHz grade. This built the grade from the
   empty folder, signed it off and read its views back. Three of its parts then failed through
   faults in the make files, not in the layout (below). It was stopped.
3. The checkout was fast-forwarded to ``120826f``, which fixes those faults.
   ``make THREADS=8 fill-order-final`` restored release 1.1's layout in the same folder. It was
   stopped during the ECO's slack sessions, which step 4 finished.
4. ``make -j 6 signoff-1g SIGNOFF_JOBS=12`` at ``120826f`` in the same folder, in 42 minutes. No
   stage of the grade was redone, since its inputs had not changed. The target ran the whole
   sign-off again and read the six SDC views back against it. It also ran the views' four
   self-tests, every project check and the port compare. The other views and their read-backs
   were up to date from step 2.

Since run 11 the constraint scripts read their periods, port delays and asynchronous bound from
variables, and the stages' stamps hash the scripts that the constraints source. This run shows
that neither change moved release 1.1 or 1.2.

Release 1.2
-----------

::

    SIGNOFF PASS europa_tag_fill_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Release 1.1's final DEF has sha256 ``7030ff93854f30c5ee355e244f2a2aeab5629b75486430798a7224520688a0ca``
  and the ECO's final DEF ``4cee423621e9611024f36aa5795780ef97f49836f9fc3730568482f9296331ff``.
  Both equal run 11's. Release 1.1's is therefore still run 09's byte for byte (run 10).
- ``--record`` left ``runs/signoff.csv`` unchanged: setup +140.68 ps, hold +11.07 ps, 41,663
  synthesized cells, 100.36 mW.
- The views were read back and every project check passed on the ECO layout, each self-test
  failing on its bad input: clock (263.9 / 178.9 ps insertion, 70.5 / 50.3 ps skew), floorplan,
  Vt, pin order, spares (4 listed), scan shift, BIST (2,564 cycles), routed equivalence
  (EQUIVALENT, exit 0), hold cells (367), port slack, four-state check, worst paths.

The 1.0 GHz grade
-----------------

::

    SIGNOFF PASS europa_tag_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed

- Step 2 built the grade from the empty folder. Its synthesized netlist and final DEF are byte
  for byte run 12's; the final DEF has sha256
  ``ea5f6bd1ca344ff5db9b0b3ef3eb5a4c9a8097fee2f9e9f1cdb9d1fea332b6a6``.
- The sign-off command gave SIGNOFF PASS with 29 passed in step 2 and again in step 4. The record
  check compared the 17 figures that run 12 wrote, and all matched.
- The views were read back in step 2: LEF, Liberty at SS and FF, each mode's SDC at SS and FF with
  the grade's clocks, and GDS. Each read-back also failed on its damaged view.

Faults found in step 2, and their fixes:

- The spare-cell check failed with ``rm: cannot remove 'build/1g/stamps/synth.new'``. Under
  ``make -j 6`` the checks' sub-makes checked the grade's synthesis stamp at the same moment, and
  one removed the other's temporary file. Since ``0730e2d`` each writes a file of its own and
  renames it.
- The path-wires self-test ran before its sessions and failed on the missing file. Since
  ``0730e2d`` the sessions are files that the self-test waits for.
- The port compare needed release 1.2's final layout and called ``make fill-order-final`` at the
  default 4 threads. The stamps then saw another thread count and began to redo release 1.1's
  stages from the floorplan. Since ``120826f`` it builds that layout at the 8 threads of the
  release sign-offs. Step 3 rebuilt release 1.1 at 8 threads, and its final DEF again had sha256
  ``7030ff93...a0ca``.

Results of step 4:

::

    SIGNOFF PASS europa_tag_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    readback PASS: each mode's SDC at SS and FF (setup 55.296 ps at SS, hold 11.072 ps at FF in func)
    CLOCK CHECK PASS (259.9 / 174.8 ps insertion, 69.4 / 51.0 ps skew at SS / FF)
    FLOORPLAN CHECK PASS    VT CHECK PASS (SLVT 2.90%)    SPARES CHECK PASS
    PIN ORDER CHECK PASS: 420 pins and 16 macros as committed
    SCAN SHIFT PASS: 24 chains, 9158 scan flops    BIST GATE PASS: 2564 core cycles, fail mask 0
    equivalence verdict: EQUIVALENT (exit 0), the routed netlist against the grade's RTL
    hold cells: 381    PORT SLACK PASS: 19 port groups in 3 modes    XCHECK PASS
    WORST PATHS: 6 excerpts of 5 paths    PATH WIRES PASS
    PASS pin positions: 422 ports (420 signal ports on M4, M5), every layer, shape, location and
                        orientation as in build/fill_order/final/europa_tag.def

Every self-test failed on its bad input: the four views, the spare cells, the port slack (three),
the path wires (two) and the pin positions. The target printed no failed part. After the run
the three final DEFs had the hashes given above: release 1.1 ``7030ff93...a0ca``, release 1.2
``4cee4236...31ff`` and the grade ``ea5f6bd1...b6a6``.

Every figure of the 1.0 GHz column of the README and of run 12's record is this run's as well,
since the layout and sign-off output are the same. Step 4 is the run that the README cites.
