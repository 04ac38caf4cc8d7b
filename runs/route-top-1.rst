route-top-1: clock trunk and the first routed top
=================================================

The top was placed on the views of the finished lane and taken through its
clock tree, routing, fill cells and GDS with the lane's GDS merged.

Trunk
-----

The trunk is built by ``flow/emi_scan/clock_trunk.tcl`` as a balanced binary
tree along the corridor: from the corner to the middle of the four lane taps,
from there to the middle of each pair, and from there to a tap buffer right
below each lane's ``clk`` pin. Every lane sees five ``sg13g2_buf_8`` and about
4.1 mm of wire. The trunk nets carry a rule of double width and double spacing
on Metal4 and Metal5 and are kept from later repairs.

The tree builder, run while the lanes are off the clock net, makes the top's
own tree from the port, with its gated clocks balanced as in the lane. That
tree then hangs from the trunk's root through ``sg13g2_buf_2`` buffers, added
until the mean arrival of the top's registers meets the lanes' mean register
arrival: the arrival at the lane pins plus the middle of the lane view's clock
tree paths (1.31 ns at slow).

Three builds on the way did not serve:

- ``clock_tree_synthesis -clk_nets`` on the top's branch left the nets behind
  its 149 clock gates unbuffered, with edges of 0.77 ns at the registers.
- With those nets named too, each gated net got a tree of its own, and the
  registers behind gates came 0.55 ns after the others.
- Repeaters every 600 um put 1.48 ns on the trunk, over its 1.4 ns budget;
  every 1,200 um it is 1.30 ns on placement estimates and 1.15 ns routed, since
  the wide wires add little delay.

The first global route found no access to the lanes' south pins: the lane's
abstract blocked every layer over the extent of all its shapes, and its supply
rails reach 0.22 um past the south edge. The signal layers' obstructions are
now cut back to the outline (``scripts/clip_obstructions.py``).

Results
-------

Figures from the flow's own extraction of the last build of the routed top (the
lane with its input diodes, a 3 um halo at the top's memories and the lane's
obstructions opened at its pins alone), at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lane clk pins
     - 1.139 to 1.178 ns
   * - top registers
     - 2.336 to 2.466 ns, mean 2.394 ns
   * - lanes' registers (pins plus 1.32 ns)
     - mean 2.479 ns
   * - top memories
     - 2.308 to 2.322 ns
   * - setup, functional constraints
     - +0.873 ns
   * - hold at fast
     - +0.167 ns
   * - global route
     - 250 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route
     - no violation, 1.57 m of wire
   * - design area with the lanes
     - 8,260,723 um2, 93% of the core

Wall times on four threads: clock tree 15 s, global route 11 s, detailed route
with its repairs 18 s, final report 4 s, GDS 16 s.

The balance was set on placement estimates, where the top's registers came
within 40 ps of the lanes'; on the routed wires they arrive 0.09 ns before
them. A repair of the routed clock tree, as the lane has, moved the top's
registers to 0.22 ns after the lanes, since it cannot see the lanes' own
insertion, and is left out at the top.

Sign-off
--------

The first whole run stopped early on two faults, and was ended:

::

   ERROR rtl          0 of 1 items passed, 6 s
         error run: yosys exited with 1: .../layout/final.v:44492: ERROR: Cannot add cell `\clk_top' because a signal with the same name was already created
   FAIL  antenna      0 of 1 items passed, 57 s
         fail nets: 1 nets break an antenna rule: net832 on Metal4 at u_lane2/smp_in[116] (ratio 216.02, at most 200.00)

The trunk script had named the branch's buffer and its net alike; the net now
keeps its own name. The antenna fault lay in the lane and is mended there (see
route-lane-1). The router's own check had passed that net, because it leaves out the
wire that a block's abstract states behind its pin.

The second whole run, on the lane with its input diodes, passed antenna,
placement, grid, crossings, equivalence, the testbench, coverage, mutants, gate
simulation, electrical, slack (45 items), clocks, constraints, exceptions, power,
IR drop, routing and the RTL comparison, and failed or could not finish these:

::

   FAIL  structure    5 of 6 items passed, 14 s
         fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], reg_wdata[17], reg_wdata[18], reg_wdata[19], reg_wdata[20] and 11 more
   ERROR lvs          12 of 13 items passed, 583 s
         error inside/emi_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The well rules of DRC marked 461 places of ``NW.b1`` (1.8 um of p-well between
n-wells of different nets) along the edges of the turned memories, where the
2 um halo left 1.765 um. The run was ended after 30 minutes in the back-end
rules, so that the lane could be signed off on its new GDS, which the top's LVS
needs.

No writable register has a field above bit 15, so the upper half of
``reg_wdata`` is listed as unread with that reason. The halo around the top's
memories is now 3 um; the top was built again with it and has not had a DRC run
since.

Last partial run
----------------

The first LVS with the lane signed off found one top wire on the lane's Metal5
via pads, which reach 0.3 um past the lane's south edge under each TopMetal1
strap: cutting the obstructions back to the outline had hidden them. The
obstructions past the outline now stay, opened only within 1 um of the pins on
that edge. The rebuilt top then gave, with ``--only
structure,antenna,lvs,levels,slack,clocks,routing``:

::

   PASS  lvs          12 of 12 items passed, 344 s
         note: black boxes, not checked inside: emi_lane (passed in .../signoff/emi_lane/report.json)
   FAIL  levels       0 of 1 items passed, 0 s
         fail emi_lane: build/signoff/emi_lane/report.json says FAIL
   figures: wire_length_um=1.5736e+06 period_ns=7.5 setup_slack_ns=0.899 hold_slack_ns=0.1546

Structure, antenna, slack (45 items), clocks and routing passed. Not run on this
layout: DRC, power, IR drop, the testbench and the logic checks; the earlier
whole run had passed all of these but DRC on the layout before the halo.
