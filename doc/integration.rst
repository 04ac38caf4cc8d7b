Integration notes
=================

``emi_scan`` is a hard block that fills the strip between the channelizer and
the acquisition memory controller. Its die is 5,279.52 x 1,806.84 um
(9,539,248 um2), a core of 5,239.20 x 1,746.36 um inside a supply ring
(20.16 um wide on the west and east sides, 30.24 um on the south and north
sides). The channelizer abuts its west edge and feeds it four decimated subband
streams and the dwell control. The merged traces leave through a 64-bit
valid/ready link on the north edge, toward the host interface across the die,
and the host configures the block through a register port beside it. The east
edge carries no signal pins. The chip has one instance of the block.

Inside the core a corridor of 30.24 um runs along the south edge, the top's own
logic fills a column of 549.60 um at the west edge, and the four lanes
(``u_lane0`` to ``u_lane3``, each an instance of ``emi_lane``, 1,157.28 x
1,716.12 um) stand on the corridor from west to east with a channel of 20.16 um
between two lanes. In die coordinates the lanes lie at:

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
   * - ``u_lane0``
     - 569.76 to 1,727.04
     - 60.48 to 1,776.60
   * - ``u_lane1``
     - 1,747.20 to 2,904.48
     - 60.48 to 1,776.60
   * - ``u_lane2``
     - 2,924.64 to 4,081.92
     - 60.48 to 1,776.60
   * - ``u_lane3``
     - 4,102.08 to 5,259.36
     - 60.48 to 1,776.60

The layout figures here are those of release 1.3 (run release-1.3, commit
d2ae081): both levels with their spare cells and fill, built from a clean
checkout. Both levels gave SIGNOFF PASS with ``--release`` in that run. The
ports, registers and word formats are given in the Interface document, and the
block's function and floorplan in the Annecy-TDS specification.

The 150 MHz grade (release 1.4, not yet made from a clean checkout) runs the
same ports at 6.666 ns; its timing, clock, power and deck figures are given in
the README and its run records, and the figures below were not measured again
on its layouts.

Pins
----

Positions are pin centres from the die's south-west corner. West pins are on
Metal3, north and south pins on Metal2. The block has 333 signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position (um)
   * - west, beside the corridor
     - ``clk``, ``rst_n``
     - 2
     - y = 32.16 and 40.80
   * - west
     - ``smpK_i[13:0]``, ``smpK_q[13:0]``, ``smpK_valid``, ``smpK_dwell[1:0]``
       for K = 0 to 3, then ``dwl_valid``, ``dwl_last``, ``dwl_step[15:0]``
     - 142
     - y = 90.24 to 496.32, 2.88 apart, in that order
   * - north
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - 66
     - x = 30.24 to 248.64, 3.36 apart
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 85
     - x = 252.00 to 534.24, 3.36 apart
   * - south, below the top column
     - ``scan_en``, ``test_mode``, ``scan_in[16]``, ``scan_out[16]``,
       ``scan_in[17]``, ``scan_out[17]``
     - 6
     - x = 100.38 to 114.66
   * - south, below lane k
     - ``scan_out[4k + 3:4k]``, ``scan_in[4k + 3:4k]``
     - 8 a lane
     - x = 577.92 to 598.08 (lane 0), 1,755.18 to 1,775.34 (lane 1),
       2,932.44 to 2,952.60 (lane 2), 4,110.12 to 4,130.28 (lane 3)

All north pins lie above the top column, which spans x = 20.16 to 569.76 um of
the die.

Port budgets
------------

The chip must meet these budgets at the pins. An input budget is the latest
(earliest) time after the clock edge at which the driving block may change the
input, and an output budget is the time that the receiving block needs before
(after) the edge. Both count from the mean arrival of the port's clock at the
block's registers, given in `Clock entry`_, and not from the clock pin. The
drivers and loads are those that the block was timed with. The minimum delays
and the loads are derived in the Annecy-TDS specification, section Port
budgets, drivers and loads.

