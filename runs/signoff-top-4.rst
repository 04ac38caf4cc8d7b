signoff-top-4: the top signed off on the frozen outline
========================================================

The top of commit 536a7e3 (frozen outline, channels without rows, the trunk's
branches on their own corridor row, the ``rst_n`` ECO) was judged by a whole
sign-off run on the lane's run signoff-lane-5, which had passed on the same
lane GDS. Short excerpt of the report:

::

   PASS  antenna      1 of 1 items passed, 85 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        45 of 45 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 165 s
   PASS  power        4 of 4 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  ir           2 of 2 items passed, 531 s
   PASS  lvs          12 of 12 items passed, 720 s
   PASS  drc          3 of 3 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS emi_scan: 30 passed; not applicable: frozen, rebuilt, faults, record

The run before it, signoff-top-3 on commit 6ec7311, had also passed. Its
extraction showed the lanes' ``clk`` pins at 1.25, 1.24, 1.10 and 1.10 ns at
slow: the trunk's west branch ran back over the run from the corner on the same
corridor row, and the coupling slowed it. With the middle node and both
branches three rows higher (``flow/emi_scan/clock_trunk.tcl``) the pins arrive
within 0.03 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-3
     - signoff-top-4
   * - setup, slow
     - +1.029 ns
     - +1.035 ns
   * - hold
     - +0.115 ns
     - +0.157 ns
   * - lane ``clk`` pins, slow
     - 1.10 to 1.25 ns
     - 1.15 to 1.18 ns
   * - skew across the domain, slow, derated (own check)
     - 0.660 ns
     - 0.600 ns
   * - skew without derates (own check)
     - 0.395 ns
     - 0.340 ns
   * - top registers' mean against the lanes'
     - 2.487 against 2.585 to 2.742 ns
     - 2.473 against 2.642 to 2.671 ns
   * - power, workload
     - 281.9 mW
     - 281.9 mW

The top's registers still arrive about 0.18 ns before the lanes' mean: the
balance step aims at the lane view's insertion on placement estimates. Not run:
the kit's extra DRC rules (left out over 10,000 cells, as at a release) and the
density rules.

The project's own checks on this layout (run flat-1) passed: flat setup
+0.148 ns at slow and hold +0.049 ns at fast with every lane within its
budgets, insertion 2.909 ns, hold buffers 3.29%, utilization 52.03%, summed IR
drop 0.169% on each rail, the bus table, the scan flush, the alignment on the
netlist and the four-state reset simulation.
