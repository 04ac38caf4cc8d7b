Lane budgets
============

``emi_lane`` is hardened once and placed four times, so one set of budgets must
hold for every position: lane 0 beside the top column, and lanes 1 to 3 behind
a 20.16 um channel. This document derives the clock, port and supply budgets that
the lane is built and signed off against. The lane's constraints
(``constraints/emi_lane_func.sdc`` and ``constraints/emi_lane_shift.sdc``) carry
these numbers, and the lane's sign-off configuration holds the constraints to
them.

All times are at the slow corner (slow_1p08V_125C) unless a fast figure is
named, and port delays count from the mean arrival of ``clk`` at the lane's
registers, as sign-off measures them.

Clock arrival
-------------

The clock trunk runs along the south corridor and taps up to each lane's ``clk``
pin at the lane's south-west corner. The lane builds its own tree from that pin.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - ``clk`` port of the top to each lane's ``clk`` pin
     - 1.4 ns at most
   * - spread of the four lane pins
     - 0.1 ns
   * - lane pin to every register and SRAM clock pin
     - 1.8 ns at most
   * - skew inside the lane
     - 0.2 ns

Hold at a lane input is set by how early the sending register can be clocked
against the receiving lane's mean arrival, with 5% early derate on one path and
5% late derate on the other.

Two neighbouring lanes share the trunk up to the tap of the western one. What
they do not share is the stretch of corridor between the two taps with the tap
stubs, budgeted at 0.4 ns on each side, and their own trees of 1.8 ns. The
derated difference of the two means is therefore

    0.1 + 0.1 x (0.4 + 1.8) = 0.32 ns

The top's own registers hang on a branch balanced to the lanes' mean arrival,
and share only the first 0.3 ns of trunk with any lane. Against the top the
derated difference is the domain figure of the specification, section Clocking:

    0.35 + 0.1 x 2.9 = 0.64 ns

Hops between lanes
------------------

The stream, result and configuration buses hop from a register in one lane to a
register in the next in one cycle, across the channel. East slot s lies at the
height of west slot s, so the channel wire is straight and about 20 um long:
0.05 ns with its via at the slow corner.

Let d_send be the sending lane's path from its mean clock arrival to its east (or
west) pin, d_recv the receiving lane's path from its pin to the capturing
register, and S = 0.32 ns the derated lane-to-lane difference. The hop closes
when

    d_send + 0.05 + d_recv + t_setup + S + 0.25 <= 6.666 ns

Each lane times its own half against the port delays: the output delay O and the
input delay I. The sender meets d_send <= 6.666 - 0.25 - O, and the receiver
d_recv + t_setup <= 6.666 - 0.25 - I. Both halves subtract the uncertainty, so the
two together close the hop when

    I + O >= 6.666 - 0.25 + 0.05 + S = 6.786 ns

The cycle is not shared evenly. Lane 0's inputs from the top cross the top
column from the deskew registers, and their arrival at lane 0's pins does not
shrink with the period. The review of the speed grade (Design review, section
150 MHz speed grade, row S2) put stream 3's step (``smp_in[121]``) 3.41 ns after
lane 0's mean register arrival, which an even split (I = 3.39 ns) would fail
while the flat slack of the same path still looked sound. The input budget is
therefore the larger one. The top's flow holds these paths to I less 0.1 ns, and
the flat lane-budget check measures every lane's ports at both corners.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Left inside the lane
   * - input delay, maximum (I)
     - 3.50 ns
     - 2.55 ns to the register, with t_setup = 0.37 ns of a scan flop
   * - output delay, maximum (O)
     - 3.30 ns
     - 3.12 ns from the register to the pin
   * - I + O
     - 6.80 ns
     - 0.014 ns over the 6.786 ns needed

The 133 MHz grade (release 1.3) had I = 3.7 ns and O = 3.95 ns against 7.62 ns.

2.5 ns inside a lane covers a wire across the whole lane (1,157 um, roughly
0.6 ns with repeaters on Metal3) with its register and port buffers, so a station
can sit anywhere in the central band.

The same budgets hold for lane 0's inputs from the top column, whose paths are
the top's own and are timed at the top against the lane's abstract.