.. list-table::
   :header-rows: 1

   * - Edge, ports
     - Clock
     - ``func``, max (min) ns
     - ``shift``, max (min) ns
     - Driver or load
   * - west, streams and dwell control
     - ``clk``
     - input 3.3 (-0.2)
     - input 11.0 (3.8)
     - sg13g2_buf_1, 4 fF
   * - west, ``clk``
     -
     -
     -
     - sg13g2_buf_8
   * - west, ``rst_n``
     - none
     - 6.666 from the pin to the synchronizer
     - as ``func``
     - sg13g2_buf_2, 20 fF
   * - north, ``res_ready``
     - ``clk``
     - input 4.0 (0.0)
     - input 11.0 (3.8)
     - sg13g2_buf_8, 170 fF
   * - north, ``res_valid``, ``res_data``
     - ``clk``
     - output 4.0 (0.0)
     - output 24.2 (0.0)
     - 180 fF
   * - north, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 22.0 (0.0)
     - input 11.0 (3.8)
     - sg13g2_buf_8, 170 fF
   * - north, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 22.0 (0.0)
     - output 24.2 (0.0)
     - 180 fF
   * - north, ``reg_clk``
     -
     -
     -
     - sg13g2_buf_8, 170 fF
   * - north, ``reg_rst_n``
     - none
     - 6.666 from the pin to the synchronizer
     - as ``func``
     - sg13g2_buf_8, 170 fF
   * - south, ``scan_en``, ``test_mode``, ``scan_in[16:0]``
     - ``clk``
     - input 3.3 (-0.2)
     - input 11.0 (3.8), ``scan_in`` only
     - sg13g2_buf_4, 85 fF
   * - south, ``scan_out[16:0]``
     - ``clk``
     - output 4.0 (0.0)
     - output 24.2 (0.0)
     - 90 fF
   * - south, ``scan_in[17]``
     - ``reg_clk``
     - input 22.0 (0.0)
     - input 11.0 (3.8)
     - sg13g2_buf_4, 85 fF
   * - south, ``scan_out[17]``
     - ``reg_clk``
     - output 22.0 (0.0)
     - output 24.2 (0.0)
     - 90 fF

``rst_n`` and ``reg_rst_n`` are asynchronous. Each reaches only the clear pins
of its reset synchronizer, within 6.666 ns of the pin with no clock latency
counted, and has no hold requirement. ``scan_en`` and ``test_mode`` are held
constant in each mode (see `Scan and test`_). ``reg_wdata[31:16]`` is not read.

The channelizer abuts the west edge. Its output pins must stand at the heights
of the block's west pins, on Metal3, and it drives the streams and the dwell
control straight from its output registers over about 20 um of wire. The
minimum input delay of -0.2 ns rests on its launch registers being balanced by
the chip's clock tree to this block's mean arrival of ``clk`` within 0.3 ns,
with a clock-to-output of at least 0.13 ns at the fast corner. The west margin of
the die holds only the supply ring and the ends of the straps, on TopMetal1 and
TopMetal2, so the Metal3 wires of the two blocks meet at the die edge.

The north ports are timed with 1 mm of repeated wire to the host interface
(170 fF on each input, 180 fF on each output). The minimum of 0.0 ns on them
is kept although that wire alone delays a change by more.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Scan shift
     - Source
   * - ``clk``
     - west, y = 32.16 um
     - 150 MHz (6.666 ns); 133 MHz (7.5 ns) in release 1.3
     - 25 MHz
     - channelizer clock
   * - ``reg_clk``
     - north, x = 252.00 um
     - 20 MHz (50 ns), asynchronous to ``clk``
     - 25 MHz
     - host interface clock

The streams, the dwell control and the result link are synchronous to ``clk``,
and the register port to ``reg_clk``. The only crossing between the two domains
is inside the block.

Clock entry
~~~~~~~~~~~

``clk`` enters on Metal3 at the south-west corner, at the height of the
corridor. The block's trunk runs east along the corridor, taps up to each
lane's ``clk`` pin at the lane's south-west corner, and feeds the top's own
registers through a branch balanced to the lanes' mean register arrival. The
chip's tree must balance against the mean arrival over the block's registers,
which is what every port budget counts from. Measured from the ``clk`` pin with
sign-off's parasitics of both levels (run release-1.3), the arrivals are:

.. list-table:: arrival of ``clk`` from its pin (ns)
   :header-rows: 1

   * - Corner
     - Mean, whole block
     - Mean, top
     - Mean, each lane
     - Lane ``clk`` pins
     - Latest register, derated
   * - slow_1p08V_125C
     - 2.746
     - 2.797
     - 2.712 to 2.773
     - 1.268 to 1.330
     - 3.137
   * - fast_1p32V_m40C
     - 1.212
     - 1.224
     - 1.203 to 1.219
     - 0.537 to 0.553
     - 1.367

