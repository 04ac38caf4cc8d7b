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

The outline was derived from the areas that synthesis measured on the RTL at its
freeze, at 52% utilization and 3:1, and is fixed. Inside the core a corridor of
30.24 um runs along the south edge, the top's own logic fills a column of
549.60 um at the west edge, and the four lanes (``u_lane0`` to ``u_lane3``, each
1,157.28 x 1,716.12 um) stand on the corridor from west to east with a channel
of 20.16 um between two lanes. In die coordinates the lanes lie at:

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

The ports, registers and word formats are given in the Interface document. The
block's function and floorplan are given in the Annecy-TDS specification.

Ports by edge
-------------

Positions are pin centres from the die's south-west corner. West pins are on
Metal3, north and south pins on Metal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position (um)
     - Clock
     - Budget, max (min)
   * - west, beside the corridor
     - ``clk``, ``rst_n``
     - 2
     - y = 32.16 and 40.80
     -
     - ``rst_n`` asynchronous
   * - west
     - ``smpK_i[13:0]``, ``smpK_q[13:0]``, ``smpK_valid``, ``smpK_dwell[1:0]``
       for K = 0 to 3, then ``dwl_valid``, ``dwl_last``, ``dwl_step[15:0]``
     - 124 + 18
     - y = 90.24 to 496.32, 2.88 apart
     - ``clk``
     - input 3.3 ns (-0.2 ns)
   * - north
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - 66
     - x = 30.24 to 248.64, 3.36 apart
     - ``clk``
     - input and output 4.0 ns (0.0 ns)
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 85
     - x = 252.00 to 534.24, 3.36 apart
     - ``reg_clk``
     - input and output 22 ns (0.0 ns)
   * - south, below the top column
     - ``scan_en``, ``test_mode``, ``scan_in[16]``, ``scan_out[16]``,
       ``scan_in[17]``, ``scan_out[17]``
     - 6
     - x = 100.38 to 114.66
     - ``clk``, ``reg_clk`` for chain 17
     - by mode, see the specification
   * - south, below lane k
     - ``scan_in[4k + 3:4k]``, ``scan_out[4k + 3:4k]``
     - 8 a lane
     - below the lane's own scan pins
     - ``clk``
     - by mode, see the specification

All north pins lie above the top column, which spans x = 20.16 to 569.76 um of
the die. Every input budget is the delay that the driving block takes after the
clock edge, and every output budget is the time that the receiving block needs
before the next edge. Not every minimum delay is 0 ns: the west inputs have
-0.2 ns. The minimum delays, and the drivers and loads assumed at each port, are
derived in the Annecy-TDS specification, section Port budgets, drivers and
loads.

The budgets count from the mean arrival of the clock at the block's registers,
not from the clock port, because that is the time at which the block's port
registers are clocked. The clock tree's budget allows at most 3.2 ns from
``clk`` to any register. The mean arrival for ``clk`` and for ``reg_clk`` is
given here after the clock tree is built. The chip's clock tree must balance the
channelizer's launch registers to the mean arrival of ``clk`` within 0.3 ns,
because the minimum input delay of the west ports rests on it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Source
   * - ``clk``
     - 133 MHz (7.5 ns)
     - 25 MHz
     - channelizer clock
   * - ``reg_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
     - 25 MHz
     - host interface clock

The streams, the dwell control and the result link are synchronous to ``clk``,
and the register port to ``reg_clk``. The only crossing between the two domains
is inside the block.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both are
active low, and may be asserted and released at any time without regard to
either clock. Assertion is asynchronous. The release is synchronized inside the
block, so it takes effect only while the domain's clock runs. The core registers
leave reset at the fifth rising edge of ``clk`` after ``rst_n`` rises, and the
register domain at the second rising edge of ``reg_clk`` after ``reg_rst_n``
rises. One domain can be reset while the other keeps running. While a domain is
in reset its ports accept nothing, so ``res_valid`` and ``reg_ack`` stay low and
no sample is taken during a core reset. While the register domain is in reset,
start markers are blocked.

