place-top-1: first placements of the top
========================================

The top was placed on the abstract of the placed lane. The first three
placements each missed setup in the layout flow's view of the functional
constraints, where ``scan_en`` is left free.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ns), flow
     - Worst setup (ns), sign-off functional
     - Worst endpoint
   * - 1
     - -3.908
     -
     - recovery at ``u_control.u_port.lane_word[0][5][9]`` from ``test_mode``
   * - 2
     - -1.365
     - -0.016
     - ``u_lane3/scan_en``; ``u_lane3/rst_n`` in sign-off's view
   * - 3
     - +0.286
     - +0.286
     -

Run 1: ``test_mode`` had a functional input delay on ``clk``, and through the
reset pipeline's OR gates it reaches the clear pins of the register domain, so
the timer related two unrelated clocks (required 99.529 ns, arrival 103.437 ns).
``test_mode`` is 0 in functional mode and now held there by case analysis in
the flow as well.

Run 2: ``scan_en`` crossed the 5 mm corridor to lane 3 at 4.95 ns against the
3.59 ns that the lane's abstract asks at its pin. ``scan_en`` only changes
between shift and capture, so the flow's reading of the functional constraints
gives its paths four cycles (sign-off holds it at 0). The lanes' ``rst_n`` came
from reset registers the placer had left in the top column:

::

   u_lane3/rst_n (emi_lane)                2.62    2.64   -0.02 (VIOLATED)

The flow now places each lane's reset register, with its OR gate, in the
corridor below the lane's ``rst_n`` pin before global placement
(``flow/emi_scan/stations.tcl``), as the specification's reset pipeline
intends. Run 3 met setup in both views.

Hold is not repaired before the clock tree; the placed top reads -0.534 ns at
slow and -0.222 ns at fast with ideal clocks.
