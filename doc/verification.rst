Verification
============

The top-level testbench (``emi_scan_tb``) drives ``emi_scan`` at its ports only
and checks everything that the ports show against the block model. It is written
from the Interface document and the Annecy-TDS specification, not from the RTL.
Each run is a case: a command file that the testbench plays and an expectation
file that the model wrote for the same stimulus. A separate simulation
(``alignment_tb``) probes inside the design to check the sample path.

Testbench
---------

The testbench instantiates the design once, as ``dut``, with the kit's SRAM
models and the behavioural clock-gate model. It overrides no parameter, reaches
inside nothing, uses no DPI and writes no file. It reads three files from
``tests/cases/``: ``bench_<test>_commands.hex``, ``bench_<test>_expected.hex``
and ``bench_cosine.hex``. A missing or malformed command file or table ends the
run with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``workload``
     - the case to play
   * - ``+seed=N``
     - 1
     - seeds ``$urandom`` (data on invalid cycles, request spacing, random host
       stalls) and sets the phase of ``reg_clk``
   * - ``+period_ns=P``
     - 7.5
     - period of ``clk``; ``reg_clk`` is always 50 ns
   * - ``+verbose``
     -
     - prints every command, register access and trace word
   * - ``+corrupt=trace``, ``+corrupt=read``
     -
     - spoils the first plain expected point word, or the first expected read
       value other than ``ID``, to show that the checks fail

``clk`` and ``reg_clk`` run from time 0 with a phase offset of 1.1 ns plus 2.5 ns
times (seed modulo 5), so that their edges never coincide at the nominal periods.
Both resets are low from time 0, and the core reset is released after eight
cycles, at a quarter period past a falling edge. No output is judged before that
release. Inputs are driven at the falling edge of their clock and outputs are
sampled there, so the testbench runs the same on RTL and on a netlist without
delays.

Commands
~~~~~~~~

One thread plays the commands, one core cycle at a time. Register requests go to
a queue that a second thread serves on ``reg_clk``, so streams keep running while
the host writes. Each command is one 64-bit word (bits 63:56 the code), some
followed by one argument word.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``PLAY`` n, markers, density
     - n valid samples on all four streams, with the first, middle and last
       marker given; at a density d > 0 each cycle is invalid with probability
       d/256, and invalid cycles carry random data and markers
   * - ``IDLE`` n
     - n cycles without valid samples, random data and markers
   * - ``STRAY`` n, marker
     - n cycles without valid samples, random data and the given marker on all
       four streams
   * - ``TONE``, ``SEED``
     - set a stream's tone step, level and noise width, or its noise state
   * - ``STEP`` s, last
     - ``dwl_valid`` with the step number in the next cycle
   * - ``WRITE``, ``READ``
     - queue a register request; a read carries the expected value and a mask.
       Either may be marked to go out in the first ``reg_clk`` cycle after the
       next core or register reset ends
   * - ``WRITE_RESET``
     - a write with ``reg_rst_n`` pulled low a given time after ``reg_req``
       rises
   * - ``SYNC``
     - idle until every queued request is acknowledged
   * - ``READY`` mode
     - ``res_ready`` low, high, or random high with a given probability
   * - ``CORE_ASSERT``, ``CORE_RELEASE``, ``REG_ASSERT``, ``REG_RELEASE``
     - drive a reset at a quarter period past the falling edge, while the
       streams go on
   * - ``WAIT_TRACES`` n
     - idle until n traces are complete
   * - ``FIGURE_INTERVAL``, ``FIGURE_MERGE``
     - print the two figures of the workload

Streams
~~~~~~~

Each stream has a tone generator and a noise generator. The tone is
level x cos256 over a 1024-entry table of round(32767 cos(2 pi i / 1024)), with I
from the cosine and Q from the sine, and a 32-bit phase that advances by the tone
step after each valid sample. The noise is a 32-bit xorshift (13, 17, 5) whose
low and high halves, shifted down to the set width, are added to I and Q. The sum
is limited to 14 bits. The case generator computes the same samples with the
same integer arithmetic, so the model and the design see identical data.

Checks
~~~~~~

Every cycle after the first reset:

* ``res_valid`` is never unknown, and ``res_data`` is not unknown while valid.
* A word not taken (``res_valid`` high, ``res_ready`` low) stays, with the same
  data, until it is taken.
* From a core reset until the first word, ``res_data`` is 0, and during the reset
  ``res_valid`` is low (after four cycles).
* Every word taken matches the next expected word.

Every ``reg_clk`` cycle:

* ``reg_ack`` and ``reg_rdata`` are never unknown.
* ``reg_ack`` is never high in two cycles running, and never without a request.
* ``reg_rdata`` is 0 whenever ``reg_ack`` is low.
* No request is acknowledged while ``reg_rst_n`` is low, or while the core is in
  reset (from the fourth ``reg_clk`` edge after ``rst_n`` falls).
* The host raises ``reg_req`` zero to two cycles after the last request ended,
  and keeps it high in the cycle after ``reg_ack``, which the register port must
  ignore.

Every read is compared with the model's value. Each case ends by reading ``ID``,
``CONTROL``, all seven counters and all 36 lane registers. After the last command
the testbench waits for every expected trace and request, watches 200 more
cycles for stray words, and prints ``BENCH PASS`` only if nothing failed. A
watchdog set by each case ends a run that hangs with ``BENCH FAIL``.

Trace expectations
~~~~~~~~~~~~~~~~~~

The expectation file lists, for each trace, the header and every point word in
order. A word is normally compared exactly. Three other kinds exist:

* A point of a lane whose drain is overrun by dwells too close for the drain,
  while the top takes words, may be cut: the points of that lane must match
  exactly up to some point, then at most one point may hold smaller readings
  (part of its bins), and every later point of the lane must be unwritten with
  zero readings. A cut needs the lane's overrun flag in the header. Such lanes
  own their points alone (overlap 0), so no other lane hides a cut. A drain
  overrun while the top holds every word is predicted exactly (see
  `Block model`_) and compared word for word.
* A core reset mark. At a core reset the trace being sent may be cut short, and
  traces still inside the design are lost, so the testbench skips to the mark.
* A frame probe of ``workload``: compared exactly, and also recorded for
  ``transform_interval_ratio`` (see `Figures`_).

Runs
----

