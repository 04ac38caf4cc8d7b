Interface
=========

The EMI scan detector (``emi_scan``) takes four decimated subband streams and a
dwell control stream from the channelizer on its west edge, and returns one
merged trace per dwell over a 64-bit valid/ready result link on its north edge.
A request/acknowledge register port on its own clock configures it and reads its
counters. This document gives what is seen at the ports and in the registers. The
internal links between the top level and the lanes (``emi_lane``) are given at
the end, because the lane is delivered as a hardened block.

Ports of the top level
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz (6.666 ns); 133 MHz (7.5 ns) in release 1.3
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smpK_i``, ``smpK_q``
     - in
     - 14 each
     - ``clk``
     - sample of stream K (K = 0 to 3), two's complement
   * - ``smpK_valid``
     - in
     - 1
     - ``clk``
     - a sample is present on stream K in this cycle
   * - ``smpK_dwell``
     - in
     - 2
     - ``clk``
     - dwell marker of the sample (see `Dwell markers`_)
   * - ``dwl_valid``
     - in
     - 1
     - ``clk``
     - a step number is given in this cycle
   * - ``dwl_step``
     - in
     - 16
     - ``clk``
     - step number of the next dwell
   * - ``dwl_last``
     - in
     - 1
     - ``clk``
     - the step is the last of its scan
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - ``res_data`` holds a trace word
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - trace word (see `Trace format`_)
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the host takes the word in a cycle with both high
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 20 MHz (50 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held high until acknowledged
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     -
     - scan chain outputs

Streams
-------

Stream K feeds lane K. A sample is taken in every cycle in which ``smpK_valid``
is high. The streams are never stalled. Samples of one stream in cycles without
``smpK_valid`` are ignored, and so is the marker in such cycles.

Dwell markers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - outside a dwell
   * - 1
     - first sample of a dwell
   * - 2
     - inside a dwell
   * - 3
     - last sample of a dwell

The channelizer gives the same markers on all four streams in the same cycle.
Only samples marked 2, and samples outside a dwell, may be valid on some streams
and not on others: the top level reads the markers of stream 0 alone, and each
lane those of its own valid samples.
A dwell is the run of valid samples from a sample marked 1 to the next sample
marked 3. Malformed sequences are handled as follows:

* a sample marked 2 or 3 outside a dwell is taken as marked 0;
* a sample marked 1 inside a dwell ends that dwell at the previous valid sample
  and starts a new dwell;
* a sample marked 0 inside a dwell ends that dwell at the previous valid sample.

Dwells are numbered from 0 after a core reset, in the order of their start
markers. The lanes and the top level count the same start markers, so the
number is the same everywhere.

Step numbers
~~~~~~~~~~~~

Each dwell's step number is given on ``dwl_step`` with ``dwl_valid`` before its
start marker. The top level keeps up to four step numbers that wait for their
dwell. A step given while four wait is lost and counted in ``STEP_LOST``. A
start marker that reaches the top level while no step number waits, or while
the configuration is being sent again after a reset, is blocked: the whole
dwell is taken as outside a dwell on all four streams, no lane counts it, and
``BLOCKED`` counts it. Start markers are also blocked while the register
domain is in reset. A start is also blocked while the top level already holds
eight dwells whose traces are not finished. A blocked start removes the step
number that waits for it, so the later step numbers stay paired with their
dwells.

Trace format
------------

For each dwell the block sends one trace: a header word and P = 256 - 3 x
overlap points, in order of point index. A trace is sent only when at least one
enabled lane delivered a reading for the dwell. A dwell that yields no reading
in any enabled lane is dropped and counted in ``DROPPED``.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (header)
   * - 62
     - ``dwl_last`` given with the step
   * - 61:53
     - number of points P
   * - 52:47
     - overlap latched for this trace
   * - 46:43
     - lane enable mask latched for this trace, bit k for lane k
   * - 42:39
     - overrun flags, bit k set when lane k lost readings of this dwell or
       skipped it
   * - 38:32
     - 0
   * - 31:16
     - step number
   * - 15:0
     - trace number, counted from 0 after a core reset

Point word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0 (point)
   * - 62
     - written: 1 when at least one reading reached the point in this trace
   * - 61:56
     - 0
   * - 55:48
     - point index
   * - 47:32
     - peak reading
   * - 31:16
     - quasi-peak reading
   * - 15:0
     - average reading

A point whose written flag is 0 carries zero readings. Readings are unsigned and
on the scale of the magnitude (see the specification, section Magnitude).

Lane k, frequency-ordered bin f of an N-point transform, goes to point
k x (64 - overlap) + f / (N / 64), rounded down. Where two readings meet on one
point, each field keeps the larger one.

Register port
-------------

The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
``reg_req``, holding all of them until ``reg_ack`` is high. ``reg_ack`` is high
for exactly one ``reg_clk`` cycle, with the read data on ``reg_rdata`` in that
cycle. The host lowers ``reg_req`` at the next edge. ``reg_req`` is ignored in
the cycle after ``reg_ack``, so that a request is never taken twice. ``reg_rdata``
is 0 outside that cycle.

While ``reg_rst_n`` is low, or while the core domain is in reset, no request is
acknowledged, except in the window in which the register domain has not yet
seen a core reset, at most three ``reg_clk`` cycles after ``rst_n`` falls: a
request that needs no transfer to the core (a read of ``ID``, ``CONTROL``, a lane
register or an unused address, or a write of a read-only or unused address) is
then still acknowledged from the copy, even after a short core reset has ended,
and any other request waits for the replay. After either reset ends, the
register port first sends the whole configuration again to the core domain, and
only then acknowledges a request (see the specification, section Resets).

Writes to read-only or unused addresses are acknowledged and change nothing.
Reads of unused addresses return 0.

Registers
~~~~~~~~~

Word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x454D5304
     - [31:8] 0x454D53 (``EMS``), [7:0] revision: 0x04, the 150 MHz grade
       (0x03 in release 1.3, 0x02 in release 1.2, 0x01 in release 1.1)
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000000F
     - [3:0] lane enable, [13:8] overlap (0 to 32; a larger value is stored as 32)
   * - 0x0002
     - ``DWELLS``
     - RO
     - 0
     - dwells accepted since the core reset
   * - 0x0003
     - ``TRACES``
     - RO
     - 0
     - traces whose last word has entered the result buffer
   * - 0x0004
     - ``OVERRUNS``
     - RO
     - 0
     - status words with the overrun flag, of any lane and any dwell
   * - 0x0005
     - ``DROPPED``
     - RO
     - 0
     - dwells dropped without a trace
   * - 0x0006
     - ``BLOCKED``
     - RO
     - 0
     - start markers blocked
   * - 0x0007
     - ``STEP_LOST``
     - RO
     - 0
     - step numbers lost to a full queue
   * - 0x0008
     - ``SKIPPED``
     - RO
     - 0
     - dwells skipped, the sum of the dwells-skipped fields of the status words
       of every lane
   * - 0x0100 + 16 k + r
     - lane k register r
     - RW
     - see below
     - k = 0 to 3, r = 0 to 8

Counters are 32 bits, count in the core domain, and return to 0 at a core
reset. Each saturates at 0xFFFFFFFF: once there it stays there until the next
core reset, and a counter that has stopped leaves the others counting.
``OVERRUNS`` and ``SKIPPED``, which can step by more than one in a cycle, read
0xFFFFFFFF from the event whose sum would pass it. Revision 0x01 (release 1.1)
wrapped them instead; the host tells the two apart by ``ID[7:0]``. A count that
wraps reads as a small number after hours of scanning and hides a fault, so
revision 0x02 makes them saturate, and revisions 0x03 and 0x04 count as 0x02
does.
Lane registers and ``CONTROL`` are held in the register domain and sent to
the core domain. A value written takes effect in a lane at the lane's next dwell
start, and in the merge at the next trace.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Reset
     - Bits
   * - 0
     - ``LANE_CONTROL``
     - 2
     - [1:0] N code: 0 is 64 points, 1 is 128, 2 is 256 (3 and codes above
       ``MAX_POINTS`` are stored as the largest code, so the reset value
       reads as 1 where ``MAX_POINTS`` is 128)
   * - 1
     - ``WINDOW_A0``
     - 0x6B85
     - [15:0] a0, unsigned, value / 65536
   * - 2
     - ``WINDOW_A1``
     - 0x8000
     - [15:0] a1
   * - 3
     - ``WINDOW_A2``
     - 0x147B
     - [15:0] a2
   * - 4
     - ``QP_CHARGE``
     - 0x007E
     - [15:0] charge coefficient per frame, value / 65536
   * - 5
     - ``QP_DISCHARGE``
     - 0x0191
     - [15:0] discharge coefficient per slow update, value / 65536
   * - 6
     - ``QP_METER``
     - 0x0191
     - [15:0] meter coefficient per slow update, value / 65536
   * - 7
     - ``AVERAGE``
     - 0x00C9
     - [15:0] average coefficient per frame, value / 2^24
   * - 8
     - ``SLOW_SHIFT``
     - 9
     - [3:0] p: the slow terms update once every 2^p frames (0 acts as 1)

Links between the top level and the lanes
-----------------------------------------

These are ports of ``emi_lane``. Every lane is the same block, so a bus reaches
lane k through the stations of lanes 0 to k - 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; reset from the top level's reset pipeline, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the lane's four scan chains
   * - ``smp_in``
     - in
     - 124
     - stream slots 0 to 3, slot s in bits 31s + 30 to 31s as
       {valid, dwell[1:0], q[13:0], i[13:0]}
   * - ``smp_out``
     - out
     - 93
     - slots 1 to 3 of ``smp_in``, registered, as slots 0 to 2
   * - ``res_out_valid``, ``res_out_data``, ``res_out_ack``
     - out, out, in
     - 4, 256, 4
     - result slots 0 to 3 to the west; slot s data in bits 64s + 63 to 64s
   * - ``res_in_valid``, ``res_in_data``, ``res_in_ack``
     - in, in, out
     - 3, 192, 3
     - result slots 0 to 2 from the east
   * - ``cfg_in_valid``, ``cfg_in_hop``, ``cfg_in_addr``, ``cfg_in_data``
     - in
     - 1, 2, 6, 32
     - configuration write from the west
   * - ``cfg_out_*``
     - out
     - as ``cfg_in_*``
     - configuration write to the east

Stream station
~~~~~~~~~~~~~~

Slot 0 of ``smp_in`` is registered as the lane's first window register. Slots 1
to 3 are registered once and leave on ``smp_out`` as slots 0 to 2.

Result links
~~~~~~~~~~~~

Each result slot is a link from a sender to a receiver FIFO of three words. The
sender raises ``valid`` for one cycle with a word from a register. The receiver
pulses ``ack`` for one cycle, from a register, for each word that it removes
from its FIFO. The sender starts with three credits, spends one for each word
sent and regains one for each ``ack``. It sends only while it holds a credit. A
lane's own words leave on west slot 0, and the words arriving on east slot s
leave on west slot s + 1. The top level therefore sees lane j's words on slot j.
After a reset both sides start empty with three credits.

Reading word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0 (reading)
   * - 62:61
     - N code of the transform
   * - 60:56
     - dwell number, modulo 32
   * - 55:48
     - frequency-ordered bin f
   * - 47:32
     - peak
   * - 31:16
     - quasi-peak
   * - 15:0
     - average

Status word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (status)
   * - 62:61
     - N code latched at the dwell's start
   * - 60:56
     - dwell number, modulo 32
   * - 55:47
     - bins sent, 0 to 256
   * - 46
     - overrun
   * - 45:38
     - dwells skipped before this one
   * - 37:0
     - 0

Overrun is set when the
next dwell's first transform reached the detectors before every bin was sent,
or when a change of N flushed a transform of this dwell. Dwells skipped counts
the dwells just before this one that closed without a status word of their own,
saturating at 255. The top level adds it to ``SKIPPED`` for every status word
that it takes, and counts the overrun flag in ``OVERRUNS``. It does not use the
bins sent.

A lane sends each dwell's readings, frequency-ordered bin f from 0 to N - 1,
then the dwell's status word. Every dwell closes with exactly one status word
unless a later dwell closes first, in which case the later status word counts it
as skipped. The detector reset values are those of CISPR 25 band B at N = 256
and one sample a cycle at 133 MHz, a 7.5 ns sample period. At 150 MHz the host
writes band B's values for a 6.666 ns sample period, which the Annecy-TDS
specification, section Detector constants, gives for every N and band.

Configuration bus
~~~~~~~~~~~~~~~~~

A write is one cycle of ``cfg_in_valid`` with hop count, lane register address
(r, 0 to 8) and data. A lane takes a write whose hop count is 0 into its register
r. Any other write leaves on ``cfg_out_*`` one cycle later with the hop count
decreased by one. The top level sends a write for lane k with hop count k. A
write may come in every cycle.
