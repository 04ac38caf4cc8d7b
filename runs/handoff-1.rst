handoff-1: the hand-off constraints written as sign-off reads them
===================================================================

``make signoff`` ran from a clean clone of commit 9cc3ccf, with a build folder
that started empty and an empty ``HOME``, inside the project's workspace. It
took 8,827 s and ended with exit status 2, because one own check, the summed
IR drop, stopped on a fault of its own script (below). Everything else
passed: it built both levels to their final databases and filled GDS, ran
sign-off with ``--release`` under ``emi_lane_150`` and then ``emi_scan_150``,
wrote the hand-off views with the mended rule, and ran the other own checks.

Commit 9cc3ccf writes each mode's hand-off constraints with ``SIGNOFF_MODE``
set to that mode, and the lane's hand-off Liberty views from the ``func``
constraints as sign-off reads them. It changes no input of the layout: the GDS
of both levels are byte-identical to those of commit 1bf9ab5 built on the same
machine the same day (SHA-256 f94d6f13... for the lane, dcea413e... for the
top), and to those on which signoff-lane-12 and signoff-top-13 recorded the
grade's figures.

Short excerpt of the log:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS emi_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS emi_scan_150: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup_func_slow worst slack 0.146 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.122 ns, 0 failing endpoints
   PASS budgets_u_lane0_func_slow worst margins (ns): input_max 0.540, input_min 0.630, output_max 0.856, output_min 0.852
   PASS budgets_u_lane0_func_fast worst margins (ns): input_min 0.369, output_min 0.372
   PASS insertion_slow 2.822 ns against 5.1 ns
   PASS skew_slow 0.463 ns against 0.7 ns
   PASS hold_buffers 132121 um2, 2.91% of cell area, under 10%
   PASS utilization 53.27% against 52%, within 3 points
   CHECK FAIL: build/signoff/emi_lane/report.json is the report of emi_lane_150, not emi_lane
   FAILED check-ir_drop_sum
   PASS table doc/bus_table.rst matches the routed database
   PASS emi_scan_scan_chains 18 chains hold all 35219 scan flops, 504 spares among them
   PASS sample_path every lane at 5 cycles
   PASS func_slow: every port within 2% or 20 ps
   PASS no negative slack with fill in 24 checks of 12 runs
   PASS gate_sdf every one of 14 runs
   rc=2

Hand-off constraints before and after
-------------------------------------

Before, the rule wrote the ``func`` files without ``SIGNOFF_MODE``, so they
were the layout flow's branch. Written that way from the final databases of
commit 1bf9ab5 (the same layouts), the lines that name ``scan_en``, apart from
its driver and its input delays against ``clk``, were:

``emi_lane_func.sdc``::

   set_multicycle_path -hold\
       -from [get_ports {scan_en}] 3
   set_multicycle_path -setup\
       -from [get_ports {scan_en}] 4

``emi_scan_func.sdc``::

   set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_control.u_port.lane_enable[0]$_DFFE_PP1P_/CLK}] [get_ports {scan_en}]
   set_input_delay 22.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_control.u_port.lane_enable[0]$_DFFE_PP1P_/CLK}] [get_ports {scan_en}]
   set_multicycle_path -hold\
       -from [get_ports {scan_en}] 3
   set_multicycle_path -setup\
       -from [get_ports {scan_en}] 4
   set_false_path\
       -from [get_clocks {clk}]\
       -through [get_ports {scan_en}]\
       -to [get_clocks {reg_clk}]
   set_false_path\
       -from [get_clocks {reg_clk}]\
       -through [get_ports {scan_en}]\
       -to [get_clocks {clk}]
   set_load -pin_load 0.0850 [get_ports {scan_en}]

After, in this run's ``build/handoff``:

``emi_lane_func.sdc``::

   set_case_analysis 0 [get_ports {scan_en}]

``emi_scan_func.sdc``::

   set_load -pin_load 0.0850 [get_ports {scan_en}]
   set_case_analysis 0 [get_ports {scan_en}]

The input delays of ``scan_en`` against ``clk`` (lane: 2.0 ns and -0.27 ns;
top: 3.3 ns and -0.2 ns) stand in both, as in the constraints. The ``shift``
files did not change. The rule now fails if a written ``func`` file does not
hold ``scan_en`` at 0; on the two files written the old way that test fails
(exit status 1 for each).

The lane's Liberty views that the top is built with, written from the flow's
constraints, give ``scan_en`` two timing arcs (setup and hold); the hand-off's
views of the same database and parasitics give it none, like ``test_mode``.
Every other arc stands in both, and their values differ by at most 0.21 ps at
slow, 0.13 ps at fast and 0.12 ps at typical (the lines of both files compared
number by number, with one template that only the ``scan_en`` arcs used left
out).

The summed IR drop check
------------------------

The check compared each sign-off report's name with the level's name, and the
grade's reports carry the configuration's name, ``emi_lane_150``. It stopped
before reading a figure. Commit 0bd8612 passes the configuration's name and
adds a bad case of a report of another configuration. Run again on this run's
sign-off output, it passes:

::

   PASS ir_drop_VDD 1.040 + 0.863 = 1.903 mV, 0.1586%, within 3%
   PASS ir_drop_VSS 1.010 + 0.811 = 1.821 mV, 0.1517%, within 3%
   CHECK PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
     - Flat
   * - setup, slow, func (ns)
     - +0.240
     - +0.357
     - +0.146
   * - hold, fast (ns)
     - +0.122
     - +0.146
     - +0.122
   * - setup with fill, slow (ns)
     - +0.098
     - +0.045
     - +0.046 (hold with fill at fast +0.056)
   * - power on the workload, typical (mW)
     - 59.44
     - 257.23 with the four lanes
     -
   * - coverage, lines and branches
     - 99.64%, 97.54%
     - 98.95%, 97.55%
     -
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20
     -
   * - hold buffers of the cell area
     - 2.65%
     - 6.03%
     - 2.91% over the block
   * - static IR drop, VDD and VSS
     - 0.087%, 0.084%
     - 0.072%, 0.068%
     - 0.159%, 0.152% summed

Clock: insertion 2.822 ns and skew 0.463 ns at slow with derates. Utilization
53.27% over the core. Every lane within its budgets at slow and fast in both
modes. Bus table: every hop met, 996 of 996 hop wires straight. Scan flush: 18
chains, longest 2,880 cycles. Views within 3.6 ps of the flat run. Gate-level
simulations with SDF: 14 runs passed.
