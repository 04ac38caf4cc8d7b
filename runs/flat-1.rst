flat-1: flat timing of both levels on the frozen layouts
========================================================

The final netlists of commit 536a7e3 were read together, the lane's in each of
the four instances, with the parasitics of sign-off runs signoff-lane-5 and
signoff-top-4, and timed in both modes at slow and fast with the 5% derates.
Every own check passed on these layouts. Short excerpt of the reports:

::

   PASS setup_func_slow worst slack 0.148 ns, 0 failing endpoints
   PASS hold_func_fast worst slack 0.049 ns, 0 failing endpoints
   PASS hold_shift_fast worst slack 0.048 ns, 0 failing endpoints
   PASS budgets_u_lane0_func_fast worst margins (ns): input_min 0.305, output_min 0.195
   PASS insertion_slow 2.909 ns against 5.1 ns
   PASS skew_slow 0.600 ns against 0.7 ns
   PASS hold_buffers 141816 um2, 3.29% of cell area, under 10%
   PASS utilization 52.03% against 52%, within 3 points

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-1
   * - setup, slow (``func``)
     - +0.148 ns
   * - hold, fast (``func``, ``shift``)
     - +0.049 ns, +0.048 ns
   * - worst hold through a lane pin, fast
     - +0.243 ns
   * - clock insertion, slow, derated
     - 2.909 ns (limit 5.1 ns)
   * - skew across the domain, slow, derated and nominal
     - 0.600 ns (limit 0.7 ns), 0.340 ns
   * - mean clock arrival, slow: top's registers, lanes'
     - 2.473 ns, 2.642 to 2.671 ns
   * - hold buffers, block
     - 3.29% of cell area
   * - utilization over the core
     - 52.03%

The bus table (996 straight hop wires), the scan flush, the alignment on the
netlist and the four-state reset simulation passed on the same netlists.

Where the hold of +0.049 ns lies
--------------------------------