The means are taken over the clock pins of the 33,565 registers and SRAMs that
``clk`` reaches, 2,885 of them in the top, spare flip-flops included, each at
the middle of its early and late arrival. They leave out 576 registers of
lane 3 behind clock gates whose enables are tied off. The 5% derates leave the
means as they are, and the lane pins are given without them. The skew across
the domain is 0.621 ns with derates at slow (limit 0.7 ns) and 0.339 ns
without, and 0.253 ns and 0.129 ns at fast.

``reg_clk`` enters on Metal2 on the north edge, where a buffer at the pin
starts its tree, and reaches the 595 registers of the register domain at a
mean of 1.263 ns at slow and 0.578 ns at fast, within 0.076 ns and 0.049 ns of
each other without derates (run release-1.3).

Resets
------

``rst_n`` resets the core domain, the top's core logic and all four lanes, and
``reg_rst_n`` the register domain. Both are active low, and may be asserted and
released in any order and at any time without regard to either clock.
Assertion is asynchronous. Each release is synchronized inside the block, so it
takes effect only while the domain's clock runs. The core registers of the top
and of every lane leave reset together at the fifth rising edge of ``clk``
after ``rst_n`` rises, and the register domain at the second rising edge of
``reg_clk`` after ``reg_rst_n`` rises. At power-up both resets must be asserted,
and they may be released in either order.

One domain can be reset while the other keeps running:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Register domain
     - Core domain and lanes
   * - ``rst_n``
     - The register file is kept. From at most three ``reg_clk`` cycles after
       ``rst_n`` falls, requests are not acknowledged until the core is out of
       reset and the configuration has been sent again.
     - Every counter, the step queue, the dwell and trace numbers, ``CONTROL``
       and the lanes' registers return to their reset values. No sample is
       taken, ``res_valid`` is low, and a trace being sent is cut short.
   * - ``reg_rst_n``
     - Every register returns to its reset value, and ``reg_ack`` and
       ``reg_rdata`` are 0.
     - The lanes and ``CONTROL`` keep their settings, and dwells that have
       started run on. New start markers are blocked.

When either reset ends, the block sends its whole configuration from the
register file to the lanes and the merge by itself, 37 transfers, and only then
acknowledges a request (but for the window just after ``rst_n`` falls that the
Interface document, section Register port, gives). After a core reset these are the values that the host
wrote before. After a register reset they are the reset values, so the host
must write its configuration again, and each lane takes it at its next dwell
start. The host neither repeats its writes nor polls for the end of the replay.
What the first accesses after a reset see, and when they are acknowledged, is
given in the Annecy-TDS specification, section Resets.

A request that is pending when a reset strikes is served after the replay as a
new request. The queue of step numbers is empty after a core reset, so the
channelizer must give a step number before the next start marker. The host
should discard a trace that has fewer points than its header states.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and the test enable of every clock gate is
``scan_en``. The constraints assume this tester protocol:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Timed in mode
   * - functional
     - 0
     - 0
     - ``clk`` 150 MHz, ``reg_clk`` 20 MHz
     - ``func``
   * - scan shift
     - 1
     - 1
     - 25 MHz on ``clk`` and ``reg_clk``
     - ``shift``
   * - capture
     - 0
     - 1
     - ``clk`` at 150 MHz or slower, ``reg_clk`` at 20 MHz or slower
     - ``func``

While ``test_mode`` is 1 the synchronized resets are held inactive, so every
register is controlled by scan. Apart from the resets, a capture uses the paths
that ``func`` times. The tester holds ``rst_n`` and ``reg_rst_n`` inactive while
it shifts.

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so only the
layout flow times its paths, and the hand-off views, which are sign-off's, time
none of them. The functional constraints of both levels
(``constraints/emi_scan_func.sdc`` and ``constraints/emi_lane_func.sdc``, read
without ``SIGNOFF_MODE``) give every path from ``scan_en`` four cycles of its
register's clock for setup, with hold at the launching edge. ``scan_en`` must
therefore be held at 0 for at least four ``clk`` cycles (27 ns at 150 MHz)
before a capture edge, and at 1 for at least four cycles before the first shift
edge after the capture. For chain 17 the same holds in ``reg_clk`` cycles.

