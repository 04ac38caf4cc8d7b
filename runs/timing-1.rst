timing-1: release 1.3's layout at 6.666 ns
==========================================

Release 1.3's routed lane and top (the build of commit d2ae081, whose GDS is
byte-identical to release-1.3's) were timed at the 150 MHz grade's period before
any change: sign-off's timing checks under ``emi_lane_150`` and ``emi_scan_150``
with the grade's constraints (commit 9b77e67), the flat timing, the timing with
fill, the bus table, and the timing survey (``make timing-survey``), all from
sign-off's own parasitics. The survey's full tables are in
``runs/timing-1-survey.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at slow, func
     - Failing endpoints, TNS
     - With fill
     - Hold at fast, func
   * - lane (sign-off)
     - -0.177 ns
     - 4 of 16,684, -0.373 ns
     - -0.479 ns, 92 failing
     - +0.137 ns
   * - top (sign-off)
     - -0.022 ns
     - 2 of 8,544, -0.035 ns
     - -0.153 ns, 3 failing
     - +0.158 ns
   * - flat
     - -0.181 ns
     - 21, -1.663 ns
     - -0.483 ns, 169 failing
     - +0.137 ns (+0.086 ns with fill)

Shift mode keeps 12.08 ns in the lane and 4.05 ns in the top. The fill costs
the lane 0.30 ns and the top 0.13 ns of setup slack, so a layout needs about
+0.40 ns in the lane and +0.25 ns in the top without fill to keep the grade's
+0.10 ns with it. Those are the survey's target margins.

Every lane keeps its budgets at 6.666 ns with I = 3.50 ns and O = 3.30 ns.
Lane 0's thinnest margin is 0.290 ns (input maximum, at ``rst_n``), and its
stream inputs from the top keep more than that. All 59 timed hops of the bus
table meet setup and hold. The smallest setup slack is 0.298 ns (reset, station
to ``u_lane0``) and the smallest hold slack 0.159 ns at fast (stream 1). The
clock figures do not depend on the period and are release-1.3's: insertion
3.137 ns and skew 0.621 ns with derates, the lane's own spread 0.278 ns, the
lane pins within 0.062 ns and the top's branch 0.055 ns after the lanes' mean.
The crossing bounds are 6.666 ns, and the register crossing keeps 4.06 ns in
them.

By unit and by cause
--------------------

The survey lists every setup endpoint below the target margin and splits its
worst path into logic, wire and clock skew. A path is counted as logic depth
when its logic alone takes 70% of the period, as clock skew when a balanced
clock alone would bring it to the margin, and as wire otherwise.

