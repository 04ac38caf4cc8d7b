Design review
=============

The plan was reviewed before any design work, against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row gives the
failing case, its severity, the fix now in the Annecy-TDS specification or the
reason for none, and the run or script that covers it. Testbench runs are those
listed in the specification, section Verification plan, and unit testbench
cases are those of the unit's own section. Rows S1 to S6 come from a
second review of the plan, and row R16 from the first synthesis, which measured
the design against the plan's sizes. A row is marked covered only where its run
was done in full and passed, and the status names that run. Run names such as
synth-1 and ci-1 are those of the project's run table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 14 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - At N = 256 and one sample a cycle a frame lasts 1.92 us. A 160 ms
       discharge or meter constant is then a coefficient of 1.2e-5 a frame, which
       is below one LSB of a 16-bit linear field. The charge never decays, or
       stalls at 63% of full scale with rounding, and the meter stays at 0.
     - high
     - Every field's format and rounding is derived from the range of frame
       periods and constants. Discharge and meter update once every 2^p frames,
       the charge term is rounded with dither, and 64 bits a bin are kept.
     - ``lane_back_tb`` cases ``band_b`` and ``band_cd`` against the model,
       ``detector_bands``, and the model's error table in the specification
       (Lane back end, Error against ideal detectors)
     - covered (``detector_bands``, ``lane_back_tb``)
   * - R2
     - At N = 64 and overlap 4, entries 60 to 63 receive lane 0 bins 60 to 63,
       which are negative frequencies, and lane 1 bins 0 to 3. The two are 61 to
       64 bins apart, and the true overlap never meets.
     - high
     - The drain reads bins in frequency order (b XOR N/2), and the merge
       indexes by that order.
     - ``overlap_tone``
     - covered (``overlap_tone``)
   * - R3
     - The host writes N = 64 for lane 1 during a dwell at 256. The drain of
       that dwell runs after the write, so the merge maps 256 bins with N = 64
       and writes entries up to 315, into other lanes' points.
     - medium
     - Each result word carries its N code and dwell number, and the overlap is
       latched for each trace.
     - ``resolution_change``, and ``top_data_tb`` case ``control_change``
     - covered (``resolution_change``, ``top_data_tb``)
   * - R4
     - At overlap 0 a trace is 256 points and a header, 257 words. Waiting for
       room for a whole trace in the 256-word buffer never ends, and the lanes
       stall for good.
     - high
     - The trace is copied into the buffer word by word as room appears.
     - ``host_stall``, and ``top_data_tb`` case ``overlap0_stall``
     - covered (``host_stall``, ``top_data_tb``)
   * - R5
     - Lane 0's east slot 0 carries stream 1 at the height of its west slot 1,
       but lane 1 takes it at the height of west slot 0. 93 stream and 198
       result wires jog inside every 20 um channel.
     - medium
     - East slot s lies at the height of west slot s, and the one-slot shift is
       made inside the station. The routed top still jogged the hops, for two
       more causes. The lanes stood at y = 52.92 um of the die, 0.12 um off
       the 0.48 um Metal3 tracks, so all 992 hop wires jogged by one track.
       With the lanes on the tracks, the via stacks down to the Metal1 rails
       in the channels still made 219 of 996 wires jog around them. The top's
       south margin is now 30.24 um, which puts the lanes at 60.48 um on the
       tracks, and the channels' rows are taken out before the power grid, so
       the channels have no rails and no via stacks.
     - floorplan check (east pins at the height of their west pins), and the
       bus table script on the routed database, showing each hop straight and
       on one layer
     - met in the routed top on the outline of RTL freeze, with 996 of 996
       hop wires straight across the channel on Metal3 (flat-1, on the top of
       signoff-top-4)
   * - R6
     - Back-to-back dwells at N = 256 leave the drain no SRAM cycles, so the
       first frame of dwell d + 1 reads the state of dwell d and reports the
       larger of two peaks under the step of d + 1. The same happens after a
       core reset in mid-dwell, after power-up, after scan shift, and in the
       merge SRAM.
     - high
     - The first frame of every dwell writes fresh state without using the
       stored word. The merge keeps a written flag an entry, cleared at each
       trace start.
     - ``short_dwells``, ``resets``, ``lane_back_tb`` cases ``drain`` and
       ``reset``, ``top_data_tb`` case ``bypass``, and netlist runs from random
       register states
     - covered on RTL (``short_dwells``, ``resets``, ``lane_back_tb``,
       ``top_data_tb``), and on the synthesized and final netlists from three
       random starts and all ones, the lane's (signoff-lane-5) and the top's
       with the lanes in RTL (signoff-top-5)
   * - R7
     - A dwell with no whole frame, or one whose drain was fully overrun, yields
       no result word. The sequencer waits, and the next dwell's words close it
       under the wrong step number. A host stall through two dwells does the
       same.
     - high
     - Each lane closes every dwell with a status word from flip-flops (dwell
       number, bins sent, overrun, dwells skipped). The sequencer matches dwell
       numbers to its queue of step numbers and counts dropped traces.
     - ``short_dwells`` and ``host_stall``, checking step numbers and counters,
       and ``top_data_tb`` case ``dropped``
     - covered (``short_dwells``, ``host_stall``, ``top_data_tb``)
   * - R8
     - A core reset alone returns lane 2 to its default N while the register
       copy still reads 64, and a register reset alone does the opposite. A
       register reset 8 to 15 ns after the crossing's request rises lets the
       core write 0 to address 0.
     - medium
     - Only the crossing's request is reset, not its holding registers. After
       either reset ends, the whole configuration is sent again before the first
       request is acknowledged.
     - ``resets``, and ``top_control_tb`` (each reset alone, and 32 register
       resets 8 to 15 ns after the request)
     - covered (``resets``, ``top_control_tb``)
   * - R9
     - A lane at N = 256 switched to 64 across a gap of 191 cycles or less sends
       the old dwell's last frame and the new dwell's first frame into stage 3 in
       the same cycles.
     - medium
     - A dwell start that changes N flushes the bypassed stages and marks the
       previous dwell as overrun.
     - ``resolution_change``
     - covered (``resolution_change``)
   * - R10
     - Top registers clocked at the lanes' mean arrival (about 4.5 ns) leave
       ``res_data`` 2.1 ns short of the 7.5 - 4.0 ns budget when measured from
       the clock port.
     - none
     - No fault. Port budgets count from the mean register arrival, as sign-off
       measures them, and the integration notes give that arrival. The lower
       insertion of R13 also shortens it.
     - sign-off constraint and slack checks on the ``res_*`` ports
     - covered (signoff-top-5): worst output setup +1.361 ns at
       ``res_data[40]`` at slow, every port register within 0.056 ns of the
       mean arrival
   * - R11
     - A 64x64 SRAM is 784 um wide and a 256x32 two-port 703 um, each with all
       pins on one long edge. One of each cannot stand side by side on an 865 um
       lane edge, and a plain stack turns the outer one's pins against the inner
       one's back.
     - high
     - Each lane edge holds a 64x64 against the edge, a 30 um pin channel with
       its read registers, then the two-port facing the central band. The outer
       SRAM's nets leave through the side gaps.
     - floorplan check (SRAM places, orientations and pin channels), the lane's
       global route with no overflow at the stacks, and the layout picture
     - covered (route-lane-4, global route with no edge short of tracks;
       signoff-lane-5, SRAMs placed legally, routed with no violation, DRC and
       LVS clean)
   * - R12
     - An SRAM against the lane's south edge covers its middle on Metal1 to
       Metal4, so ``clk`` and the test pins placed there have no route north.
     - high
     - The lane's south pins sit in the side gap at its south-west corner,
       where the corridor taps meet them.
     - floorplan check script (pin sides) and the clock tree run
     - covered (signoff-lane-5 and signoff-top-5, routed with no violation and
       LVS clean; the lane ``clk`` pins at 1.299 to 1.334 ns at slow in
       flat-2)
   * - R13
     - With 4.9 ns of insertion, 4.1 ns of it unshared between lanes, 5% early
       and late derates add about 0.41 ns to the 0.45 ns nominal skew, giving
       0.86 ns against 0.7 ns.
     - medium
     - Insertion budget 3.2 ns (1.4 ns trunk, 1.8 ns lane) and nominal skew
       0.35 ns, so the derated skew is 0.64 ns. Skew is reported with and
       without derates, the derated figure is held to 0.7 ns, and the lane hold
       budgets come from it.
     - ``check-clock_domain``, insertion and skew from the ``clk`` port over
       every register and SRAM of the top and the lanes, at slow and fast
     - covered (flat-2): skew 0.483 ns derated and 0.207 ns nominal at slow,
       insertion 3.011 ns
   * - R14
     - An outline of 4,300 x 1,430 um holds the 3.04 mm2 of cells and SRAM at
       49.4%, not 52%.
     - medium
     - Utilization is taken over the whole core, channels and corridor
       included, with a narrower top column whose SRAMs are turned. The outline
       was derived again from measured areas (R16), and once more at RTL
       freeze from the areas of the frozen RTL, 1.0639 mm2 a lane and
       0.5051 mm2 for the top: core 5,239.20 x 1,746.36 um at 52.0% and 3:1,
       lanes 1,157.28 x 1,716.12 um, top column 549.60 um, channels 20.16 um,
       corridor 30.24 um. The die is 5,279.52 x 1,806.84 um, with margins of
       20.16 um west and east and 30.24 um south and north.
     - floorplan check (utilization) at placement, the outline fixed at RTL
       freeze, and ``check-utilization`` on the final layouts
     - outline fixed at RTL freeze, utilization covered on the earlier outline
       (ci-1) and on the frozen one (flat-2, ``check-utilization``, 51.96%)
   * - R15
     - With a data register, a two-entry FIFO and a registered acknowledge, the
       credit loop is three to four cycles, so a link carries at most two words
       in three cycles.
     - medium
     - The receiver FIFO holds three words.
     - ``lane_link_tb``, four stations chained with a word taken every cycle at
       the west end, measuring one word a cycle on every slot
     - covered (``lane_link_tb``)
   * - R16
     - The plan's 19,000 cells a lane was 2.3 times too low. The first synthesis
       gave 43,375 cells (687,532 um2 of cells, 0.981 mm2 with the SRAMs), and
       the top's own logic 0.484 mm2 with its SRAMs. The outline at 4,190 x
       1,396 um would have run at about 75% (4 x 0.981 + 0.484 = 4.41 mm2 in
       5.85 mm2), not 52%.
     - high
     - The outline is derived again from the measured areas at 52% and 3:1:
       core 5,148.96 x 1,716.12 um, lanes 1,135.20 x 1,685.88 um, top column
       547.68 um. It is fixed at RTL freeze from the areas measured then.
       ``MAX_POINTS`` stays at 256, since 128 saves only 2% of the lane's
       cells.
     - synth-1 (measured sizes), the outline derived again at RTL freeze, and
       ``check-utilization`` on the final layouts
     - covered (synth-1; flat-2, 51.96% over the core from the synthesized
       areas and 62.73% as placed)
   * - S1
     - At N = 256 (1.92 us frame) with a 160 ms constant and p = 9, the average
       takes only one frame in 512. A pulse in one frame of 512 reads A or 0
       instead of A/512, up to 54 dB wrong.
     - high
     - The average updates in every frame with dithered rounding. Only
       discharge and meter update once every 2^p frames.
     - ``detector_pulses``, and the pulse row of the model's error table
     - covered (``detector_pulses``)
   * - S2
     - After a host stall a lane skips dwell 3. The word that closes dwell 3 is
       queued behind the held results of dwell 4, which wait for the trace of
       dwell 3, and the merge deadlocks.
     - high
     - Any word with a later dwell number closes every earlier dwell of its
       lane as soon as it reaches the top, even while it is held.
     - ``host_stall``, and ``top_data_tb`` case ``skipped_dwell``
     - covered (``host_stall``, ``top_data_tb``)
   * - S3
     - The quasi-peak reading is the meter's final value, not its maximum over
       the dwell. A burst in the first 100 ms of a 1 s dwell reads about 30 dB
       low.
     - high
     - The 64 bits a bin hold the dwell's maxima of meter and average, and the
       drain sends those.
     - ``detector_pulses``, and the burst row of the model's error table
     - covered (``detector_pulses``)
   * - S4
     - Points that no reading reached carry readings from an earlier trace. With
       lane 2 disabled at overlap 0, points 128 to 191 repeat the last trace in
       which lane 2 was enabled.
     - medium
     - Every point whose written flag is clear is sent with zero readings, and
       the flag is bit 62 of the point word.
     - ``lane_disable``, and ``top_data_tb`` case ``unwritten_points``
     - covered (``lane_disable``, ``top_data_tb``)
   * - S5
     - A dwell that starts during the configuration replay after a reset runs
       with some lane registers replayed and the rest still at their reset
       values.
     - medium
     - New dwells are blocked ahead of the deskew until the replay's last write
       has reached its lane.
     - ``resets``, and ``top_control_tb`` (dwell start during the replay)
     - covered (``resets``, ``top_control_tb``)
   * - S6
     - A core reset between a step number and its start marker empties the step
       queue. The start marker then takes the next step number given, and every
       later trace carries the step number of the one before.
     - medium
     - Each step number precedes its start marker, and a start marker is
       blocked until a step number waits.
     - ``resets``, and ``top_control_tb`` (step number before a core reset)
     - covered (``resets``, ``top_control_tb``)

