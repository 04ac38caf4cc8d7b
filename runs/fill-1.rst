fill-1: metal fill on both levels
=================================

The kit's density rules, run on the lane's final GDS in decks-1, found every
metal below its minimum. Metal1 to Metal5 were under 35% (Mn.j), TopMetal1 and
TopMetal2 under 25% (TMn.c), and eight 800 x 800 um windows on each of Metal2
to Metal5 were under 25% (MnFil.h). Neither level's GDS held any metal fill.
The top, which is 83% lanes by area, was short on the same layers.

Fill
----

``scripts/metal_fill.py`` draws the fill into the top cell of each level's GDS,
on the kit's filler datatype 22, after the flow has streamed it. Make writes
``6_final.gds`` from the flow's ``6_1_merged.gds``, which is kept beside it
unfilled, and the top merges the filled lane. The file is written without time
stamps, so the same layout always gives the same file and the digest that the
top's sign-off compares with the lane's run.

On each layer the free area is the outline less every drawn shape and pin,
both grown by the layer's space. It is cut on a fixed grid, and pieces
narrower than the minimum width are dropped, as are the few that a dropped
neck leaves closer than the grid gap. Fill stays off the memories on Metal1 to
Metal5 (their own metal ends at Metal4), and the top puts none over a lane on
any layer.

.. list-table::
   :header-rows: 1

   * - Layers
     - Space to drawn metal
     - Grid pitch and gap
     - Pieces
     - Kit's rules
   * - Metal1, Metal4, Metal5
     - 1.0 um
     - 5.0 and 0.5 um
     - 1.0 to 4.5 um
     - space 0.42 um to metal and to fill, width 1 to 5 um
   * - Metal2, Metal3
     - 0.6 um
     - 5.0 and 0.5 um
     - 1.0 to 4.5 um
     - as above
   * - TopMetal1, TopMetal2
     - 4.0 um
     - 12.0 and 3.5 um
     - 5.0 to 8.5 um
     - space 3 um to metal and to fill, width 5 to 10 um

A space of 1 um keeps the coupling from fill into the wires small. Metal2 and
Metal3 cannot reach 35% at that space, because only 21.6% of the lane's area
on Metal2 (20.0% on Metal3) has room for a 1 um square 1 um from every drawn
shape. Even solid fill there would leave Metal2 at 34.8% and Metal3 at 35.4%.
At 0.6 um, nearly three times the wires' own minimum space of 0.21 um, they
reach 38.05% and 37.23%.

The lane holds no TopMetal2 fill. The top's TopMetal2 supply straps (5 um,
VDD and VSS every 18.9 um) cross every lane, and lane fill there would overlap
them. Without it the lane alone fails TM2.c, while the chip's TopMetal2 is
27.62%. Each level also keeps its fill one space inside its own outline, and
the top keeps its fill one space outside the lanes. The top's checks take the
lane as a black box and never compare the lane's fill with the top's own
shapes, so the two levels' fill stays two spaces apart. The top's own shapes
over the lanes were compared once with the lane's metal: on Metal3 and
TopMetal1 they lie on the lane's pins and straps, on Metal2 they stop at the
lane's south edge, and TopMetal2 holds only the straps.

Results
-------

The lane was run through the kit's main, extra and density rules from
``signoff/emi_lane.decks.toml``, and the top from ``signoff/emi_scan.decks.toml``
with the lane as a black box:

::

   signoff run signoff/emi_lane.decks.toml --only drc -j 3 --out build/decks/emi_lane
   FAIL  drc          3 of 4 items passed, 2470 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

   signoff run signoff/emi_scan.decks.toml --only drc -j 3 --out build/decks/emi_scan
   FAIL  drc          3 of 4 items passed, 1792 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'

