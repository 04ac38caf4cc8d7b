spares-1: spare cells and revision ties in both levels
======================================================

Both levels were built again from synthesis with a pool of spare cells and,
in the top, the tie cells of ``ID``'s revision field. The lane was built first
and judged by a whole sign-off run, then the top on the lane's new views.

Spare pool
----------

``flow/spare_cells.tcl`` runs after the first global placement, ahead of the
port buffers. It counts the placed standard cells, lays a grid over the bins of
25 um that hold four cells or more (the whole core in the lane, the 549.6 um
column in the top), shrinks the grid's pitch until it has a site for every
cluster, and takes the clusters' sites evenly from its rows. Each cluster of 20
gates and two flip-flops is set down in rows of about 30 um from its site, and
the legaliser moves the cells into free sites (largest move 25 um in a trial on
the lane of release-1.0). The gates' inputs go to the cluster's own tie cells,
eight pins a tie at most, and the gates, ties and tie nets are marked
``dont_touch``. The flip-flops take ``clk`` and were left to the tree builder.
The release build of release-1.1 placed the top again from its start on the
lane's final views, and counted 15,049 cells there at a pitch of 146 um, for
the same 28 clusters.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Share
     - Clusters
     - Grid pitch
     - Spare cells
     - Tie cells
   * - ``emi_lane``
     - 58,386
     - 2%
     - 54
     - 160 um
     - 1,188
     - 432
   * - ``emi_scan``
     - 15,127
     - 4%
     - 28
     - 145 um
     - 616
     - 224

The first build used clusters of 18 gates and 2% at both levels. A wide
compare, such as a counter that stops at all ones, needs four-input gates and
ORs in numbers that one NAND4 and one OR2 a cluster would not give near the
top's counters, so the cluster took a second of each and the top's share went
to 4%. That first build also left the flip-flops' clock pins open: their pin
is of type CLOCK, which the tie loop skipped, and sign-off's structure and
constrained checks found 108 clock pins without a clock in the lane. The loop
now takes clock pins too.

Revision ties
-------------

``flow/revision_ties.tcl`` runs before the floorplan's tie repair, marks the 16
tie cells of ``u_control.u_port.u_revision`` and their nets ``dont_touch``, and
stops the flow if it does not find exactly 16. The scan swap's removal of tie
cells that drive nothing now passes over cells marked ``dont_touch``; it had
removed the unused tie of each pair (ODB-0362 in the first top build). The
synthesized netlist keeps both ties of every bit, and the used one drives the
read multiplexer of ``ID``.

Results
-------

The equivalence of the lane's netlist after global placement with the RTL,
spare cells included: EQUIVALENT. The lane's sign-off on this layout (before
the fill allowance of fill-2 was added to its ECO stage) passed every check:
setup +0.293 ns, hold +0.140 ns, 65.6 mW, 59,277 placed cells. The pictures in
``doc/images`` mark each cluster, and ``doc/spare_cells.rst`` lists them
(``make spare-table``).
