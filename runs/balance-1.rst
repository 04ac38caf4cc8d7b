balance-1: the top's branch balanced against the routed lane's insertion
========================================================================

The top was built again from the clock step on, over the placement of
signoff-top-4, with the balance of its own branch aimed at the lanes' register
arrival as sign-off extracts it. The lane was not rebuilt: its database, views
and sign-off parasitics are those of signoff-lane-5. The top was judged by
sign-off's slack, clocks, parasitics, electrical, routing and antenna checks and
by the own checks on clock domain and flat timing.

Cause
-----

In signoff-top-4 the top's registers arrived 0.183 ns before the lanes' mean at
slow. Most of it came from the lane insertion that the balance aimed at, 1.290 ns,
the middle of the lane view's shortest and longest clock tree paths at zero
slew. The view is written from the flow's parasitics, whose vias carry the
platform RC script's 2 ohm instead of the kit's 20 ohm, and at nominal
capacitance. Read on the routed lane, step by step:

.. list-table::
   :header-rows: 1

   * - Lane insertion, slow
     - ns
   * - view, middle of shortest and longest path, zero slew
     - 1.290
   * - mean over the registers, flow's parasitics
     - 1.302
   * - with the kit's via resistance (sign-off's typical parasitics)
     - 1.356
   * - with 12% more capacitance (sign-off's slow parasitics)
     - 1.392
   * - at the 0.066 ns slew of the lane pins
     - 1.430
   * - flat check, lane mean less its pin arrival
     - 1.437

The rest came from the placement estimate of the clock step, which put the lane
pins at 1.204 ns and the top's registers at 2.515 ns, where sign-off extracted
1.22 and 2.473 ns. A balance buffer (``sg13g2_buf_2``) adds about 0.1 ns at slow,
so the step also stops up to half a buffer from its aim.

Fix
---

``scripts/lane_insertion.tcl`` extracts the lane's final database with the kit's
via resistances, writes the parasitics with a capacitance unit of 1.12 pF, and
tabulates the lane's mean register arrival against the slew at its ``clk`` port,
from 0 to 0.3 ns. The clock step interpolates the table at the estimated slew of
each lane pin. The ECO stage extracts the router's result in the same way and
places buffers in front of ``clk_top``, each sized to the cell that brings the
top's mean closest to the lanes'. From the logs:

::

   FIGURE lane_insertion_at_slew 0.075 1.4475
   FIGURE lane_insertion_buf_8 1.4669
   [INFO FLW-0943] clock balance: lanes' registers at 2.644 ns (lane pins at 0.064 ns slew),
     the top's at 2.608 ns after 8 buffers
   [INFO FLW-0965] clock balance on extracted wires: lanes' registers at 2.717 ns (lane pins
     at 0.066 ns slew), the top's at 2.618 ns, 2.711 ns after 1 buffers (sg13g2_buf_8)

The clock step added one balance buffer more than before. The ECO added one
``sg13g2_buf_8`` beside ``clk_top`` and routed it with the ``rst_n`` buffer (2
cells, 4 nets, no router violation, no antenna fault).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-4, flat-1
     - balance-1
   * - top registers' mean against the lanes', slow
     - 2.473 against 2.642 to 2.671 ns
     - 2.661 against 2.626 to 2.651 ns
   * - top less the lanes' mean, slow
     - -0.183 ns
     - +0.021 ns
   * - top less the lanes' mean, fast
     - -0.120 ns
     - -0.030 ns
   * - skew, slow, derated
     - 0.600 ns
     - 0.465 ns
   * - skew, slow, without derates
     - 0.340 ns
     - 0.200 ns
   * - skew, fast, derated
     - 0.325 ns
     - 0.235 ns
   * - skew, fast, without derates
     - 0.211 ns
     - 0.118 ns
   * - insertion, derated, slow and fast
     - 2.909 and 1.310 ns
     - 2.888 and 1.293 ns
   * - lane ``clk`` pins, slow, without derates
     - 1.205 to 1.235 ns
     - 1.189 to 1.215 ns
   * - flat setup, slow
     - +0.148 ns
     - +0.148 ns
   * - flat hold, slow and fast
     - +0.317 and +0.049 ns
     - +0.371 and +0.131 ns
   * - top setup, slow (sign-off)
     - +1.035 ns
     - +0.985 ns
   * - top hold (sign-off)
     - +0.157 ns
     - +0.133 ns
   * - lane setup and hold (signoff-lane-5, not rebuilt)
     - +0.149 and +0.138 ns
     - +0.149 and +0.138 ns
   * - worst lane input budget, maximum, slow
     - 0.598 ns
     - 0.082 ns
   * - worst lane output budget, minimum, fast
     - 0.195 ns
     - 0.115 ns
   * - top cells, cell area
     - 17,360, 345,175 um2
     - 17,142, 343,651 um2

Every own check that ran passed, as did sign-off's six groups. The lane budgets
move as the later top clock makes them: paths from the top into the lanes lose
setup margin and paths from the lanes into the top lose hold margin. The
thinnest, 0.082 ns at ``u_lane0/smp_in[121]``, also lost the repair's larger
``sg13g2_a21oi_2`` on the stream control path, which the top's own timing
passes with 1.4 ns of slack through the lane view. Global route ended with 53
gcell edges over the adjusted capacity (31 before), all with free tracks, and
the hold buffers take 4.67% of the top's cell area.

The top now arrives 0.021 ns after the lanes. The router's extraction, which
both steps use, reads the lanes 0.077 ns later than sign-off and the top 0.053 ns
later. The trunk's double-width nets come out with about 20% more capacitance
and 30% less resistance than in sign-off's extraction, and the lane's insertion
with its ``clk`` driven by ``sg13g2_buf_8`` reads 1.467 ns against sign-off's
1.453 ns. The ECO also times its buffer before the new nets are routed, which
the extraction after routing puts 0.003 ns later.

Not run: the rest of sign-off on the top (DRC, LVS, power, IR drop, mutants and
the record among them) and the own checks on the bus table, scan flush, netlist
alignment, reset states and summed IR drop. The fast corner is not balanced on
its own. The lane's views still carry the flow's parasitics.
