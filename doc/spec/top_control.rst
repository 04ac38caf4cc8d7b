Top-level control
-----------------

The control logic of the top level synchronizes the two resets, takes the
streams and the dwell control at the west edge, holds the register file on
``reg_clk`` and carries the configuration into the core domain and on to the
lanes. It also decides, for every start marker, whether the dwell may run. The
modules below make it up, and ``top_control`` joins them for the top-level
assembly.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``top_reset``
     - both
     - reset synchronizers and the core reset pipeline
   * - ``top_register_port``
     - ``reg_clk``
     - host handshake, register copy, replay sequence
   * - ``top_register_crossing_send``
     - ``reg_clk``
     - request, holding registers, acknowledge and status synchronizers
   * - ``top_register_crossing_receive``
     - ``clk``
     - request synchronizer, acknowledge, counter capture
   * - ``top_config``
     - ``clk``
     - ``CONTROL`` in the core domain, configuration bus, replay tracking
   * - ``top_stream_input``
     - ``clk``
     - input register, marker blocking, deskew
   * - ``top_step_queue``
     - ``clk``
     - step queue, gate decision, ``DWELLS``, ``BLOCKED`` and ``STEP_LOST``

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are each synchronized once by a two-stage
``reset_sync``. Assertion is asynchronous everywhere, and only the release is
synchronized. The synchronized core reset then passes through a pipeline of two
more registers. The first stage is a single register. The second stage holds
five registers, one for the top's own core logic (``core_rst_n``) and one for
the ``rst_n`` pin of each lane (``lane_rst_n[3:0]``). Each lane's register is
placed in the south corridor below that lane, so the long run east is a
register-to-register path and the lane's own reset tree starts at its pin. The
core reset is released just after the fourth rising edge of ``clk`` following
the rise of ``rst_n``, and every core register of the top and of the four lanes
leaves its reset value at the fifth edge. The register-domain reset is released
just after the second rising edge of ``reg_clk`` following the rise of
``reg_rst_n``.

While ``test_mode`` is 1, ``reset_sync`` holds both synchronized resets
inactive, and every output of the pipeline is held inactive as well, because the
pipeline registers are on a scan chain and their shifted data must never reach a
reset pin.

A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - Event
     - Register domain
     - Core domain and lanes
   * - ``rst_n`` falls
     - The copy is kept. Within three ``reg_clk`` cycles the status shows the
       core as not configured, and from then on no request is acknowledged. The
       replay starts, and its first transfer waits in the crossing.
     - Every core register of the top and the lanes returns to its reset value:
       counters, step queue, input register and deskew, ``CONTROL`` and the
       configuration bus. Samples at the ports are not taken.
   * - ``rst_n`` rises
     - The replay proceeds as the core takes its transfers. When it has ended,
       requests are served again.
     - The core leaves reset at the fifth ``clk`` edge and takes the waiting
       transfer. Start markers are blocked until the replay's last write has
       reached lane 3, and until a step number waits.
   * - ``reg_rst_n`` falls
     - The copy returns to its reset values, ``reg_ack`` and ``reg_rdata`` to 0,
       and the request of a transfer in flight falls. The holding registers keep
       their value.
     - Lanes and ``CONTROL`` keep their settings, and dwells that have started
       run on. Within three ``clk`` cycles the core sees the port in reset and
       blocks new start markers.
   * - ``reg_rst_n`` rises
     - After one idle cycle the replay sends the reset values. Requests are
       served once it has ended.
     - The lanes and ``CONTROL`` take the reset values as the replay passes.
       Start markers stay blocked until its last write has reached lane 3.

A request that is pending when a reset strikes is not lost and not acknowledged
early. The host holds ``reg_req`` until ``reg_ack``, so after the reset and the
replay the request is served from the start, as a new request. A write may then
reach the core twice (see `Clock-domain crossing`_), which is harmless because
both transfers carry the same value.

Figures in ``reg_clk`` edges count as follows: "the k-th edge after X" is the
k-th rising edge of ``reg_clk`` after X happens, and ``reg_ack`` "rises at" an
edge when it is 1 in the cycle that follows that edge. A request raised in the
first ``reg_clk`` cycle after X is driven just after the first edge after X, so
the second edge is the first to see it. A local access is a read
of ``ID``, ``CONTROL``, a lane register or an unused address, or a write of a
read-only or unused address; a crossing access is a write of ``CONTROL`` or a
lane register, or a counter read (see `Register port`_).

