Top-level data path
-------------------

The data path of the top level turns the lanes' result words into one trace per
dwell. Lane j's words arrive on lane 0's west result slot j and enter a
three-word link receiver at the top's west side. The dwell sequencer matches the
words to the open dwells by dwell number, the overlap merge combines the four
subranges in the 256x48 merge SRAM, and the finished trace is copied word by
word into the result buffer, which the host drains over the result link
(``res_valid``, ``res_data``, ``res_ready``). Every register is clocked by
``clk`` and reset by the synchronized core reset.

The data path is ``top_data_path``. It contains the four receivers
(``top_link_receiver``), each followed by a register that holds the word at its
head, ``top_sequencer``, ``top_merge`` and ``top_result_buffer``. A receiver
hands its next word to the head register in the cycle in which the register is
empty or gives up its word.

A receiver follows the link protocol of the lanes' own receivers, but writes its
entries differently, because lane 0's ``res_out_valid`` arrives too late for a
clock gate's enable. The entry that the write pointer names is free while the
receiver holds fewer than three words, and it loads ``lane_data`` in every such
cycle. A word with ``lane_valid`` moves the write pointer on, which keeps it in
that entry. The lane holds no credit while the receiver is full, so no word
arrives then.

.. list-table:: Connections of the data path inside ``emi_scan``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``lane_valid``, ``lane_data``, ``lane_ack``
     - in, in, out
     - 4, 256, 4
     - result link slots 0 to 3 from lane 0's west side (slot j carries lane
       j's words)
   * - ``dwell_accept_valid``
     - in
     - 1
     - a dwell that the lanes will count has been accepted
   * - ``dwell_accept_number``
     - in
     - 5
     - its dwell number, modulo 32
   * - ``dwell_accept_step``, ``dwell_accept_last``
     - in
     - 16, 1
     - its step number and last flag
   * - ``dwell_open_full``
     - out
     - 1
     - no further dwell can be accepted
   * - ``overlap``, ``lane_enable``
     - in
     - 6, 4
     - ``CONTROL`` fields in the core domain
   * - ``res_valid``, ``res_data``, ``res_ready``
     - out, out, in
     - 1, 64, 1
     - result link to the host
   * - ``count_traces``, ``count_overruns``, ``count_dropped``,
       ``count_skipped``
     - out
     - 32 each
     - the ``TRACES``, ``OVERRUNS``, ``DROPPED`` and ``SKIPPED`` counters

Accept events arrive in dwell order, one for each dwell that the lanes will
count, and before any lane can send a word of that dwell. The dwell gate reads
``dwell_open_full`` in the cycle of its decision and gives the accept in the
next cycle, so ``dwell_open_full`` counts an accept that arrives in its own
cycle. An accept is therefore always taken. One that arrived while eight dwells
are open would be lost, and an assertion in ``top_sequencer`` fails on it.

Dwell sequencer
~~~~~~~~~~~~~~~

The sequencer holds up to eight open dwells, each with its dwell number, step
number and last flag. A dwell is open from its accept until its trace has been
written into the result buffer or it has been dropped. ``dwell_open_full`` is
high while eight dwells are open, or seven with an accept arriving, and the
control unit then blocks start markers. The oldest open dwell is the head
dwell, and the trace being built is always the head dwell's.

The word at the head of each receiver, which is the word in its head register,
is compared with the head dwell by its dwell number. The offset is (word dwell -
head dwell) modulo 32. An offset of 0 is the head dwell, 1 to 15 a later dwell
and 16 to 31 an earlier one. The lane enable mask is the one latched for the
trace. The comparison is made a cycle ahead, against the head dwell of the next
cycle, for both the word that stays in the head register and the word that the
receiver would hand over, so that a pop only chooses between registers.