Ten runs make up the testbench: ``+test=NAME`` for each case, and ``resets`` a
second time with ``+seed=2``, which moves the phase of ``reg_clk``. Cycles are
core cycles of one run at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 16 8 50 26

   * - Run
     - Cycles
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 15,541
     - All four lanes at one sample a cycle. One dwell at N = 64 in every lane,
       then three at N = 64, 128, 256 and 256, overlap 4, 1,024 samples each,
       with gaps of 1,500 cycles that lose nothing and a host that is always
       ready. Valid samples with marker 0 fill the gaps. The resolution change
       is written during the first dwell. One dwell carries a different tone in
       every frame of every lane, the others steady tones in noise. Every trace
       word, every register and both figures
     - sustained throughput, ``transform_interval_ratio``,
       ``merge_cycles_per_result``, activity for power
   * - ``detector_bands``
     - 24,868
     - Lanes 0 and 1 with band B constants and lanes 2 and 3 with band C/D,
       CISPR times scaled down 2,000 times, at N = 64 and 256. Tone pulses of
       several rates and a steady tone over 96 frames of 64 samples, twice.
       Then 24 frames in which lane 0 has a plain window, ``AVERAGE`` = 34,953
       and a steady tone of level 1,500 on bin 10, starting at phase 0. In a
       late frame the average of that bin rounds within a few units of 2^-24
       of its threshold, so a frame dither that is off by that much changes
       the average reading of point 10 (292 against 296 in the model)
     - R1, the frame dither
   * - ``detector_pulses``
     - 77,781
     - 1,024 frames at N = 64. Lane 0 has one pulse in 2^3 frames with
       ``SLOW_SHIFT`` = 3 and the fastest average, and its average reads the
       pulse over 8 (1,456 against 11,776 / 8 = 1,472 in the model). Lane 1 has a
       burst in frames 1 to 3 only, so its quasi-peak is the meter's maximum.
       Lanes 2 and 3 run band B and band C/D. The host takes a word three
       cycles in four
     - S1, S3, R1
   * - ``overlap_tone``
     - 33,014
     - N = 64, 64, 128 and 256, overlap 4. One tone on the point shared by
       lanes 0 and 1, 1 and 2, and 2 and 3, stronger in the lower lane, then in
       the upper one. Then three dwells of broadband noise over a tone, at
       three levels, for magnitudes of every size, and one with a window of
       gain up to 2 on full-scale samples, which saturates the window and the
       twiddles. Last, a dwell at N = 64 in every lane with a plain window
       (a0 = 0xFFFF, a1 = a2 = 0) and one clipped tone a frame, 20 frames, each
       on its own bin, starting at 45 degrees. The levels (7,000 to 16,000) give
       magnitudes up to 44,796, where both parts of a bin are large, and in 16
       frames of every lane the fifth digit of the square root leaves a
       remainder of 32 or more. Then 40 frames at N = 64 with the plain window
       and one steady tone a lane at 45 degrees, levels 9,600 to 10,800, whose
       magnitudes of 36,700 to 38,400 keep the stored quasi-peak charge value
       between 32,768 and 40,959 in 33 to 37 updates of each lane. The host
       takes about half the words
     - R2
   * - ``resolution_change``
     - 31,414
     - N of lane 1 and the overlap written while the drain of a dwell at
       N = 256 is in flight. Lane 2 lowered from 256 to 64 across a gap of 100
       cycles, so its last frame is cut and the dwell is marked overrun, then
       raised again across a gap of 60. Last, a dwell at N = 64 that stops
       after 8 samples while N = 256 and new detector times are written and
       acknowledged, then sees start markers 1 and end markers 3 on cycles
       without valid, and goes on. The next dwell starts in the cycle after it
       ends and pauses after its first 100 samples. The first dwell must keep
       the settings latched at its start, also for its last frame, whose bins
       reach the detectors after the second dwell's start, and the second must
       use the new ones. Then a dwell at N = 256 that ends with a whole frame,
       five dwells of 2 samples at N = 128 that start 136 to 144 cycles after
       its last sample, and a dwell at N = 64 that starts 193 cycles after it
       and so cuts nothing. That dwell's first frame is whole while dwell ends
       of the earlier dwells still wait, so it is dropped and the dwell is
       marked overrun. Each N is written inside the dwell before
     - R3, R9
   * - ``short_dwells``
     - 30,834
     - Two dwells at N = 256 40 cycles apart, so the first drains only part of
       its bins and the second starts fresh. A dwell of 200 samples (no frame at
       N = 256) and one of 40 (no frame anywhere, dropped). Stray markers 2 and
       3 outside a dwell, a start marker inside a dwell, a dwell ended by a
       marker 0, and dwells without gaps. A start while a register write is in
       flight, and one just after a write. N and window written during a dwell
       that is followed in the next cycle by the dwell that must use them.
       Dwells of 127, 191 and 126 samples, whose last whole frame completes as
       the dwell ends. A fifth waiting step number (``STEP_LOST``), then four
       dwells without frames that use the other four. Last, at N = 256, 128,
       64 and 256, a dwell whose last frame ends with it, followed within 30
       cycles by five dwells of 2 samples, and later one followed by six
       dwells of 1 to 3 samples and at once by a dwell with frames. The dwell
       ends of each run wait behind the last frame's bins and join one entry
       of the front end's queue (11 merges in each lane)
     - R6, R7
   * - ``host_stall``
     - 26,021
     - Overlap 0, N = 64, 128, 256 and 64. The host stops before trace 0, so
       trace 1 (257 words) stays in the copy and the top holds every later
       word. Dwell 2 fills the links (6, 9, 12 and 15 readings in lanes 0 to 3)
       and is overrun, dwell 3 replaces its status words and is dropped, dwell 4
       waits until the host resumes. Host stalls of random length. Then the
       host stops again behind two traces. While the top holds, dwell 8 fills
       the links, and dwells 9 to 11 (30, 100 and 40 samples) end without a
       frame, except dwell 10 in lanes 0 and 3. Their status words wait
       behind the stalled drain and replace each other, and dwell 12 overruns
       dwell 8. Every word of the overrun traces,
       step numbers in every header and all counters are checked. Status
       words that replace each other give ``SKIPPED`` = 4 after the first hold
       and 16 at the end
     - R4, R7, S2
   * - ``lane_disable``
     - 18,041
     - Lane 2 disabled at overlap 8, so its own points are unwritten. A dwell
       with no lane enabled (dropped at once), a dwell where only lane 0 has a
       frame, one with none, lane 2 alone at overlap 32 with one sample in
       three cycles missing, and all four lanes with one cycle in four
       invalid inside the dwell. Gaps of invalid cycles. Then, with no lane
       enabled and N = 256, 256, 64 and 256, a dwell of 100 samples (one frame
       in lane 2 alone) and two dwells of 30. The first of these ends while
       lane 2 sends its bins, and the second ends in the cycle in which lane
       2's waiting status word moves ahead, so it waits with no dwell skipped
       (``SKIPPED`` stays 0). Writes of every bit to read-only, unused and
       limited registers (``CONTROL`` overlap above 32, N code 3), and reads of
       unused addresses
     - S4, R7, the dwells-skipped field
   * - ``resets``, and ``resets`` with ``+seed=2``
     - 41,328
     - A core reset in the middle of a dwell while a slow host takes the
       previous trace. A read raised in the first ``reg_clk`` cycle after the
       core reset, a step number given during the reset and one in the first
       ``clk`` cycle after it (neither is taken), a dwell that starts during
       the replay (blocked), then one with no step number (blocked). Read-back
       of every register, then a dwell with the replayed settings. A register
       reset in the middle of a dwell with a read in its first cycle after, and
       a dwell with the reset values. A core reset of two cycles in the middle
       of the replay that follows another core reset, then a dwell that needs
       every replayed setting. Register resets 30, 37, 85 and 140 ns after the
       request of a write rises, each followed by read-back
     - R6, R8, S5, S6, resets of each domain alone
   * - alignment simulation
     - 4,000
     - see `Sample path`_
     - sample path target

R5 and R10 to R14 are layout and timing rows, and R15 is covered by the lane
testbench (``link_rate``).

Figures
~~~~~~~

Both figures come from what the ports show.

``transform_interval_ratio``. In the second dwell of ``workload`` frame j of
lane k holds a single tone at its own point of the trace, and the peak detector
keeps the maximum over the dwell's frames. A frame that was not transformed
leaves its point at the level of the other frames' leakage, far below half of the
model's peak. The testbench marks each of these points, and for every lane takes
the longest run of consecutive frames whose tone is missing. At one sample a cycle
the interval between two transforms is then (run + 1) x N, so the ratio is
run + 1, and 1.000 when every frame is present. The run checks 32 frames (16 at
N = 64, 8 at 128, and 4 in each lane at 256).

``merge_cycles_per_result``. The first two dwells of ``workload`` have the same
length and overlap, and lane 0 is at N = 64 in both, so their first readings
reach the merge at the same time after the dwell's last sample. The first has
R = 256 readings (four lanes at 64), the second R = 704 (64, 128, 256 and 256).
For each, the latency from the cycle of the dwell's last sample to the cycle in
which the host takes the trace header is measured. The fixed part (front end,
detectors, drain start, copy and result buffer) is the same in both, so
(latency_704 - latency_256) / (704 - 256) is the merge's cycles per result. The
readings wait at the merge throughout, because the lanes deliver them at up to
one a cycle each. The two dwells end on cycles of equal parity, so the merge's
even-cycle grant does not add a cycle to one of them. The run measured 640 and
1,536 cycles, 2.000 cycles a result.

Sample path
-----------