150 MHz speed grade
-------------------

The plan's section on the 150 MHz speed grade was reviewed against the
requirements and the grade's limits before the grade's layout work. Its four
rows are numbered S1 to S4 within this table and are not the rows of the same
names above. Record timing-1 times release 1.3's layout at 6.666 ns, and the
changes that follow name their reasons there.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 14 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - Release 1.3 scaled to 150 MHz takes 222.9 x 7.5 / 6.666 = 250.8 mW. A
       register bit clocked in every cycle costs 8.65 to 10.2 uW at 150 MHz, so
       a register in every butterfly and twiddle multiplier and in the detector
       update (about 450 bits a lane) reaches 265 to 269 mW, over a goal of
       260 mW before any growth of the clock tree.
     - high
     - The goal is derived from a register budget of about 2,800 new bits
       (some 600 a lane and 200 in the top) and set at 280 mW. The grade adds
       128 register bits a lane, the read words of the flip-flop delay lines,
       and none in the top. A first build that also split each twiddle
       multiply over two cycles added 725 bits a lane and 14.7 mW a lane over
       release 1.3's 51.5 mW, more than the goal allowed, and gained no logic
       depth (record timing-1).
     - sign-off's goal on ``power_mw`` of ``emi_scan_150``, and
       ``make power-breakdown`` against release 1.3
     - open until release-1.4
   * - S2
     - Lane 0's stream inputs from the top arrive 3.41 ns after lane 0's mean
       register arrival whatever the period. An even split of the hop budget
       (I = 3.39 ns) leaves that input at -0.02 ns, while its flat slack keeps
       it off the list of worst paths.
     - high
     - The hop budget is split unevenly, I = 3.50 ns and O = 3.30 ns (6.80 of
       the 6.786 ns needed; Lane budgets, section Hops between lanes), and the
       worst paths are also taken from the flat lane-budget check.
     - ``check-flat_timing``: the budgets of every lane at slow and fast in
       both modes; ``timing-survey`` on the flat run
     - open until release-1.4
   * - S3
     - The merge reads its single-port SRAM one cycle after a grant and writes
       the entry three cycles later. A register between the read and the write
       moves the write onto the next grant's read, and grants must then come
       three cycles apart, against the limit of 2.0 cycles a result.
     - high
     - Any register added to the merge goes ahead of the read, with the entry
       address, so that the read and the write move together. Timing-1 found
       no merge path of logic depth (its one path near the limit is the SRAM's
       read into ``sram_data``), so the grade adds no merge register and the
       schedule stays as it is.
     - ``top_merge_tb`` at N = 256 with lanes 0 and 1 enabled: entries
       revisited two, four and six cycles apart, 2.00 cycles a result; the
       workload's ``merge_cycles_per_result``
     - covered (``top_merge_tb``, ``workload``)
   * - S4
     - A register between the detector's state read and its write delays the
       last write and the drain by one cycle. At N = 64 and a gap of
       N + 11 = 75 cycles the drain's 64th read meets the next dwell's first
       bin, and the status word reports 63 bins with overrun set.
     - high
     - Any register added to the detectors goes ahead of the
       read-modify-write, so that the lossless gap stays N + 11. Timing-1
       found the detectors' paths near the limit to be the state SRAMs' reads
       and clock skew, not logic depth, so the grade adds no detector register.
     - ``lane_back_tb`` case ``drain`` (for every N, the shortest lossless gap
       and one cycle less), ``short_dwells``
     - covered (``lane_back_tb``, ``short_dwells``)
