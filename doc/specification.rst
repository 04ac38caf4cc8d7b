Annecy-TDS specification
========================

Design
------

Annecy-TDS is a four-lane FFT time-domain EMI scan detector. It sits in the
digital ASIC of an automotive EMC test receiver that runs CISPR 25 scans, and it
measures the spectrum of four channelizer subbands during each dwell of a stepped
scan. Each subband is processed by a lane, a hardened partition that windows the
samples, transforms them with a streaming FFT of 64, 128 or 256 points, takes the
magnitude of every bin and keeps a peak, a quasi-peak and an average detector for
each bin. After each dwell the lanes drain their readings to the top level, where
the overlap merge joins the four subbands into one trace of up to 256 points. The
trace leaves through the result buffer over a 64-bit valid/ready link. A
request/acknowledge register port on its own 20 MHz clock configures the block
and reads its counters.

The block is built in IHP SG13G2 (PDK ihp-sg13g2) for a 150 MHz core clock
(6.666 ns), the speed grade of release 1.4. Release 1.3 is the same function at
133 MHz (7.5 ns). The top level is ``emi_scan``. The lane is ``emi_lane``, hardened once
and placed four times as ``u_lane0`` to ``u_lane3`` from west to east. The ports,
registers, word formats and link protocols are given in the Interface document
and are not repeated here.

Data flow
~~~~~~~~~

Samples flow west to east and results flow back east to west. Every stage takes
one sample or one bin a cycle, so a lane finishes a transform every N samples
without gaps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Data
   * - stream input and deskew
     - ``emi_scan``
     - four slots of 31 bits: 14-bit I and Q, valid, 2-bit dwell marker
   * - stations
     - ``emi_lane``
     - slots 1 to 3 passed east, one register a lane
   * - window
     - ``emi_lane``
     - three-term cosine window on the samples
   * - FFT
     - ``emi_lane``
     - radix-2^2 single-path delay feedback, 16-bit I and Q, scaled in every
       stage
   * - magnitude
     - ``emi_lane``
     - 16-bit unsigned, one bin a cycle
   * - detectors
     - ``emi_lane``
     - 64 bits of state a bin, read-modify-write once a frame
   * - drain
     - ``emi_lane``
     - 64-bit reading words in frequency order, then one status word
   * - result links
     - ``emi_lane``
     - one 64-bit word a cycle a slot, passed west
   * - dwell sequencer
     - ``emi_scan``
     - matches status words to step numbers
   * - overlap merge
     - ``emi_scan``
     - 48-bit entries (peak, quasi-peak, average), one result every two cycles
   * - result buffer
     - ``emi_scan``
     - 256 x 64-bit FIFO, drained over ``res_*``

Levels and sizes
~~~~~~~~~~~~~~~~

The sizes below are measured by synthesis at the slow corner with the functional
constraints, the lane as a black box in the top. The plan estimated 19,000 cells
a lane and 13,000 for the top's own logic. The lane came out 2.3 times larger
(43,375 cells in run synth-1), and grew to 46,950 as its RTL was completed and
its enables were turned into clock gates (run synth-3). The lane is bound by its
flip-flops, which take about half of its cell area before scan flip-flops
replace them: the FFT's flip-flop delay lines alone hold 2,016 bits, the
detector pipeline 1,025 and the result stations 865. The top's own logic came
out below its estimate, at 10,583 cells (run synth-1), and at 10,100 cells once
its clock gates took their enables from registers alone (run synth-4, see
`Clock gating`_).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Registers
     - Cell area (um2)
     - SRAMs
   * - ``emi_lane``, plan
     -
     - 19,000
     -
     -
     - 4
   * - ``emi_lane``
     - synth-1
     - 43,375
     - 6,662
     - 687,532
     - 4
   * - ``emi_lane``, ``MAX_POINTS`` = 128
     - synth-2
     - 42,453
     - 6,511
     - 672,807
     - 3
   * - ``emi_lane``, completed, with clock gates
     - synth-3
     - 46,950
     - 7,682
     - 770,351
     - 4
   * - ``emi_scan`` own logic, plan
     -
     - 13,000
     -
     -
     - 3
   * - ``emi_scan`` own logic
     - synth-1
     - 10,583
     - 3,020
     - 220,697
     - 3
   * - ``emi_scan`` own logic, with clock gates
     - synth-3
     - 10,634
     - 3,062
     - 222,745
     - 3
   * - ``emi_scan`` own logic, gates from registered enables
     - synth-4
     - 10,100
     - 3,417
     - 235,617
     - 3

The whole block holds 4 x 46,950 + 10,100 = 197,900 cells and 19 SRAMs after
synthesis (runs synth-3 and synth-4), against the 89,000 cells of the plan.

The sizing parameter is ``MAX_POINTS``, the largest transform length, 256 or
128. At 128 the first FFT stage and its 64x64 SRAM are left out, and per-lane
throughput does not change. At 128 the lane had 42,453 cells, only 2% fewer
than at 256, and 2% less cell area (run synth-2), because the flip-flops that
remain are the same. That is too little to be worth the halved resolution, so
``MAX_POINTS`` stays at 256.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (mm2)
     - Use
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 0.0505
     - FFT delay lines of 128 and 64 samples, two samples a word
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 0.0963
     - detector state (lane, two make 64 bits a bin), result buffer (top, two
       make 64 bits a word)
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 0.0708
     - overlap merge, one 48-bit entry a point