``tb/alignment_tb.sv`` drives distinct random data on the four streams, six
dwells of 100 to 500 samples with a quarter of the cycles invalid and gaps of
valid samples marked 0, each with its step number one cycle or more ahead of its
start, after the replay that follows reset. In every cycle it compares each lane's
first window register (``dut.u_laneK.u_front.first_window_sample``) with the
port values of exactly five cycles earlier: the valid bit always, and all 31
bits when valid. It passes only if more than 4,000 samples and 24 start and 24
end markers were compared. With ``+bad`` it expects four cycles and must fail.
Because it probes inside the design it stands outside sign-off's testbench.

For a netlist, whose hierarchy is flattened, the probes are defines
(``ALIGN_PROBE0`` to ``ALIGN_PROBE3``) that can be set on the command line to a
concatenation of the register's flip-flop outputs, in the order {valid,
dwell[1:0], q[13:0], i[13:0]}.

Block model
-----------

``model/block.py`` is the block-level model. It keeps the register file and the
dwell gate of ``model/top_control.py``, runs the token stream of every lane
through the cycle model of the front end (``model/lane_front.py``) and the
detector and drain model of the back end (``model/lane_back.py``), and passes
the lanes' words to the sequencer and merge of ``model/top_data.py``.
``tests/cases/gen_bench.py`` builds every case, feeding the same stimulus to the
model, and writes the command and expectation files::

   python3 tests/cases/gen_bench.py            # every case
   python3 tests/cases/gen_bench.py workload   # one case

The model sees a dwell's samples, in order, as tokens, and counts the cycles
between dwells exactly where the case plays them. A lane's detector settings for
a dwell are those of the last start marker before the dwell's first frame, so a
dwell that waits inside its first frame for a register request keeps the
settings of its start. Where the testbench waits for
traces or for register requests, the model takes 600 idle cycles, more than the
front end needs to empty. A register write takes effect in the model at the
``SYNC`` that follows it, and every case places its writes so that this is also
the design's order (a lane setting waits for the lane's next dwell start, and
``CONTROL`` is written only while no trace is waiting to start).

The model runs each lane's back end itself (``Block.run_lane``), with the
back-end model's detectors, drain, status words, station buffer and west
receiver. Outside a hold its receiver takes a word in every cycle, while the
design's drain waits for the merge, which takes one reading every two cycles. So
where the model finds a drain overrun there, the design's drain has sent at most
as many bins, and where a case overruns a drain on purpose through a short gap,
it declares the lane's drain as cut. The testbench checks such a lane's points
by prefix. Every other drain must be complete, and the gaps of the cases are
chosen for that: at least 2 x R merge cycles after the last frame, less the next
dwell's first frame time.

A hold (``Block.hold`` to ``Block.release``) stands for a time in which the top
takes no word of any lane, because the sequencer waits to start a trace behind
a full result buffer and copy, and in which every lane's path to the top starts
empty. The path of lane k then holds exactly 3k + 6 words: two in its own station
buffer, three in the receiver at the end of each of the k + 1 links, and one in
the top's head word register. The model's receiver takes the 3k + 1 words beyond
its own buffer and receiver in a hold and then none, so the order of every lane's
words, the bins that each overrun drain gets out and the status words that
replace each other while they wait are exact. Traces of dwells accepted during a
hold are compared word for word. With lane 0 given one word fewer, ``host_stall``
fails at point 5 of traces 2 and 7. In lanes 1 and 2 one reading fewer can leave
the trace unchanged, because the point keeps the largest of its 2 or 4 bins.

``SKIPPED`` is the sum of the dwells-skipped fields of the status words that the
sequencer model takes or discards, counted where ``OVERRUNS`` is. A field depends
on the cycle in which a waiting status word moves ahead. The model has that cycle
exactly where the top takes none of a lane's words (a hold) and where it takes
each word as it arrives (the lane is not enabled for the trace). In the ten runs
the model's ``SKIPPED`` also matches the design everywhere else. It ends at 16 in
``host_stall`` and ``resolution_change`` and at 36 in ``short_dwells``, and at 0
in the other runs.
With no lane enabled, a discarded status word of the head dwell closes that dwell
for its lane, as in the design, so a last dwell with no lane enabled is dropped
too.

The generator also compares the bit-accurate readings of each tone bin in
``detector_bands`` with ideal detectors (``lane_back.ideal_readings``) at the
times that the register values stand for. Over these scaled dwells the peak and
the average are within 0.8%, and the quasi-peak within 1% at N = 64 and within
6% at N = 256, where a dwell of 24 frames is short against the slow update. The
generator fails above 10%.

Five more assertions keep the lane corners that the mutant check found
untested from drifting away when a case changes. In ``short_dwells`` the model's
front end of every lane must merge exactly 11 dwell ends into waiting queue
entries, in ``resolution_change`` it must drop exactly one whole frame in every
lane, and in ``overlap_tone`` every lane must store a charge value of 32,768 to
40,959 in at least 20 updates. In ``detector_bands`` at least one bin of lane 0
must change its readings when the frame dither's lowest bit is held at 1 from
the third frame on (``lane_back.bin_readings`` with other dithers), and in
``lane_disable`` exactly one dwell end of lane 2 must arrive in the cycle in
which its waiting status word moves ahead (``Block.lane_back_stats``). Each
assertion was seen to fail: with the gaps of the queue runs 100 times as long,
with the last dwell of ``resolution_change`` started 64 cycles later, with the
tone levels of ``overlap_tone`` halved, with the tone of the dither dwell at
level 1,400, and with the gap before the last dwell of ``lane_disable`` one
cycle shorter.

Running
-------

``tools/testbench.mk`` builds and runs everything from the project root:

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``bench-cases``
     - regenerate the case files
   * - ``bench-verilator``
     - build the testbench in Verilator and run every case, printing each run's
       time and last line
   * - ``bench-broken``
     - run ``overlap_tone`` with ``+corrupt=trace`` (one expected point word
       changed) and ``+corrupt=read`` (one expected read value changed); both
       must end in ``BENCH FAIL``
   * - ``align-verilator``, ``align-sim``
     - the sample path in Verilator and in the simulator, and its ``+bad`` run

Results
-------

Every run passes on the RTL in Verilator 5.046, and so does each run at seeds 2
to 5. The sign-off command's bench and coverage checks pass with the ten runs
listed above. On the RTL of revision 0x02 the runs reach 98.9% of the RTL's
lines (1,691 of 1,709) and 97.5% of its branches (788 of 808), and on that of
release 1.1 they reached 99.2% and 97.8% (run mutants-2); the saturation
branches that no run reaches are listed in `Counter saturation`_. The lane's RTL alone is
reached to 99.6% of its lines (1,085 of 1,089) and 97.5% of its branches (468 of
480). On the RTL of release 1.3, with the circular delay lines, the runs reach
98.95% of the lines and 97.54% of the branches of the whole RTL, and 99.64% and
97.53% of the lane's (run release-1.3).

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time, lane sign-off (s)
     - Wall time, top sign-off (s)
   * - ``workload``
     - 0.42
     - 0.80
   * - ``detector_bands``
     - 1.30
     - 1.29
   * - ``detector_pulses``
     - 2.44
     - 4.44
   * - ``overlap_tone``
     - 1.02
     - 1.74
   * - ``resolution_change``
     - 0.99
     - 1.67
   * - ``short_dwells``
     - 0.86
     - 1.82
   * - ``host_stall``
     - 1.27
     - 1.43
   * - ``lane_disable``
     - 0.55
     - 1.11
   * - ``resets``
     - 1.35
     - 2.18
   * - ``resets``, ``+seed=2``
     - 1.26
     - 2.58
   * - total
     - 11.4
     - 19.1

The machine was shared with other work, so the times vary by a factor of two or
so from run to run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``transform_interval_ratio``
     - 1.0
     - 1.000
   * - ``merge_cycles_per_result``
     - 1.0 to 2.0
     - 2.000

The alignment simulation passes in Verilator and in the simulator, and fails
with ``+bad`` in both. ``bench-broken`` fails on both corrupted expectations.

Mutants
~~~~~~~