.. list-table::
   :header-rows: 1

   * - Access in the first cycle after a reset ends
     - What it sees
   * - request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - served after the replay, whose last transfer ends at the 263rd edge
       after the rise: ``reg_ack`` rises at the 264th edge for a local access
       and at the 270th for a crossing access. A read returns the reset value
       of the copy, or the current counter.
   * - request raised in the first ``reg_clk`` cycle after ``rst_n`` rises,
       ``rst_n`` having been low for 1 to 8 ``clk`` cycles
     - if ``rst_n`` fell in the ``reg_clk`` cycle in which it rose, the
       register domain has not yet seen the reset: a local access gets
       ``reg_ack`` at the edge that sees it (the second after the rise), from
       the copy, before the replay; a crossing access finds the core not
       configured at its end and is served after the replay, with ``reg_ack``
       at the 275th edge. Otherwise the replay runs first: a local access gets
       ``reg_ack`` at the 263rd edge after ``rst_n`` falls and a crossing
       access at the 269th (after the rise, the 262nd and 268th when it fell
       one ``reg_clk`` cycle before the rise, the 261st and 267th when two). A
       counter read returns what was counted since the core reset.
   * - sample at the ports in the first ``clk`` cycle after ``rst_n`` rises
     - not taken. The first sample taken is the one present at the fifth edge.
   * - start marker after a core reset
     - blocked until the replay has reached lane 3 and a step number given after
       the reset waits

Register port
~~~~~~~~~~~~~

The handshake and the register map are given in the Interface document, sections
Register port and Registers. The register domain holds ``CONTROL`` and a copy of
all 36 lane registers, so every read of them is answered from the copy. The
counters live in the core domain and are read through the crossing.

A request is seen at a ``reg_clk`` edge at which ``reg_req`` is 1, ``reg_ack``
is 0, no transfer or replay is under way, the copy has been sent since the
register domain's reset, and the status from the core shows it configured.
Requests are served one at a time.

.. list-table::
   :header-rows: 1

   * - Request
     - ``reg_ack`` rises, edges after the edge that sees the request
   * - read of ``ID``, ``CONTROL``, a lane register or an unused address
     - 0
   * - write of a read-only or unused address
     - 0
   * - write of ``CONTROL`` or a lane register
     - 6 (one crossing transfer)
   * - read of a counter
     - 6 (one crossing transfer)

The crossing figures hold for the nominal clocks. A synchronizer that resolves
late adds one ``reg_clk`` cycle.

``ID`` is a constant. Bits [31:8] hold 0x454D53 (``EMS`` in ASCII) and bits
[7:0] the revision, 0x04 in this release. Each revision bit is driven by one of
two tie cells that stand side by side, a ``sg13g2_tiehi`` and a ``sg13g2_tielo``
(``u_revision.g_bit[N].u_tie_high`` and ``u_tie_low``). Both are kept through
synthesis and layout, so a metal-only change can move the revision by moving
each changed bit's wire to the other tie, without new base layers.

A write is stored in the copy at the edge that sees it, and the same value is
sent to the core. ``reg_ack`` follows only after the core has taken the
transfer. The stored value is the value the lane will hold:

.. list-table::
   :header-rows: 1

   * - Register
     - Stored
   * - ``CONTROL``
     - bits [3:0] and [13:8]. An overlap above 32 is stored as 32
   * - ``LANE_CONTROL``
     - bits [1:0]. A code above the largest for ``MAX_POINTS`` (2 at 256, 1 at
       128) is stored as the largest code. Its reset value is 2, stored the same
       way
   * - ``WINDOW_A0`` to ``AVERAGE``
     - bits [15:0]
   * - ``SLOW_SHIFT``
     - bits [3:0]

Other bits read as 0. The reset values of the copy are those of the Interface
document, section Lane registers. Those of ``QP_CHARGE`` to ``SLOW_SHIFT`` are
parameters of ``top_register_port`` and must equal the lane's reset values given
in `Lane back end`_.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

