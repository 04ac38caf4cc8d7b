views-3: the views' reg_clk offset at slow
==========================================

Release-1.0's ``correlate-views`` missed the hold of all 24 register-domain
inputs at slow by 0.3 to 0.5 ps beyond the 20 ps tolerance. This run found the
cause and mended it in the layout.

Cause
-----

The offset was the same at every register-domain input, so it lay in the clock.
The flat run and the view session of the failing hold of ``reg_we`` were read
side by side. Both sessions read the same constraints, which give ``reg_clk``
an ``sg13g2_buf_8`` driver and 0.170 pF, so the driver was applied alike. What
differed was the wire behind the pin. The tree builder had rooted the register
domain's tree at ``clkbuf_0_reg_clk``, 0.8 mm from the pin, and that wire
(0.148 pF, about 700 ohm at slow) loaded the chip's driver directly. The view
can hold it only as a lumped pin capacitance, and its arcs start from an ideal
edge at the pin.

.. list-table::
   :header-rows: 1

   * - Hold of ``reg_we``, func, slow (release-1.0)
     - Flat run
     - View session
   * - load on the driver at ``reg_clk``
     - 0.170 pF + 0.148 pF of wire + 0.008 pF of pin
     - 0.170 pF + 0.157 pF of pin
   * - driver delay at the pin, late
     - 0.184 ns
     - 0.199 ns
   * - root buffer output, late
     - 0.524 ns
     - 0.545 ns
   * - hold requirement at the port
     - 0.067 ns
     - 0.087 ns (+20.5 ps)

``clk`` agreed to 0.1 ps, because the trunk starts with a buffer at its pin.
Writing the view with the driving cells kept gave the same Liberty file, byte
for byte.

Fix
---

``flow/emi_scan/clock_pins.tcl`` puts an ``sg13g2_buf_8`` at the ``reg_clk``
pin after the first global placement, ahead of the tree, which then grows
behind it. The pin's load is now the buffer and a short stub, and the wire to
the tree sits inside the view's arcs. The check and its tolerance are
unchanged.

.. list-table::
   :header-rows: 1

   * - Worst difference, view less flat
     - release-1.0
     - this layout (spares-1 with fill-2's ECO)
   * - hold, func, slow
     - +20.5 ps (24 figures over 20 ps)
     - +1.4 ps
   * - setup, func, slow
     - -18.7 ps
     - -1.5 ps
   * - clock to output, func, slow
     - +22.1 ps (of 92 ps allowed)
     - +4.2 ps
   * - hold, func, fast
     - +12.1 ps
     - +0.6 ps

Every figure at slow and fast, in both modes, is now within 4.2 ps of the flat
run. ``correlate-views-bad`` fails as before on the fast view read at slow and
on a missing view.