The worst hold at fast is the top's output ``res_data[50]``, from its result
buffer register through the output buffer ``output4115``. Neither end lies in a
lane, and the ten worst holds at fast are all outputs of the top (``res_data``
and ``scan_out[16]``). The register is clocked at 1.007 ns and the data reaches
the pin at 1.323 ns. The output's minimum delay of 0.0 ns counts from the mean
clock arrival, which here is the mean over every register of the block, and
30,176 of its 32,939 clock sinks lie in the lanes (means 1.162 to 1.201 ns at
fast, the top's own 1.062 ns). The register nearest that mean,
``u_lane0/u_detector.pending_charge[2]``, takes the clock at 1.230 ns late, and
with 0.050 ns of uncertainty and 0.006 ns of common-path credit the data must
hold until 1.274 ns. In the top's own sign-off (signoff-top-4) the lanes are
macros, the mean counts the top's registers alone, and the same output holds by
+0.264 ns.

The lane boundaries hold with more margin. The worst hold through a lane pin is
+0.243 ns at fast (``func``), from the top's ``scan_in[11]`` into lane 2's
chain. Every lane input changes 0.305 ns or more later than the minimum delay of
its budget allows, and every lane output keeps 0.195 ns (``func``) or 0.090 ns
(``shift``, lane 0's ``scan_out[1]``) within its own. The minimum delays of the
Lane budgets document are not what binds here, and the document is left as it
is.

Worst paths
-----------

The ten worst endpoints of each check were taken afterwards from the same
layouts and parasitics by ``make flat-paths`` (``scripts/flat_paths.tcl``),
which reads them as ``check-flat_timing`` does. Its worst slacks equal those of
the run. Setup at slow is bound inside the lanes, by the same path of the FFT's
second stage in all four. In ``shift`` the worst setup is the register
crossing's bound of 7.5 ns inside the top.

.. list-table:: ``func``, slow_1p08V_125C, setup
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +0.148
     - ``u_lane0/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 0
     - ``u_lane0/u_front.u_fft.u_stage2.g_memory.u_delay.held[10]$_DFFE_PP_/D``
     - lane 0
   * - +0.148
     - ``u_lane3/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 3
     - ``u_lane3/u_front.u_fft.u_stage2.g_memory.u_delay.held[10]$_DFFE_PP_/D``
     - lane 3
   * - +0.148
     - ``u_lane1/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 1
     - ``u_lane1/u_front.u_fft.u_stage2.g_memory.u_delay.held[10]$_DFFE_PP_/D``
     - lane 1
   * - +0.148
     - ``u_lane2/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 2
     - ``u_lane2/u_front.u_fft.u_stage2.g_memory.u_delay.held[10]$_DFFE_PP_/D``
     - lane 2
   * - +0.369
     - ``u_lane0/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 0
     - ``u_lane0/u_front.u_fft.u_stage2.g_memory.u_delay.held[12]$_DFFE_PP_/D``
     - lane 0
   * - +0.369
     - ``u_lane1/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 1
     - ``u_lane1/u_front.u_fft.u_stage2.g_memory.u_delay.held[12]$_DFFE_PP_/D``
     - lane 1
   * - +0.369
     - ``u_lane2/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 2
     - ``u_lane2/u_front.u_fft.u_stage2.g_memory.u_delay.held[12]$_DFFE_PP_/D``
     - lane 2
   * - +0.369
     - ``u_lane3/u_front.u_fft.u_stage2.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 3
     - ``u_lane3/u_front.u_fft.u_stage2.g_memory.u_delay.held[12]$_DFFE_PP_/D``
     - lane 3
   * - +0.460
     - ``u_lane0/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 0
     - ``u_lane0/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[12]$_DFFE_PP_/D``
     - lane 0
   * - +0.460
     - ``u_lane1/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.odd$_DFFE_PN0P_/Q``
     - lane 1
     - ``u_lane1/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[12]$_DFFE_PP_/D``
     - lane 1

.. list-table:: ``func``, slow_1p08V_125C, hold
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +0.317
     - ``u_data.u_result_buffer.res_data[50]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[50]``
     - top
   * - +0.340
     - ``u_control.u_reset.u_core_sync.stage2$_DFF_PN0_/Q``
     - top
     - ``scan_out[16]``
     - top
   * - +0.371
     - ``u_lane2/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 2
     - ``u_lane2/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 2
   * - +0.371
     - ``u_lane3/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 3
     - ``u_lane3/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 3
   * - +0.371
     - ``u_lane1/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 1
     - ``u_lane1/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 1
   * - +0.371
     - ``u_lane0/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 0
     - ``u_lane0/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 0
   * - +0.379
     - ``u_lane0/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 0
     - ``u_lane0/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 0
   * - +0.379
     - ``u_lane1/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 1
     - ``u_lane1/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 1
   * - +0.379
     - ``u_lane2/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 2
     - ``u_lane2/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 2
   * - +0.379
     - ``u_lane3/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 3
     - ``u_lane3/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 3

.. list-table:: ``func``, fast_1p32V_m40C, setup
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +2.221
     - ``res_ready``
     - top
     - ``u_data.u_result_buffer.u_low.u_macro/B_MEN``
     - top
   * - +2.247
     - ``res_ready``
     - top
     - ``u_data.u_result_buffer.u_high.u_macro/B_MEN``
     - top
   * - +2.291
     - ``res_ready``
     - top
     - ``u_data.u_result_buffer.read_taken$_DFF_PP0_/D``
     - top
   * - +2.305
     - ``res_ready``
     - top
     - ``u_data.u_result_buffer.u_low.u_macro/B_REN``
     - top
   * - +2.311
     - ``res_ready``
     - top
     - ``clockgate$_181/GATE``
     - top
   * - +2.313
     - ``res_ready``
     - top
     - ``clockgate$_185/GATE``
     - top
   * - +2.318
     - ``res_ready``
     - top
     - ``clockgate$_182/GATE``
     - top
   * - +2.320
     - ``res_ready``
     - top
     - ``clockgate$_188/GATE``
     - top
   * - +2.334
     - ``res_ready``
     - top
     - ``clockgate$_184/GATE``
     - top
   * - +2.336
     - ``res_ready``
     - top
     - ``clockgate$_183/GATE``
     - top

.. list-table:: ``func``, fast_1p32V_m40C, hold
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +0.049
     - ``u_data.u_result_buffer.res_data[50]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[50]``
     - top
   * - +0.059
     - ``u_control.u_reset.u_core_sync.stage2$_DFF_PN0_/Q``
     - top
     - ``scan_out[16]``
     - top
   * - +0.078
     - ``u_data.u_result_buffer.res_data[19]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[19]``
     - top
   * - +0.085
     - ``u_data.u_result_buffer.res_data[31]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[31]``
     - top
   * - +0.093
     - ``u_data.u_result_buffer.res_data[29]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[29]``
     - top
   * - +0.102
     - ``u_data.u_result_buffer.res_data[28]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[28]``
     - top
   * - +0.105
     - ``u_data.u_result_buffer.res_data[30]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[30]``
     - top
   * - +0.108
     - ``u_data.u_result_buffer.res_data[56]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[56]``
     - top
   * - +0.111
     - ``u_data.u_result_buffer.res_data[49]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[49]``
     - top
   * - +0.112
     - ``u_data.u_result_buffer.res_data[51]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[51]``
     - top

.. list-table:: ``shift``, slow_1p08V_125C, setup
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +4.704
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.overlap[5]$_DFFE_PP0P_/D``
     - top
   * - +4.771
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[3]$_DFFE_PP1P_/D``
     - top
   * - +4.792
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[0]$_DFFE_PP1P_/D``
     - top
   * - +4.804
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[2]$_DFFE_PP1P_/D``
     - top
   * - +4.804
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[1]$_DFFE_PP1P_/D``
     - top
   * - +4.820
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[17]$_DFFE_PP_/D``
     - top
   * - +4.835
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[25]$_DFFE_PP_/D``
     - top
   * - +4.836
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[29]$_DFFE_PP_/D``
     - top
   * - +4.841
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.bus_data[15]$_DFFE_PP_/D``
     - top
   * - +4.852
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.bus_data[2]$_DFFE_PP_/D``
     - top

.. list-table:: ``shift``, slow_1p08V_125C, hold
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +0.317
     - ``u_data.u_result_buffer.res_data[50]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[50]``
     - top
   * - +0.340
     - ``u_control.u_reset.u_core_sync.stage2$_DFF_PN0_/Q``
     - top
     - ``scan_out[16]``
     - top
   * - +0.371
     - ``u_lane2/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 2
     - ``u_lane2/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 2
   * - +0.371
     - ``u_lane3/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 3
     - ``u_lane3/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 3
   * - +0.371
     - ``u_lane1/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 1
     - ``u_lane1/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 1
   * - +0.371
     - ``u_lane0/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.held[5]$_DFFE_PP_/Q``
     - lane 0
     - ``u_lane0/u_front.u_fft.g_stage1.u_stage1.g_memory.u_delay.u_sram.u_macro/A_DIN[5]``
     - lane 0
   * - +0.378
     - ``u_lane0/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 0
     - ``u_lane0/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 0
   * - +0.378
     - ``u_lane1/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 1
     - ``u_lane1/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 1
   * - +0.378
     - ``u_lane2/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 2
     - ``u_lane2/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 2
   * - +0.378
     - ``u_lane3/u_detector.write_data1[10]$_DFFE_PP_/Q``
     - lane 3
     - ``u_lane3/u_detector.u_state1.u_macro/A_DIN[10]``
     - lane 3

.. list-table:: ``shift``, fast_1p32V_m40C, setup
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +6.396
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.overlap[5]$_DFFE_PP0P_/D``
     - top
   * - +6.420
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[3]$_DFFE_PP1P_/D``
     - top
   * - +6.426
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[0]$_DFFE_PP1P_/D``
     - top
   * - +6.429
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[1]$_DFFE_PP1P_/D``
     - top
   * - +6.430
     - ``u_control.u_send.hold_address[0]$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.lane_enable[2]$_DFFE_PP1P_/D``
     - top
   * - +6.460
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[17]$_DFFE_PP_/D``
     - top
   * - +6.463
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[29]$_DFFE_PP_/D``
     - top
   * - +6.463
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[25]$_DFFE_PP_/D``
     - top
   * - +6.470
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_config.bus_data[15]$_DFFE_PP_/D``
     - top
   * - +6.470
     - ``u_control.u_send.hold_write$_DFFE_PP_/Q``
     - top
     - ``u_control.u_receive.read_data[28]$_DFFE_PP_/D``
     - top

.. list-table:: ``shift``, fast_1p32V_m40C, hold
   :header-rows: 1
   :widths: 8 40 7 38 7

   * - Slack (ns)
     - Start point
     - Level
     - End point
     - Level
   * - +0.048
     - ``u_data.u_result_buffer.res_data[50]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[50]``
     - top
   * - +0.059
     - ``u_control.u_reset.u_core_sync.stage2$_DFF_PN0_/Q``
     - top
     - ``scan_out[16]``
     - top
   * - +0.077
     - ``u_data.u_result_buffer.res_data[19]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[19]``
     - top
   * - +0.084
     - ``u_data.u_result_buffer.res_data[31]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[31]``
     - top
   * - +0.092
     - ``u_data.u_result_buffer.res_data[29]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[29]``
     - top
   * - +0.102
     - ``u_data.u_result_buffer.res_data[28]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[28]``
     - top
   * - +0.104
     - ``u_data.u_result_buffer.res_data[30]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[30]``
     - top
   * - +0.107
     - ``u_data.u_result_buffer.res_data[56]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[56]``
     - top
   * - +0.111
     - ``u_data.u_result_buffer.res_data[49]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[49]``
     - top
   * - +0.111
     - ``u_data.u_result_buffer.res_data[51]$_DFFE_PP0P_/Q``
     - top
     - ``res_data[51]``
     - top

Not run: the typical corner, and crosstalk, since the couplings of the
parasitics count as grounded capacitance.
