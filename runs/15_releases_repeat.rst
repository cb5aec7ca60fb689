Run 15: releases 1.2 and 1.3 after the clock stage's variant setting
====================================================================

The low-power variant (run 14) gave the clock stage a setting, ``MACRO_CLOCK_GATES``, that only
the variant passes. Releases 1.1 to 1.3 run the changed script without it, and their stages
from the clock tree on hash its text. This run shows that their layouts did not move.

It took commit ``d314225`` from a clean checkout, with an empty build folder, and ran:

1. ``make -j 6 signoff THREADS=8 SIGNOFF_JOBS=12``, release 1.2 at 900 MHz (release 1.1's layout
   from synthesis, then the fill-order ECO), in 51 minutes;
2. ``make -j 6 signoff-1g SIGNOFF_JOBS=12``, the 1.0 GHz grade, in 51 minutes, of which its
   flow from synthesis to GDS took 5.

Two earlier starts stopped. At ``9bbb1a3`` release 1.1's clock stage read the setting, which
the Makefile exports empty when it is unset, as a malformed boolean (fixed in ``11a25eb``). At
``11a25eb`` the grade's clock stage, tried first in the working build, looped over the 16 macro
pins with an empty list of gates and failed, and the clean run was stopped (fixed in ``d314225``). At ``d314225``
the grade's clock stage in the working build wrote the same DEF as run 13's (sha256
``05e93b7a...e2ef``) before this run began.

Results
-------

.. table:: Final DEFs (sha256) against run 13

   ====================================  ===================  ========
   Layout                                sha256               Run 13
   ====================================  ===================  ========
   release 1.1 (``build/flow``)          ``7030ff93...a0ca``  the same
   release 1.2 (``build/fill_order``)    ``4cee4236...31ff``  the same
   release 1.3 (``build/1g``)            ``ea5f6bd1...b6a6``  the same
   ====================================  ===================  ========

Release 1.1's DEF is therefore still run 09's, byte for byte.

::

    SIGNOFF PASS europa_tag_fill_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS europa_tag_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed

- Release 1.2: ``--record`` left ``runs/signoff.csv`` unchanged. The views were read back and
  every project check passed on the ECO layout, each self-test failing on its bad input:
  clock, floorplan, Vt, pin order, spares, scan shift, BIST (2,564 cycles), routed equivalence
  (EQUIVALENT, exit 0), hold cells (367), port slack, four-state check, worst paths.
- Release 1.3: the record check compared the grade's 17 figures of run 12, and all matched.
  The views were read back with the grade's clocks, and every project check passed on the
  grade's layout, each self-test failing on its bad input: clock, floorplan, Vt, pin order,
  spares, scan shift, BIST at 1.0 ns, routed equivalence (EQUIVALENT, exit 0), hold cells (381),
  port slack, four-state check at 1.0 ns, worst paths, path wires, and all 422 ports equal to
  release 1.2's final DEF.
- The rtl check of both left 444 of 29,387 compare points to 20,000 random cycles (453 in run
  13, with another random draw).