With the cell areas of runs synth-3 (lane) and synth-4 (top), the levels hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (mm2)
     - SRAMs (mm2)
     - Total (mm2)
   * - ``emi_lane``
     - 0.770
     - 2 x 0.0505 + 2 x 0.0963 = 0.294
     - 1.064
   * - ``emi_scan``, own logic
     - 0.236
     - 0.0708 + 2 x 0.0963 = 0.263
     - 0.499
   * - whole block
     - 4 x 0.770 + 0.236 = 3.317
     - 4 x 0.294 + 0.263 = 1.437
     - 4.754

The outline derived from the measured areas is given in `Floorplan`_.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``, south-west corner
     - 6.666 ns (150 MHz)
     - 40 ns (25 MHz)
   * - ``reg_clk``
     - ``reg_clk``, north edge
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns (25 MHz)

Uncertainty is 0.25 ns for setup and 0.05 ns for hold in every mode. Setup is
timed at slow_1p08V_125C with 5% OCV, and hold at slow_1p08V_125C and
fast_1p32V_m40C. The kit's SRAM models have no fast library at -40 C, so their
fast_1p32V_m55C library stands in at the fast corner.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
each clock port carries a 25 MHz shift clock. Every flip-flop is a scan
flip-flop. The 18 scan chains are listed with the scan ports in the integration
notes.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each is
synchronized once in the top level by a two-stage synchronizer (``reset_sync``).
The synchronized core reset reaches the top logic and the ``rst_n`` port of every
lane through the same number of registers, so every core register leaves reset
in the same cycle. While ``test_mode`` is 1 the synchronized resets are held
inactive. A reset of one domain alone leaves the other domain running, and no
port accepts a transfer while the logic behind it is in reset. After either reset
ends, the whole configuration is sent again to the lanes and the merge before the
first request is acknowledged. The reset pipeline, what each reset does alone and
the replay are specified in `Top-level control`_.

Clock gating
~~~~~~~~~~~~

Synthesis turns register enables into clock gates (sg13g2_slgcp_1, the cell of
the ``clock_gate`` wrapper), with at most eight register bits behind one gate.
The test enable of every gate is ``scan_en``, connected by the flow after the
floorplan. Every gate is then open while the tester shifts and follows its own
enable in capture (see `Port budgets, drivers and loads`_).

A gate's enable must settle before the clock edge by the gate's setup time, so
every enable is computed from registers of the gate's own clock domain. An
enable that reads a lane's output, or a register at either end of a path of the
register-domain crossing, is late or untimed, and synthesis keeps the
multiplexer in place of a gate. The top builds its enables as follows:

* A link receiver of the data path loads its port into the entry that the write
  pointer names in every cycle in which it is not full (see `Top-level data
  path`_). The entry's gate reads only the pointer and the count, and lane 0's
  ``res_out_valid`` only moves the pointer on.
* The core side of the crossing decides a take from the synchronized request
  and a copy of ``acknowledge`` that stays in the core domain. The bus register
  is loaded at every take, and ``CONTROL`` is stored from it one cycle later
  (see `Configuration bus`_). The dwell gate reads a copy of ``configured``, and
  the register side captures ``read_data`` behind a copy of ``request``.

A set is the register bits that synthesis finds behind one enable. A set of one
or two bits keeps its hold multiplexer and gets no gate, because the gate costs
more area and power than the multiplexers it would replace. In the slow library
sg13g2_slgcp_1 takes 30.84 um2 and sg13g2_mux2_1 18.14 um2, and synthesis
usually folds a hold into an AND-OR cell of 9.07 um2 (sg13g2_a21oi_1) or
10.85 um2 (sg13g2_a22oi_1). A gate therefore saves area only from three bits on.
In the typical library a closed gate still draws about 0.022 pJ a cycle at its
clock pin (internal energy and 4.98 fF at 1.2 V), where a held sg13g2_dfrbpq_1
draws 0.025 to 0.035 pJ at its clock pin (2.77 fF). An open gate adds about
0.015 pJ at its output. One or two bits behind a gate save little while it is
closed and cost more while it is open.

Each bit of a counter holds while its own carry is 0, each bit of a small state
register has a hold condition of its own, and each written flag of the merge
has its own write. Such bits form sets of one, unless synthesis builds the
counter's enable whole, as it does for some counters of equal form.

The registers that the crossing's delay bounds start from, the holding registers
and ``read_data``, keep their multiplexers as well, and so does
``send_read_data``, which captures ``read_data`` under its bound (see
`Clock-domain crossing`_). Synthesis puts no gate on them even where the enable
is a single register. Each of them changes at most once a transfer.

Run synth-3 of the lane and run synth-4 of the top gated as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Bits gated
     - Bits without a gate, small sets
     - Bits without a gate, crossing
   * - ``emi_lane``, run synth-3
     - 961
     - 7,403
     - 66
     - none
   * - ``emi_scan``, own logic, run synth-4
     - 330
     - 2,492
     - 387
     - 90