There are 18 chains, stitched by the flow after the first global placement.
Chains 4k to 4k + 3 lie in lane k, chain 16 holds the top's core registers and
chain 17 the register domain. Their lengths, counted on the final netlists
(run release-1.3), are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Spare flip-flops among them
   * - 4k (each lane k)
     - ``clk``
     - 1,943
     - 19
   * - 4k + 1
     - ``clk``
     - 1,950
     - 26
   * - 4k + 2
     - ``clk``
     - 1,955
     - 31
   * - 4k + 3
     - ``clk``
     - 1,960
     - 36
   * - 16
     - ``clk``
     - 2,880
     - 56
   * - 17
     - ``reg_clk``
     - 595
     - 0

The block holds 34,707 scan flip-flops, all on the chains and 504 of them
spares. The longest chain, 16, needs 2,880 shift cycles, 115.2 us at
25 MHz.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are
the top level's ring and straps on TopMetal1 and TopMetal2:

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Size and place
   * - ring
     - TopMetal1 (west and east sides) and TopMetal2 (south and north sides)
     - 5 um wide with 2 um spacing, 4.5 um outside the core: ``VSS`` 4.5 to
       9.5 um and ``VDD`` 11.5 to 16.5 um outside it
   * - straps across the whole block
     - TopMetal2
     - 5 um wide, east-west, one of each net every 37.8 um
   * - straps
     - TopMetal1
     - 3.28 um wide, north-south, one of each net every 75.6 um, and every
       15.12 um over the top's SRAMs

The chip's grid connects to them. The SRAMs' array supply is tied to ``VDD``
inside the block. Registers in sets of one or two enable bits, and those that
the register crossing bounds, keep a multiplexer in place of a clock gate and
are clocked in every cycle (the Annecy-TDS specification, section Clock
gating). Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2
carry power only.

Sign-off feeds each net of the top over its 48 shapes on TopMetal2, the ring's
south and north sides and the straps, so the chip's grid is best joined there.

The static IR drop limit is 3% per rail (36 mV) over the block, shared out as
2.0% in the lane and 1.0% in the top, each counted from its own supply pins. On
the testbench's ``workload`` run at the typical corner the block draws 222.9 mW,
51.5 mW in each lane. Its own static drops add up as follows (run
release-1.3):

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane
     - Top
     - Block
     - Left of 36 mV
   * - ``VDD``
     - 1.080 mV, 0.090%
     - 0.747 mV, 0.062%
     - 1.827 mV, 0.152%
     - 34.17 mV, 2.85%
   * - ``VSS``
     - 0.793 mV, 0.066%
     - 0.702 mV, 0.059%
     - 1.495 mV, 0.125%
     - 34.51 mV, 2.88%

The lane's worst ``VSS`` drop was 2.430 mV in release 1.1, at a group of clock
leaf buffers near (938, 212) um of the lane. In release 1.3 it is 0.793 mV, at
a clock leaf buffer near (216, 220) um. The top drops most on both rails at
``u_lane0``, near (1,157, 919) um of the die.

Where the chip counts the 3% from its own supply, its grid may drop the rest,
about 34 mV on each rail, up to the block's pins.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare gates and flip-flops, so that a late logic fix can be
made in metal alone. The pool is 2% of the placed standard cells in the lane
and 4% in the top, whose control logic and counters are the likelier place of
a late fix, counted after the first global placement. It comes in clusters of
22: two each of ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1`` and
``nand4_1``, one each of ``xor2_1``, ``xnor2_1``, ``buf_1``, ``mux2_1``,
``a21oi_1``, ``o21ai_1``, ``nor4_1`` and ``and4_1``, and two scan flip-flops
``sdfrbpq_1``. The lane's clusters stand on a grid over its placed logic. The
top's stand on a grid over the placed registers of the step queue
(``u_control.u_queue``) and the sequencer (``u_data.u_sequencer``), which
hold the seven event counters, so that a change of the counters finds its
spares near them. The register port and the rest of the data path have fewer
spares nearby as a result. The layout pictures mark every cluster in magenta,
and the Spare cells document lists each cluster with its place and the counts
by type.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Clusters
     - Spare gates
     - Spare flip-flops
     - Tie cells
   * - ``emi_lane`` (each of four)
     - 60,572
     - 56
     - 1,120
     - 112
     - 448
   * - ``emi_scan``
     - 15,203
     - 28
     - 560
     - 56
     - 224

