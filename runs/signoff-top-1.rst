signoff-top-1: the routed top after its first ECO
=================================================

The partial run of route-top-2 had failed ``electrical:port_buffers`` on
``rst_n``, which met the reset synchronizer's two flops with no buffer between.
The flow's port buffering leaves that input out, so the buffer went in by the
new ECO stage (run eco-top-1): ``flow/emi_scan/eco.tcl`` inserts an
``sg13g2_buf_2`` beside the port, only the new cell is placed and only its two
nets are routed again. The whole top sign-off then ran on that layout.

::

   PASS  electrical   19 of 19 items passed, 89 s
   PASS  slack        45 of 45 items passed, 90 s
   FAIL  levels       emi_lane: no run of its own has judged this GDS
   drc   rule/metal1_pin_Offgrid fail 8192 of '3.1 metal1_pin_Offgrid ...'
         at (4969.05, 1708.04) in emi_scan ... and 8189 more
   lvs   inside/emi_lane error nothing shows that this macro is clean
   SIGNOFF FAIL emi_scan (not signed off): 27 passed; failed: drc, lvs, levels

Cause
-----

All three failures have one cause. The lane had been taken through its final
stage again after its own sign-off run, and its GDS, streamed anew, no longer
matched the file that run had judged. Sign-off then read the lane's GDS in full
at the top. The markers all lie inside the kit's ``RM_IHPSG13_1P_64x64``
memories of the four lanes (for example x = 4,969 um is 935 um into lane 3, in
the memory that spans 175 to 960 um). The kit's layout of that memory has every
Metal1 pin shape off the 5 nm grid. At the lane's own level the memory is the
kit's black box, and with the lane's run matching its GDS the lane is a black
box at the top too.

Fix
---

Sign-off runs in order on the same files: the lane, then the top on the lane's
passing run (``make signoff``). The top's runs signoff-top-3 and signoff-top-4
followed that order, and their DRC passed with ``emi_lane`` taken as judged by
signoff-lane-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-2, partial run
     - signoff-top-1
   * - setup, slow
     - +0.899 ns
     - +0.899 ns
   * - hold
     - +0.155 ns
     - +0.155 ns
   * - ports without a buffer
     - 1 (``rst_n``)
     - 0
   * - DRC markers
     - not run
     - 8192, all inside the kit's memories