No enable of either level is late or untimed. The lane's 66 bits are those that
the report of synthesis gives in small sets. In the top, 483 of the gated bits,
the register domain's copy of ``CONTROL`` and of the lane registers, keep a
multiplexer beside their gate. The report gives 88 bits of the top in small
sets. Its count leaves out bits that synthesis builds as counters of single
bits and the merge's written flags. The top's bits without a gate are these,
found in the netlist of synthesis as registers whose data input reads their own
output:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Set
   * - flags ``configured``, ``gate_configured``, ``replay_open``,
       ``dwell_accept_valid``, ``blocking``, ``copy_header``, ``copy_issued``,
       ``even_cycle``, ``held_valid``, ``merged_any``, ``output_held``,
       ``res_valid``, and in the register domain ``copy_sent``,
       ``replay_control``, ``request``, ``acknowledge_wait``, ``busy``
     - 17
     - one bit
   * - write pointer and count of each link receiver, pointers of the step
       queue, state of the sequencer, ``replay_lane``
     - 24
     - two bits
   * - state of the register port, ``replay_register``, indexes of the
       sequencer
     - 13
     - one bit, counter or state
   * - the sequencer's status flags of each lane (``status_overrun``,
       ``status_taken``) and ``word_valid``
     - 11
     - one bit
   * - lower halves of ``DWELLS``, ``BLOCKED`` and ``STEP_LOST``, read base and
       write pointer of the result buffer
     - 66
     - one bit, counter
   * - written flags of the merge
     - 256
     - one bit
   * - holding registers, ``read_data``, ``send_read_data``
     - 90
     - crossing

Revision 0x02 adds two more one-bit flags without a gate, the saturation flags
of ``OVERRUNS`` and ``SKIPPED``. Release 1.2 made each of them from a spare
flip-flop; from release 1.3 synthesis builds them like the other flags.

Which counters synthesis builds whole, with one gate for the word, and which
bit by bit depends on the rest of the netlist: in run synth-4 the lower halves
of ``TRACES``, ``DROPPED``, ``OVERRUNS`` and ``SKIPPED`` and the upper halves of
``OVERRUNS`` and ``SKIPPED`` are gated whole, and the lower halves above are
not.

Streams, dwells and traces
--------------------------

The channelizer delivers each lane's stream already decimated, at most one sample
a cycle and never stalled. Each sample carries a 2-bit dwell marker, and the
channelizer gives the same markers on all four streams in the same cycle. The
codes, and the handling of malformed sequences, are given in the Interface
document, section Dwell markers. In short, a dwell runs from a valid sample
marked 1 to the next valid sample marked 3, and a sample marked 1 or 0 inside a
dwell ends it at the previous valid sample.

Dwells are numbered from 0 after a core reset, in the order of the start markers
that are accepted. Every lane counts the same start markers in the same cycle
(see `Feedthroughs and the shift rule`_), so the count is the dwell number in
every lane and in the top. Lanes carry it modulo 32 in their words. Each dwell's
step number must be given on ``dwl_step`` before its start marker. The top keeps
up to four waiting step numbers, and a start marker that reaches the top while
none waits is blocked.

In normal operation each lane starts a transform at the dwell's first sample and
updates its detectors with every whole frame inside the dwell. After the dwell's
last frame it drains one reading word for each bin in frequency order (bin b XOR
N/2), then a status word that closes the dwell. The top gives each accepted dwell
the step number at the head of its queue and matches the lanes' words to the dwell
by dwell number. When every enabled lane has closed the dwell, the merged trace is
copied into the result buffer behind a header word.
A trace has 256 - 3 x overlap points. The merge mapping and the trace format are
given in the Interface document, section Trace format.

Lane settings written by the host take effect at the lane's next dwell start, and
``CONTROL`` takes effect in the merge at the next trace. Every result word carries
its N code and dwell number, and the overlap and lane enables are latched for each
trace, so a write in the middle of a drain never changes how the drain is merged.

Overrun and lost readings
~~~~~~~~~~~~~~~~~~~~~~~~~

The detector update has priority over the drain. When the next dwell's first
transform reaches the detectors before every bin of the previous dwell has been
drained, the bins not yet drained are lost, and the previous dwell's status word
carries the overrun flag with the number of bins sent. A dwell start that changes
N flushes the frame still in the stages that the new N bypasses, because two
frames would otherwise meet in the first shared stage, and the previous dwell is
marked as overrun. The top counts status words with the overrun flag in
``OVERRUNS`` and sets the lane's bit in the trace header.

A lane also loses readings when the host holds the result link long enough that
the drain cannot finish before the next dwell's first frame. The shortest gap
between dwells that loses no reading at any resolution is derived, from the
detector pipeline, in `Shortest gap between dwells`_. The time that the top's
data path takes for each trace is given in `Throughput`_.

Skipped and dropped dwells
~~~~~~~~~~~~~~~~~~~~~~~~~~

A dwell that a lane could not close with a status word of its own is counted as
skipped in that lane's next status word. A lane sends its dwells in order, so in
the top any word of a lane that carries a later dwell number closes every earlier
dwell of that lane as soon as it reaches the head of its receiver, even while the
word is held behind the trace being built. A skipped dwell therefore never holds
up the merge, and the lane's overrun flag is set in that trace's header.

The host learns of skipped dwells in two ways. The header of each trace has an
overrun bit for each lane enabled for it, set when that lane skipped the trace's
dwell or lost readings of it, so it tells the lane and the trace. ``SKIPPED``
adds up the dwells-skipped fields of every status word that the top takes from
any lane, whether the word is taken for a trace or discarded, and so gives the
total over all lanes since the core reset. A dwell skipped by several lanes
counts once for each of them. A skip shows in ``SKIPPED`` only when the lane's
next status word is taken, and the field saturates at 255 dwells in a lane.

