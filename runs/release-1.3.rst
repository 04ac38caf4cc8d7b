release-1.3: release 1.3 from a clean checkout
==============================================

``make signoff`` ran once from a clean clone of commit d2ae081, with a build
folder that started empty. It took 7,705 s (128 minutes) and ended with
exit status 0. It built the lane and the top from the checkout's RTL to their
final databases and filled GDS files, ran sign-off with ``--release`` on the
lane and then on the top, wrote the hand-off views, and ran every own check.
Every part passed. Short excerpt of the log:

::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS emi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS emi_scan: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup_func_slow worst slack 0.653 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.137 ns, 0 failing endpoints
   PASS budgets_u_lane0_func_slow worst margins (ns): input_max 0.290, input_min 0.623, output_max 1.088, output_min 1.209
   PASS budgets_u_lane0_func_fast worst margins (ns): input_min 0.405, output_min 0.507
   PASS insertion_slow 3.137 ns against 5.1 ns
   PASS skew_slow 0.621 ns against 0.7 ns
   PASS hold_buffers 139972 um2, 3.10% of cell area, under 10%
   PASS ir_drop_VDD 1.080 + 0.747 = 1.827 mV, 0.1522%, within 3%
   PASS ir_drop_VSS 0.793 + 0.702 = 1.495 mV, 0.1246%, within 3%
   PASS table doc/bus_table.rst matches the routed database
   SCAN PASS: 18 chains, 6016 shift cycles
   PASS sample_path every lane at 5 cycles
   PASS func_slow: every port within 2% or 20 ps
   PASS no negative slack with fill in 24 checks of 12 runs
   PASS gate_sdf every one of 14 runs
   rc=0 seconds=7705

The clone stood in the project's workspace, so sign-off's ``lock`` check
compared the locked limits and the locked testbench (PASS at both levels).
The landing checks (``make test`` through ``.ci/run`` in a clean clone, with an
empty ``HOME``) passed on commit d2ae081 (exit status 0 in 654 s), and
before on commit 1d5fd68, which differs from it only in the fill's spaces (exit
status 0 in 1,311 s, beside other runs).

This run built the same GDS of both levels, byte for byte (SHA-256
d72c07fa... for the lane, 107ef166... for the top), as the working build on
which the sign-off figures were recorded (signoff-lane-10, signoff-top-11),
the generated documents were made and the kit's whole deck ran (decks-5).
In decks-5 the lane leaves TM2.c alone, and the top's density rules leave no
marker, but the top's extra rules had not finished after two hours beside
this run and are not reported here.

An earlier attempt on commit 1d5fd68 was stopped in the lane's sign-off,
because the kit's whole deck on the same layout (run on the working build)
found the lane's global Metal3, Metal4 and Metal5 density at 34.4%, 32.7% and
34.8% against the kit's 35%. The metal fill now keeps 0.5 um from the wires on
Metal3 and 0.6 um on Metal4 and Metal5, and the lane reaches 38.0%, 40.7% and
42.0% (commit d2ae081).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - setup, lane / top (sign-off)
     - +0.576 / +0.961 ns
     - +0.657 / +0.812 ns
   * - hold, lane / top (sign-off)
     - +0.140 / +0.149 ns
     - +0.137 / +0.158 ns
   * - flat setup at slow, hold at fast
     - +0.576, +0.125 ns
     - +0.653, +0.137 ns
   * - with fill: lane, top, flat setup at slow; flat hold at fast
     - +0.349, +0.714, +0.487; +0.126 ns
     - +0.355, +0.681, +0.351; +0.086 ns
   * - lane 0's thinnest budget margin
     - output_min +0.016 ns at fast
     - input_max +0.290 ns at slow, output_min +0.507 ns at fast
   * - clock insertion, derated, slow
     - 3.039 ns
     - 3.137 ns
   * - skew, derated / nominal, slow
     - 0.507 / 0.229 ns
     - 0.621 / 0.339 ns
   * - hold buffers over the block
     - 3.03%
     - 3.10%
   * - summed IR drop, VDD / VSS
     - 0.173% / 0.277%
     - 0.152% / 0.125%
   * - views against flat timing, worst
     - 4.2 ps
     - 4.2 ps
   * - gate-level simulations with SDF
     - 14 runs passed, no timing-check message
     - 14 runs passed, no timing-check message
   * - coverage, top lines / branches
     - 98.9% / 97.5%
     - 98.95% / 97.54%
   * - mutants, both levels
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - scan chains and spare flip-flops
     - 244 spares on no chain
     - 504 spares on the chains, longest chain 2,880
   * - power with the lanes
     - 279.7 mW
     - 222.9 mW

Case files
----------

The top-level testbench is locked and unchanged. Of its stimulus, only the
words that carry ``ID`` changed, in every case file that reads it, from
0x454D5302 to 0x454D5303 (``git diff 449edbd d2ae081 -- tests/cases``):

::

   tests/cases/bench_*_commands.hex (9 files, 23 lines)
   -09000000454d5302
   +09000000454d5303
   tests/cases/gate_sdf/block_commands.hex (1 line)
   -09000000454d5302
   +09000000454d5303
   tests/cases/topctl_registers.txt (2 lines)
   -R 0000 454d5302
   +R 0000 454d5303

Every changed line is one of these. The files are generated by
``tests/cases/gen_bench.py``, ``tests/cases/gate_sdf/gen_gate.py`` and
``tests/cases/topctl_generate.py`` from the model, whose ``ID`` value is the
only change.

Not run
-------

Crosstalk, electromigration and dynamic IR drop were not run. The fill is
timed as grounded metal. Glitch power is in no power figure, since sign-off's
activity comes from a simulation without cell delays.