After a reset
-------------

The host must wait for the acknowledge of its first request after either reset.
When a reset ends, the block sends its whole configuration from the register file
to the lanes by itself, and only then acknowledges a request. The replay is 37
transfers and takes about 9.5 us at 20 MHz. The host neither repeats its writes
nor polls for the end of this replay. A start marker that arrives before the
replay has reached every lane is blocked and counted in ``BLOCKED``.

After a core reset the register file keeps its contents, and the counters, the
dwell numbers and the trace numbers start again from 0. The queue of step numbers
is empty, so the channelizer must give a step number before the next start
marker, and a trace that was being sent when the reset came is cut short. The
host should discard a trace that has fewer points than its header states.

After a register reset every register returns to its reset value, and these are
the values sent to the lanes. The host must therefore write its configuration
again, and each lane takes it at its next dwell start.

Scan
----

Every flip-flop is a scan flip-flop, and the test enable of every clock gate is
``scan_en``. There are 18 chains, stitched by the flow after the first global
placement. Chains 4k to 4k + 3 lie in lane k, chain 16 holds the top's core
registers and chain 17 the register domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - 133 MHz and 20 MHz
   * - scan shift
     - 1
     - 1
     - 25 MHz on ``clk`` and ``reg_clk``

While ``test_mode`` is 1 the synchronized resets are held inactive, so every
register is controlled by scan. ``scan_in`` and ``scan_out`` are timed against
the shift clock of their chain's domain, with the budgets given in the
specification together with the other ports.

The chain lengths below are those of the placement of run ci-1. They follow the
RTL and will move until it is frozen.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops a chain
   * - 4k, 4k + 2 (each lane k)
     - ``clk``
     - 1,920
   * - 4k + 1, 4k + 3 (each lane k)
     - ``clk``
     - 1,921
   * - 16
     - ``clk``
     - 2,469
   * - 17
     - ``reg_clk``
     - 593

The longest chain, 16, needs 2,469 shift cycles, about 99 us at 25 MHz.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are the
top level's ring and straps on TopMetal1 and TopMetal2. The ring is 5 um wide on
each layer with 2 um spacing, 4.5 um outside the core, and the TopMetal2 straps
are 5 um wide and run east-west across the whole block at a pitch of 37.8 um.
The chip's grid connects to them. The SRAMs' array supply is tied to ``VDD``
inside the block. The static IR drop limit of 3% per rail counts from these
pins, so the chip's own drop up to them is outside it. Signals use Metal1 to
Metal5, and TopMetal1 and TopMetal2 carry power only.

Clock gating is not complete. Some registers have no gate and keep a
multiplexer on their enable, most of them the link receivers' FIFO entries in
the top, whose enables arrive too late for a gate. They are clocked in every
cycle and add to the block's clock power. The figures are given in the
Annecy-TDS specification, section Clock gating.

Hand-off views
--------------

The Makefile builds every view from the routed database. The timing views are
written one corner a session from the netlists of both levels with the
parasitics that sign-off extracted, in the ``func`` mode and from constraints
without the port drivers, so that they time the paths through the lanes as the
flat timing does.

.. list-table::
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
       that reads them. ``scan_en``, ``test_mode`` (held by case analysis in
       both modes) and ``reg_wdata[31:16]`` (unread) have no arcs.
       ``rst_n`` and ``reg_rst_n`` are timed by their 7.5 ns bound from the
       pin and not by the model. At slow and fast the port timing is within
       2% or 20 ps of the flat timing, but for the hold of ``reg_wdata[13]``,
       which the slow view asks 23 ps short (run views-1).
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
     - constraints of ``emi_scan`` for the ``func`` mode
   * - ``emi_scan_shift.sdc``
     - constraints of ``emi_scan`` for the ``shift`` mode
