Port budgets, drivers and loads
-------------------------------

The block is timed in two modes. In ``func`` the core clock runs at 6.666 ns and
the register clock at 50 ns, asynchronous to it. In ``shift`` each clock port
carries a 40 ns shift clock from the tester, and ``scan_en`` and ``test_mode``
are 1. Every port delay counts from the mean arrival of its clock at the
block's registers (see `Clocking`_), and every input has one clock. The
constraints are ``constraints/emi_scan_func.sdc`` and
``constraints/emi_scan_shift.sdc``; the lane's own budgets are derived in the
Lane budgets document.

Functional mode
~~~~~~~~~~~~~~~

The maximum delays are the specification's limits. The minimum delays, drivers
and loads follow from the block's neighbours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (min, max) ns
     - Output (min, max) ns
     - Driver
     - Load
   * - ``smpK_*``, ``dwl_*`` (west)
     - ``clk``
     - -0.2, 3.3
     -
     - sg13g2_buf_1
     - 4 fF
   * - ``res_ready`` (north)
     - ``clk``
     - 0.0, 4.0
     -
     - sg13g2_buf_8
     - 170 fF
   * - ``res_valid``, ``res_data`` (north)
     - ``clk``
     -
     - 0.0, 4.0
     -
     - 180 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (north)
     - ``reg_clk``
     - 0.0, 22.0
     -
     - sg13g2_buf_8
     - 170 fF
   * - ``reg_ack``, ``reg_rdata`` (north)
     - ``reg_clk``
     -
     - 0.0, 22.0
     -
     - 180 fF
   * - ``scan_in[16:0]``, ``scan_en``, ``test_mode`` (south)
     - ``clk``
     - -0.2, 3.3
     -
     - sg13g2_buf_4
     - 85 fF
   * - ``scan_in[17]`` (south)
     - ``reg_clk``
     - 0.0, 22.0
     -
     - sg13g2_buf_4
     - 85 fF
   * - ``scan_out[16:0]`` (south)
     - ``clk``
     -
     - 0.0, 4.0
     -
     - 90 fF
   * - ``scan_out[17]`` (south)
     - ``reg_clk``
     -
     - 0.0, 22.0
     -
     - 90 fF
   * - ``clk`` (south-west corner)
     -
     -
     -
     - sg13g2_buf_8
     -
   * - ``rst_n`` (south-west corner)
     - asynchronous
     - see `Asynchronous inputs`_
     -
     - sg13g2_buf_2
     - 20 fF
   * - ``reg_clk``, ``reg_rst_n`` (north)
     - asynchronous
     - see `Asynchronous inputs`_
     -
     - sg13g2_buf_8
     - 170 fF

The channelizer abuts the west edge and drives the streams and the dwell control
straight from its output registers, whose output stage is that of the smallest
buffer, over about 20 um of wire (4 fF at 0.17 fF/um). Its launch registers are
balanced by the chip's clock tree to this block's mean arrival within 0.3 ns, and
their clock-to-output at the fast corner is 0.13 ns, so a sample can change
0.13 - 0.3 = -0.17 ns after the mean arrival: the minimum input delay is -0.2 ns.

The host interface is across the die. Its wires are repeated by the chip about
every millimetre, so a north input is driven by a repeater (sg13g2_buf_8)
through 1 mm of wire, 170 fF that sits on the port, and a north output drives
1 mm of wire and the next repeater's input, 180 fF. The specification's minimum
of 0.0 ns is kept on these ports, although the repeated wire alone delays a
change by more.

The chip's test controller lies about 0.5 mm south of the block. In ``func`` it
holds the scan ports and ``test_mode`` with registers on ``clk`` (``reg_clk`` for
chain 17), so they are budgeted like the west inputs and the result link, with a
driver of sg13g2_buf_4 and 85 fF of wire on each input, and 90 fF on each
output. Sign-off holds ``scan_en`` and ``test_mode`` at 0 in this mode.

Shift mode
~~~~~~~~~~

The tester drives every input 10 ns after each rising edge of the shift clock
at the chip's pins, and strobes every output 10 ns before the next edge, at
30 ns. The chip's pads and wires lie between the tester and the block:

.. list-table::
   :header-rows: 1

   * - Path
     - Fast (ns)
     - Slow (ns)
   * - chip pin to an input port of the block (pad and wire)
     - 2.0
     - 5.0
   * - output port of the block to the chip pin
     - 2.0
     - 6.0
   * - chip pin to the block's ``clk`` or ``reg_clk`` port
     - 2.0
     - 5.0
   * - clock port to the block's mean register arrival
     - 2.0
     - 3.2

The clock reaches the block's registers 4.0 ns after the tester's edge at the
earliest and 8.2 ns at the latest. So, against the mean arrival:

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Value
   * - input delay, maximum
     - (10 + 5.0) - (2.0 + 2.0)
     - 11.0 ns
   * - input delay, minimum
     - (10 + 2.0) - (5.0 + 3.2)
     - 3.8 ns
   * - output delay, maximum
     - 40 - (30 - 6.0 - 8.2)
     - 24.2 ns
   * - output delay, minimum
     - the next data leaves at 44 ns at the earliest, 14 ns after the strobe
     - 0.0 ns

The test enable of every clock gate is ``scan_en``, so that every gate is open
while the tester shifts and follows its own enable in capture, where the logic
behind it is tested too. With ``scan_en`` and ``test_mode`` held at 1, every
gated register is clocked in ``shift``.

These budgets hold for every input and output of the block in ``shift``, on the
clock of the port's domain: ``reg_clk`` for the register port and chain 17,
``clk`` for all others. The drivers and loads are those of ``func``. ``rst_n``
and ``reg_rst_n`` are held inactive by the tester while it shifts and keep the
bound of `Asynchronous inputs`_.

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``reg_rst_n`` are asynchronous. Each reaches only the clear pins of
its ``reset_sync``, whose release is synchronized (see `Resets`_). Their paths
are bounded by 6.666 ns from the pin, with no clock latency counted, so that an
assertion clears the synchronizer within one core cycle, and they have no hold
requirement. 6.666 ns is the specification's longest bound on an asynchronous
input or a crossing.

Crossing bounds
~~~~~~~~~~~~~~~

``clk`` and ``reg_clk`` are asynchronous in both modes. Every path between them
belongs to the handshake of `Clock-domain crossing`_ and is bounded, with no
clock latency counted and no hold requirement:

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - ``request`` and ``port_alive`` into the first stage of their ``sync_2ff``
       in the core domain
     - 6.666 ns
     - one core period, so that the first stage sees a new level within one
       cycle and the synchronizer keeps its full settling time
   * - the holding registers (``hold_*``) into the core domain
     - 6.666 ns
     - the core reads them at least two ``clk`` edges after ``request`` rose, so
       one period leaves a whole cycle of margin
   * - ``acknowledge`` and ``configured`` into the first stage of their
       ``sync_2ff`` in the register domain
     - 6.666 ns
     - as for ``request``, far inside the 50 ns register period
   * - ``read_data`` into the register domain
     - 6.666 ns
     - ``read_data`` changes only when the core takes a read, one ``reg_clk``
       cycle or more before the register side captures it

Lanes
~~~~~

Each lane's ports are budgeted in the Lane budgets document: its hop inputs
at 3.5 ns and -0.27 ns, its hop outputs at 3.3 ns and 0.0 ns, its scan outputs
at 4.6 ns, its reset at
1.5 ns and -0.59 ns, all against the lane's own mean arrival. The top meets
them against the lane's abstract, with its registers that drive lane 0 holding
their outputs for 0.37 ns after the top's mean arrival.
