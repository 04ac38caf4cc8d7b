release-1.1: release 1.1 from a clean checkout
==============================================

``make signoff SIGNOFF_JOBS=14`` ran once from a clean clone of commit 15a9d5d,
with a build folder that started empty. It took 5,981 s (100 minutes)
and ended with exit status 0. It built both levels to GDS with their spare
cells, ECO stages and fill, ran sign-off with ``--release`` on the lane and
then on the top, wrote the hand-off views, and ran every own check, the timing
with fill and the gate-level simulations with SDF among them. Every part
passed. Short excerpt of the log:

::

   SIGNOFF PASS emi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS emi_scan: 31 passed; not applicable: frozen, rebuilt, faults
   PASS table doc/bus_table.rst matches the routed database
   PASS setup_func_slow worst slack 0.576 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.126 ns, 0 failing endpoints
   PASS insertion_slow 3.039 ns against 5.1 ns
   PASS skew_slow 0.507 ns against 0.7 ns
   PASS func_slow: every port within 2% or 20 ps
   PASS no negative slack with fill in 24 checks of 12 runs
   PASS gate_sdf every one of 14 runs
   rc 0 5981 s

Before this run
---------------

A first clean build of commit b952b18 (stopped during the lane's sign-off)
placed the top differently from the working build, on whose top the bus table,
the spare-cell table, the top's picture and the recorded sign-off figures had
been made. The working build had kept the top's placement from before the
lane's ECO stage, because the top's first stages did not count the lane's
views among their inputs. They do now, the generated documents were made again
from the clean build, and the top's figures were recorded on it
(signoff-top-9). This run then built the same GDS of both levels, byte for
byte, as that clean build.

After this run the floorplan and scan check of the landing checks was found to
count the lane's 54 spare ``dfrbpq_1`` as flip-flops off the chains. The check
was corrected in the next commit; the design and every figure here are
unchanged by it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - setup, lane / top (sign-off)
     - +0.149 / +0.960 ns
     - +0.576 / +0.987 ns
   * - hold, lane / top (sign-off)
     - +0.138 / +0.159 ns
     - +0.140 / +0.149 ns
   * - flat setup at slow, hold at fast
     - +0.148, +0.138 ns
     - +0.576, +0.126 ns
   * - with fill: lane, top, flat setup at slow; flat hold at fast
     - -0.004, +0.949, -0.005; +0.063 ns (fill-2)
     - +0.349, +0.974, +0.487; +0.126 ns
   * - clock insertion, derated, slow
     - 2.859 ns
     - 3.039 ns
   * - skew, derated / nominal, slow
     - 0.448 / 0.185 ns
     - 0.507 / 0.229 ns
   * - views against flat timing, worst
     - 22.1 ps; 24 holds over 20 ps
     - 4.2 ps; every figure within 20 ps
   * - gate-level simulations with SDF
     - not run
     - lane, block in both reset orders, shift and capture at slow and fast: 14 runs passed, no timing-check message (402 s)
   * - power with the lanes
     - 277.0 mW
     - 279.7 mW
   * - cells routed, lane / top
     - 58,108 / 16,340
     - 59,277 / 16,864
   * - hold buffers
     - 3.39%
     - 3.03%
   * - static IR drop, block, VDD / VSS
     - 0.169% / 0.169%
     - 0.173% / 0.277%
   * - whole deck with fill, lane / top
     - TM2.c / AFil.g
     - TM2.c / none (decks-2, decks-3)

Not checked in this run: the kit's whole deck (``make decks``, run apart as
decks-2 and decks-3 on the same GDS), crosstalk, electromigration and dynamic
IR drop.