Every gate input of a cluster is tied low by one of the cluster's
``sg13g2_tielo`` cells, at most eight pins a tie cell, and every output is
open. The gates and the tie cells, with their nets, are marked ``dont_touch``
and keep their size and place through every repair. The flip-flops take
``clk`` and are clocked by the tree like any register. Their ``D`` is tied
low and their ``RESET_B`` high by the cluster's tie cells, and their ``SCD``,
``SCE`` and ``Q`` are on a scan chain: each is spliced into the link of a
``clk`` chain nearest to it, between two flip-flops of that chain, and its
``SCE`` joins the scan enable of the flip-flop before it. A spare flip-flop
therefore shifts with its chain whether it is in use or not, and the chain
lengths of section Scan and test count the spares. All instance names start
with ``spare_NN_``.

A metal-only change takes the nearest cluster's cells. Each input that the
change uses is cut from its tie net and joined to the logic's net, and the
output is routed to its loads. A spare flip-flop that holds state takes its
``D`` from the logic and the core reset on ``RESET_B`` in place of its ties,
and keeps ``SCD``, ``SCE`` and its place on the chain. Only wires and vias
change, from Metal1 up, since every cell pin is on Metal1. Inputs that stay
unused keep their tie. The floorplan and scan check counts a spare flip-flop
whose ``D`` or ``RESET_B`` is off its tie as a functional flip-flop, and
fails it if it is no scan flip-flop or stands on no chain.

``ID`` carries a revision field in bits [7:0] for the same purpose. Each bit
is driven by one of a pair of tie cells in the top's register port,
``u_control.u_port.u_revision.g_bit[N].u_tie_high`` and ``u_tie_low``, both
kept through synthesis and layout. A metal change that moves a bit's wire to
the other tie of its pair changes the revision that software reads, without
new base layers. Release 1.3 is built on new base layers and reads 0x03.

Release 1.2 was a metal-only change of the top on the base layers of release
1.1 (record ``runs/metal-eco-1.rst``). It used 99 spares in 19 of the top's 28
clusters, two of them the plain flip-flops ``dfrbpq_1`` that release 1.1's
clusters held beside one ``sdfrbpq_1``. Those two flip-flops hold the
saturation flags of ``OVERRUNS`` and ``SKIPPED`` and stand on no scan chain,
so release 1.2 is not fully scanned. Release 1.1's clusters also tied every
spare flip-flop's ``SCD`` and ``SCE`` and left them off the chains, and its
floorplan and scan check set every ``spare_*`` instance aside, so it did not
see the gap. The new check fails on release 1.2's patched top with these two
flip-flops named. In release 1.3 the flags are ordinary scan flip-flops of the
synthesized top.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases into
``build/handoff/emi_scan`` and ``build/handoff/emi_lane``, each with a
``SHA256SUMS`` of its files. The top's timing views are written one corner a
session from the netlists of both levels with the parasitics that sign-off
extracted, in the ``func`` mode and from constraints without the port drivers,
so that they time the paths through the lanes as the flat timing does.

.. list-table:: ``build/handoff/emi_scan``
   :header-rows: 1

   * - File
     - Content
   * - ``emi_scan.gds``
     - ``emi_scan`` with the four lanes and all SRAMs merged in
   * - ``emi_scan.lef``
     - abstract of ``emi_scan``: the outline, the signal pins on their edges
       (Metal3 on the west edge, Metal2 on the north and south edges), ``VDD``
       and ``VSS`` on TopMetal1 and TopMetal2, and obstructions over the
       outline on Metal1 to TopMetal2
   * - ``emi_scan_slow.lib``
     - timing model of ``emi_scan`` at slow_1p08V_125C, with the clock tree
       delays of ``clk`` and ``reg_clk``, setup and hold at the inputs and
       clock-to-output at the outputs. The setup and hold arcs include the 5%
       derates, and the clock-to-output arcs take the derates of the session
       that reads them. ``scan_en``, ``test_mode`` and ``reg_wdata[31:16]`` have
       no arcs. ``rst_n`` and ``reg_rst_n`` are bounded by 6.666 ns from the pin
       and not by the model.
   * - ``emi_scan_fast.lib``
     - as ``emi_scan_slow.lib``, at fast_1p32V_m40C
   * - ``emi_scan_typ.lib``
     - as ``emi_scan_slow.lib``, at typ_1p20V_25C
   * - ``emi_scan.v``
     - Verilog of ``emi_scan`` after scan insertion and routing, with the four
       lanes as instances of ``emi_lane``
   * - ``emi_lane.v``
     - Verilog of ``emi_lane`` after scan insertion and routing
   * - ``emi_scan_lanes.txt``
     - the instances ``u_lane0`` to ``u_lane3`` of ``emi_scan.v``, each with
       the module ``emi_lane`` that it binds to
   * - ``emi_scan_slow.spef``
     - parasitics of ``emi_scan`` as sign-off extracted them, at
       slow_1p08V_125C (capacitance 1.12 times the typical)
   * - ``emi_scan_fast.spef``
     - as ``emi_scan_slow.spef``, at fast_1p32V_m40C (capacitance 0.88 times
       the typical)
   * - ``emi_scan_typ.spef``
     - as ``emi_scan_slow.spef``, at typ_1p20V_25C
   * - ``emi_lane_slow.spef``
     - parasitics of ``emi_lane`` as sign-off extracted them, at
       slow_1p08V_125C, read once for each instance (``read_spef -path
       u_lane0`` and so on)
   * - ``emi_lane_fast.spef``
     - as ``emi_lane_slow.spef``, at fast_1p32V_m40C
   * - ``emi_lane_typ.spef``
     - as ``emi_lane_slow.spef``, at typ_1p20V_25C
   * - ``emi_scan_func.sdc``
     - constraints of ``emi_scan`` for the ``func`` mode as sign-off reads
       them, with ``scan_en`` held at 0, written out plain behind the built
       clock tree
   * - ``emi_scan_shift.sdc``
     - as ``emi_scan_func.sdc``, for the ``shift`` mode

