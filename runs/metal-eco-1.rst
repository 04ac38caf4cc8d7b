metal-eco-1: saturating counters and revision 0x02 in metal on release 1.1
=========================================================================

The seven counters of the register map wrapped in release 1.1, so a count
read after hours of unattended scanning could be a small number that hides a
fault. Revision 0x02 makes them saturate at 0xFFFFFFFF, and ``ID[7:0]`` moves
from 0x01 to 0x02. The change is made in metal alone, on the base layers of
release 1.1.

How it is built
---------------

The top's layout up to its final database is that of release 1.1: synthesis
takes its sources from the release's commit (15a9d5d), and the flow runs as it
did then. The RTL of the checkout is synthesized beside it as the reference of
the patched netlist. The flow variant ``metal_eco`` reads release 1.1's final
database, maps the patch of ``flow/emi_scan/metal_patch.tcl`` onto the spare
cells (``flow/emi_scan/metal_eco.tcl``), routes again only the nets whose pins
changed, and then runs the flow's final report and GDS merge, followed by the
project's metal fill. Each gate goes to the nearest free spare of its cell,
measured from the registers and the gates already placed that it connects to.

The patch has four parts:

- DWELLS, BLOCKED, STEP_LOST, TRACES and DROPPED: an all-ones detect on the
  upper half (four ``nand4_1`` and a ``nor4_1``), a ``nand2_1`` with the lower
  half's full flag, and an ``and2_1`` that passes the registered event on only
  below 0xFFFFFFFF. The ``and2_1`` takes over the event register's output net,
  and the register keeps a net of its own for the scan path. The next
  register's ``SCD`` stayed on it in all five cases.
- OVERRUNS and SKIPPED: the all-ones detect on bits 15 to 1 of the upper half,
  with bit 0 or the carry in flight, stops the carry and sets a saturation flag
  in a spare ``dfrbpq_1`` that takes the core reset. The reset comes from the
  nearest reset net of the sequencer with a load to spare: the first mapping
  took the carry register's own net, which then drove nine pins against the
  library's eight, and sign-off's ``electrical`` check failed on it. The flag reaches the lower
  half's copy through four ``buf_1``, and sixteen ``or2_1`` force the copy to
  0xFFFF.
- The revision ties of ``ID`` bits 0 and 1 swap their nets.
- Nothing else: no cell is added, moved, resized or removed.

Timing of the first mappings
----------------------------

The first mapping forced the lower half itself to 0xFFFF where the sum
carried, with one ``and2_1`` on the adder's carry driving sixteen ``or2_1`` in
eight clusters. The flow's final report then missed setup by 0.32 ns on the 16
bits of ``skipped_low``, since the ``and2_1`` drove 0.30 pF with a slew of
1.88 ns after a carry that arrives late. Four buffers in its place made it
worse (-0.53 ns), because the nearest free ``or2_1`` cells lay up to 560 um
away. The carry is on the adder's path, which has no time to spare, so the
forcing was moved off it. The carry now feeds one gate, the flag's set, and
the forcing acts on the lower half's copy, whose path from its register is
short. The count seen at the register is the same in every cycle, and the
RTL was changed to that form. The final report then gave +1.02 ns, as for
release 1.1.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Setup at the final report
     - Worst endpoint
   * - release 1.1, no change
     - +1.02 ns
     -
   * - lower half forced by one ``and2_1``
     - -0.32 ns
     - ``skipped_low[10]``
   * - the same through four ``buf_1``
     - -0.53 ns
     - ``skipped_low[14]``
   * - saturation flag, copy forced
     - +1.02 ns
     - unchanged from release 1.1

The patch
---------

