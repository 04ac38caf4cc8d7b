views-1: hand-off views of the top and their port timing
=========================================================

The hand-off of ``emi_scan`` gained its own LEF and Liberty views and a set for
timing through the lanes, all made by ``make handoff`` from the frozen layouts of
commit 536a7e3 and the parasitics of sign-off runs signoff-lane-5 and
signoff-top-4. ``make correlate-views`` then read each Liberty view in place of
the block and compared its port timing with the flat timing of both netlists.

The LEF is the abstract of the routed top: 5,279.52 x 1,806.84 um, 151 pins on
the north edge and 38 on the south edge on Metal2, 144 on the west edge on
Metal3, ``VDD`` and ``VSS`` on TopMetal1 and TopMetal2, and obstructions over the
outline on Metal1 to TopMetal2. The top's ring lies inside the die, so unlike
the lane's no obstruction reaches past the outline, and the cut at the pins
found nothing to open (0 obstructions cut). The Liberty views hold setup and
hold at 195 inputs and early and late clock-to-output at all 116 outputs,
against ``clk`` or ``reg_clk``, with the clock tree delays of both clocks.

Choice of the timing session
----------------------------

The model must see through the four lanes. Three sessions were tried in the
``func`` mode and compared port by port with the flat run. The lane's own
Liberty views carry the lane's flow extraction and its abstraction, and were
0.19 ns off on the scan ports that run through the lanes. The flow's extraction
(``6_final.spef`` of each level) gives the long wires of the register port a
fraction of sign-off's delay: the wire from ``output4065`` to ``reg_rdata[5]``
takes 0.236 ns with it and 1.055 ns with sign-off's parasitics at slow. The views
are therefore written from both netlists with sign-off's parasitics, each lane
read with ``read_spef -path``, as the flat timing reads them.

.. list-table:: worst difference from the flat run, ``func`` (ns)
   :header-rows: 1

   * - Session
     - Corner
     - Input setup
     - Input hold
     - Output late
     - Output early
     - Figures outside
   * - both netlists, sign-off's parasitics
     - slow
     - +0.030
     - -0.023
     - +0.017
     - +0.011
     - 1
   * -
     - fast
     - +0.012
     - -0.009
     - +0.007
     - +0.006
     - 0
   * - both netlists, the flow's extraction
     - slow
     - -0.898
     - -0.186
     - -0.450
     - -0.447
     - 541
   * -
     - fast
     - +0.322
     - -0.140
     - -0.438
     - -0.421
     - 456
   * - top netlist on the lane's Liberty views
     - slow
     - +0.095
     - -0.109
     - -0.186
     - -0.161
     - 60
   * -
     - fast
     - +0.094
     - -0.095
     - -0.045
     - -0.046
     - 48

The setup and hold arcs of a view include the 5% derates of the constraints,
and the clock-to-output arcs do not: written without derates, the slow view
moves the setup and hold of ``smp0_i[3]`` by 0.183 ns and leaves the
clock-to-output of ``res_data[50]`` at 3.119 ns. A view is therefore read with
the constraints' derates, as the flat run is.

Correlation
-----------

Each session reads the mode's constraints with their drivers and loads, and
gives every port its figures from the clock edge at the clock port: an input's
setup and hold requirement and an output's late and early clock-to-output. The
flat run reads both final netlists with sign-off's parasitics through
``scripts/flat_load.tcl``, and the view stands alone in a wrapper of the same
ports. A figure passes within 2% of the flat figure or 20 ps, whichever is
larger.

.. list-table:: worst difference of the chosen views from the flat run (ns)
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Output late
     - Output early
     - Result
   * - ``func``, slow
     - +0.030 (``reg_wdata[13]``)
     - -0.023 (``reg_wdata[13]``)
     - +0.017 (``scan_out[17]``)
     - +0.011 (``reg_rdata[8]``)
     - FAIL, 1 figure
   * - ``func``, fast
     - +0.012 (``reg_wdata[13]``)
     - -0.009 (``reg_wdata[13]``)
     - +0.007 (``reg_rdata[12]``)
     - +0.006 (``reg_rdata[13]``)
     - PASS
   * - ``shift``, slow
     - +0.030 (``reg_wdata[13]``)
     - -0.023 (``reg_wdata[13]``)
     - +0.017 (``scan_out[17]``)
     - +0.011 (``reg_rdata[14]``)
     - FAIL, 1 figure
   * - ``shift``, fast
     - +0.012 (``reg_wdata[13]``)
     - -0.009 (``reg_wdata[13]``)
     - +0.007 (``reg_rdata[12]``)
     - +0.006 (``reg_rdata[13]``)
     - PASS

::

   MISS func_slow reg_wdata[13] hold: flat 0.4639 ns, view 0.4408 ns, difference -0.0231 ns against 0.0200 ns
   FAIL func_slow: 1 figure outside the tolerance
   PASS func_fast: every port within 2% or 20 ps

The one miss is the hold of ``reg_wdata[13]`` at slow, which the view asks 23 ps
short. The port's input buffer ``input3879`` stands at y = 1,013.0 um, 0.79 mm
below its pin on the north edge, the farthest of several register-port buffers
that lie away from their pins (those of ``reg_wdata[3]``, ``[4]``, ``[6]`` and
``[8]`` stand 0.6 to 0.8 mm away and keep within the tolerance). Its net carries
0.26 pF of wire, and the view can only hold that as the pin's capacitance (the
median input has 0.010 pF). The sg13g2_buf_8 that the constraints put on the pin
drives that load lumped in the view and behind the wire's resistance in the flat
run, 0.209 ns against 0.166 ns on the falling edge. The view's own hold
requirement at the pin is 19 ps larger, so 23 ps remain, and the view is that
much optimistic for hold at this port, 3 ps beyond the tolerance. A buffer at
the pin would mend it, an edit of the frozen top that was not made, so the check
fails with this miss. The ``reg_rdata`` output buffers stand up to 1.16 mm from
their pins too, but the views hold the outputs within 17 ps.

The views are written in the ``func`` mode. The flat run's port figures in
``shift`` equal those in ``func`` within 0.4 ps, so the same views serve both
modes. ``make correlate-views-bad`` passes: the fast view read at the slow
corner fails with 619 figures outside, and a missing view ends the check with
exit 2.

Not compared: the typical views, since no flat run is made at typical;
``rst_n`` and ``reg_rst_n``, which are bounded by 7.5 ns from the pin with no
clock latency and have no setup or hold relation to an edge (the views give
them a setup arc, which the chip must not use in place of that bound);
``scan_en``, ``test_mode`` and ``reg_wdata[31:16]``, untimed on both sides as
listed; the pins' capacitance and transition limits; the minimum period and
pulse width of the clock pins. The hierarchical set was not read on its own: its
netlists and parasitics are byte for byte the files that the flat run read. The
LEF was read back by OpenROAD (one cell, 335 pins, seven obstructions) but not
routed against at a chip level.
