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

Fill is the fix for every marker. The top was not run in this record.