.. list-table:: ``build/handoff/emi_lane``
   :header-rows: 1

   * - File
     - Content
   * - ``emi_lane.gds``
     - ``emi_lane`` with its four SRAMs merged in
   * - ``emi_lane.lef``
     - abstract of ``emi_lane``, as the top was built with it
   * - ``emi_lane_slow.lib``, ``emi_lane_fast.lib``, ``emi_lane_typ.lib``
     - timing models of ``emi_lane`` at each corner, from the flow's extraction
       and the ``func`` constraints as sign-off reads them, so that ``scan_en``
       has no arcs
   * - ``emi_lane.v``
     - Verilog of ``emi_lane`` after scan insertion and routing
   * - ``emi_lane.spef``
     - parasitics of ``emi_lane`` from the flow's extraction
   * - ``emi_lane_func.sdc``, ``emi_lane_shift.sdc``
     - constraints of ``emi_lane`` for each mode as sign-off reads them
       (``scan_en`` at 0 in ``func``), written out plain

The lane's LEF is the one that the top was built with. The top was built with
Liberty views of the lane written from the same database and parasitics, but
from the layout flow's ``func`` constraints, which also time ``scan_en``; these
stay in the build and are not handed off. The chip needs only the top's views:
the lane's Liberty views carry the flow's extraction and were seen to miss the
flat port timing by up to 0.19 ns (run views-1).

The ``SHA256SUMS`` of the 150 MHz layouts, as ``make signoff`` wrote them from
a clean clone of commit 9cc3ccf (run handoff-1). The six ``.spef`` files of the
top's folder are sign-off's extraction, whose header line ``*DATE`` holds the
time of the run, so their sums differ from run to run; every other file
repeats byte for byte (run handoff-2):

``build/handoff/emi_scan``::

   d19d86f6f1f756f904fd625f5eb13943bd6c400d483390292415744c370d1377  emi_lane.v
   1b2baf853288625ae34cef02280a41e88c4f0ed4351a9c2fc13e6a9fa9adc4e1  emi_lane_fast.spef
   de8769e49d99bdaf46766abfe2cbfab389f16468092863d23afd4190d861497f  emi_lane_slow.spef
   fe3beb66d4f04769b48d60a3b23b4667ea4893f696371540dce90dd8989b2f94  emi_lane_typ.spef
   dcea413ecf4faef8d69d7a8cccde6467c71391a97a38699d58cd358570dbcfb3  emi_scan.gds
   5a42c320ae7317e4f7726b793e1a65b24b31242109a1a962b8655732c1bea04e  emi_scan.lef
   76b8e026a0d697287dc936d849f69390864c0877afff0563a6b52915cfcdd3c7  emi_scan.v
   70feb08fde1c9c40da1d73898a8c58a633d4f2312a132a002069c58a4a9a5b3f  emi_scan_fast.lib
   167f71819508f68d5e5d1837bf5ad34904929ee59db9b8b8d5f45d14f8231abb  emi_scan_fast.spef
   9f81e8c17a5f1aa0e0d0e6fe6985725b26216c3038ce5448b928fc7d2fe9e7ad  emi_scan_func.sdc
   3b2d63b982616d229199e36c4d2b1e3f4b0e16a756a634c0a015b8341538a744  emi_scan_lanes.txt
   1d55b327eb716c3f9bcbfaddf29db4aa03ab3da60263e3475ed64368c1f5ba52  emi_scan_shift.sdc
   3f32d16372f67610aa78c12287ebb361ec86edcc51fb59b95776a9755c43b905  emi_scan_slow.lib
   703665843d0e56fa1adfe93c5451c340563bedc741b068087d6765e77415683e  emi_scan_slow.spef
   f5b5e06a20576703484a77d300524b4fae2a87e87dae8fbf30d57820583d5370  emi_scan_typ.lib
   46cfcee76dc6a0bcf89b307f5e6353f0f6e3c29d0d1f4a1768e9d722e9e2e72f  emi_scan_typ.spef

