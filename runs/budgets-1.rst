budgets-1: lane 0's port budgets at the top's own logic
=======================================================

In the clean build of release 1.2 every lane kept within its budgets, but lane
0 with far less room than the others. Its thinnest margin was the minimum
output delay of ``u_lane0/res_out_data[67]``, 0.016 ns at fast and 0.054 ns at
slow, where lanes 1 to 3 kept 0.496 ns or more (``build/checks/flat_timing.rpt``
of release-1.2). The first layouts of release 1.3 then broke lane 0's maximum
input delay at slow by 0.012 ns. Both come from the same cause: lane 0 is the
only lane whose ports meet the top's own logic.

Cause
-----

The check counts an output's margin from the lane's mean register arrival, the
hold uncertainty and the lane's minimum output delay (0.0 ns), against the
latest hold requirement at the pin. Lanes 1 to 3 send their results to the
next lane west, whose input buffer and hold cells add about 0.45 ns after the
pin. Lane 0 sends its results to the top's receivers over a 6 ps wire. The top
was not late: its receivers were clocked 0.025 ns after lane 0's registers at
fast, as the balance intends. The flow saw 0.30 ns of hold slack on those
paths through the lane's fast view, above its hold margin, so it added nothing.
Run flat-1 had a margin of 0.195 ns there only because the top's clock then
came 0.18 ns early, and the balance of run balance-1 took that away.

Lane 0's samples, configuration and result acknowledge come the other way,
from the top's stream and control logic. The flow timed them through the lane's
slow view, which asks only for the setup of the lane's first register after
its input buffer and hold cells, and left these paths 1.3 ns of apparent slack.
The lane's input budget bounds the arrival at the pin at 3.7 ns after its mean
register arrival. In release 1.2 ``smp_in[121]`` kept 0.144 ns of that. In the
first release 1.3 layout the same path, four levels of logic from
``u_control.u_stream.input_control[0][0]`` to the pin with a 0.6 ns slew on the
last net, arrived 0.109 ns later while lane 0's registers were clocked 0.047 ns
earlier, and the margin fell to -0.012 ns. Sign-off's slack and the flat setup
slack (+1.316 ns) passed. Only the budget check saw it.

Fix
---

Both bounds are now constraints that the top's flow reads and sign-off does
not, set after the clock balance, so that every repair from the clock tree on
works to them:

* ``flow/emi_scan/result_hold.tcl`` gives each of the 260 result pins of
  ``u_lane0`` a minimum delay that asks for 0.28 ns beyond hold at the pin that
  the lane's fast view puts earliest, plus that pin's lateness in the view
  (up to 0.254 ns). A uniform bound would pad most nets to mend the worst.
* ``flow/emi_scan/input_budget.tcl`` gives each of lane 0's 151 timed inputs
  from the top a maximum delay whose required time is the lane's mean register
  arrival plus 3.7 ns, less 0.3 ns for the difference between the flow's
  parasitics and sign-off's extraction (0.18 ns on ``smp_in[121]``). A maximum
  delay to a lane pin keeps the lane's clock latency and the view's setup in
  the required time, so these are read first with a bound of zero and taken out
  of each pin's bound.

Moving the top's clock earlier was tried in flat timing and rejected: taking
five of the eleven balance buffers out left output_min 0.240 ns, but lane 0's
input_min fell from 0.414 to 0.212 ns at fast, block hold failed by 0.007 ns
and skew reached 0.913 ns. A lane output budget of -0.4 ns would have failed
the lane's own outputs by up to 0.22 ns and re-hardened all four lanes.

Results
-------

Flat timing with sign-off's parasitics (``make check-flat_timing``):

.. list-table::
   :header-rows: 1

   * - Margin of ``u_lane0``
     - release-1.2
     - first 1.3 layout
     - with both bounds
   * - output_min, fast, ``func``
     - 0.016 ns
     - 0.517 ns
     - 0.507 ns
   * - output_min, slow, ``func``
     - 0.054 ns
     - 1.226 ns
     - 1.209 ns
   * - input_max, slow, ``func`` and ``shift``
     - 0.144 ns
     - -0.012 ns
     - 0.290 ns
   * - input_min, fast
     - 0.414 ns
     - 0.404 ns
     - 0.405 ns
   * - worst of lanes 1 to 3, output_min fast and input_max slow
     - 0.496 ns, 0.499 ns
     - 0.481 ns, 0.423 ns
     - 0.483 ns, 0.382 ns

The first 1.3 layout already had the result bound. The result paths carry 570
cells, two delay cells a net for the most part (513 ``dlygate4sd3_1``), against
188 in release 1.2, and the top's hold cells rose from 4.82% to 7.28% of its
cell area, 3.11% over the top and four lanes (limit 10%); with both bounds they
are 7.26% and 3.10% (release-1.3). Setup through those
paths is 3.34 ns at slow with the flow's parasitics. Lane 0's worst minimum
output delay in ``shift`` is ``scan_out[1]`` at 0.072 ns at fast, as in lane 1.

The bounds are derived from the lane's views and the flow's own estimate of
the lane's insertion, so they are computed again with every new lane. The
bound on the result pins was measured with the flow's parasitics at 0.48 ns
(0.542 ns of margin, 874 cells) and at 0.28 ns, and 0.28 ns was kept.
