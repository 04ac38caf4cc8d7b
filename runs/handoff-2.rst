handoff-2: make signoff of the mended hand-off and IR drop checks
==================================================================

``make signoff`` ran from a clean clone of commit 6562b85, with a build folder
that started empty and an empty ``HOME``, inside the project's workspace,
beside the kit's whole deck on the top (decks-8). It took 8,398 s and ended
with exit status 0: both levels built, SIGNOFF PASS at both levels with
``--release``, ``lock`` included, the hand-off views written, and every own
check passed, the summed IR drop check with commit 0bd8612's mend included.

::

   SIGNOFF PASS emi_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS emi_scan_150: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup_func_slow worst slack 0.146 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.122 ns, 0 failing endpoints
   PASS insertion_slow 2.822 ns against 5.1 ns
   PASS skew_slow 0.463 ns against 0.7 ns
   PASS hold_buffers 132121 um2, 2.91% of cell area, under 10%
   PASS utilization 53.27% against 52%, within 3 points
   PASS ir_drop_VDD 1.040 + 0.863 = 1.903 mV, 0.1586%, within 3%
   PASS ir_drop_VSS 1.010 + 0.811 = 1.821 mV, 0.1517%, within 3%
   PASS sample_path every lane at 5 cycles
   PASS func_slow: every port within 2% or 20 ps
   PASS no negative slack with fill in 24 checks of 12 runs
   PASS gate_sdf every one of 14 runs
   rc=0

The GDS of both levels are those of handoff-1 (f94d6f13... and dcea413e...),
and every figure of sign-off and of the own checks repeats handoff-1's. Every
file of both hand-off folders is byte-identical to handoff-1's but the six
``.spef`` files of the top's folder, sign-off's extraction, which differ only
in their header line ``*DATE``, the time of the run. The ``func`` files hold
``scan_en`` at 0, as in handoff-1.
