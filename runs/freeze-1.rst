freeze-1: the outline fixed at RTL freeze
==========================================

At RTL freeze the outline was derived once more by ``scripts/outline.py`` from
the synthesized areas of the frozen RTL: 1.0639 mm2 a lane and 0.5051 mm2 for
the top, cells and SRAMs together. The earlier outline came from interim
syntheses (1.0247 and 0.4946 mm2) and ran at 53.9% over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier outline
     - frozen outline
   * - core
     - 5,148.96 x 1,716.12 um
     - 5,239.20 x 1,746.36 um
   * - lane
     - 1,135.20 x 1,685.88 um
     - 1,157.28 x 1,716.12 um
   * - top column
     - 547.68 um
     - 549.60 um
   * - die
     - 5,189.28 x 1,761.48 um
     - 5,279.52 x 1,806.84 um
   * - utilization over the core
     - 53.88%
     - 52.03%

First try: global route of the top failed
------------------------------------------

::

   [INFO GRT-9038] Overflow: 1335 tracks on 1129 gcell edges, 824 edges short of tracks.
   [INFO GRT-9011] Tightest area (529.2, 1083.6) (554.4, 1108.8) um: 117% ...
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing edges lay at the west edge of lane 3 and of lane 1, on nets
such as ``load_slew7184/X`` to ``u_lane3/smp_in[18]``. Repair had put
buffers in the corridor because the hops between lanes were over their
capacitance limit. In the new lane, hold repair had sized the input buffer of
``smp_in[18]`` into a delay cell and moved it 730 um into the lane, so the wire
behind the pin loaded the upstream lane's output. The earlier lane had the same
fault on its outputs (``smp_out[38]`` drove 690 um of inner wire, 296.7 fF
against 300 fF in route-top-2).

Fix: ``flow/port_buffers.tcl``, after global placement of the lane, puts each
port's buffer at its pin and keeps it there at its size (771 buffers). The top
then routed with no edge short of tracks.

Jogs in the channels
--------------------

The bus table of the earlier top found none of the 992 hop wires between lanes
straight: each jogged by one track in the channel (design review row R5). Two
causes, two fixes:

- The lanes stood at y = 52.92 um, 0.12 um off the 0.48 um pitch of the
  horizontal Metal3 tracks. The south and north margins are now 30.24 um, so the
  lanes stand at 60.48 um, a multiple of both the row and the track pitch.
- The rows in the channels carried Metal1 rails, and the TopMetal1 straps
  dropped via stacks to them across the Metal3 tracks; 219 of 996 wires jogged
  around them. The channel rows are taken out before the power grid
  (``flow/emi_scan/pdn.tcl``).

After both, 996 of 996 hop wires run straight across on Metal3 (route-top-3).
