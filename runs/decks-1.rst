decks-1: the kit's whole DRC deck on the lane
============================================

The lane's final GDS of signoff-lane-5 (commit 536a7e3, lane layout unchanged
since) was run through the kit's main, extra and density rules with sign-off's
drc check alone, from ``signoff/emi_lane.decks.toml`` (the locked limits, with
``extra_rules`` and ``density`` on):

::

   signoff run signoff/emi_lane.decks.toml --only drc -j 4 --out build/decks/emi_lane

The run took 31 minutes. The main and extra rules found nothing: the extra
rules, which a release of over 10,000 cells leaves out, are clean in the lane.
Every marker is a density rule, because the GDS holds no metal fill:

::

   FAIL  drc          3 of 14 items passed, 1840 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
                ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 36.92%
     - 35% to 55%, passes
   * - GatPoly
     - 22.40%
     - at least 15%, passes
   * - Metal1
     - 30.29%
     - at least 35% (M1.j)
   * - Metal2 to Metal5
     - 13.14%, 15.37%, 14.75%, 13.03%
     - at least 35% (Mn.j), and 25% in every 800 x 800 um window (MnFil.h, 8
       windows on each layer)
   * - TopMetal1, TopMetal2
     - 8.78%, 0.00%
     - at least 25% (TM1.c, TM2.c)

The top of route-top-5 (commit 5aef8eb) went through the same rules from
``signoff/emi_scan.decks.toml``, with the lane as a black box whose own run
passed, in 53 minutes. Its main and extra rules are clean too, and again every
marker is a density rule: the global densities of Activ (34.76% against 35%,
from the channels and the corridor, which hold no cells), Metal1 to Metal5 and
TopMetal1, and the 800 um window rule on Metal2 to Metal5 (51 or 52 windows on
each layer). TopMetal2 reaches 26.53% with the top's straps.

::

   FAIL  drc          3 of 14 items passed, 3201 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M2Fil.h: 52 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
                ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Top
   * - Activ
     - 36.92%
     - 34.76%
   * - GatPoly
     - 22.40%
     - 21.46%
   * - Metal1
     - 30.29%
     - 28.41%
   * - Metal2
     - 13.14%
     - 12.78%
   * - Metal3
     - 15.37%
     - 14.82%
   * - Metal4
     - 14.75%
     - 14.77%
   * - Metal5
     - 13.03%
     - 11.81%
   * - TopMetal1
     - 8.78%
     - 9.87%
   * - TopMetal2
     - 0.00%
     - 26.53%

Fill is the fix for every marker.
