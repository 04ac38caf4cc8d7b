signoff-lane-4: whole sign-off of the lane
==========================================

The routed lane of route-lane-3 (a diode at each input pin, clock tree at
0.05 ns of skew, repair on the extracted routes) was judged by a whole run of
the sign-off command at commit e02180e, with the lane's pending list empty. The
bench is the top-level testbench with the lane's cases of commit 63b53e4. The
extra DRC rules are left out, as at a release of a block of over 10,000 cells,
and density was not checked. The run took 18 minutes on eight cores.

::

   PASS  slack        42 of 42 items passed, 221 s
   PASS  clocks       10 of 10 items passed, 424 s
   PASS  lvs          11 of 11 items passed, 895 s
   PASS  drc          3 of 3 items passed, 948 s
   PASS  gatesim      20 of 20 items passed, 971 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1080 s
   figures: synth_cells=46946 cell_area_um2=9.7908e+05 power_mw=61.117
     setup_slack_ns=0.20874 hold_slack_ns=0.12965 timed_endpoints=35212
   SIGNOFF PASS emi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Compared with the first run (route-lane-1), the setup miss of -0.076 ns at a
delay line's mode select and the hold misses of up to -0.078 ns at 29 stream
inputs are gone, and the lane-level mutant draw catches 26 of 30 (was 23).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Mutants
     - Verdict
   * - route-lane-1
     - -0.076
     - -0.078
     - not run (bench did not build)
     - FAIL
   * - route-lane-2
     - +0.421 (flow)
     - +0.120 (flow)
     - 23 of 30
     - FAIL
   * - signoff-lane-4
     - +0.209
     - +0.130
     - 26 of 30
     - PASS

Not checked here: the extra DRC rules, density, the strict antenna deck, and
the lane inside the top (flat timing across both levels).