Transfers between the domains use a four-phase request/acknowledge handshake.
Every level that crosses passes a ``sync_2ff``. The address and data travel in
holding registers that are not synchronized, and not reset, and that are stable
whenever the other side reads them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Synchronized
     - Function
   * - ``request``
     - to ``clk``
     - yes
     - level, the only part of the transfer that is reset
   * - ``hold_write``, ``hold_address[6:0]``, ``hold_data[15:0]``,
       ``hold_first``, ``hold_last``
     - to ``clk``
     - no
     - loaded when ``request`` rises, then held
   * - ``acknowledge``
     - to ``reg_clk``
     - yes
     - follows the synchronized request
   * - ``read_data[31:0]``
     - to ``reg_clk``
     - no
     - counter captured when the core takes a read
   * - ``port_alive``
     - to ``clk``
     - yes
     - 1 while the register domain is out of reset
   * - ``configured``
     - to ``reg_clk``
     - yes
     - 1 while the configuration is complete (see `Configuration replay`_)

``hold_address`` is {lane register, k[1:0], r[3:0]} for a lane register, and the
register address for ``CONTROL`` and the counters. ``hold_data`` is the stored
value, with ``CONTROL`` in its register layout.

A transfer runs as follows. The register side loads the holding registers and
raises ``request``. The core takes the transfer in the ``clk`` cycle in which
the synchronized request is 1 and ``acknowledge`` is 0, and acts on it at the
edge that ends that cycle (the take edge). ``acknowledge`` is the synchronized
request delayed by one register, so it rises at the take edge. When the register
side sees ``acknowledge``, it captures ``read_data`` and lowers ``request``,
three edges after raising it. The transfer ends at the ``reg_clk`` edge at which
it sees ``acknowledge`` low again, six edges after ``request`` rose. The holding
registers are loaded only when no transfer is under way, and the core reads them
at least two ``clk`` edges after ``request`` rose, so they are never read while
they change. The same holds for ``read_data``, which changes only at a take. The
paths from the holding registers and from ``read_data`` must be constrained to
one ``clk`` period, and they have no hold relation.

A register-domain reset in the middle of a transfer drops ``request`` at once
while the holding registers keep their contents. If the core has already
synchronized the request, it takes a complete transfer with the intended address
and data. A short request pulse, such as a reset 8 to 15 ns after ``request``
rose, gives either that complete transfer or none, and never a transfer with
cleared address or data. The core lowers ``acknowledge`` at most four ``clk``
cycles after ``request`` falls. The register domain raises its next request at
the earliest four ``reg_clk`` periods after the reset was asserted (two edges in
the synchronizer, one idle cycle, one to start the replay). Because ``clk`` is
faster than ``reg_clk``, that request never meets a stale acknowledge. The
replay that follows overwrites whatever such a transfer wrote.

A core reset in the middle of a transfer returns the core's synchronizer and
``acknowledge`` to 0. A request that is still high is taken again when the core
leaves reset, so a write is applied once more and a counter read returns the
reset counters. At the end of every transfer the register side looks at the
synchronized ``configured``. That value was sampled at least one ``reg_clk``
period after the core took the transfer, so it shows any core reset that struck
before the take. If ``configured`` is 0, the request is not acknowledged, the
replay runs, and the pending request is then served again.

The register domain sees a core reset through ``configured`` at most three
``reg_clk`` cycles after ``rst_n`` falls, and the core sees a register reset
through ``port_alive`` at most three ``clk`` cycles after ``reg_rst_n`` falls.
Within the first of these windows a read of the copy is still answered, and a
crossed request waits for the replay as described above.

Configuration replay
~~~~~~~~~~~~~~~~~~~~

The register port starts a replay when it is idle and either its copy has not
been sent since the register domain's reset, or the status shows the core not
configured. The replay sends the whole configuration over the crossing, 37
transfers in a fixed order:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Register
     - Flag
   * - 0
     - ``CONTROL``
     - first
   * - 1 + 9k + r
     - lane k register r, k = 0 to 3, r = 0 to 8
     -
   * - 36
     - lane 3 register 8
     - last

The sequence raises the next request one edge after a transfer has ended, so
each transfer takes seven ``reg_clk`` cycles and a replay lasts 259 cycles,
about 13 us. A pending request is seen at the next edge.

The core keeps two flags. A transfer with the first flag opens the replay. A
transfer with the last flag, taken while the replay is open, closes it. The bus
register and three lane stations then carry the last write to lane 3, which
stores it at the fourth edge after the take edge, and ``configured`` rises at
that same edge. A start judged in the next cycle reaches the lanes' ``smp_in``
three cycles later. A core reset closes the replay and clears ``configured``,
and so does ``port_alive`` at 0. A core reset in the middle of a replay
therefore leaves the core without the first flag, and the last transfer does not
set ``configured``.