.. list-table:: Handling of the word at the head of a receiver
   :header-rows: 1

   * - Word
     - Lane enabled
     - Lane disabled
   * - reading of the head dwell
     - merged
     - discarded
   * - status word of the head dwell
     - taken, closes the head dwell
     - discarded
   * - word of a later dwell
     - held, closes the head dwell
     - held
   * - word of an earlier dwell
     - discarded
     - discarded

Readings wait for the merge's arbitration. Status and discarded words are taken
in the cycle in which they reach the head of the receiver, in any number of
lanes at once. While no dwell is open, every word is discarded. While the trace
starts and while the sequencer waits to start it, words are held. A held word
keeps its link's acknowledge back, so the lane's drain waits behind it. This is
intended, and a lane whose drain waits too long loses bins as its own
specification describes.

A lane sends its dwells in order, so a word of a later dwell closes every
earlier dwell of that lane as soon as it reaches the head of the receiver,
even while it is held. The sequencer therefore records for each lane only
whether its status word for the head dwell has been taken or discarded, and
takes the closing by a held word from the receiver itself. The status word's
bins-sent field is not used, and its dwells-skipped field is added to
``count_skipped``. A lane that closes the head dwell without its own status word
skipped that dwell.

The head dwell is finished when every lane enabled for its trace has closed it
and the merge pipeline is empty. If at least one reading was merged, the trace
is transferred. Otherwise the dwell is dropped. No trace is sent and
``count_dropped`` is increased by one. In both cases the dwell then leaves the
sequencer.

When no lane is enabled, all four lanes must close the dwell. The head dwell
therefore never passes a dwell that every lane has still to send, and a
disabled lane's words are discarded as fast as they arrive, so the word at the
head of a receiver stays within a few dwells of the head dwell. The comparison
modulo 32 needs this distance to stay below 16. Without the rule, a run of
short dwells with no lane enabled could drop dwells faster than the lanes
close them.

.. list-table:: Trace states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - idle
     - discards every word while no dwell is open
     - start, in the cycle after a dwell is open
   * - start
     - one cycle. Latches the dwell number, step number, last flag and
       ``lane_enable`` of the head dwell. The merge latches ``overlap`` and
       clears its written flags
     - merge
   * - merge
     - merges readings and takes status words of the head dwell
     - copy when finished with a reading merged, idle when dropped
   * - copy
     - transfers the trace into the result buffer
     - idle after the last word is written

A trace therefore starts in the second cycle after the previous trace ends, or
after the first accept into an empty sequencer. The lane enable mask and the
overlap are latched at that start, not when the first reading is merged. A
``CONTROL`` value written later applies from the next trace on. A trace whose
enable mask is 0 merges nothing and is dropped.

Bit k of the header's overrun flags is set when lane k is enabled for the trace
and either its status word for the dwell had the overrun flag, or it closed the
dwell without a status word.

Overlap merge
~~~~~~~~~~~~~

Entry e of the merge SRAM holds point e of the trace as peak (bits 47:32),
quasi-peak (31:16) and average (15:0). A reading of lane k with
frequency-ordered bin f and N code c goes to entry

   e = k x (64 - overlap) + f / 2^c

with c the N code of the reading word itself (64 points is 0, 128 is 1, 256
is 2, 3 is taken as 2). The lane bases k x (64 - overlap) are computed when the
trace starts.

The first reading to reach an entry in a trace overwrites all three fields.
Every later one replaces a field only with a larger value, so where readings
meet each field keeps its maximum. The merge keeps one written flag an entry in
flip-flops, set when the entry is written and cleared when a trace starts.
Nothing in the SRAM from an earlier trace, a reset or power-up can reach a
point.

The arbiter grants one reading in every even cycle, so reads fall on odd cycles
and writes on even ones. It serves the lanes whose receiver holds a reading of
the head dwell in round-robin order, starting after the lane served last. A
granted word is taken from its head register in the same cycle.