Minimum delays
~~~~~~~~~~~~~~

A sender holds its data for at least G after its mean clock arrival. With a
scan flop's clock-to-output of 0.13 ns at the fast corner, one port buffer of
0.03 ns, and a register up to 0.1 ns earlier than the lane's mean, G = 0.05 ns.
The sender's output minimum delay asks exactly that of it, with the hold
uncertainty of 0.05 ns:

    output minimum = 0.05 - G = 0.0 ns

The receiver sees the data change S after the sender's mean at the earliest, so

    input minimum = G - S = 0.05 - 0.32 = -0.27 ns

The receiving lane repairs hold at its own inputs: each capturing path needs
about 0.27 + 0.1 + 0.05 = 0.42 ns at the fast corner, one or two
sg13g2_dlygate4sd3_1 (0.26 ns at the fast corner) on each of the 364 inputs that
a neighbour's station drives. That is under 12,000 um2, an eighth of the lane's
hold-buffer allowance of 10% of cell area (about 99,000 um2 of the 990,407 um2
routed in run signoff-lane-5). The routed lane holds 3,081 hold buffers of
31,418 um2 in all, 3.17% of its cell area (run flat-2).

The top drives lane 0 from registers up to 0.64 ns away in clock arrival, so its
outputs into lane 0 must hold for 0.05 + 0.64 - 0.32 = 0.37 ns after the top's
mean arrival. Its paths cross the 550 um column, and the top's timing checks them
against the lane's abstract.

Reset
-----

``rst_n`` comes from the lane's register of the top's reset pipeline, which
stands in the corridor right below the lane's south-west corner. Its path is the
register's clock-to-output (0.31 ns), one buffer (0.2 ns) and 50 um of wire, so
0.56 ns after the top's mean arrival, and up to 0.64 ns more in clock arrival:

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - input delay, maximum
     - 1.5 ns (1.2 ns with 0.3 ns to spare)
   * - input delay, minimum
     - 0.05 - 0.64 = -0.59 ns

The lane's reset tree then has 6.666 - 0.25 - 1.5 = 4.92 ns, less the recovery
time, to reach every register, so every lane register leaves reset in the same
cycle.

Scan and test ports
-------------------

``scan_en`` and ``test_mode`` come from buffers in the corridor, and
``scan_in`` and ``scan_out`` run straight between the top's scan ports and the
lane's pins, across the corridor.

In functional mode sign-off holds ``scan_en`` at 0. The layout flow reads the
same constraints with ``scan_en`` free, so that the shift paths from one flop to
the next get hold repair. ``scan_en``, ``test_mode`` and ``scan_in`` are timed
like corridor signals, 2.0 ns at most and -0.27 ns at least. ``scan_out``
runs to the top's scan ports, whose functional budget of 4.0 ns leaves the whole
path from the lane's register 6.666 - 0.25 - 4.0 = 2.42 ns. The corridor wire
and the top's port buffer take 0.3 ns, and the mean arrival that the top's
ports count from can lie 0.12 ns ahead of the lane's in flat timing, so the
lane's own part is held to 1.8 ns, an output delay of 4.6 ns. At 3.3 ns, the
hop budget, the first 150 MHz layout left the flat path from a chain's last
flip-flop in lane 2 to ``scan_out[9]`` 0.023 ns. ``scan_en`` only changes between shift and
capture, so the flow gives its paths four cycles.

In shift mode the budgets follow the top's shift budgets (the Annecy-TDS
specification, section Port budgets, drivers and loads), with up to 1.0 ns
through the corridor and the 0.64 ns between the top's and the lane's mean
arrival added:

.. list-table::
   :header-rows: 1

   * - Port
     - Top (shift)
     - Lane (shift)
   * - ``scan_in``, maximum
     - 11.0 ns
     - 11.0 + 1.0 + 0.64 = 12.7 ns
   * - ``scan_in``, minimum
     - 3.8 ns
     - 3.8 - 0.64 = 3.1 ns (rounded down)
   * - ``scan_out``, maximum
     - 24.2 ns
     - 24.2 + 1.0 + 0.64 = 25.9 ns (rounded up)
   * - ``scan_out``, minimum
     - 0.0 ns
     - 0.0 ns, since the tester strobes 10 ns before the next edge