At the end of the last transfer the register side marks its copy as sent.
Requests are served only while the synchronized ``configured`` is also 1, so if
a core reset struck during the replay, the port finds the core not configured
and starts the replay again. The replay is the only way to set ``configured``,
so a core reset, however short, is never missed.

Configuration bus
~~~~~~~~~~~~~~~~~

A lane register write taken from the crossing is loaded into the bus register
and leaves on ``cfg_valid``, ``cfg_hop``, ``cfg_addr`` and ``cfg_data`` in the
next ``clk`` cycle, with ``cfg_hop`` = k, ``cfg_addr`` = r and ``cfg_data`` the
stored value. The bus register is loaded at the take edge and drives lane 0's
``cfg_in_*``, and lane k stores the write k + 1 edges later. The crossing sends
at most one write every six ``reg_clk`` cycles. ``cfg_valid`` is reset and the
other bus fields are not. Those fields are loaded at every take, whatever the
transfer, and are read only with ``cfg_valid``. A ``CONTROL`` write is stored in
the core domain's ``lane_enable[3:0]`` and ``overlap[5:0]`` from the bus
register, at the edge after the take edge, with reset values 0xF and 0.
``cfg_data[31:16]`` and ``cfg_addr[5:4]`` are always 0.

Stream input and deskew
~~~~~~~~~~~~~~~~~~~~~~~

The four streams and the dwell control are registered at the west edge. Valid,
marker and ``dwl_valid`` bits are reset, and the others are not. Between the
input register and the deskew, the dwell gate may force the markers of all four
streams to 0. Stream k is then delayed by 3 - k registers, whose valid and
marker bits are reset, and drives slot k of ``lane0_smp_in`` as {valid,
dwell[1:0], q[13:0], i[13:0]}. Stream 3 has no deskew register, so its forced
marker goes straight to lane 0.

.. list-table::
   :header-rows: 1

   * - Stream k, from port to the first window register of lane k
     - Cycles
   * - input register
     - 1
   * - deskew
     - 3 - k
   * - stations in lanes 0 to k - 1
     - k
   * - first window register in lane k
     - 1
   * - total
     - 5

A sample and its marker reach the ``smp_in`` slot 0 of every lane four edges
after the port, and the first window register of every lane five edges after
the port.

Dwell gate and step queue
~~~~~~~~~~~~~~~~~~~~~~~~~

The gate judges every start marker at the output of the input register. The four
streams carry the same markers in the same cycle, so the gate reads stream 0
alone and applies its decision to all four. A start is a valid sample of stream
0 marked 1. In each cycle the start is judged first, and then the step number
registered in that cycle, if any, is stored. A step number must therefore be
given at least one cycle before its start marker. One given in the same cycle
serves the next start.

.. list-table::
   :header-rows: 1

   * - At the start
     - Result
   * - a step number waits, ``configured`` is 1 and ``dwell_open_full`` is 0
     - accepted: the oldest step number leaves the queue with the start,
       an accept event follows and ``DWELLS`` counts it
   * - a step number waits, otherwise
     - blocked: the oldest step number leaves the queue with the start, and
       ``BLOCKED`` counts it
   * - no step number waits
     - blocked, and ``BLOCKED`` counts it

A blocked start takes its step number with it because that step belongs to the
dwell that was blocked. If the step number stayed, every later dwell would carry
the step number of the one before.

A blocked dwell is removed on all four streams. Its start marker and every
marker after it are forced to 0 until the dwell ends, at a valid sample marked 0
or 3 (the 3 itself is forced) or at the next start, which is judged afresh. The
lanes therefore never count a blocked start, and a blocked start that falls
inside a running dwell ends that dwell at the previous sample, as a 0 would.
Samples, valid bits and data are never changed.

The queue holds up to four step numbers with their ``dwl_last``. It is empty
after a core reset, which blocks every start until a step number given after the
reset waits. A step number that arrives while four wait and no start removes one
in the same cycle is lost and counted in ``STEP_LOST``.

For each accepted start the gate gives one accept event to the sequencer, from
registers, in the cycle after the decision: ``dwell_accept_valid`` with the
dwell number (the count of accepted starts since the core reset, modulo 32, as
the lanes count them), the step number and ``dwl_last``. The lanes see the start
marker at their first window register three cycles after the event.

``dwell_open_full`` comes from the sequencer and is read in the cycle of the
decision, which is the cycle after the sample was at the port. ``configured``
comes from `Configuration replay`_.