.. list-table:: Merge pipeline, in cycles from the grant
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - grant, lane base, word offset and reading registered
   * - 1
     - entry address added up, SRAM read of the entry
   * - 2
     - SRAM output valid, written flag read
   * - 3
     - SRAM output register, field comparison, merged value registered
   * - 4
     - SRAM write of the merged value, written flag set

The next reading, granted in cycle 2, reads its entry in cycle 3, one cycle
before the previous reading writes it. When both have the same entry, the
merged value held for the write is taken in place of the SRAM output, and the
entry counts as written. This bypass is the only forwarding path. A reading two
grants later reads after the write.

While readings wait, the merge retires one every two cycles. A reading that
reaches the head of its receiver in an odd cycle waits one cycle for the next
grant.

Trace transfer
~~~~~~~~~~~~~~

A finished trace is copied into the result buffer as a header word and then P =
256 - 3 x overlap point words, in the formats of the interface (section Trace
format). The header carries the trace number, which is ``count_traces`` modulo
2^16 when the header is written, and the overrun flags above. A point whose
written flag is clear is sent with zero readings and bit 62 clear, even though
its SRAM entry holds a value from an earlier trace.

The copy issues one word a cycle while the result buffer has room for it,
reading SRAM entry p and its written flag for point p. A word is written into
the buffer two cycles after it is issued. No trace has to fit the buffer whole.
The copy ends when the last point is written, and ``count_traces`` is increased
then. Until the copy ends, no reading of the next dwell is merged, and the
lanes' words wait in the receivers.

Result buffer
~~~~~~~~~~~~~

The result buffer is a FIFO of 256 words of 64 bits in two 256x32 two-port
SRAMs, bits 31:0 in one and 63:32 in the other, written through port A and
read through port B. A word written in one cycle can be read in the next.

Room is counted against words issued by the copy, not words written, so a word
never finds the buffer full. The read port's output holds the last word read
until the next read, and serves as the stage before ``res_data``. The buffer
therefore holds up to 258 words: 256 in the SRAMs, one at the SRAM output and
one on ``res_data``.

Result link
~~~~~~~~~~~

``res_valid`` and ``res_data`` are driven from registers. The host takes a word
in a cycle in which ``res_valid`` and ``res_ready`` are both high, and the next
word, if the buffer holds one, is shown in the next cycle, so the link carries
one word a cycle. ``res_data`` holds its word while ``res_ready`` is low. A word
written into the buffer reaches ``res_valid`` three cycles later at the
earliest. During and after a core reset ``res_valid`` is low and ``res_data``
is 0.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Increased by
   * - ``count_traces``
     - one for every trace whose last word has been written into the result
       buffer
   * - ``count_overruns``
     - one for every status word with the overrun flag taken from a receiver,
       whether it was taken for its trace or discarded
   * - ``count_dropped``
     - one for every dwell dropped without a trace
   * - ``count_skipped``
     - the dwells-skipped field (0 to 255) of every status word taken from a
       receiver, whether it was taken for its trace or discarded

All four are 32 bits wide, saturate at 0xFFFFFFFF and return to 0 at a core
reset. Each is kept in two halves of 16 bits, so that no carry runs through 32
bits in one cycle.
``count_traces`` and ``count_dropped`` include an event from the second cycle
after it. ``count_overruns`` and ``count_skipped`` include a status word from
the third cycle after it is taken, from up to four receivers at once. The
increment of the cycle's status words is registered first, and the lower half is
shown a cycle late beside the upper half that takes its carry. Four fields of
up to 255 add at most 1,020 in a cycle, so the lower half carries at most once a
cycle.

``count_traces`` and ``count_dropped`` count an event only while the count is
below 0xFFFFFFFF, as the counters of the step queue do. ``count_overruns`` and
``count_skipped`` saturate where their sum would pass 0xFFFFFFFF, which is when
the lower half carries while the upper half is full, or will be full once the
carry on its way to it is added. No carry is then passed on, so the upper half
never wraps, and a saturation flag is set that shows the lower half's copy as
0xFFFF from then on. The count reads 0xFFFFFFFF from the third cycle after the
status word that passed it, the same cycle in which that word would have shown.
The lower half goes on summing unseen. The trace number in the header is ``count_traces``
modulo 2^16, so it stays at 0xFFFF once ``count_traces`` has saturated, after
2^32 traces. Revision 0x01 (release 1.1) wrapped all four.

