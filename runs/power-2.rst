power-2: the block's power after the circular delay lines
=========================================================

Record power-1 found that the delay lines of FFT stages 3 to 6 took 19.2 mW of
each lane in release-1.2, 76.7 mW of the block's 279.71 mW. They were shift
registers, so all of their 1,920 bits loaded at each sample, and a stage takes a
sample in 99.8% of the workload's cycles. The gates that synthesis put on them
were open in 99.86% of the cycles.

Change
------

A line of four words and more is now a circular buffer
(``rtl/lane/lane_fft_delay_flops.sv``): a pointer names the oldest word, a
sample writes only that word and moves the pointer on, and the output reads the
oldest word through a multiplexer of ``DEPTH`` words. Synthesis gives each
32-bit word its own enable, so the gates of a word open in one cycle of
``DEPTH``. The lines of one and two words still shift. The function at the
line's ports is that of the shift register once ``DEPTH`` words have entered,
which the line's proofs show (verification document, section FFT delay line),
and the FFT never reads a line before that.

The expected saving was about 15 mW a lane: the flip-flop and clock-tree power
of the lines of stages 3 to 6, less what a word still takes when its gate stays
closed and the read multiplexer. The change gave 14.1 mW a lane, 56.4 mW for
the block.

Results
-------

Sign-off's power check on the workload at the typical corner, split by
``make power-breakdown``. The lane's figures come from run signoff-lane-10 and
the top's from signoff-top-11, on the layouts that release 1.3 builds.

.. list-table:: ``emi_lane``, by class
   :header-rows: 1

   * - Class
     - release-1.2, mW
     - release 1.3, mW
     - Change, mW
   * - flip-flops (7,682 and 7,696)
     - 31.19
     - 20.98
     - -10.21
   * - clock-tree buffers (1,412 and 2,385)
     - 17.29
     - 13.54
     - -3.74
   * - clock gates (961 and 962)
     - 4.01
     - 3.19
     - -0.82
   * - combinational logic
     - 7.08
     - 7.98
     - +0.90
   * - hold cells
     - 0.58
     - 0.37
     - -0.21
   * - SRAMs
     - 4.75
     - 4.74
     - 0.00
   * - spare cells
     - 0.69
     - 0.66
     - -0.03
   * - total
     - 65.58
     - 51.47
     - -14.11

.. list-table:: ``emi_lane``, the FFT's stages
   :header-rows: 1

   * - Unit
     - Delay line
     - release-1.2, mW
     - release 1.3, mW
   * - ``u_stage3``
     - 32 words, circular
     - 10.92
     - 2.82
   * - ``u_stage4``
     - 16 words, circular
     - 5.77
     - 2.02
   * - ``u_stage5``
     - 8 words, circular
     - 3.05
     - 1.40
   * - ``u_stage6``
     - 4 words, circular
     - 1.94
     - 1.28
   * - ``u_stage7``
     - 2 words, shifting
     - 1.20
     - 1.17
   * - ``u_stage8``
     - 1 word, shifting
     - 0.97
     - 0.88

The word gates of stage 3 now open in 3.1% of the cycles, stage 4's in 6.2%,
stage 5's in 12.5% and stage 6's in 25%. Stage 3's line still takes 1.91 mW: 0.92 mW
in its 1,024 flip-flops, whose data inputs every sample drives, and 0.99 mW in
the word gates, which see every clock edge, and their branches. The read
multiplexers are the 0.90 mW of new logic. The tree has more buffers (2,385
against 1,412), because each word's gate now has a branch of its own, but they
switch only when their word is written.

.. list-table:: ``emi_scan``, by class
   :header-rows: 1

   * - Class
     - release-1.2, mW
     - release 1.3, mW
   * - the top's flip-flops
     - 7.92
     - 8.01
   * - the top's clock-tree buffers and gates
     - 6.14
     - 5.71
   * - the top's logic, hold cells and spares
     - 1.45
     - 1.38
   * - the top's SRAMs
     - 1.88
     - 1.88
   * - the top's own cells
     - 17.39
     - 16.98
   * - four lanes
     - 262.33
     - 205.89
   * - block
     - 279.71
     - 222.87

The block draws 222.87 mW against the target of 250 mW. The top's own power is
unchanged in kind: its ungated stream registers (``u_control.u_stream``, 329
flip-flops, 4.15 mW) and merge registers (``u_data.u_merge``, 278, 1.97 mW)
load in every cycle, as the samples and readings do in the workload. The 570
cells that now hold lane 0's result paths (record budgets-1) switch only when a
result moves, and the top's hold cells take 0.05 mW more than in release 1.2.

Margins
-------

The change spent no timing margin. The lane's setup slack at slow rose from
+0.576 to +0.657 ns and its hold at fast stayed at +0.137 ns (+0.140 ns in
release 1.2): the read multiplexer sits between a register and the butterfly's
adder, which had room, and the critical paths lie elsewhere. The lane's cells
after synthesis rose from 46,946 to 48,521 and its placed cell area from 1.007
to 1.037 mm2, within the same outline.

Not checked
-----------

Sign-off's activity comes from a simulation without cell delays, so glitch
power, which a multiplexer of 32 words can add, is in no figure. Only the
workload was measured.