99 spares in 19 of the 28 clusters, at a mean distance of 216 um from their
registers (the farthest 564 um):

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - In the top's pool
   * - ``sg13g2_or2_1``
     - 36
     - 56
   * - ``sg13g2_nand4_1``
     - 28
     - 56
   * - ``sg13g2_and2_1``
     - 9
     - 56
   * - ``sg13g2_buf_1``
     - 8
     - 28
   * - ``sg13g2_nand2_1``
     - 7
     - 56
   * - ``sg13g2_nor4_1``
     - 7
     - 28
   * - ``sg13g2_inv_1``
     - 2
     - 56
   * - ``sg13g2_dfrbpq_1``
     - 2
     - 28

The router took 320 nets again: the patch's own, the registers' nets that
gained loads, and the tie nets that lost them. The global router left an
overflow of 29 after its incremental pass, cleared it in its rerouting passes,
and put jumpers on 12 nets for antennas. Detailed routing ended with no
violation and ``check_antennas`` found none. The whole stage took under five
minutes. Sign-off's ``frozen`` check counts 346 nets rerouted, since it also
counts the nets that the router moved aside.

``make metal-eco-record`` compares the top's GDS with release 1.1's layer by
layer:

.. code-block:: text

   Metal2.drawing          10/0        68254.4        69089.4     1586.423  CHANGED
   Metal3.drawing          30/0        71989.9        74374.1     3693.797  CHANGED
   Metal4.drawing          50/0       114226.9       119725.1     7126.620  CHANGED
   Metal5.drawing          67/0        70383.2        75929.8     5823.136  CHANGED
   cell placements: 227361 before, 229187 after, 4344 differ
   Metal1.drawing           8/0  687 placed cells differ  CHANGED
   Via1.drawing            19/0  687 placed cells differ  CHANGED
   ...
   Via4.drawing            66/0  844 placed cells differ  CHANGED

Every placement that differs is one of the router's vias. Metal1 changes only
in the landing pads of new Via1 cuts on cell pins, and the fill of Metal2 to
Metal5 follows the new wires. Wells, implants, Activ, GatPoly, Cont, the
Activ and GatPoly fill, Metal1 fill, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged, and so are the lanes. The masks to make again are Metal1 to
Metal5 and Via1 to Via4.

.. image:: ../doc/images/emi_scan_metal_eco.png

The picture shows the part of the top's column that the change touched, with
the rerouted nets highlighted and the used spares boxed.

Before and after
----------------

Sign-off of the patched top (signoff-top-10, SIGNOFF PASS with ``--record``,
on signoff-lane-9's passing lane run) against release 1.1's top
(signoff-top-9). The ``frozen`` check found no cell added, removed, resized or
moved, and the pins, pin order and outline unchanged. ``equiv`` proved the
patched netlist equal to the synthesis of the new RTL, ``rtl`` matched it to
the RTL, and ``gatesim`` ran the top-level testbench on it with ``ID`` read as
0x454D5302.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (signoff-top-9)
     - patched (signoff-top-10)
   * - setup at slow
     - +0.987 ns
     - +0.961 ns
   * - hold
     - +0.149 ns
     - +0.149 ns
   * - setup at slow with fill (``make fill-timing``)
     - +0.974 ns
     - +0.714 ns
   * - power with the lanes, workload at typical
     - 279.67 mW
     - 279.71 mW
   * - routed wire
     - 1,551,880 um
     - 1,622,790 um
   * - timed endpoints
     - 18,266
     - 18,272

The top's worst setup path is now the set of the ``SKIPPED`` saturation flag,
from the lower half through the adder's carry to the spare flip-flop in
cluster 10, with +0.961 ns, and +0.714 ns with the fill in the extraction,
whose long new wires lose more to it than release 1.1's paths did. The wire
added is 70,900 um, about 4.6%, mostly the 16-bit fan-ins of the all-ones
detects to clusters up to 560 um away.

Not run
-------

The patch was mapped by hand from the RTL's new logic, not by synthesis onto
the pool's cells; the equivalence check is what ties it to the RTL. The
carry-in-flight term of OVERRUNS and SKIPPED is redundant, since an increment
of at most 1,020 cannot make the lower half carry in two cycles running, so a
fault there cannot be seen by any test (verification document, section
Counter saturation).