Lost readings and dropped traces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Readings are lost, or traces not sent, only in the following ways:

* A lane's drain is overrun by its next dwell, or a change of N flushes a
  transform. The lane's status word has the overrun flag, ``count_overruns`` is
  increased, and the lane's overrun flag is set in the header.
* A lane closes a dwell without its status word. The lane's overrun flag is set
  in the header, and ``count_overruns`` is not increased for it. The lane's next
  status word counts the dwell as skipped, and ``count_skipped`` adds it when
  that word is taken.
* No enabled lane delivers a reading of a dwell (every enabled lane sent only
  its status word or skipped the dwell, or no lane is enabled). The dwell is
  dropped and ``count_dropped`` is increased.
* Readings and status words of a lane that is disabled for the trace are
  discarded, and so are words of a dwell that has already left the sequencer.
* Eight dwells are open. ``dwell_open_full`` makes the control unit block the
  next start marker, so the dwell is never counted (``BLOCKED``).
* The host holds ``res_ready`` low. The buffer fills, the copy waits, readings
  of the next dwell wait in the receivers, and the lanes' drains wait until they
  are overrun as in the first case.

Throughput
~~~~~~~~~~

A dwell with R readings from the enabled lanes and a trace of P points
occupies the data path for 2R + P + 10 cycles, from the start of its trace to
the start of the next, when its readings wait in the receivers and the host
takes every word at once. Four lanes at N = 256 give R = 1024, or 2,314
cycles (17.4 us) at overlap 0. Dwells that follow each other more closely make
the lanes' drains wait and, once their detectors need the SRAM, overrun them.

Unit testbench
~~~~~~~~~~~~~~

The unit testbench ``top_data_tb`` drives ``top_data_path`` alone. Four
``link_sender`` instances stand in for lane 0's result slots, and the bench
plays the dwell gate (an accept follows a cycle in which ``dwell_open_full``
was low) and the host. It applies each dwell's ``CONTROL`` values once the
previous trace has started, checks every word on ``res_data`` and the three
counters against the reference model, checks that no output or pop is unknown
after reset, and measures cycles per merged reading over the cycles in which a
reading waits. Each case is a file written by the model's case generator and
runs in Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - Case
     - What it exercises
   * - ``basic``
     - four dwells at overlap 8 with lanes at N = 256, 128, 64 and 256
   * - ``overlap0_stall``
     - 257-word traces at overlap 0 with the host stalling and resuming
   * - ``skipped_dwell``
     - lane 0 skips dwell 3 and closes it with dwell 4's readings while the
       host stalls across two traces
   * - ``unwritten_points``
     - points 192 to 255 without readings after a trace that wrote every entry
   * - ``dropped``
     - status words only, no lane enabled, readings only from a disabled lane,
       every enabled lane skipping a dwell, and an overrun flag
   * - ``control_change``
     - overlap, enable mask and N changed from dwell to dwell while words are
       in flight
   * - ``bypass``
     - back-to-back readings of one entry, a later trace overwriting larger
       readings, and two lanes meeting on 32 entries in shuffled order
   * - ``wrap``
     - 44 dwells past the modulo-32 wrap with random masks, overlaps, skips
       and overruns, a slow host and eight open dwells
   * - ``mask_zero``
     - 24 dwells with no lane enabled and slow lanes, then three traces
   * - ``late_words``
     - words of disabled lanes, one status word with the overrun flag among
       them, arriving after the only open dwell has left
   * - ``throughput``
     - two dwells of 1,024 readings with the readings waiting
