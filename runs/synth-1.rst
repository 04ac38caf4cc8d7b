synth-1: first synthesis of both levels
=======================================

The first synthesis of the complete RTL measured the levels against the
estimates of the specification, section Levels and sizes. Both were built at
the slow corner with the functional constraints, registers kept by name,
clock gates inferred and the lane as a black box in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Cells alone (um2)
   * - ``emi_lane``, ``MAX_POINTS`` 256
     - 19,000
     - 43,375
     - 6,662
     - 981,043
     - 687,532
   * - ``emi_lane``, ``MAX_POINTS`` 128
     -
     - 42,453
     - 6,511
     - 915,829
     - 672,807
   * - ``emi_scan``, own logic
     - 13,000
     - 10,583
     - 3,020
     - 484,080
     - 220,697

The lane is flop-bound: 6,602 sg13g2_dfrbpq_1 alone take 323,424 um2, before
scan adds 14.5 um2 to each. The FFT's flop delay lines hold 2,016 bits, the
detector 1,025 and the result stations 865. At 15.8 um2 a cell the lane holds
twice the 0.342 mm2 of the estimate. ``MAX_POINTS`` 128 saves 2% of the cells
and 2% of the cell area (its 915,829 um2 hold three SRAMs, not four), too little to be worth the halved resolution, so it stays at
256.

With the lane at 0.981 mm2, the outline of 4,190 x 1,396 um would have run at
about 75% (4 x 0.981 + 0.484 = 4.41 mm2 over 4,190.40 x 1,394.82 um). The outline was therefore derived again from the measured areas, at 52%
over the whole core and 3:1 (``scripts/outline.py``): lanes of 2,310 sites by
437 rows (1,108.80 x 1,651.86 um), a top column of 547.20 um, a core of
5,042.88 x 1,682.10 um. The lane RTL grew while it was completed (45,106 and
then 46,840 cells), and the outline was derived once more, for the 1,024,744 um2
of the 45,106-cell lane and a top of 494,572 um2: lanes of 1,135.20 x 1,685.88 um, a column of 547.68 um and a core of
5,148.96 x 1,716.12 um. It is to be fixed from the areas at RTL freeze.

Not checked: power and routing of the larger outline.