``DWELLS``, ``BLOCKED`` and ``STEP_LOST`` are 32-bit counters in the core
domain. They saturate at 0xFFFFFFFF and return to 0 at a core reset. Each counts
an event one cycle late, in two halves of 16 bits. The upper half steps in the
cycle in which the lower one wraps, on a flag registered the cycle before, so
the count is whole in every cycle. An event is counted only while the count is
below 0xFFFFFFFF, which that flag and the upper half's bits tell, so a
saturated counter holds and the others go on. Revision 0x01 of the block
(release 1.1) wrapped them instead; the change to saturation was made in metal
alone, on the spare cells (Integration notes, section Spare cells and
metal-only changes), because a count that wraps reads as a small number after
hours of scanning and hides a fault. The dwell number of the accept event has a register of its own.

Signals to the data path
~~~~~~~~~~~~~~~~~~~~~~~~

``top_control`` exchanges these signals with the top's data path. All are on
``clk`` except where noted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``core_rst_n``
     - out
     - 1
     - reset of the top's core logic, released in the same cycle as the lanes
   * - ``lane_rst_n``
     - out
     - 4
     - ``rst_n`` of lane k, one register each
   * - ``lane0_smp_in``
     - out
     - 124
     - stream slots to lane 0's ``smp_in``
   * - ``cfg_valid``, ``cfg_hop``, ``cfg_addr``, ``cfg_data``
     - out
     - 1, 2, 6, 32
     - to lane 0's ``cfg_in_*``
   * - ``lane_enable``, ``overlap``
     - out
     - 4, 6
     - ``CONTROL`` in the core domain
   * - ``dwell_accept_valid``, ``dwell_accept_number``, ``dwell_accept_step``,
       ``dwell_accept_last``
     - out
     - 1, 5, 16, 1
     - accept event, one cycle per accepted dwell
   * - ``dwell_open_full``
     - in
     - 1
     - the sequencer cannot take another dwell, so starts are blocked
   * - ``count_traces``, ``count_overruns``, ``count_dropped``,
       ``count_skipped``
     - in
     - 32 each
     - ``TRACES``, ``OVERRUNS``, ``DROPPED`` and ``SKIPPED``, read through the
       crossing

Verification
~~~~~~~~~~~~

The unit testbench ``top_control_tb`` drives ``top_control`` with a model of the
four lanes' configuration stations and stream stations, and reads the
``reg_clk`` phase and its drift from the seed. It checks every cycle against a
reference of the dwell gate, and the host accesses against an expected copy.
Register and gate vectors come from the reference model of the top-level control,
which gives read values, the replay's list and the gate's decisions. It prints ``BENCH PASS`` only when every
check below has passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - every register
     - reset values, writes with clamping, read-only and unused addresses, reads
       of every counter, values in the lanes after each acknowledge
   * - replay order
     - every complete replay against the copy, the first one also against the
       model's list
   * - gate
     - 6,000 cycles of vectors: accepted and blocked starts, full queue, steps
       given with their start, ``dwell_open_full``, dwell ends by 0, 3 and 1.
       Samples and markers at the first window register of every lane five edges
       after the port
   * - each reset alone in mid-traffic
     - core and register resets during host writes and dwells, no acknowledge
       from the reset until ``configured``, lanes and read-back equal to the copy,
       lanes and core running during a register reset
   * - reset during a replay
     - core and register resets after 2 to 34 transfers of a replay
   * - a write while the other domain is in reset
     - acknowledged only after the release and the replay, value in the lanes
   * - register reset 8 to 15 ns after ``request`` rises (design review, R8)
     - 32 runs. Every bus write and every ``CONTROL`` value in the core is an old,
       a reset or the pending value
   * - access in the first cycle after each reset
     - reads and writes after ``reg_rst_n`` and ``rst_n``, the first sample taken
       after a core reset, release of the core and the four lanes at one edge
   * - dwell start during the replay (design review, S5)
     - every start that reaches a lane's ``smp_in`` finds that lane's registers
       equal to the copy
   * - step number before a core reset (design review, S6)
     - the first start after the reset is blocked, the next one carries the
       step number given after the reset and dwell number 0
   * - test mode
     - all resets held inactive while ``test_mode`` is 1

A second run slows ``clk`` to 33 MHz, to show that the handshake does not lean on
the ratio of the clocks. Only the reset timing of `Clock-domain crossing`_
depends on it, and it needs ``clk`` to be faster than ``reg_clk``.
