release-1.4-a: a first release run of the 150 MHz grade, stopped
=================================================================

``make signoff`` ran from a clean clone of commit 90519ca with a build folder
that started empty, and was stopped 34 minutes in, during the top's sign-off,
once the lane's sign-off had failed.

It built both levels to their final GDS. Both are byte-identical to those of
the working build on which the grade's checks were run (SHA-256 f94d6f13... for
the lane, 4dfd23d1... for the top), so the layouts repeat exactly at four
threads. The lane's sign-off under ``emi_lane_150`` with ``--release`` passed 28
checks and failed one:

::

   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 3.1928e+06, recorded as 3.2702e+06 (within 6.54e+04)
   SIGNOFF FAIL emi_lane_150 (not signed off): 28 passed; failed: record

The recorded figures (signoff-lane-11) came from the lane built with the hop
budget of 3.3 ns on its scan outputs. Commit b6c4711 then held the scan
outputs to 4.6 ns, and that layout has 2.4% less wire. Its sign-off figures
were not recorded again before this run, since a full sign-off of both levels
takes over an hour. The top's sign-off would have failed ``levels`` on the
lane's failed run.

The timing with fill of the same layouts, run on the working build, also
fails: the top's path from ``u_data.u_result_buffer.read_taken`` to the enable
of ``clockgate$_312`` keeps +0.287 ns without fill and -0.019 ns with it, and
the flat run -0.018 ns on the same path. The fill adds load to two weak
drivers on that path (a ``sg13g2_nor2_2`` at 204 fF with a 1.32 ns slew, and a
``sg13g2_inv_1`` at 127 fF). The lane keeps +0.098 ns with fill.

Fixes, in later commits: the figures are recorded from full sign-off runs of
the layouts to be released, and the top's routed repair aims at +0.45 ns.
