release-1.2: release 1.2 from a clean checkout
==============================================

``make signoff SIGNOFF_JOBS=10`` ran once from a clean clone of commit 449edbd,
with a build folder that started empty. It took 10,504 s
(175 minutes) and ended with exit status 0. It built the lane, and
the top's base layers from release 1.1's commit (15a9d5d), to their final
databases, mapped revision 0x02 onto the top's spare cells in the flow variant
``metal_eco``, ran sign-off with ``--release`` on the lane and then on the
patched top, wrote the hand-off views, and ran every own check. Every part
passed. Short excerpt of the log:

::

   SIGNOFF PASS emi_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  frozen       4 of 4 items passed, 310 s
   SIGNOFF PASS emi_scan: 31 passed; not applicable: lock, rebuilt, faults
   PASS setup_func_slow worst slack 0.576 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.125 ns, 0 failing endpoints
   PASS insertion_slow 3.039 ns against 5.1 ns
   PASS skew_slow 0.507 ns against 0.7 ns
   SCAN PASS: 18 chains, 5900 shift cycles
   PASS sample_path every lane at 5 cycles
   PASS func_slow: every port within 2% or 20 ps
   PASS no negative slack with fill in 24 checks of 12 runs
   PASS gate_sdf every one of 14 runs
   rc=0 seconds=10504

The run took longer than release-1.1's 100 minutes because the machine also
ran the own checks on the working build, the kit's whole deck on the top and
the landing checks beside it, and it had 10 sign-off jobs against 14. Its
``make fill-timing`` took 39 minutes and ``make gate-sdf`` 22 minutes.

The clone stood outside the project's workspace, where sign-off's ``lock``
check finds no locked limits to compare and gives N/A. ``signoff lock`` in the
working checkout passed on the same commit (LOCK PASS, 0 of 2 locked files
missing or changed).

This run built the same GDS of both levels, byte for byte (SHA-256
9b239241... for the top, 3f526c51... for the lane), and the same DEF of
release 1.1's top, as the working build on which the sign-off figures were
recorded (signoff-lane-9, signoff-top-10), the generated documents were made
and the kit's whole deck ran on the top (decks-4, no marker).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - setup, lane / top (sign-off)
     - +0.576 / +0.987 ns
     - +0.576 / +0.961 ns
   * - hold, lane / top (sign-off)
     - +0.140 / +0.149 ns
     - +0.140 / +0.149 ns
   * - flat setup at slow, hold at fast
     - +0.576, +0.126 ns
     - +0.576, +0.125 ns
   * - with fill: lane, top, flat setup at slow; flat hold at fast
     - +0.349, +0.974, +0.487; +0.126 ns
     - +0.349, +0.714, +0.487; +0.126 ns
   * - clock insertion, derated, slow
     - 3.039 ns
     - 3.039 ns
   * - skew, derated / nominal, slow
     - 0.507 / 0.229 ns
     - 0.507 / 0.229 ns
   * - views against flat timing, worst
     - 4.2 ps
     - 4.2 ps
   * - gate-level simulations with SDF
     - 14 runs passed, no timing-check message
     - 14 runs passed, no timing-check message
   * - power with the lanes
     - 279.7 mW
     - 279.7 mW
   * - cells routed, lane / top
     - 59,277 / 16,864
     - 59,277 / 16,864
   * - spares in use, top
     - none
     - 99 of 616
   * - hold buffers
     - 3.03%
     - 3.03%
   * - static IR drop, block, VDD / VSS
     - 0.173% / 0.277%
     - 0.173% / 0.277%
   * - top coverage, lines / branches
     - 99.2% / 97.8%
     - 98.9% / 97.5%
   * - whole deck with fill, top
     - none (decks-3)
     - none (decks-4)

The top's setup with fill fell from +0.974 to +0.714 ns, on the set of the
``SKIPPED`` saturation flag (record ``runs/metal-eco-1.rst``).

Not checked in this run: the kit's whole deck (run apart as decks-4 on the
same top GDS; the lane's is that of decks-2), crosstalk, electromigration and
dynamic IR drop.
