power-3: the 150 MHz grade's power against release 1.3
======================================================

Sign-off's power check on the workload at the typical corner, at 6.666 ns, split
by ``make power-breakdown`` on the sign-off folders of signoff-lane-11 and
signoff-top-12 (commit 81b200a's layouts). Release 1.3's figures are those of
power-2, at 7.5 ns. Scaled to 150 MHz, release 1.3 would take 222.87 x 7.5 /
6.666 = 250.76 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 (mW)
     - Release 1.3 scaled to 150 MHz (mW)
     - 150 MHz grade (mW)
   * - lane flip-flops
     - 20.98
     - 23.60
     - 24.31
   * - lane clock-tree buffers
     - 13.54
     - 15.23
     - 16.10
   * - lane clock gates
     - 3.19
     - 3.59
     - 3.91
   * - lane combinational logic
     - 7.98
     - 8.98
     - 8.84
   * - lane hold cells, SRAMs and spares
     - 5.77
     - 6.49
     - 6.60
   * - one lane
     - 51.47
     - 57.91
     - 59.77
   * - the top's own cells
     - 16.98
     - 19.10
     - 19.62
   * - block, four lanes and the top
     - 222.87
     - 250.76
     - 258.69

The grade adds 128 register bits a lane, the read words of the four flip-flop
delay lines of four words and more (7,824 registers against 7,696), and none in
the top (3,419 registers in both), 512 bits in all against the budget of about
2,800 (Design review, section 150 MHz speed grade, row S1). With their clock
tree they take most of the lane's 1.9 mW above the scaled figure: stages 3 to
6 draw 10.05 mW against 8.45 mW scaled. The rest is the clock tree's growth
and the faster logic that synthesis builds with its 0.4 ns margin. The block
takes 258.69 mW against the goal of 280 mW.

A first build of the grade (trial b of record timing-1) also split every
twiddle multiply over two cycles, 725 register bits a lane. Its lane drew
66.14 mW, and its three twiddles 20.05 mW against 12.43 mW scaled, so the four
lanes alone would have taken 264.5 mW. That change gained no logic depth and
was taken back.

Glitch power is in no figure, since sign-off's activity comes from a run
without cell delays.