The sign-off mutant check is run twice, once with mutants drawn from the whole
design (``signoff/emi_scan.toml``) and once with mutants drawn from the lane's
RTL only (``signoff/emi_lane.toml``), where the same ten runs test the lane in
place. The figures below are those of run mutants-2, on the RTL with
``SKIPPED``, made by::

   signoff run signoff/emi_lane.toml --only design,bench,coverage,mutants --out build/mutants/emi_lane -j 4
   signoff run signoff/emi_scan.toml --only design,bench,coverage,mutants --out build/mutants/emi_scan -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Bar
     - Replaced by the check as equivalent
     - Survivors
   * - ``emi_lane``
     - all modules
     - 27 of 30
     - 26
     - 2
     - 6, 13, 21
   * - ``emi_lane``
     - control logic
     - 20 of 20
     - 14
     - 2
     - none
   * - ``emi_scan``
     - all modules
     - 27 of 30
     - 26
     - 1
     - 17, 18, 23
   * - ``emi_scan``
     - control logic
     - 20 of 20
     - 14
     - 2
     - none

The check counts six survivors. Three of them (lane 13 and 21, top 17) are proved
equivalent to the RTL at the ports of their module, under the assumptions of
`Equivalence proofs`_. The other three (lane 6, top 18 and 23) rest on an
argument only and stay survivors.

On the RTL of release 1.3 (runs signoff-lane-10 and signoff-top-11) both
draws catch the same counts, 27 of 30 and 20 of 20 at each level. The lane's
survivors are again 6, 13 and 21. The top's draw numbers its survivors 17, 18
and 22: they are the same three changes as 17, 18 and 23 above, the last one
renumbered because the draw moved with the new RTL. Four mutants fell in the
circular delay lines: a pointer bit stuck at 1 in the read (lane 12) and in the
register (top 24), and ``shift`` stuck at 1 or inverted in a word's write
enable (lane 109, top 101). ``workload`` catches three of them and
``lane_disable`` the fourth. The lines' own testbench and proofs are given in
`FFT delay line`_.

On the RTL of the 150 MHz grade (the lane in run release-1.4-a, the top in run
signoff-top-12) the lane's draw catches 27 of 30 with survivors 6, 12 and 21,
the same three changes as before (13 is now 12), and 19 of 20 in control logic.
The new survivor, lane 109, holds ``shift`` at 1 in a word's write enable of the
circular delay line. Since the line now registers the word it reads one shift
ahead, the oldest word is written again between shifts but never read before
the next shift overwrites it, so no output changes; this rests on that
argument, and the line's proof harness, which also compares the line's own
words with its reference, cannot show it. The top's draw catches 26 of 30 and
20 of 20. Its survivors are 17 and 18 (as before), 23 (``charge`` of lane 3's
registers never reset, which like 18 depends on the order of a replay's
writes, with no proof) and 20, which inverts bit 1 of a four-word line's next
pointer: the pointer then steps by three, still through all four words, and
the read follows the same pointer, so the line is unchanged at its output. Both
sign-off bars are met at both levels.

Top level
^^^^^^^^^

The top's RTL changes (its own link receivers, clock gates driven from
registers, ``SKIPPED``) moved the top's draw. The mutants numbered 15, 16, 22
and 104 in the earlier run are 17, 18, 23 and 105 in mutants-2. Before
``SKIPPED`` and the last part of ``lane_disable`` the check caught 19 of 20 in
control logic. Without the dwell of large magnitudes in ``overlap_tone`` it
caught one fewer over all modules.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Result
   * - 5
     - ``lane_magnitude_root``, stage 3 of lane 0, bit 5 of the first trial
       difference stuck at 0
     - caught by ``overlap_tone``. The bit is set only when the square root's
       fifth digit is 1 and leaves a remainder of 32 or more, which needs a
       magnitude of at least 36,700 (both parts of the bin large). The dwell
       of clipped tones at 45 degrees gives such magnitudes in 16 frames of
       every lane. With the mutant the peak reading of trace 8, point 8 falls
       from 0x9000 to 0x8800
   * - 105
     - ``lane_drain``, ``behind_skipped`` of lane 2 counts the waiting status
       word as skipped when it moves ahead in the cycle in which a later dwell
       ends without a frame
     - caught by ``lane_disable``. The last part of the run makes exactly
       that cycle, and the dwell's status word then carries one dwell skipped
       too many. ``SKIPPED`` reads 1 instead of 0
   * - 17
     - ``lane_window``, ``product_a0`` of lane 1 loaded in every cycle instead
       of at a valid first sample
     - survives, proved equivalent (``window_product_a0``). Its only reader,
       ``weight_a0``, loads it in the cycle after a valid first sample, and
       in that cycle both forms hold the ``dwell_a0`` of that sample
   * - 18
     - ``top_config``, ``overlap`` of the core domain without reset
     - survives, no port reaches it. The value is used only when a trace
       starts. A trace needs an accepted dwell, the gate accepts none until
       the replay that follows a reset has ended (``gate_configured``), and
       every replay writes ``CONTROL`` first. Host reads of ``CONTROL`` come
       from the register domain's copy. Not proved: the argument needs the
       order of the replay's writes, which the top's ports set only through
       the register port
   * - 23
     - ``lane_registers``, ``charge`` of lane 3 without reset
     - survives, no port reaches it. The value is used only at the lane's
       dwell start, which follows an accepted start marker and so a whole
       replay, and the lane registers are never read back through the
       register port. Not proved, for the same reason as mutant 18

Lane
^^^^

Before ``SKIPPED`` and the dither dwell of ``detector_bands`` the check caught
26 of 30 over all modules and 19 of 20 in control logic. Before the last parts
of ``overlap_tone``, ``resolution_change`` and ``short_dwells`` it caught 23 and
15. The mutants that those parts catch are listed first.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Result
   * - 1
     - ``lane_frame_output``, the dwell-end queue never merges a dwell into
       its last entry
     - caught by ``short_dwells``. Five dwells without a frame end while the
       event of the dwell before them waits for its last frame's bins, so the
       queue needs a fifth entry and the mutant overwrites the waiting one
   * - 15
     - ``lane_stream_station``, a start marker counts for the detector
       without its valid bit
     - caught by ``resolution_change``. The detector settings change inside
       a dwell's first frame and start markers without valid follow, so the
       mutant gives the dwell the new settings
   * - 26
     - ``lane_detector``, radix-4 digit 7 of the charge value never selects
       -2
     - caught by ``overlap_tone``. The digit is -2 only for a stored charge
       value of 32,768 to 40,959 (bits 15 to 13 at 100). The charge value
       follows the magnitude from below, so this needs magnitudes above
       32,768, which only bins with both parts large reach. The tones at 45 degrees give 33 to
       37 such updates in every lane, and the quasi-peak readings of trace 9
       change
   * - 90, 93, 94
     - ``lane_detector``, the active average constant or every active
       constant taken from the pending ones at every bin, or the pending
       constants loaded in every cycle but the start
     - caught by ``resolution_change``, for the same dwell as mutant 15 and
       for the last frame of that dwell, whose bins reach the detectors after
       the next dwell's start
   * - 111
     - ``lane_frame_output``, ``open_flushed`` stuck at 0
     - caught by ``resolution_change``. The register holds the flag only for
       a frame dropped behind waiting dwell ends (Annecy-TDS specification,
       section Changes of N), whose dwell ends later. With the mutant the
       dwell loses its overrun flag, and ``OVERRUNS`` reads 7 instead of 11
   * - 29
     - ``lane_detector``, bit 0 of the dither step's low half stuck at 1
     - caught by ``detector_bands``. From the third frame of a dwell the
       dither grows by about one unit of 2^-24 a frame against the design's,
       so a rounding changes only where a value sits that close to its
       threshold. A search over every ``AVERAGE`` coefficient with the model,
       mutated the same way, found a steady tone of level 1,500 whose average
       at 34,953 rounds the other way in a late frame of a 24-frame dwell. The
       average reading of trace 2, point 10 rises from 292 to 296
   * - 101
     - ``lane_drain``, the status word register ahead never counts as free
       when empty
     - caught by ``workload``, and by every run that reads ``SKIPPED`` after
       a drain of lane 0. A drain closes while the register ahead is empty,
       and the mutant gives its status word the register's stale count plus
       one as dwells skipped. ``SKIPPED`` reads 10 instead of 0
   * - 6
     - ``lane_fft_stage``, ``pending`` of stage 6 stuck at 1
     - survives, no port reaches it. The mutant marks a first sum at every
       phase equal to the delay, where the output counter of an aligned stage
       is 0 anyway, and the extra frame starts it passes on fall where the
       periods of stages 7 and 8 (4 tokens) restart. Only the tokens before the
       first frame after a reset differ, and they belong to no frame. Not
       proved: a miter of the stage or of the transform alone is not
       equivalent, because those tokens leave the transform with other
       values, and the front end that drops them was not tried
   * - 13
     - ``lane_magnitude``, ``sum_valid`` without reset
     - survives, proved equivalent (``magnitude_sum_valid``). While the
       reset is low the mutant's ``sum_valid`` may be 1 for one edge, which
       loads stage 1 of the square root, but stage 1's valid is held low by
       the reset, so those values are overwritten before any stage reads them
   * - 21
     - ``lane_frame_output``, given as bit 2 of the merged entry count stuck
       at 0
     - survives, proved equivalent (``frame_output_index``). The cell changed
       is the sign bit of a signed 3-bit index check against -4 that the RTL
       reader adds for ``entry_count[tail]``, and that check holds for every
       value of the two index bits with either sign bit