A dwell closed in every enabled lane without a single reading produces no trace.
It is dropped and counted in ``DROPPED``. Every way in which readings are lost or
traces are not sent is listed in `Lost readings and dropped traces`_.

Blocked dwells
~~~~~~~~~~~~~~

A start marker is blocked when no step number waits, when eight dwells are
already open in the sequencer, while the register domain is in reset, and from
the start of a replay until its last write has reached lane 3. The gate judges
the marker at the output of the input register, ahead of the deskew, and forces
the markers of all four streams to 0 until the dwell ends, so no lane counts it.
A blocked start takes its waiting step number with it, because that step number
belongs to the blocked dwell. ``BLOCKED`` counts blocked starts. The queue of
step numbers is empty after a core reset, so a reset that falls between a step
number and its start marker blocks that start instead of shifting every later
step number by one dwell. The rules are given in `Dwell gate and step queue`_.

Lane
----

The stream enters at the lane's west edge, and the data flow inside the lane runs
west to east. The units are specified in `Lane front end`_ and `Lane back end`_.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - input station
     - registers stream slot 0 as the first window register and passes slots 1
       to 3 on
   * - window
     - three-term cosine window, coefficients a0, a1 and a2 from registers,
       cosine from a quarter-wave table
   * - FFT
     - radix-2^2 single-path delay feedback, 16-bit I and Q with scaling in every
       stage. The delay lines of 128 and 64 samples are held in the two 64x64
       SRAMs, two samples a word, read and written on alternate cycles. The other
       delay lines are flip-flops. Lines of four words and more are circular
       buffers, in which a sample writes only the oldest word, so that one word
       is clocked per sample (see `Power`_). The word that leaves the line is
       read through a multiplexer into a register one sample ahead, so the
       butterfly starts from a flip-flop. The lines of one and two words shift. The contents of a
       line are not reset. 128 and 64 points bypass the leading stages
   * - magnitude
     - pipelined, one bin a cycle
   * - detectors
     - read-modify-write of 64 bits a bin in the two 256x32 two-port SRAMs,
       holding the peak, the quasi-peak charge and meter, the average, and the
       dwell's maxima of meter and average. The first frame of a dwell writes
       fresh state without using the stored word
   * - number formats
     - short floating-point fields whose format and rounding follow from the
       range of frame periods and constants. Discharge and meter update once
       every 2^p frames (p in ``SLOW_SHIFT``), charge and average update in
       every frame with dithered rounding
   * - drain
     - after the dwell's last frame, reads each bin's peak, quasi-peak maximum
       and average maximum in frequency order, paced by the result link, then
       sends the status word from flip-flops
   * - stations
     - stream slots east, result slots west, configuration bus east, one station
       a lane

Resolution, window and detector constants reach the lane's registers over the
configuration bus. An SRAM read takes 5.3 to 5.5 ns at the slow corner, so every
SRAM output goes straight into a register placed at the macro's pins, with no
logic in between.

.. include:: spec/front.rst

.. include:: spec/lane_back.rst

Top level
---------

The top level holds the west-edge input, the control of the whole block and the
path from the lanes' results to the host. Its units are specified in
`Top-level control`_ and `Top-level data path`_.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - reset pipeline
     - synchronizes both resets and brings the core reset to the top and every
       lane in the same cycle
   * - register port
     - ``reg_clk`` domain, holds the register file with a copy of every lane
       register, so reads never reach a lane
   * - crossing and replay
     - hands writes and counter reads between the domains through a
       request/acknowledge crossing, and sends the whole configuration again
       after either reset
   * - configuration bus
     - sends each lane register write east with a hop count, decremented by every
       lane station
   * - stream input
     - registers the four streams and the dwell control at the west edge, then
       delays stream k by 3 - k cycles (the deskew) before lane 0
   * - dwell gate and step queue
     - keeps up to four step numbers, accepts or blocks every start marker ahead
       of the deskew, and counts dwells, blocked starts and lost step numbers
   * - dwell sequencer
     - holds up to eight open dwells, matches the lanes' words to them by dwell
       number, starts each trace and counts traces, overruns and dropped dwells
   * - overlap merge
     - read-modify-write on the 256x48 SRAM, one result every two cycles, with a
       written flag an entry in flip-flops and a bypass for back-to-back results
       on one entry
   * - trace transfer
     - copies a finished trace into the result buffer word by word as room
       appears, sending zero readings for every point whose written flag is clear
   * - result buffer
     - 256 x 64 FIFO in the two 256x32 two-port SRAMs, drained over ``res_*``

.. include:: spec/top_control.rst

.. include:: spec/top_data.rst

Feedthroughs and the shift rule
-------------------------------

Every lane is the same macro, and no top-level wire crosses a lane (see
`Floorplan`_), so a bus reaches lane k by passing through the stations of lanes 0
to k - 1. At each lane
stream slot 0 is consumed, and slots 1 to 3 leave at the east edge as slots 0 to
2. The lane that a stream reaches is therefore fixed by its slot at lane 0.
Results run the other way. A lane's own words leave its west edge in slot 0, and
the words arriving in east slots 0 to 2 leave in west slots 1 to 3, so the top
sees lane j's words in slot j. The configuration bus runs east, and a lane takes
the write whose hop count has reached 0.

