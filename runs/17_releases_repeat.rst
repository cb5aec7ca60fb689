Run 17: releases 1.2 and 1.3 after the variant's new clock stage
================================================================

Release 1.5 changed the clock stage under the low-power variant's setting (run 16). Releases 1.1
to 1.3 run the changed script without the setting, and their stages from the clock tree on hash
its text, so they were built again. This run shows that their layouts did not move.

It took commit ``db258bf`` from a clean checkout, with an empty build folder, and ran:

1. ``make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12``, release 1.2 at 900 MHz (release 1.1's layout
   from synthesis, then the fill-order ECO), in 51 minutes;
2. ``make -j 6 signoff-1g SIGNOFF_JOBS=12``, the 1.0 GHz grade, in 56 minutes.

Results
-------

.. table:: Final DEFs (sha256) against runs 13 and 15

   ====================================  ===================  ================
   Layout                                sha256               Runs 13 and 15
   ====================================  ===================  ================
   release 1.1 (``build/flow``)          ``7030ff93...a0ca``              the same
   release 1.2 (``build/fill_order``)    ``4cee4236...31ff``              the same
   release 1.3 (``build/1g``)            ``ea5f6bd1...b6a6``              the same
   ====================================  ===================  ================

::

    SIGNOFF PASS europa_tag_fill_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS europa_tag_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed

Release 1.1's DEF is therefore still run 09's, byte for byte.

- Release 1.2: ``--record`` left ``runs/signoff.csv`` unchanged. The views were read back and
  every project check passed on the ECO layout, each self-test failing on its bad input:
  clock, floorplan, Vt, pin order, spares, scan shift, BIST (2,564 cycles), routed equivalence
  (EQUIVALENT, exit 0), hold cells (367: scan 157, port 63, macro input 66, flop to flop 81),
  port slack, four-state check, worst paths.
- Release 1.3: the record check compared the grade's 17 figures, and all matched. The views
  were read back with the grade's clocks, and every project check passed on the grade's layout,
  each self-test failing on its bad input: clock (259.9 / 174.8 ps insertion, 69.4 / 51.0 ps
  skew at SS / FF), floorplan, Vt, pin order, spares, scan shift, BIST at 1.0 ns, routed
  equivalence (EQUIVALENT, exit 0), hold cells (381), port slack, four-state check at 1.0 ns,
  worst paths, path wires, and all 422 ports equal to release 1.2's final DEF.
- The rtl check left 452 (release 1.2) and 453 (release 1.3) of 29,387 compare points to 20,000
  random cycles, as in the earlier runs.

