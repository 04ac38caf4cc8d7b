fill-2: fill in the timing, and Activ fill at the top
=====================================================

Both parts ran on the layouts of release-1.0 (commit 5186d70), with sign-off's
databases and parasitics of that run.

Fill in the timing
------------------

Sign-off extracts afresh from the DEF, and the fill is drawn into the GDS alone.
Two ways to show it to sign-off's extraction were tried on the lane first. Fill
as the DEF's FILLS section left the extracted parasitics byte for byte the same:
the extractor does not read fill. The same rectangles as special wires of
``VSS`` are extracted as grounded neighbours, but would leave ``VSS`` in
hundreds of thousands of pieces, which sign-off's grid check fails. The
signed-off database therefore carries no fill, and ``make fill-timing``
extracts each level again from sign-off's database with the fill of the level's
own top cell added as grounded ``VSS`` wires (344,470 rectangles in the lane,
266,350 in the top). Without fill this extraction gives sign-off's three SPEF
files but for the date line (the corners differ only in the capacitance unit,
1.12, 0.88 and 1), and each level alone, timed from sign-off's database, gives
sign-off's slack at every endpoint within 0.05 ps.

Grounded fill overstates the load for setup, since floating fill reaches a wire
only in series with its other neighbours. For hold the bound stays sign-off's
extraction without fill.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), func
     - setup slow
     - setup with fill
     - hold fast
     - hold with fill
   * - lane alone
     - +0.149
     - -0.004 (1 endpoint)
     - +0.138
     - +0.128
   * - top alone
     - +0.960
     - +0.949
     - +0.159
     - +0.155
   * - flat
     - +0.148
     - -0.005 (4 endpoints)
     - +0.138
     - +0.063

Fill added about 11% to every net's capacitance, fairly even over Metal2 to
Metal5, 16 to 18% to the clock nets and 33 to 64% to the top's trunks on
Metal5; in the flat run each lane's mean clock arrival moved 0.36 ns later at
slow and 0.15 ns at fast. The path that failed, ``u_front.u_fft.u_stage2``'s
``odd`` to ``held[10]`` in every lane, lost 0.153 ns, 0.140 ns of it in 22
stages of logic, the most behind weak cells that drive long Metal4 and Metal5
nets (an ``o21ai_1`` with 89 fF and 1.34 ns of slew, an ``a22oi_1`` with
80 fF). Splitting the fill by layer gave the losses: Metal1 7 ps, Metal2 and
Metal3 36 ps, TopMetal1 46 ps, Metal4 and Metal5 58 ps. Keeping Metal2 and
Metal3 fill 1 um from the wires instead of 0.6 um would win back 22 ps and
leave those layers under 35%.

The cause is the load itself on paths with little margin, so the lane's ECO
stage now repairs on the routed wires with sign-off's extraction and 15% more
capacitance at slow, above the 11% measured, and holds hold at the fast corner
without fill. On the lane of spares-1 it sized five cells, and the same
extraction with the allowance went from -0.298 to +0.090 ns. The figures with
fill on the released layout stand in release-1.1.

Activ fill at the top
---------------------

The kit's whole deck on the top left one marker, AFil.g, at 34.76% global Activ
against 35%: the channels and the margin outside the core hold no cells, and no
Activ fill was drawn. ``scripts/metal_fill.py --feol``, used by the top alone,
now draws the kit's 3.4 um Activ fill squares on a 5 um pitch and a
3.4 x 0.7 um GatPoly fill strip in the gap above each, never crossing, since the
kit's LVS would extract a crossing as a transistor. Fill keeps 1.5 um (Activ)
and 1.1 um (GatPoly) from the outline and from the box of every cell, memory
and lane, and the kit's spaces from every other drawn shape (AFil.c, c1, d, e,
i; GFil.d, e, f). The corridor holds filler cells and takes none.

.. list-table::
   :header-rows: 1

   * - Top, global density
     - Before
     - After
   * - Activ (AFil.g, at least 35%)
     - 34.76%
     - 36.41%
   * - GatPoly (GFil.g, at least 15%)
     - 21.45%
     - 21.87%

157,702 um2 of Activ fill (13,642 squares, 1.65% of the die) and 39,370 um2 of
GatPoly fill were drawn, most in the supply ring's margin and in the channels.
The whole deck on the top then passed with no marker (2,028 s), and the top's
LVS passed on the filled GDS (658 s). Metal and timing are unchanged.
