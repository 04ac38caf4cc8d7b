synth-3: clock gates in the top's core domain
=============================================

Synthesis turns register enables into sg13g2_slgcp_1 clock gates. In the first
builds the lane gated nearly every enable, but the top gated only its register
domain:

.. list-table::
   :header-rows: 1

   * - Build
     - Lane gates
     - Lane bits gated
     - Top gates
     - Top bits gated
   * - at least 4 bits a gate, ``test_mode`` without a delay
     - 950
     - 7,380 of 7,469
     - 64
     - 483 of 2,228
   * - at least 1 bit a gate, ``test_mode`` with a delay
     - 961
     - 7,403 of 7,469
     - 180
     - 1,309 of 2,228

Every core register of the top is cleared by ``core_rst_n``, the reset
pipeline's output ORed with ``test_mode``. With no input delay on ``test_mode``
that clear counted as untimed, and synthesis keeps the multiplexer of any
enable behind a clear that is neither timed nor a reset. ``test_mode`` now has
the input delay of the other test controls in the functional constraints, under
its case analysis, and the core domain gets its gates. The lower bound of four
bits a gate was dropped as well.

Still without a gate, and keeping their multiplexers: 827 bits of the top whose
enables arrive too late for a gate, 784 of them the FIFO entries of the four link
receivers, written on lane 0's outputs; and 92 bits of the top and 66 of the lane
in sets too small to pay for a gate.