``build/handoff/emi_lane``::

   f94d6f1341ea54c49c6e06072b2ef0da9742d73498af7d73af11b2f1ea059469  emi_lane.gds
   081b9a340e230b621aca3fc1f1c1c1f9d8a25a57d40801d9cd2204e9a4b02dad  emi_lane.lef
   826a9bd7e725a297e3833860f24de7b32c69cd62a809c058069ecdd1d1c01288  emi_lane.spef
   d19d86f6f1f756f904fd625f5eb13943bd6c400d483390292415744c370d1377  emi_lane.v
   a7ee33702941d431e432169eb31632167867ebfb77b8b3254064e16eeb40e086  emi_lane_fast.lib
   fc70eebc304101423211ef290b94afc7f8f02f688761de0bf593d83845b9c525  emi_lane_func.sdc
   e15af516cd7512188d7412e9f27a59e93d5e2bb5448b0584a10903a6b9a4a7df  emi_lane_shift.sdc
   e8f0024eb31488d653456b07a2fb10654ee8bf48fdb7fb5986b43553d282d3b9  emi_lane_slow.lib
   499d704b046cbd407b82a8b0a85b65803ba4494872386bdba3bf601f31f24af2  emi_lane_typ.lib

``make correlate-views`` reads each of the top's Liberty views in place of the
block and compares its port timing with the flat timing of both netlists at
slow and fast, in both modes. A figure passes within 2% or 20 ps. On the frozen
layout (run views-1) every figure passed but the hold of ``reg_wdata[13]`` at
slow, which the view asked 23 ps short because the port's input buffer stood
0.79 mm from its pin. With the top's port buffers at their pins every figure
passed on route-top-5 (run views-2, worst 12.5 ps). On release 1.0's top the
hold of each of the 24 register-domain inputs at slow differed by 20.3 to
20.5 ps. The tree builder had rooted the register domain's tree 0.8 mm from
the ``reg_clk`` pin, and the view can hold that wire only as a lumped pin
capacitance on the chip's driver. A buffer at the ``reg_clk`` pin now starts
the tree, as the trunk's first buffer does for ``clk``, and on release 1.1
every figure at slow and fast, in both modes, is within 4.2 ps of the flat run
(run views-3). The check is part of ``make signoff``.

Estimates and checks not run
----------------------------

These figures rest on estimates:

* Power and IR drop come from the testbench's ``workload`` run, simulated
  without cell delays, so glitch power is left out. The block's power counts
  each lane with the power of the lane's own run. The IR drop is static, with
  ideal supplies at the pins.
* The kit's extraction rules are typical only. The slow and fast corners take
  its capacitance times 1.12 and 0.88.
* The kit has no fast library of the SRAMs at -40 C, so their fast_1p32V_m55C
  library stands in at the fast corner.
* The clock-to-output arcs of the Liberty views carry no derates of their own.
* Metal fill is timed as grounded metal by ``make fill-timing``, which
  overstates its load for setup. Sign-off's own extraction does not read fill,
  so its figures are those without fill, which bound hold.
* The gate-level simulations with delays cover one dwell at each transform
  size in the lane, one dwell through the block, both reset orders and one
  scan shift and capture (Verification document, section Gate-level
  simulation with delays). Beyond them, timing rests on the flat timing.

These were not run:

* a proof of the scan path. Sign-off's equivalence and RTL checks compare the
  netlists with ``scan_en`` at 0 and leave out the scan outputs, and the chains
  are checked by the scan flush simulation alone;