The functional ports keep their functional budgets in shift mode.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
     - Reason
   * - ``clk``
     - sg13g2_buf_8
     - the last buffer of the corridor tap
   * - every other input
     - sg13g2_buf_1
     - the port buffer of the neighbour or of the top, which the neighbour's own
       repair may leave at the smallest size
   * - outputs to a neighbour
     - 15 fF
     - 20 um of Metal3 across the channel (3.7 fF) and a port buffer of up to
       sg13g2_buf_8 (8.7 fF), with some margin for vias
   * - ``scan_out``
     - 30 fF
     - up to 100 um of corridor wire (18 fF) and the top's port buffer

Summary
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (min, max) ns
     - Output (min, max) ns
   * - ``smp_in``, ``res_out_ack``, ``res_in_valid``, ``res_in_data``,
       ``cfg_in_*``
     - both
     - -0.27, 3.5
     -
   * - ``smp_out``, ``res_out_valid``, ``res_out_data``, ``res_in_ack``,
       ``cfg_out_*``
     - both
     -
     - 0.0, 3.3
   * - ``rst_n``
     - both
     - -0.59, 1.5
     -
   * - ``scan_en``, ``test_mode``
     - func (flow only)
     - -0.27, 2.0
     -
   * - ``scan_in``
     - func
     - -0.27, 2.0
     -
   * - ``scan_out``
     - func
     -
     - 0.0, 4.6
   * - ``scan_in``
     - shift
     - 3.1, 12.7
     -
   * - ``scan_out``
     - shift
     -
     - 0.0, 25.9

Supply
------

The static IR-drop limit of 3% per rail is shared out as 2.0% in the lane
(24 mV of 1.2 V) and 1.0% in the top, each counted from that level's supply pins.
The lane's supply pins are its TopMetal1 straps, which the top joins from
TopMetal2.

The grid was sized before the lane was routed, for an upper bound of the lane's
power. It is checked here against the power that sign-off measured on the routed
lane, 65.2 mW at the typical corner on the testbench's ``workload`` run (run
signoff-lane-5): 54 mA from 1.2 V, spread over the 1.69 mm2 of the lane outside
its SRAMs (1.99 mm2 less 0.29 mm2), 3.2e-8 A/um2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Drop (mV)
   * - Metal1 rails
     - 0.44 um (0.31 ohm/um); each ``VDD`` rail feeds two rows, 2.4e-7 A/um,
       tapped every 75.6 um: 2.4e-7 x 0.31 x 75.6^2 / 8
     - 0.05
   * - Via stacks, Metal1 to TopMetal1
     - one at every crossing of a rail and a strap, eight cuts of 20 ohm on
       each of Via1 to Via4 and three of 4 ohm on TopVia1, 11.3 ohm, carrying
       2.4e-7 x 75.6 = 18 uA
     - 0.21
   * - TopMetal1 straps
     - 3.28 um at a 75.6 um pitch for each net (0.0064 ohm/um), the lane's pins,
       fed along their length
     - counted at the top
   * - Metal5 over the SRAMs
     - 2.2 um straps every 12.6 um across each SRAM, each crossing of a Metal4
       supply pin joined
     - under 0.1 (4.8 mW for the four SRAMs)

The estimate spreads the current evenly over the lane. Sign-off's static
analysis takes each cell's current at the workload's power and the kit's
resistances, and measured 1.08 mV on ``VDD`` and 1.14 mV on ``VSS`` (0.090% and
0.095%, run signoff-lane-5), three to four times the estimate and still a twentieth
of the 24 mV share. The grid is therefore set by routing and current density
rather than by drop. Metal1 and Metal5 both run east-west, so Metal5 straps are
drawn only over the SRAM stacks, where they cross the SRAMs' upright Metal4
supply pins, and the central band keeps all of Metal5 for the east-west buses. A
rail carries about 9 uA at most against the 0.44 mA that Metal1's current
density limit (1 mA/um) allows it. Current density is an estimate, since
sign-off does not judge it.
