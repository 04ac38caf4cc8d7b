release-1.0: release 1.0 from a clean checkout
==============================================

``make signoff SIGNOFF_JOBS=14`` ran once from a clean clone of commit 5186d70,
tagged ``v1.0``, with a build folder that started empty. It took 3,335 s
(56 minutes) and ended with exit status 2, on one own check. It built both levels to
GDS with their ECO stage and metal fill, ran sign-off with ``--release`` on the
lane and then on the top, wrote the hand-off views, and ran every own check,
``check-bus_table`` and ``correlate-views`` among them. Every part passed but
``correlate-views``. Short excerpt of the log:

::

   SIGNOFF PASS emi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS emi_scan: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup_func_slow worst slack 0.148 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.138 ns, 0 failing endpoints
   PASS insertion_slow 2.859 ns against 5.1 ns
   PASS skew_slow 0.448 ns against 0.7 ns
   SCAN PASS: 18 chains, 5900 shift cycles
   ALIGN PASS: every lane at 5 cycles
   FIGURE func_slow_hold_worst +0.0205 at reg_we (flat 0.0667, view 0.0872, tolerance 0.0200)
   FAIL func_slow: 24 figures outside the tolerance
   PASS func_fast: every port within 2% or 20 ps
   FAILED correlate-views
   rc 2 seconds 3335

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emi_lane``
     - ``emi_scan``
   * - setup, slow
     - +0.149 ns
     - +0.960 ns (flat +0.148 ns)
   * - hold, fast
     - +0.138 ns
     - +0.159 ns (flat +0.138 ns)
   * - cells after synthesis, routed
     - 46,946, 58,108
     - 10,093, 16,340
   * - power, workload, typical
     - 65.2 mW
     - 277.0 mW with the four lanes
   * - clock power, the level's own cells
     - 21.5 mW
     - 5.6 mW
   * - static IR drop, VDD and VSS
     - 0.090%, 0.095%
     - 0.079%, 0.074%
   * - coverage, lines and branches
     - 99.6%, 97.5%
     - 99.2%, 97.8%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Across both levels: clock insertion 2.859 ns at slow with derates (2.723 ns
without), skew 0.448 ns with derates and 0.185 ns without, the top's registers
0.007 ns before the lanes' mean, lane ``clk`` pins within 0.010 ns, hold buffers
3.39% of the cell area, utilization 51.96%, and every one of the 996 hop wires
straight across its channel. The bus table of ``doc/bus_table.rst`` equals the
routed database.

The block's Liberty views miss the flat port timing on 24 figures at slow, in
both modes: the hold of every input of the register domain (``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``scan_in[17]``) differs by 20.3 to
20.5 ps against a tolerance of 20 ps. The difference is the same at every such
port, so it lies in the ``reg_clk`` arrival that the slow view carries, not in
the paths. At fast every figure passes (worst 13.4 ps), and so do setup and
clock-to-output at slow (worst 22.1 ps against 54.5 ps). On route-top-5 every
figure had passed (views-2, worst 12.5 ps); the scan fix moved the register
domain's flops, and with them the reg_clk tree. The miss stays open.

Two runs came before this one. release-rc1, on e46b8b2, passed, but the landing
checks of that commit failed, because scan chain 17 ended on a synchronizer's
first stage. The run on 0de2645, with the stitch mended, gave SIGNOFF PASS on
both levels but failed ``check-bus_table``, because the committed table had
been generated before the scan fix moved the top's placement. The table was
generated again from that layout, which this run rebuilt byte for byte.

Not in this run: the kit's extra and density rules (``make decks``, runs
decks-1 and fill-1, the latter on this layout), gate-level simulation with
timing, crosstalk and electromigration.