* a proof of the crossing between ``clk`` and ``reg_clk``. Sign-off checks its
  structure, and the testbenches its handshake;
* crosstalk. The flat timing counts the coupling capacitance to ground;
* electromigration and current density, which sign-off does not judge, and
  dynamic IR drop;
* flat timing at the typical corner, so the typical views are not compared;
* routing against the top's LEF at a chip level. The LEF was only read back;
* the kit's extra DRC rules and density rules in the sign-off runs, which leave
  the extra rules out above 10,000 cells and density out unless asked. They
  ran apart, on each level's final GDS (``make decks``, run decks-1 before
  fill, fill-1 after, and decks-2 and decks-3 on release 1.1), as given in
  `Metal fill and density`_.

Metal fill and density
----------------------

Each level's GDS carries metal fill, drawn by ``scripts/metal_fill.py`` into
the level's own top cell after the GDS merge, on the filler datatypes of
Metal1 to TopMetal2. Fill keeps at least 0.5 um from every drawn shape on
Metal3, 0.6 um on Metal2, Metal4 and Metal5, 1 um on Metal1 and 4 um on the
top metals, and stays out of the SRAMs and, in the top, out of the lanes. The
release 1.3 lane, with 8% more wire than release 1.2's, needs these spaces to
reach the kit's global density of 35% on Metal3 to Metal5: with 0.6 um on
Metal3 and 1 um on Metal4 and Metal5 it stayed at 34.4%, 32.7% and 34.8%, and
now reaches 38.0%, 40.7% and 42.0%. The lane
leaves TopMetal2 to the top, whose supply straps cross it. The top also carries
Activ and GatPoly fill outside its cells, memories and lanes: the kit's
3.4 um Activ squares on a 5 um pitch, each with a 3.4 x 0.7 um GatPoly strip
beside it that never crosses it, 1.5 um and 1.1 um from every cell's box, in
the channels and the supply ring's margin (run fill-2).

Fill is not in the layout database, and sign-off's extraction does not read it.
``make fill-timing`` extracts each level again from sign-off's database with
the fill as grounded metal and times both levels and the flat run with it.
Fill adds about 10% to the nets' capacitance and about 15% to the clock nets',
and the lane's ECO stage repairs setup with 15% more capacitance for it.

.. list-table::
   :header-rows: 1

   * - Worst slack, func (ns)
     - setup at slow
     - with fill
     - hold at fast
     - with fill
   * - ``emi_lane`` alone
     - +0.657
     - +0.355
     - +0.137
     - +0.139
   * - ``emi_scan`` alone
     - +0.812
     - +0.681
     - +0.158
     - +0.156
   * - flat, both levels
     - +0.653
     - +0.351
     - +0.137
     - +0.086

The figures are those of release 1.3 (run release-1.3). Setup with fill keeps
at least 0.10 ns at slow in both levels and flat, the margin held for the
crosstalk that is not analysed. The fill spends 0.30 ns of the lane's setup
slack and 0.13 ns of the top's. In the flat run the fill delays the lanes'
registers more than the top's, and the port budgets count from the mean
arrival over all of them, so the hold of the top's outputs at fast loses up to
0.11 ns (``res_data[62]``, +0.093 ns with fill). The worst hold of the flat run
moves to the output ``scan_out[16]``, which falls from +0.179 ns to +0.086 ns
in both modes.

With fill, the kit's whole deck, main, extra and density rules, leaves one
marker on the lane (run decks-5, on the GDS files of release 1.3). On the top,
the density rules of run decks-5 leave no marker and sign-off's main rules
pass, but the extra rules had not finished when release 1.3 was recorded:

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Count
     - Reason
   * - ``emi_lane``
     - TM2.c, TopMetal2 global density at least 25%
     - 1 (0%)
     - the lane leaves TopMetal2 to the top, whose straps and fill give the
       block its TopMetal2 density
   * - ``emi_scan``
     - none in the density and main rules; extra rules not finished
     -
     - Activ at 36.74%, GatPoly at 21.41% and Metal1 to Metal5 at 38.7% to
       44.0% with their fill (Activ at 34.76% and AFil.g in release 1.0)

The chip's own fill must stay outside the block's outline.

Open items
----------

* Three mutants survive on argument alone: lane mutant 6 and top mutants 18
  and 23, numbered 22 in the draw of release 1.3 (Verification document,
  section Mutants).
* The checks listed in `Estimates and checks not run`_.