East slot s lies at the same height as west slot s, and the one-slot shift is
made inside the station. Every hop between lanes is then a straight wire across
a channel: 93 stream, 198 result and 41 configuration wires for each hop. Unused
inputs (lane 3's east slots and slot 3 of ``smp_in`` in lanes 1 to 3) are tied
off in the top, and unused outputs stay open.

Each result hop is a link whose receiver holds a three-word FIFO. The credit loop
(data register, FIFO, registered acknowledge) takes three cycles, so three
entries keep one word a cycle on every hop.

Sample path
~~~~~~~~~~~

Every lane must see a sample, and its marker, in the same cycle, so that dwell
boundaries and dwell numbers agree in all lanes. The path from the input port to
each lane's first window register is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - top input register at the west edge
     - 1
   * - deskew, stream k
     - 3 - k
   * - stations in lanes 0 to k - 1
     - k
   * - first window register in lane k
     - 1
   * - total, every lane
     - 5

The limit is 5 cycles, and stream 3 needs exactly five registers with no deskew
at all, so the bound has no spare cycle and cannot be pipelined further. Each of
the five steps is a single-cycle register-to-register path. The longest are the
hop from one lane's station to the next, about one lane pitch (1,177 um), and
the path from the input register of stream 3 across the top column (550 um) to
lane 0's station.

Floorplan
---------

Outline
~~~~~~~

Utilization is the synthesized standard-cell area plus the SRAM area over the
whole core, channels and corridor included. The outline is derived from measured
areas by ``scripts/outline.py`` at 52% and 3:1, on the placement grid of 0.48 um
sites and 3.78 um rows. The south corridor is 8 rows (30.24 um) and runs the full
width, and the three channels between lanes are 42 sites (20.16 um) each. The
lanes and the top column share the rest at one utilization.

The RTL is frozen at commit 536a7e3, and a later change needs a reason from a
report, a review row or a failing test. The outline is fixed at that freeze
from the areas that synthesis measured on the RTL as frozen, 1.0639 mm2 a lane
(46,950 cells) and 0.5051 mm2 for the top (11,466 cells), cells and SRAMs
together (run freeze-1):

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
     - Result
   * - content
     - 4 x 1.0639 + 0.5051
     - 4.7606 mm2
   * - core area at 52%
     - 4.7606 / 0.52
     - 9.1549 mm2
   * - core height at 3:1
     - sqrt(9.1549 / 3) = 1,746.9 um, 462.1 rows
     - 462 rows, 1,746.36 um
   * - lane height, above the corridor
     - 462 - 8 = 454 rows
     - 1,716.12 um
   * - width for the lanes and the column
     - 3 x 1,746.36 - 3 x 20.16
     - 5,178.60 um
   * - their utilization
     - 4.7606 / (1.71612 x 5.17860)
     - 53.57%
   * - lane width
     - 1.0639 / (0.5357 x 1.71612) = 1,157.3 um
     - 2,411 sites, 1,157.28 um
   * - top column width
     - 0.5051 / (0.5357 x 1.71612) = 549.4 um
     - 1,145 sites, 549.60 um
   * - core width
     - 1,145 + 4 x 2,411 + 3 x 42 = 10,915 sites
     - 5,239.20 um
   * - check
     - 4.7606 / (5.23920 x 1.74636), 5,239.20 / 1,746.36
     - 52.0%, 3.00

The core is therefore 5,239.20 x 1,746.36 um and each lane 1,157.28 x
1,716.12 um, which puts both the lanes and the column at 53.6%. These figures
are held in the flow settings of both levels and no longer follow the RTL.

The lane's die is its outline, 1,157.28 x 1,716.12 um. Its rows stop two sites
short of the west and east edges (a core from x = 0.96 to 1,156.32 um), so that
the Metal1 rails end inside the die and the supply pins stay on TopMetal1. The
top's core is the outline derived above. Its supply ring lies outside the core,
in a margin of 20.16 um on the west and east sides and 30.24 um on the south and
north sides, so the top's die is 5,279.52 x 1,806.84 um (9,539,248 um2).

The south margin sets the height of the lanes' pins in the top. A lane stands on
the corridor, 30.24 + 30.24 = 60.48 um above the die's south edge, which is a
whole number both of rows (16) and of the 0.48 um pitch of the horizontal Metal3
tracks (126). The lane's pins lie on its own 0.48 um grid, so they lie on the
top's tracks as well, and every hop between lanes is routed as one straight
Metal3 wire. With the earlier margin of 22.68 um the lanes stood at 52.92 um,
0.12 um off the tracks, and every hop wire jogged by one track in the channel.

Coordinates below are from the core's south-west corner.

::

   north  res_*, reg_*, above the top column
   +---------+-------------+--+-------------+--+-------------+--+-------------+
   | top     | lane 0      |  | lane 1      |  | lane 2      |  | lane 3      |
   | column  | 1,157.28 x  |ch|             |ch|             |ch|             |
   | 549.60  | 1,716.12 um |  |             |  |             |  |             |
   +---------+-------------+--+-------------+--+-------------+--+-------------+
   | south corridor, 30.24 um: clock trunk, reset stations, scan buffers      |
   +--------------------------------------------------------------------------+
   clk and rst_n on the west edge at the corridor, scan ports on the south edge

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - south corridor
     - 0 to 5,239.20
     - 0 to 30.24
   * - top column
     - 0 to 549.60
     - 30.24 to 1,746.36
   * - ``u_lane0``
     - 549.60 to 1,706.88
     - 30.24 to 1,746.36
   * - channel, lanes 0 and 1
     - 1,706.88 to 1,727.04
     - 30.24 to 1,746.36
   * - ``u_lane1``
     - 1,727.04 to 2,884.32
     - 30.24 to 1,746.36
   * - channel, lanes 1 and 2
     - 2,884.32 to 2,904.48
     - 30.24 to 1,746.36
   * - ``u_lane2``
     - 2,904.48 to 4,061.76
     - 30.24 to 1,746.36
   * - channel, lanes 2 and 3
     - 4,061.76 to 4,081.92
     - 30.24 to 1,746.36
   * - ``u_lane3``
     - 4,081.92 to 5,239.20
     - 30.24 to 1,746.36

The top column abuts lane 0 without a channel, so the hop from the top to lane 0
is routed in the top's own area. Lanes 1 to 3 each follow a plain channel of
20.16 um (40 um at most), which holds no cells. Its rows are taken out before
the power grid is built, so the channel has no Metal1 rails and no via stacks
down to them. Those stacks stood on the Metal3 tracks of the hops and made the
wires jog around them. Lanes touch the corridor. The top cannot route over a
lane, which blocks Metal1 to Metal5, so every east-west signal except those in
the corridor passes through the lanes.

Top column
~~~~~~~~~~

The stream input and deskew sit near the west edge. The merge and the result
buffer sit near the north edge, and the register port lies beside them below the
``reg_*`` pins. The three SRAMs are turned (R90), because a 256x32 two-port SRAM
is 703 um wide and would not fit the column. Turned, they stand 118.78, 136.97
and 136.97 um wide, the 256x48 first from the west, each with its pins facing
east into a 30 um pin channel. The last one faces the 88 um gap to lane 0,
which also carries lane 0's buses that enter beside it. In the 133 MHz grade
the channels were 40 um and that gap 68 um, and at 150 MHz the route left
shorts on Metal5 over the SRAM's corner there. They hang 23 to 27 um below the north edge of the core,
which leaves rows of cells between them and the ``res_*`` pins: the 256x48
(596.48 um high) spans y = 1,126.44 to 1,722.92 um, and the two 256x32 (702.83 um
high) y = 1,016.82 to 1,719.65 um. The rest of the column's logic lies in the pin
channels and in the 987 um of the column below the SRAMs.

SRAM stacks in the lane
~~~~~~~~~~~~~~~~~~~~~~~

All SRAM signal pins are on Metal2 along one long edge, and an SRAM blocks Metal1
to Metal4. A 64x64 (784 um) and a 256x32 two-port (703 um) cannot stand side by
side on one lane edge, so each of the lane's north and south edges holds a stack
of two, every SRAM centred on the site grid:

.. list-table::
   :header-rows: 1

   * - y in the lane (um)
     - Content
     - Orientation
   * - 0 to 64.36
     - RM_IHPSG13_1P_64x64_c2_bm_bist against the south edge, x = 186.24
     - MX, pins north
   * - 64.36 to 94.50
     - pin channel with the 64x64's read registers, 30.14 um
     -
   * - 94.50 to 231.47
     - RM_IHPSG13_2P_256x32_c2_bm_bist, x = 227.04
     - MX, pins north
   * - 231.47 to 1,481.76
     - central band, 1,250.29 um high
     -
   * - 1,481.76 to 1,618.73
     - RM_IHPSG13_2P_256x32_c2_bm_bist, x = 227.04
     - R0, pins south
   * - 1,618.73 to 1,651.76
     - pin channel with the 64x64's read registers, 33.03 um
     -
   * - 1,651.76 to 1,716.12
     - RM_IHPSG13_1P_64x64_c2_bm_bist against the north edge, x = 186.24
     - R0, pins south

The two-port SRAMs leave side gaps of about 227 um, and the 64x64s side gaps of
about 186 um. The two-port SRAMs start on a row boundary, which makes the pin
channels 30.14 and 33.03 um. Inside the SRAMs' 2 um keep-outs the smaller
channel holds six rows, and the 64 read registers (16.8 um each as scan
flip-flops) take about 1,075 um of the 4,700 um of row length along the 64x64.
The 64x64's nets leave through the pin channel and the side gaps beside the
two-port SRAM. Stations and the east-west buses use the central band on Metal3
and Metal5.

Lane pins
~~~~~~~~~

The west edge holds 429 signal pins and the east edge 332, on Metal3 in the
central band, 1.92 um apart, which is four tracks of the flow's 0.48 um Metal3
grid. They are placed slot by slot (31 stream, 2 link control and 64 result pins
a slot, 97 in all), then the 41 pins of the configuration bus. The west pins
span 428 x 1.92 = 821.76 um, centred on the lane's height, from y = 446.88 to
1,268.64 um. Each east pin stands at the height of the west pin of the same slot
and bit, so every hop is a straight wire across the channel (see `Feedthroughs
and the shift rule`_).

The lane's south pins (``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``) are on Metal2, between x = 7.88 and 40.00 um in the
side gap at the south-west corner, because an SRAM covers the middle of the
south edge on Metal1 to Metal4.

After global placement every port's buffer is moved to its pin and kept there at
its size. Placement and hold repair had pulled input buffers up to 730 um into
the lane, and the wire behind the pin then loaded the driving lane's output
beyond its capacitance limit in the top (run freeze-1).

Clocking
--------

The clock trunk runs from the south-west corner along the corridor on Metal4 and
Metal5 with a double-width, double-spacing rule, and its buffers are placed in the
corridor. It taps up to each lane's ``clk`` pin at the lane's south-west corner.
The top's own registers get a branch balanced to the lanes' mean register
arrival, and the port budgets count from that mean arrival. The ``reg_clk`` tree
is local to the top column.

.. list-table::
   :header-rows: 1

   * - Budget (slow corner)
     - Value
   * - port to each lane's ``clk`` pin
     - 1.4 ns at most, pins within 0.1 ns of each other
   * - lane pin to its registers and SRAMs
     - 1.8 ns at most, 0.2 ns skew
   * - total insertion
     - 3.2 ns (limit 5.1 ns)
   * - skew without derates
     - 0.35 ns
   * - skew with 5% OCV on the unshared path
     - 0.64 ns (limit 0.7 ns)

The nominal skew is the 0.1 ns between lane pins, the 0.2 ns inside a lane and
0.05 ns for the top's branch against the lanes' mean. Only the corridor trunk up
to the first tap, about 0.3 ns, is shared by all registers, so 2.9 ns of the
3.2 ns is unshared between two lanes. With 5% early and 5% late derates on it the
skew becomes 0.35 + 0.1 x 2.9 = 0.64 ns, 0.06 ns inside the limit. Skew is
reported both with and without derates, and the derated figure is held to the
limit.

On the layout of release 1.3 (run release-1.3) the lane ``clk`` pins lie within
0.062 ns of each other at slow, between 1.268 and 1.330 ns, and the top's
registers arrive 0.055 ns after the lanes' mean. The insertion is 3.137 ns with
derates and 2.987 ns without, and the skew 0.621 ns with derates and 0.339 ns
without.

Spare cells
~~~~~~~~~~~

Each level carries spare gates and flip-flops for metal-only changes, 2% of
its placed standard cells in the lane and 4% in the top, where the control
logic and the counters are. They come in clusters of 20 gates and two
flip-flops on a grid over the placed logic, the lane's whole core and the top's
column, with their inputs tied and their outputs open. The flip-flops are
scan flip-flops clocked by ``clk`` and spliced into the scan chains, so that
one taken into use by a metal change is still scanned. The top's clusters
follow the registers of the step queue and the sequencer, where the event
counters are. The bits [7:0] of ``ID`` come from pairs of kept tie cells, so
that the revision can change in metal too. Release 1.2 used them: the
saturating counters of revision 0x02 were built from the top's spare gates on
the base layers of release 1.1. Release 1.3 is revision 0x03 on new base
layers. The Integration notes, section Spare cells and metal-only changes,
give the pools and their use.

Hold
~~~~

Stations that hop between lanes see the lane-to-lane clock difference as hold.
The lane budgets therefore give every lane input a minimum delay from the derated
difference, and the lane fixes hold at its own inputs. The Lane budgets document
derives those delays and the repair that they need.

Hold buffers must stay under 10% of cell area. The routed lane holds
990,407 um2 of cells, scan flip-flops included (run signoff-lane-5), so its
allowance is about 99,000 um2 (about 6,060 sg13g2_dlygate4sd3_1 of 16.33 um2),
some 17 delay cells for each of the 364 lane inputs driven from the neighbouring
station, against the one or two that the lane budgets expect. The routed top
holds 340,877 um2 (run signoff-top-5), an allowance of about 34,100 um2. The
hold-buffer check measured 3.17% in the lane (31,418 um2), 4.98% in the top
(16,986 um2) and 3.32% over the top and four lanes (run flat-2).

Power
-----

The block's power is measured by sign-off on the sustained workload of the
top-level testbench at the typical corner, with the activity of that run. Most
of it is clock power. A register that loads in every cycle takes its clock
pin's power and a share of the clock tree in every cycle, whether its data
change or not, so the design keeps registers that hold a value from being
clocked while they hold it.

The FFT's flip-flop delay lines show this most. As shift registers, every word
of a line loads at each sample, and the stage takes a sample in almost every
cycle of the workload, so the 2,016 bits of stages 3 to 8 were clocked in
nearly every cycle and took 19 mW of each lane, with their clock tree (record
power-1). As circular buffers, a line of DEPTH words writes one word per
sample, and the gate of each word opens in one cycle of DEPTH. The read
multiplexer that this needs costs less than the clocking that it saves. The
records power-1 and power-2 give the breakdown by class and by unit before and
after the change.

Power plan
----------

The lane's grid is built from Metal1 rails on every row and TopMetal1 straps,
3.28 um wide and north-south, at a pitch of 75.6 um for each net. The TopMetal1
straps are the lane's supply pins, and via stacks join them to the rails at
every crossing. The SRAMs' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
are north-south Metal4 stripes. Over each SRAM and its 2 um halo, Metal5 straps
2.2 um wide every 12.6 um cross those stripes, joined to them below and to the
TopMetal1 straps above. The straps cover both the ``VDD!`` and the
``VDDARRAY!`` part of each stripe, and both are tied to ``VDD``.

Metal5 runs east-west in this kit, as Metal1 does. Outside the SRAMs a Metal5
strap would only repeat the rails and take tracks from the east-west buses.
Metal5 straps are therefore drawn only over the SRAM stacks, and the central
band keeps all of its Metal5 for the buses and stations.

The top uses TopMetal1 and TopMetal2 for power only. A ring on both layers, 5 um
wide with 2 um spacing, lies 4.5 um outside the core, in the margin between the
core and the die. TopMetal1 straps, 3.28 um wide at a pitch of 75.6 um, feed the
Metal1 rails of the top column and the corridor, and TopMetal2 straps, 5 um wide
and east-west at a pitch of 37.8 um, run across the whole block, lanes
included. Where a TopMetal2 strap crosses a lane's TopMetal1 pin, the two are
joined.

The top's SRAMs are turned (R90), which makes their Metal4 supply pins run
east-west. The grid generator draws each layer only in its preferred direction,
east-west for Metal5, where straps would lie parallel to the turned pins and
never cross them. The top's SRAMs are instead fed by TopMetal1 straps, 3.28 um
wide at a pitch of 15.12 um. They cross the pins and reach them through stacked
vias from TopMetal1 through Metal5 to Metal4, and they are joined to the
TopMetal2 straps above. Metal5 over the column stays free for signals.

Static IR drop is limited to 3% per rail. The levels' drops add, so the limit is
shared out as 2.0% in the lane (24 mV of 1.2 V) and 1.0% in the top (12 mV), each
counted from that level's supply pins.

.. include:: spec/constraints.rst

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Plan
     - Checked by
   * - setup and hold, flat across both levels with extracted parasitics
     - no violation, setup at slow, hold at slow and fast, 5% OCV
     -
     - sign-off and the flat timing script
   * - setup and hold, each lane against its own budgets
     - no violation
     -
     - sign-off of ``emi_lane``
   * - sample path, port to each lane's first window register
     - same for all lanes, at most 5 cycles
     - 5 cycles
     - sample arrival simulation
   * - clock insertion from the corner port
     - 5.1 ns
     - 3.2 ns
     - insertion and skew script
   * - clock skew across the domain, between lanes included
     - 0.7 ns
     - 0.35 ns, 0.64 ns derated
     - insertion and skew script
   * - hold buffers
     - under 10% of cell area
     - allowance about 99,000 um2 a lane (signoff-lane-5), 34,100 um2 in the
       top (signoff-top-5)
     - hold-buffer area script
   * - static IR drop
     - 3% per rail
     - 2.0% lane, 1.0% top
     - sign-off of each level
   * - transform interval (``transform_interval_ratio``)
     - 1.0 x N
     - 1.0
     - ``workload`` run
   * - merge rate (``merge_cycles_per_result``)
     - 2 cycles a result at most
     - 2
     - ``workload`` run
   * - utilization
     - 52% at the start
     - 52.0% over the core, 53.6% in the lanes and the column (derived)
     - floorplan check script
   * - channels between lanes
     - 40 um
     - 20.16 um
     - floorplan check script

Verification plan
-----------------

The specification and a bit-accurate reference model come before the RTL. The
self-checking top-level testbench (``emi_scan_tb``) is written from the
specification by someone other than the RTL's author and checks every trace word
and register read against the block model. It is described in the Verification
document. Its runs are listed below, and the design review table names the run
that covers each of its cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - back-to-back dwells on all lanes, printing ``FIGURE
       transform_interval_ratio`` (the longest interval between two transforms of
       one lane over that lane's N, at one sample a cycle) and ``FIGURE
       merge_cycles_per_result`` (cycles per merged result while results wait at
       the merge), and giving the activity for power
   * - ``detector_bands``
     - tones at band B and band C/D constants, scaled in time, against the model
       within the errors of `Error against ideal detectors`_
   * - ``detector_pulses``
     - a pulse in one frame of 512 and a burst at the start of a long dwell
   * - ``overlap_tone``
     - one tone in the overlap of lanes 0 and 1 at different levels
   * - ``resolution_change``
     - N and overlap changed between dwells while a drain is in flight, and N
       lowered and raised across gaps shorter than N
   * - ``short_dwells``
     - dwells shorter than N, back-to-back dwells with partial drains
   * - ``host_stall``
     - the host stalling and resuming at overlap 0, and stalling across two
       dwells
   * - ``lane_disable``
     - lanes disabled, points without readings
   * - ``resets``
     - each reset alone in mid-traffic with read-back, a register reset during a
       write, an access in the first cycle after each reset, a dwell start during
       the replay, a core reset between a step number and its start marker

A separate simulation (``alignment_tb``) checks that samples and markers reach
the first window register of every lane in the same cycle, 5 cycles after the
port. Each unit has its own testbench, described in its section. The lane link
testbench (``lane_link_tb``) chains four result stations and takes a word every
cycle at the west end. The netlists of each level run the top-level testbench
too, in sign-off, from three random register states and from all ones.

The project's own checks run on the final layouts, each as a make target, and
are described in the Verification document, section Checks on the layouts:
flat timing across both levels (``check-flat_timing``), clock insertion and
skew over the whole domain (``check-clock_domain``), hold-buffer area
(``check-hold_buffers``), utilization (``check-utilization``), the summed IR
drop (``check-ir_drop_sum``), the bus table (``check-bus_table``), the scan
shift through every chain (``check-scan_flush``), the sample path on the
netlists (``check-align_netlist``) and a short four-state simulation in which
no control output is unknown after reset (``check-reset_states``).
``make signoff`` runs the sign-off command on the lane and the top, then these
checks. The sign-off command checks the rest.
