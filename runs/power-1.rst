power-1: where the block's power goes
=====================================

The block takes 279.71 mW on the workload at the typical corner in release-1.2
(sign-off of the release build of commit 449edbd). Sign-off computes each level
on its own run. In the top's ``instances.tsv`` the four lane instances are rows
of cell ``emi_lane`` with zero power, and the top's report counts each with the
lane's own 65.58 mW, so the block is the top's own 17.39 mW plus 4 × 65.58 mW.
``scripts/power_breakdown.py`` adds up the rows of each level that way and stops
when the sum differs from sign-off's figure by more than 0.1%. Both levels add
up to sign-off's figures to the last digit printed, and so do the internal,
switching and leakage parts of the own cells. ``make power-breakdown`` writes
the tables of both levels to ``build/checks/power_breakdown_LEVEL.rst``.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, cells
     - Lane, mW
     - Top's own cells
     - Top, mW
   * - flip-flops (all ``sdfrbpq``)
     - 7,682
     - 31.19
     - 3,417
     - 7.92
   * - clock-tree buffers
     - 1,412
     - 17.29
     - 986
     - 5.40
   * - clock gates
     - 961
     - 4.01
     - 328
     - 0.74
   * - combinational logic
     - 42,326
     - 7.08
     - 8,189
     - 0.72
   * - hold cells
     - 2,971
     - 0.58
     - 1,906
     - 0.37
   * - SRAMs
     - 4
     - 4.75
     - 3
     - 1.88
   * - spare cells
     - 1,620
     - 0.69
     - 840
     - 0.36
   * - tie, antenna and fill
     - 73,630
     - 0.00
     - 40,808
     - 0.00
   * - total
     - 130,606
     - 65.58
     - 56,477
     - 17.39

Leakage is 0.013 mW in the lane and 0.005 mW in the top's own cells. The
clock-tree buffers are the same 1,412 cells that sign-off counts in its clock
group, and the flip-flops with the 108 spare flip-flops (0.69 mW, because the
spares hang on clock-tree leaves) are its 31.88 mW of sequential power. The
first reading of 7,790 flip-flops and 31.9 mW held those spares. Combinational
logic is 7.08 mW, not 5.5 mW. With the hold cells it is sign-off's 7.66 mW.
Hold repair uses ``buf_1`` to ``buf_4`` named ``hold*`` (2,136 in the lane) and
the ``dlygate4sd1`` to ``dlygate4sd3`` delay cells (835).

By unit
-------

Logic is given to the units of the registers, SRAMs and clock gates that its
outputs reach, in equal parts when it reaches several. A clock buffer or gate is
given to the units of the registers that its subtree clocks, by their number.
No cell of either level is left unattributed.

.. list-table::
   :header-rows: 1

   * - Lane unit
     - Flip-flops, mW
     - Clock tree and gates, mW
     - Total, mW
   * - ``u_front.u_fft`` (stages 1 to 8, twiddles 1 to 3)
     - 20.55
     - 12.04
     - 40.01
   * - of which ``u_stage3`` to ``u_stage6``
     - 13.66
     - 7.62
     - 21.68
   * - ``u_detector`` (with its two SRAMs)
     - 3.50
     - 3.20
     - 8.92
   * - ``u_front.u_window``
     - 2.30
     - 1.35
     - 5.18
   * - ``u_front.u_magnitude``
     - 2.37
     - 1.49
     - 4.01
   * - ``u_stream``
     - 1.02
     - 0.39
     - 2.18
   * - other units and spares
     - 1.45
     - 2.83
     - 5.29

``u_front.u_fft`` was first read as about 24 mW. That is its flip-flops and its
two SRAMs (3.36 mW) alone, and it takes 40.0 mW once its clock tree and logic
are added. In the top, ``u_data`` takes 9.79 mW (1.88 mW of it in SRAMs),
``u_control`` 6.70 mW, the clock taps of the four lanes 0.07 mW each and the
spares 0.63 mW.

Clocked share
-------------

.. list-table::
   :header-rows: 1

   * - Register group
     - Flip-flops
     - Clocked share
     - Flip-flops and their clock, mW
   * - lane ``u_front.u_fft.u_stage3.u_delay``
     - 1,024
     - 0.999
     - 10.33
   * - lane ``u_detector``, largest set
     - 1,634
     - 0.264
     - 5.86
   * - lane ``u_front.u_fft.u_stage4.u_delay``
     - 512
     - 0.998
     - 5.05
   * - lane ``u_front.u_window``
     - 305
     - 0.999
     - 3.52
   * - lane ``u_front.u_fft.u_stage5.u_delay``
     - 256
     - 0.998
     - 2.53
   * - lane ``u_front.u_fft.u_stage1.u_delay`` (64 words in SRAM)
     - 102
     - 0.110
     - 0.28
   * - top ``u_control.u_stream``, no gate
     - 329
     - 1.000
     - 4.20
   * - top ``u_data.u_merge``, no gate
     - 270
     - 1.000
     - 1.98

In the lane, 4,130 of the 7,682 flip-flops are clocked in more than 90% of the
cycles, and with their share of the clock tree they take 42.9 mW of the 65.58 mW.

Causes
------

The delay lines of FFT stages 3 to 8 are shift registers in release 1.2 (32,
16, 8, 4, 2 and 1 words of 32 bits). Every word loads on each ``shift``, and the
stage is active in 99.8% of the workload's cycles. The gates that synthesis put
on the lines therefore stay open (``GATE`` duty 0.9986), and all 2,016 flip-flops
are clocked almost every cycle. The lines of stages 3 to 6 take 12.32 mW in
flip-flops and 6.87 mW of clock tree and gates, that is 19.2 mW of each lane and
76.7 mW of the block. Stages 1 and 2 keep 128 and 64 words in SRAM for 2.6 and
2.8 mW each. A line with a write pointer loads one word per sample, so each
word's gate opens in 1/DEPTH of the cycles. This estimate was not run, and the
read multiplexer that such a line needs adds logic.

The clock tree below the gates is a second cost. In the lane, 1,112 buffers hang
below the 961 gates (689 ``buf_8`` and 273 ``buf_4``, for gates of about eight
flip-flops each) and take 10.03 mW of the tree's 17.29 mW. This matters because
most of those gates are open. The detector's largest register set (1,634
flip-flops, gated, clocked in 26% of the cycles) takes 5.86 mW.

The top's own 17.4 mW come mostly from 941 flip-flops without a gate, which are
clocked in every cycle and take 8.65 mW with their clock. The stream input
(``u_control.u_stream``, 329 flip-flops, 4.20 mW) registers the four sample
streams and the step number in every cycle without an enable. The merge
(``u_data.u_merge``) has 270 ungated flip-flops (1.98 mW) and its 256×48 SRAM
takes 1.79 mW. The receivers (``u_data.u_receiver``, 796 flip-flops, gated) take
2.82 mW.

Not checked
-----------

Only release-1.2's sign-off folders were read. Sign-off's activity comes from a
run without cell delays, so glitch power is missing from every figure here. The
tables were not compared with a second workload, and no change was tried.