Equivalence proofs
^^^^^^^^^^^^^^^^^^

``tests/proofs/miter.py`` builds, for one mutant, a miter of the original
module and a copy with the mutant's change (modules renamed ``*_mutant``), and
proves it with sby. ``make -f tests/proofs/proofs.mk proofs`` runs every proof,
and ``proofs-bad`` runs the same miters with a change that reaches an output,
each of which must fail. The copies share every input, and every output is
compared in every cycle. The assumptions are:

* Both copies start from the same arbitrary state. Every register of the copy
  equals its twin in the first cycle, registers without reset included.
* ``rst_n`` is low for the first two clock edges, and every later assertion
  lasts at least two edges. The lanes' reset comes from the top's reset
  pipeline through a synchronizer, which guarantees both.
* An asynchronous reset acts from the cycle in which it is asserted, which is
  how sby models it at the clock's granularity.

The proofs are by k-induction (smtbmc with Yices, depth 4). To keep the
induction one step deep, every register of the copy is also asserted equal to
its twin in every cycle, except the registers listed below, which must agree
only under the condition given. Where the outputs would be compared through two
copies of a multiplier, the register that carries the difference is first
proved equal on its own cone, and then both copies read the original's, so
that their registers of equal inputs merge. This is sound because both copies
start equal and no two registers of the module share their inputs, which the
script checks. The change of mutant 21 is made on the netlist as the check's
reader builds it: bit 2 of input A of the one ``$ge`` cell at line 198 is tied
to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Proof
     - Mutant
     - Registers that may differ
     - Result (mutants-2 tree)
   * - ``magnitude_sum_valid``
     - lane 13
     - ``sum_valid`` while ``rst_n`` is low, and stage 1's data while stage
       1's valid is low
     - PASS
   * - ``frame_output_index``
     - lane 21
     - none
     - PASS
   * - ``window_product_a0``
     - top 17 (every lane's window)
     - ``product_a0`` outside the cycle after a valid first sample, then
       ``weight_a0`` shared
     - PASS, in two steps

Each proof takes under ten seconds. ``proofs-bad`` sets ``sum_valid`` also from
``in_valid``, loads ``product_a0`` from ``dwell_a1``, and changes the constant
of the same ``$ge`` cell from -4 to -3. The three miters, with only the outputs
asserted, fail at ``out_valid``, ``out_re`` and ``dwell_end_n_code``.

No proof was made for lane 6, top 18 or top 23. Mutant 6 needs the whole front
end, and 18 and 23 depend on the order of the configuration writes of a replay,
which a module-level miter cannot assume without restating the register port.

Lane unit testbenches
---------------------

Two unit testbenches test the lane's halves alone, against the block model's
lane parts, on cases that ``tests/cases/gen_front.py`` and
``tests/cases/gen_back.py`` write from the model:

* ``tb/unit/lane_front_tb.sv`` drives the front end (``lane_front``: window,
  transform, magnitude and frame output) at its ports, one input a cycle from
  the case file, and compares every bin (cycle, index, magnitude, first-frame
  and last flags, dwell, N code) and every dwell end (cycle, number, N code,
  flushed flag, frame count) with the case. It is built with ``MAX_POINTS`` at
  256 (cases ``front_*``) and at 128 (cases ``front128_*``).
* ``tb/unit/lane_back_tb.sv`` drives the detectors, the drain and the result
  station (``lane_detector``, ``lane_drain``, ``lane_result_station``) from a
  stand-in front end, and compares every word that leaves the station west,
  through a link receiver as in the next lane, with the case. Its cases are
  ``band_b``, ``band_cd``, ``drain``, ``reset`` and ``band_b_real``.

``tools/front.mk`` and ``tools/lane_back.mk`` run them from the project root.
The landing checks run the four targets below; ``front-lint``, ``back-lint``,
``back-link`` (the link testbench's passing runs) and ``back-error`` stay
outside them. ``front-lint`` fails on
this RTL: Verilator warns that ``rst_n`` of ``lane_fft_delay_flops`` is unused,
and its waivers do not cover that module.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``front-test``
     - the model's transform against NumPy's (4 LSB at most) and its square
       root against Python's; every case in Verilator and in the simulator,
       each ending in ``BENCH PASS``; a case with one expected bin corrupted,
       which must end in ``BENCH FAIL``
   * - ``back-test``
     - the cases rebuilt from the model and compared with their files; every
       case in Verilator, in Verilator from a random start of the registers
       without reset and of the SRAM contents, and in the simulator, each
       ending in ``BENCH PASS``; a case with one expected word corrupted,
       and the result link's testbench (``tb/unit/lane_link_tb.sv``) with a
       west side that takes a word every other cycle, each of which must end
       in ``BENCH FAIL``
   * - ``front-bad``, ``back-bad``
     - the one-line edits below, each on a copy of its module: the named case
       must end in ``BENCH FAIL`` with the edit's own line, in Verilator and
       in the simulator, and the edit must change exactly one line

The edits are two mutants that pass the ten runs of the top-level testbench.
Sign-off's bench check, run on a tree with each edit, passed 13 of 13 items
both times (run units-1).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Edit
     - Change
     - Caught by (run units-1)
   * - ``merge_plain_or_code``
     - ``lane_frame_output``: a dwell end merges into the last entry of the
       queue when the dwell is plain or when its N code is the entry's,
       instead of when both hold
     - ``front128_stress`` at ``MAX_POINTS`` = 128: dwell end 28 leaves with
       N code 1 instead of 0 (cycle 5,525, one error). The lane's drain
       takes that code as the dwell's N, for the number of bins it reads and
       in the words it sends. At 256, ``front_event_queue`` fails with 84
       errors
   * - ``average_upper_complement``
     - ``lane_detector``: the +1 of a complemented row of the average
       product's upper digits is dropped, so the sum falls short by
       2^(7 + 2j) for each negative upper digit j - 1 (j = 1 to 5): together
       less than 1/96 of a code step of the 24-bit fraction that the dither
       rounds
     - ``band_b``: 2 of 130 words differ. ``band_cd`` (2 of 129) and
       ``band_b_real`` (25 of 65) fail too; ``drain`` and ``reset`` pass.
       Only a dithered rounding that falls that close to its threshold
       changes, so a reading moves in few updates

Run units-1 ran ``front-test``, ``front-bad``, ``back-test`` and ``back-bad``
through the project's make on commit e07018b's RTL: all four passed, in 81 s
together.

Counter saturation
------------------

From revision 0x02 the seven counters of the register map (``DWELLS``,
``TRACES``, ``OVERRUNS``, ``DROPPED``, ``BLOCKED``, ``STEP_LOST`` and
``SKIPPED``) saturate at 0xFFFFFFFF. The top-level testbench cannot reach that
value within its 40 seconds, because a counter steps by at most one a cycle, or
by 4 (``OVERRUNS``) and 1,020 (``SKIPPED``). The saturation is therefore checked
on the two modules that hold the counters, ``top_step_queue`` (``DWELLS``,
``BLOCKED``, ``STEP_LOST``) and ``top_sequencer`` (the other four), by a unit
testbench that presets the counts near the top and by one proof for each
counter.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/counter_saturation_tb.sv`` instantiates both modules alone, drives
their ports at the falling edge of a 7.5 ns clock and compares all seven counts
with expected counts in every cycle. The expected counts come from the events at
the ports as the specification defines them: accepted and blocked starts and
lost step numbers from a model of the four-place step queue, traces from
``copy_done``, dropped dwells from the first merge cycle of a dwell with no
reading merged, and the overrun flags and dwells-skipped fields of the status
words popped. An event enters the expected count in the second cycle after it,
a status word in the third, and the count is capped at 0xFFFFFFFF.

A preset forces a counter's registers for one clock edge to the state that a
real count leaves: the lower and upper halves, the lower half's full flag, and
for ``OVERRUNS`` and ``SKIPPED`` the lower half's copy and the carry. Every
group of presets follows a core reset, because a sum that has passed the top
keeps a saturation flag that only a reset clears. The run covers:

* counting from reset with each kind of event;
* the three step-queue counters from 2 to 5 below the top in random traffic,
  each one saturated while the other two count through a carry of their lower
  half, and all three from 1 below the top in dense traffic;
* ``TRACES`` and ``DROPPED`` from 4 and 6 below the top over 40 dwells, and each
  one saturated while the other counts through a carry;
* ``OVERRUNS`` and ``SKIPPED`` with random status words near the top, sums that
  land exactly on 0xFFFFFFFF and then take one more word, sums that pass it by
  1 to 3 and by 200 to 1,019, and ``SKIPPED`` counting while ``OVERRUNS`` is
  saturated;
* ``SKIPPED`` from 0xFFFCFF00 at 1,020 a cycle through the carries at
  0xFFFD0000, 0xFFFE0000 and 0xFFFF0000, each sum added while the previous
  carry is still on its way to the upper half, and on to the top;
* ``OVERRUNS`` from 0xFFFEFFFE at four a cycle through 0xFFFF0000, and on to the
  top with up to four words a cycle, while ``SKIPPED`` is saturated;
* a core reset with counters saturated, after which every count must read 0.

The run fails on any count that differs from its expected count in any cycle,
on a counter that never took an event while saturated, and on one that never
counted while another counter of its module was saturated. It prints
``BENCH PASS`` or ``BENCH FAIL``, stops at a watchdog of 200,000 cycles, and
takes its stimulus from ``+seed=N``. A run is 23,500 cycles.

Proofs
~~~~~~

``tests/proofs/counters.sv`` holds a harness for each module, and
``tests/proofs/counters.py`` proves one counter with sby (smtbmc with Yices).
The harness keeps a shadow count of the counter's events, capped at 0xFFFFFFFF
and delayed as in the testbench, and asserts in every cycle that the count at
the port equals it. The events are those at the ports, with two exceptions:
``STEP_LOST`` takes its lost step numbers from the harness's own model of the
step queue, and ``DROPPED`` takes the sequencer's drop condition, since a
dropped dwell has no port of its own. The assumptions are:

* The proof starts from any state in which the counter's registers agree with
  the shadow: the full flag with the lower half and the registered event with
  the harness's, and for the sums the increment, the moved flag and the lower
  half with its carry with the shadow plus the increment of the cycle before,
  or, once the saturation flag is set, a full upper half and no carry. Top
  values are thus reached in the first cycles. These relations are also asserted
  in every cycle, which keeps the induction one step deep.
* The merge grants only readings that wait for it.
* The sequencer's own assertion, that no accept arrives while its table of open
  dwells is full, is taken as a rule of its inputs.
* ``rst_n`` is free. An asynchronous reset acts from the cycle in which it is
  asserted.

A proof passes by k-induction at depth 4. On a bad input only the port's
assertion is kept and must fail within eight cycles.

Targets
~~~~~~~

``tools/counter_saturation.mk`` runs everything from the project root, with its
output under ``COUNTER_BUILD`` and the modules taken from ``COUNTER_SOURCES``
(``rtl/top``). The bad input is release 1.1's two modules, which wrap, taken
from its commit into the build folder.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``counter-saturation``
     - the testbench in Verilator and in the simulator at seeds 1 to 3, each
       ending in ``BENCH PASS``, and the seven proofs, each passing
   * - ``counter-saturation-bad``
     - the same on release 1.1's modules: every run must end in
       ``BENCH FAIL`` with each of the seven counts wrong in some cycle, and
       every proof must fail

The proofs alone are ``counter-proofs`` and ``counter-proofs-bad`` of
``tests/proofs/proofs.mk``.

Run counters-1
~~~~~~~~~~~~~~

Run counters-1 was made on the RTL in which ``OVERRUNS`` and ``SKIPPED`` hold
the top through a saturation flag. The machine was shared, and each target took
about 26 seconds, 16 of them to build the testbench.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 0x02
     - Release 1.1
   * - testbench, Verilator, seeds 1 to 3
     - ``BENCH PASS``, 0.09 to 0.12 s a run
     - ``BENCH FAIL``, each count wrong in 313 to 20,158 cycles
   * - testbench, simulator, seeds 1 to 3
     - ``BENCH PASS``, 0.18 to 0.30 s a run
     - ``BENCH FAIL``, the same counts wrong
   * - proofs ``dwells``, ``blocked``, ``step_lost``, ``traces``, ``dropped``
     - PASS, 0.8 to 1.3 s each
     - FAIL at the count, in step 1
   * - proofs ``overruns``, ``skipped``
     - PASS, 1.0 and 1.3 s
     - FAIL at the count, in step 2

On release 1.1 each count reads 0 or a small number where 0xFFFFFFFF is
expected, for example ``DWELLS reads 00000000, expected ffffffff``. The targets
also pass on the first form of revision 0x02, in which the lower half of a sum
loads 0xFFFF in place of the sum.

Six changes to the saturation logic were tried by hand on the RTL of counters-1.
A ``BLOCKED`` that wraps, a ``DROPPED`` that stops at 0xFFFF0000, an
``OVERRUNS`` flag never set, an ``OVERRUNS`` carry passed on at the top and a
``SKIPPED`` copy not forced to 0xFFFF each fail the testbench on their counter
alone and the proof of that counter alone. The sixth, the full test of the
upper half without the carry on its way to it (``skipped_high_full``), passes
both. It cannot change a count: the lower half carries at most once in two
cycles, since an increment is at most 1,020, so it never carries while a carry
is on its way. With that change the proof of ``skipped`` still passes, which
shows that the count is unchanged from every start state above. The testbench
and the proofs name the counters' registers, so they run on the RTL only, and
were not run on a netlist.

Sign-off's source checks on the top with revision 0x02 pass. The top-level
testbench's runs reach 98.9% of the RTL's lines (1,691 of 1,709) and 97.5% of
its branches (788 of 808). Among the branches not reached are the setting of
both saturation flags and the step of each upper half, because no count of the
runs comes near 65,536. The mutant check catches 27 of 30 over all modules (one replaced as
equivalent) and 20 of 20 in control logic (two replaced), with the survivors 17,
18 and 23 of release 1.1. No mutant was drawn in the saturation logic itself.
The two drawn nearest to it, the load of the ``OVERRUNS`` lower half and of its
copy, are caught by ``host_stall``.

FFT delay line
--------------

From release 1.3 the FFT's flip-flop delay lines of four words and more are
circular buffers (``lane_fft_delay_flops``). The top-level testbench exercises
every stage through the transforms, but it reads a line only through the
butterflies, and it starts each case from a reset. The line alone is therefore
checked by a unit testbench and by one proof a depth, against its definition: a
delay of exactly ``DEPTH`` shifts, ``dout`` showing the word that entered
``DEPTH`` shifts ago and changing only after an edge with ``shift`` high. The
contents are not reset, so a word is compared only once ``DEPTH`` words have
entered since the last reset.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/lane_fft_delay_tb.sv`` instantiates the line at the depths 1, 2, 4,
8, 16 and 32 side by side and compares each ``dout`` with a reference queue 1 ns
after every clock edge and 1 ns after every change of the inputs. The stimulus
mixes runs with ``shift`` high in every cycle (40 to 439 cycles, as in the
workload), idle runs of 1 to 60 cycles and random shifts, with asynchronous
resets at random times, pulses between two edges and resets with the line full
and shifting among them. A run is about 20,000 cycles with about 25 resets, and
makes 37,000 to 40,000 comparisons a depth. It fails on any mismatch and on a
depth that saw too few comparisons or resets mid-traffic, prints ``BENCH PASS``
or ``BENCH FAIL`` and takes its stimulus from ``+seed=N``.

Proofs
~~~~~~

``tests/proofs/fft_delay.sv`` holds a harness with a plain shift register of
``DEPTH`` words beside the line and a count of the shifts since the start or the
last reset, and asserts that both outputs are equal once the count has reached
``DEPTH``. ``tests/proofs/fft_delay.py`` proves it with sby for each depth from
a start state that is free, line and pointer included, so power-up without a
reset is covered too. An invariant in the harness relates the words entered
since the reset to their place in the line, and reads the line's own
registers, so the proof runs on the RTL only. With it, induction of depth 2
passes. On a broken copy only the output's assertion is kept, as a bounded
check to ``DEPTH`` + 6 cycles.

Targets
~~~~~~~

``tools/fft_delay.mk`` runs the testbench in Verilator and in the simulator at
seeds 1 to 3 and the six proofs (``fft-delay``), and the same on four broken
copies of the module (``fft-delay-bad``), each made by an edit of one line in
the build folder: a read register that takes the oldest word instead of the one
after it (a delay of ``DEPTH`` + 1), a pointer one bit wider that does not wrap,
a read of the word two after the oldest (a delay of ``DEPTH`` - 1) and a shift
register that shifts in every cycle. From release 1.4 the line registers the
word it reads one shift ahead, and the first copy of release 1.3, a write
enable that ignores ``shift``, changes no output any more: it writes only the
oldest word, which is overwritten by the next shift and never read before it.
Its place is taken by the stale read. Each copy must
fail the testbench in both simulators at every depth its edit reaches, and the
proof at each of those depths. The landing checks run both targets. On the
module of release 1.3, ``fft-delay`` passed in 28 s and ``fft-delay-bad`` in
81 s, with the proof of depth 32 the longest at 12 s. On the module of release
1.4 both passed again, every proof included (depth 32 in 7.0 s).

The line's pointer wraps by overflow, so a circular line must have a depth that
is a power of two, and elaboration stops on any other. The FFT uses 4 to 32.

Merge unit testbench
--------------------

``tb/unit/top_merge_tb.sv`` tests the top's overlap merge (``top_merge``) alone,
with the SRAM's model, against a reference written from the Interface
document's trace format: the point of each bin for its lane's N and overlap,
the largest value of each reading kept per point, the written flag, zero
readings on points that no result reached, and the header fields that the merge
fills. The testbench acts as the lane heads and as the result buffer, with a
drain of random rate. Its cases are lanes 0 and 1 at N = 256 waiting in every
cycle, with bins chosen so that consecutive grants meet the same entry (entries
read again two, four and six cycles after the previous read), all four lanes
at N = 256, mixed N with overlaps of 1 to 32 and lanes disabled, and 24 random
traces. It prints ``merge cycles per result`` for the back-to-back case and
fails above 2.0.

``tools/top_merge.mk`` runs it in Verilator and in the simulator at seeds 1 to
3 (``top-merge``), and on two broken copies (``top-merge-bad``): a merge without
its read-after-write bypass, which keeps the wrong reading on 132 to 134 points
a seed, and one whose grants skip a slot, which takes 3.99 cycles a result.
Both must fail. On the RTL of release 1.4 every case passed with no wrong word,
and the back-to-back case took 2.00 cycles a result (4,413 cycles with results
waiting for 2,208 results at seed 1). The landing checks run both targets.

Checks on the layouts
---------------------

The sign-off command judges each level alone. The targets that span both
levels, and those that the command does not measure, are checked by the
project's own scripts on the final layouts of ``make final``. Each check is a
make target that writes ``build/checks/NAME.rpt`` with ``FIGURE``, ``PASS`` and
``FAIL`` lines, and fails on a miss or when it cannot run (for example on a
missing input or a crash). ``make signoff`` runs sign-off on the lane, then on the
top, writes the hand-off views, then runs every check below. Each check also has a target ``check-NAME-bad``
that runs it on a bad input and passes only if the check fails there. The
requirement column follows the requirements, section Targets, unless another
section is named.

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 22

   * - Make target
     - Requirement
     - Method
     - Bad input
   * - ``check-flat_timing``
     - setup and hold met flat across both levels, and each lane within its
       own budgets
     - The final netlists of both levels are linked, with the lane's netlist in
       every instance, and read with sign-off's parasitics of each level, the
       lane's once for every instance (``read_spef -path``). Each run of the
       timer takes one mode and one corner, ``func`` and ``shift`` at slow and
       fast, with the 5% derates. Setup is held at slow and hold at both. The worst path
       across a lane boundary is reported, and every lane port is held to the
       budget that the lane's own constraints give it, counted from the lane's
       mean register clock arrival. A net with loads but no parasitics fails
       the check
     - a clock period that leaves too little of the cycle, the lane's
       parasitics missing, and the top's parasitics cut short after 1,000 nets
   * - ``check-clock_domain``
     - clock insertion at most 5.1 ns from the corner port, skew at most 0.7 ns
       across the domain
     - Clock arrival from the ``clk`` port at every register and SRAM clock
       pin, lanes included, at slow and fast, with the 5% derates and without.
       Insertion is the latest late arrival, and skew is that less the earliest
       early arrival, with no credit for the shared part of the tree. The limits
       hold for the derated figures. The mean of the top and of each lane, each
       lane's ``clk`` pin, and ``reg_clk`` on its own are reported
     - a skew limit of 0.01 ns
   * - ``check-hold_buffers``
     - hold buffers under 10% of cell area
     - Area of the cells that hold repair inserted (instances ``holdN``) and of
       every delay cell, over the cell area without fill, tap and decap cells,
       in each level and over the top with its four lanes
     - a limit of 1%
   * - ``check-utilization``
     - starting utilization 52% (section Floorplan and edges)
     - Synthesized cell and SRAM area of the top and its four lanes over the
       top's core, channels and corridor included, within 3 points of 52%. The
       placed figure is reported beside it
     - a target of 40%, and synthesis results without an area
   * - ``check-ir_drop_sum``
     - static IR drop within 3% per rail
     - The worst static drop of each rail in each level, from sign-off's report
       and checked against its logs. Each level must stay within its share
       (2.0% lane, 1.0% top), and the drops of both levels, added on each rail,
       within 3%
     - a top whose VSS log has lost its IR report, and a limit of 0.1%
   * - ``check-bus_table``
     - a bus table from the routed database that matches it (section
       Hand-over)
     - The Bus table is generated again from the routed top, with the lane's
       database for the names of its registers, and timed with sign-off's
       parasitics at slow and fast (the flow's extraction where those are
       missing, as the table then states). The check fails when the committed
       table differs, a wire of a bus is not found or a slack is negative.
       ``make bus-table`` writes the committed table
     - a database with one stream wire between ``u_lane1`` and ``u_lane2`` cut,
       and a copy of the table with one length changed
   * - ``check-scan_flush``
     - a scan shift simulation through every chain (section Verification and
       sign-off)
     - The flops of every chain are counted on the final netlists by tracing
       each ``scan_out`` back to its ``scan_in``. ``tb/scan_flush_tb.sv`` then
       shifts random bits through all chains at once and checks that each
       ``scan_out`` repeats its ``scan_in`` exactly the counted number of cycles
       later. The spare flip-flops stand on the chains and are counted like
       the others, and a flip-flop without scan anywhere in the netlist fails
       the trace. The lane runs alone (4 chains) and the top with its four
       lanes (18 chains), in Verilator from random register values and in the
       four-state simulator from x
     - a lane netlist with one link cut, its scan data pin tied low (or to x
       for the four-state run)
   * - ``check-align_netlist``
     - the same sample path cycle count in every lane, at most 5
     - The sample path simulation (see `Sample path`_) on the top's final
       netlist with the lane's netlist in every instance, in Verilator from
       random register values
     - ``+bad``, which expects 4 cycles
   * - ``check-reset_states``
     - a short four-state simulation in which no control output is unknown
       after reset (section Verification and sign-off)
     - ``tb/reset_states_tb.sv`` in the four-state simulator, with every
       register at x, on the RTL and on the final netlists. Both resets are
       asserted from the start and released in either order, one run each.
       From the second clock cycle every valid, acknowledge and reset at the
       top's ports and at every lane port must be known, and so must
       ``reg_rdata`` and every data field whose valid is high. A read of ``ID``
       must be acknowledged
     - the resets never asserted, and the RTL with the reset of a link
       receiver's fill count removed
   * - ``correlate-views``
     - the block's hand-off Liberty gives the port timing of the flat run
       (within 2% or 20 ps)
     - The top's Liberty view of each corner is read in place of the block,
       under the same constraints, and its setup and hold at every input and
       clock-to-output at every output are compared with the flat timing of
       both netlists with sign-off's parasitics, at slow and fast, in both
       modes. Report ``build/checks/view_correlation.rpt``
     - the fast view read at the slow corner, and a missing view
       (``correlate-views-bad``)
   * - ``fill-timing``
     - slack stays positive with the metal fill in the extraction
     - Each level is extracted again from sign-off's database, once as sign-off
       does and once with every fill rectangle of the level's own top cell added
       as grounded metal of ``VSS``, and both are timed in each mode at slow and
       fast: each level alone and both levels flat. The extraction without fill
       must equal sign-off's parasitics but for the date. Report
       ``build/checks/fill_timing.rpt``
     - a missing fill list, empty parasitics, and a slack table with 1 ns of
       setup taken off every endpoint (``fill-timing-bad``)
   * - ``gate-sdf``
     - gate-level simulation of the final netlists with timing (section
       Verification and sign-off)
     - As given in `Gate-level simulation with delays`_. Report
       ``build/checks/gate_sdf.rpt``
     - every delay of the lane's slow SDF doubled, and the delays of its last
       200 cells left out (``gate-sdf-bad``)

The results on the final layouts stand in the README's table of targets, the
summed IR drop among them.

The checks leave these gaps:

* The scan flush, the alignment and the reset simulations run without delays.
  The simulations with delays cover one dwell at each transform size in the
  lane, one dwell through the block, both reset orders and one shift and
  capture, and timing beyond them rests on the flat timing.
* Fill is modelled as grounded metal, which overstates its load for setup.
  Hold is bounded by sign-off's own extraction without fill.
* Verilator is two-state, so an unknown bit in a chain shows only in the
  four-state run of the scan flush.
* The reset testbench does not judge ``scan_out`` in functional mode, because
  the specification gives it no value there. On the netlists 12 of the 18
  chains end on data registers without reset and read x.
* The reset testbench asserts both resets together at the start and never
  asserts one alone later. Each reset alone is covered on the RTL by the
  ``resets`` run of the top-level testbench.
* The flat timing reads the flow's netlists, which leave out the antenna
  diodes that extraction saw. Their pins (about 1 fF each) move no path by more
  than 0.03 ns.
* Registers behind a clock gate whose enable is tied off (at the unused east
  inputs of ``u_lane3``) see no clock arrival, and the clock-domain check
  counts them apart as held sinks.
* A buffer that hold repair sized up to a delay cell counts in full as a hold
  buffer, which overstates the repair.
* The bus table counts the nets that the clock trunk, the reset run and
  ``scan_en`` share between lanes in the row of every lane.

Gate-level simulation with delays
---------------------------------

The final netlists are simulated with the delays of sign-off's parasitics at the
slow and the fast corner (``make gate-sdf``, report ``build/checks/gate_sdf.rpt``).
One timing session for each level and corner reads the netlists, the corner's cell
and SRAM libraries and sign-off's SPEF, the lane's once for every instance in the
block, and writes an SDF file with nominal delays and the mean register arrival of
each clock. Arcs that the functional constraints hold constant are written with
their delays too, so the same file serves the shift. The simulator reads the kit's
cell models and the SRAM models in place. Negative limits act, each SRAM is timed at
its pins, and a timing-check message only adds a row to a report.

Each input of the testbenches is unknown over its window of the port budgets, from
its minimum to its maximum delay after its clock's mean arrival, and takes its value
at the end of the window. Each output must hold from the next mean arrival less its
maximum delay to that arrival plus its minimum delay.

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench
     - Stimulus and checks
   * - ``lane``
     - ``gate_lane_tb``
     - The lane alone at 6.666 ns. A reset released at the latest point of its
       budget at slow and the earliest at fast, then one dwell of two frames at
       each of 64, 128 and 256 points, with the settings written over the
       configuration bus. All 451 result words are compared with the model
       (``tests/cases/gate_sdf/gen_gate.py``), and the stations must pass the
       stream slots and the writes for lanes further east one cycle later
   * - ``block``
     - ``gate_block_tb``
     - The top with the lane's netlist in every instance, ``clk`` at 6.666 ns and
       ``reg_clk`` at 50 ns. Both resets released in each order, one run each.
       ``ID`` read after the replay, 25 writes with 13 read back, one dwell of
       128 samples at N = 64 through the merge, its 245 trace words taken by a
       host ready three cycles in four and compared with the model, six
       counters read
   * - ``shift``
     - ``gate_shift_tb``
     - The block in shift at 25 MHz, ``reg_clk`` half a period after ``clk``.
       The longest chain is filled, one cycle with ``scan_en`` low captures, and
       the unload shifts every chain out. Every bit that passes a whole chain
       must leave it as it came in, and the captured bits must equal those of
       the same run without delays

A run fails on a mismatch or an unknown value at a checked output, a crash, a
time-out, an instance other than fill, decap, tie and antenna cells without delays,
or a timing-check message anywhere but at a synchronizer's first stage (``stage1``
of an instance of ``sync_2ff`` or ``reset_sync``, found by name in the netlist).
Messages at first stages are listed. ``make gate-sdf-bad`` doubles every delay of
the lane's slow file, which trips setup checks at ordinary flops, and leaves out the
delays of its last 200 cells, which fails the annotation.

With both shift clocks in phase, the paths between the domains change the D pins of
six flops of the crossing just before the other domain's edge, which gave 1,628
setup messages. The shift does not use D, and a capture would race across the
crossing, so the register domain's shift clock runs half a period later.

.. list-table::
   :header-rows: 1

   * - Run (release-1.1)
     - Time, slow and fast (s)
     - Timing-check messages
   * - ``lane``
     - 17.1, 16.2
     - none
   * - ``block``, core reset first
     - 59.2, 60.4
     - none
   * - ``block``, register reset first
     - 58.9, 55.8
     - none
   * - ``shift``
     - 376.9, 384.5
     - none

Every run passed, with four runs at a time, in 402 s. On release 1.0's
netlists the same runs had passed too (run gate-sdf-1). The simulator reports
one set of each SRAM's negative limits as infeasible, which was not looked
into.
