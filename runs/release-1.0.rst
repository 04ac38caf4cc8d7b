release-1.0: release 1.0 from a clean checkout
==============================================

``make signoff`` ran once from a clean clone of commit e46b8b2, tagged
``v1.0``, with a build folder that started empty, on 8 cores. It took
3,436 s (57 minutes) and ended with exit status 0. It built both levels to GDS
with their ECO stage and metal fill, ran sign-off with ``--release`` on the
lane and then on the top, wrote the hand-off views, and ran every own check.
Short excerpt of the log:

::

   SIGNOFF PASS emi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS emi_scan: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup_func_slow worst slack 0.148 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.138 ns, 0 failing endpoints
   PASS insertion_slow 3.011 ns against 5.1 ns
   PASS skew_slow 0.483 ns against 0.7 ns
   PASS hold_buffers 142659 um2, 3.32% of cell area, under 10%
   PASS utilization 51.96% against 52%, within 3 points
   PASS ir_drop_VDD 1.080 + 0.945 = 2.025 mV, 0.1688%, within 3%
   PASS ir_drop_VSS 1.140 + 0.889 = 2.029 mV, 0.1691%, within 3%
   SCAN PASS: 18 chains, 5900 shift cycles
   ALIGN PASS: every lane at 5 cycles
   PASS func_slow: every port within 2% or 20 ps
   rc 0 seconds 3436

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emi_lane``
     - ``emi_scan``
   * - setup, slow
     - +0.149 ns
     - +0.969 ns (flat +0.148 ns)
   * - hold, fast
     - +0.138 ns
     - +0.138 ns (flat +0.138 ns)
   * - cells after synthesis, routed
     - 46,946, 58,108
     - 10,093, 15,957
   * - power, workload, typical
     - 65.2 mW
     - 277.2 mW with the four lanes
   * - clock power, the level's own cells
     - 21.5 mW
     - 5.8 mW
   * - static IR drop, VDD and VSS
     - 0.090%, 0.095%
     - 0.079%, 0.074%
   * - coverage, lines and branches
     - 99.6%, 97.5%
     - 99.2%, 97.8%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Across both levels: clock insertion 3.011 ns at slow with derates (2.868 ns
without), skew 0.483 ns with derates and 0.207 ns without, the top's registers
within 0.003 ns of the lanes' mean, hold buffers 3.32% of the cell area,
utilization 51.96%, and every one of the 996 hop wires straight across its
channel. The bus table of ``doc/bus_table.rst`` equals the routed database
(``check-bus_table``), and the block's Liberty views match the flat port timing
within 12.5 ps. Every figure equals that of the runs signoff-lane-6,
signoff-top-6 and views-2 on the same commit's layouts.

Not in this run: the kit's extra and density rules (``make decks``, runs decks-1
and fill-1), gate-level simulation with timing, crosstalk and
electromigration.