The lane's figures before are those of decks-1, on the same lane layout. The
top's are from the kit's density deck alone, run on the top's GDS of
route-top-4 without fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - Activ
     - 36.92%
     - 36.92%
     - 34.77%
     - 34.77%
   * - GatPoly
     - 22.40%
     - 22.40%
     - 21.45%
     - 21.45%
   * - Metal1
     - 30.29%
     - 36.93%
     - 28.42%
     - 38.63%
   * - Metal2
     - 13.14%
     - 38.05%
     - 12.83%
     - 40.68%
   * - Metal3
     - 15.37%
     - 37.23%
     - 14.84%
     - 39.78%
   * - Metal4
     - 14.75%
     - 36.70%
     - 14.82%
     - 38.78%
   * - Metal5
     - 13.03%
     - 36.39%
     - 11.84%
     - 38.58%
   * - TopMetal1
     - 8.78%
     - 39.81%
     - 9.87%
     - 39.11%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 26.53%
     - 27.62%

.. list-table::
   :header-rows: 1

   * - Markers
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - Mn.j (Metal1 to Metal5)
     - 5
     - 0
     - 5
     - 0
   * - TM1.c
     - 1
     - 0
     - 1
     - 0
   * - TM2.c
     - 1
     - 1
     - 0
     - 0
   * - MnFil.h (Metal2 to Metal5)
     - 8, 8, 8, 8
     - 0
     - 52, 52, 51, 52
     - 0
   * - AFil.g
     - 0
     - 0
     - 1
     - 1
   * - main and extra rules
     - 0
     - 0
     - not run
     - 0

No fill rule (MnFil.a1, a2, b, c, d and TMnFil.a, a1, b, c, d) and no maximum
(Mn.k, MnFil.k, TMn.d) is broken on either level. The top's raw reports also
hold 76 markers of drawn metal where the lanes' metal is clipped at their
edges (M2.a, M2.b, M2.d, M3.d), which sign-off counts inside the black boxes.

The lane's whole sign-off run on its filled GDS passed, with the figures of
signoff-lane-5, and the top's drc and lvs passed on the filled top, the filled
lane taken from that run:

::

   signoff run signoff/emi_lane.toml -j 4 --out build/signoff/emi_lane
   PASS  drc          3 of 3 items passed, 1166 s
   PASS  lvs          11 of 11 items passed, 1293 s
   SIGNOFF PASS emi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   signoff run signoff/emi_scan.toml --only drc,lvs -j 3 --out build/signoff/emi_scan_fill
   PASS  lvs          12 of 12 items passed, 802 s
   PASS  drc          3 of 3 items passed, 921 s

Open and not checked
--------------------

TM2.c stays in the lane alone (one marker, the whole die, 0.00%), since
TopMetal2 is the top's. AFil.g stays in the top (one marker, the whole die,
34.77% against 35%), because the channels between the lanes and the south
corridor hold no cells and Activ is not filled.

Timing does not see the fill. Sign-off's parasitics check extracts from the
routed database (``extract_parasitics`` on ``layout/final.odb`` with
``IHP_rcx_patterns.rules``, whose capacitance is taken times 1.12 and 0.88 for
the maximum and minimum corners), and the fill is drawn in the GDS alone. In the lane, 12% to 19% of
the routed wires' edge length on Metal2 to Metal5 runs beside fill at the fill
space, and 27% on Metal1. The lane's setup slack of +0.149 ns at the slow corner
and the top's are therefore without the fill's capacitance, which was not
estimated.

The top in the tables above is that of the frozen layout (route-top-4). The
whole sign-off of both levels with fill, on the released top (route-top-6),
is run release-1.0, and the kit's whole deck on that top is given in the
section below.

The released top
----------------

The kit's whole deck ran again on the top of route-top-6 (commit 0de2645),
whose filled GDS is byte for byte that of release-1.0, with the filled lane
taken from the lane's passing run on the same lane GDS:

::

   signoff run signoff/emi_scan.decks.toml --only drc -j 4 --out build/decks/emi_scan
   FAIL  drc          3 of 4 items passed, 1827 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'

Metal1 to Metal5 reach 38.59% to 40.74%, TopMetal1 39.11% and TopMetal2
27.62%, and the main and extra rules are clean. Activ is at 34.76%, so AFil.g
is the one marker left on the top.