.. list-table:: The lane alone, endpoints below +0.40 ns
   :header-rows: 1

   * - Unit
     - Below target
     - Failing
     - TNS (ns)
     - Worst (ns)
     - Main cause
   * - FFT stage 1 (SRAM delay line)
     - 30
     - 2
     - -0.287
     - -0.177
     - wire (odd/even read select across the butterfly, 3.7 ns of wire)
   * - FFT stage 2 (SRAM delay line)
     - 21
     - 1
     - -0.073
     - -0.073
     - logic depth and clock skew
   * - FFT twiddles 1 to 3
     - 168
     - 1
     - -0.013
     - -0.013
     - logic depth (16 x 17 multiply in one cycle, 5.4 ns of logic)
   * - FFT stages 3 to 5, 8 (butterflies)
     - 210
     - 0
     - 0
     - +0.059
     - logic depth (the circular line's read multiplexer ahead of the adder)
   * - window
     - 31
     - 0
     - 0
     - +0.044
     - logic depth (two multiplies)
   * - magnitude
     - 11
     - 0
     - 0
     - +0.096
     - logic depth
   * - detectors
     - 77
     - 0
     - 0
     - +0.061
     - clock skew (state SRAM reads), wire (reset)
   * - stations, registers, drain, frame output
     - 53
     - 0
     - 0
     - +0.032
     - wire (the reset tree from ``rst_n``); 22 more endpoints lie in the front end's control and its clock gates

At the top, 36 of its 38 endpoints below +0.25 ns are in the result buffer and
the other two are the merge's SRAM read and one port. The two failing ones run
from ``res_ready`` to the result buffer's read enable through two hold cells
(wire), and the rest are the 256x32 SRAMs' reads, 5.6 ns of access time at slow,
short by clock skew. No top path is of logic depth. The flat run shows the
lane's paths four times and the same top paths.

Ten worst paths of the lane:

::

   #  slack  unit          from -> to                                          stages logic wire skew cause
   1  -0.177 FFT stage 1   u_delay.odd -> u_delay.held[13]                       11  2.37  3.71 0.28 wire
   2  -0.110 FFT stage 1   u_delay.odd -> u_delay.held[15]                       13  2.82  3.21 0.26 wire
   3  -0.073 FFT stage 2   u_delay.odd -> u_delay.held[8]                        28  4.70  1.26 0.36 logic depth
   4  -0.013 FFT twiddle 3 lookup_im[2] -> im_sine[31]                           33  5.37  0.57 0.33 logic depth
   5  +0.002 FFT stage 1   u_sram A_DOUT[49] -> word[49]                          1  0.44  0.41 0.31 logic depth
   6  +0.019 FFT twiddle 2 lookup_cosine[5] -> re_cosine[31]                     31  4.72  1.18 0.32 logic depth
   7  +0.030 FFT stage 1   u_sram A_DOUT[63] -> word[63]                          1  0.45  0.41 0.31 wire
   8  +0.032 config station rst_n -> write_valid                                 20  0.24  4.49 -1.15 wire
   9  +0.044 FFT stage 2   u_delay.odd -> out_im[15]                             33  5.41  0.38 0.41 logic depth
   10 +0.044 window        lookup_cosine2[2] -> product2[29]                     26  5.26  0.59 0.33 logic depth

Changes that follow
-------------------

* Logic depth in the butterflies of the flip-flop delay lines: the line
  registers the word it reads, one sample ahead, so the adder starts from a
  flip-flop, with no change of latency (commit 885ff7e).
* Logic depth in the twiddles: each multiply was first split over two cycles,
  16 x 8 half products of the coefficient's bytes and then the whole signed
  products (commit 885ff7e, trial b). Built again at 6.666 ns, the worst twiddle
  path was a half product at 5.41 ns of logic, where the one-cycle multiply of
  trial a had 5.44 ns: synthesis spends whatever the cycle leaves, and built both
  with ripple adders. The split added 725 register bits a lane, and the lane drew
  66.1 mW against 51.5 mW in release 1.3, which with the top's own power scaled
  from release 1.3 came near 284 mW against the 280 mW goal. The twiddles were
  put back as they were, and synthesis instead builds ``clk`` with 0.4 ns more
  setup uncertainty than the constraints, for the layout and the fill that its
  estimate does not see (commits e7a8395 and 1e00c22).
* Wire and clock skew: the layouts are built again at 6.666 ns, with the routed
  repair aiming at the fill's cost (commit d764573).

Trials on the way, each a full build of the lane at 6.666 ns timed by sign-off:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lane setup at slow
     - With fill
   * - a
     - none (release 1.3's RTL)
     - +0.206 ns (twiddle 2)
     - not run
   * - b
     - twiddles split, delay lines registered, routed repair at +0.45 ns
     - +0.365 ns (detector SRAM read)
     - +0.127 ns (window product)
   * - c
     - twiddles in one cycle, synthesis margin 0.4 ns, delay lines registered
     - +0.235 ns (``res_out_ack`` to the result station's clock gates, through
       0.87 ns of hold cells)
     - +0.105 ns (the same paths); inside the lane +0.257 ns

The top built on lane c (trial f, with 30 um pin channels beside the result
buffer) has +0.162 ns at sign-off and +0.112 ns with fill. Its only endpoints
below +0.35 ns are the result buffer's read enables from ``res_ready``, whose pin
stands at the column's north-west corner, 700 um and more from the SRAMs' pins,
with 0.56 ns of hold cells on the way.

Not run here: the gate-level simulations and power, which do not depend on this
layout's timing.
