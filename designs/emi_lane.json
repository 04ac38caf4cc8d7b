{
  "top": "emi_lane",
  "files": [
    "rtl/common/emi_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/link_receiver.sv",
    "rtl/common/link_sender.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_sp256x48.sv",
    "rtl/common/sram_sp64x64.sv",
    "rtl/common/sram_tp256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/emi_lane.sv",
    "rtl/lane/lane_config_station.sv",
    "rtl/lane/lane_cosine.sv",
    "rtl/lane/lane_detector.sv",
    "rtl/lane/lane_drain.sv",
    "rtl/lane/lane_fft.sv",
    "rtl/lane/lane_fft_delay_flops.sv",
    "rtl/lane/lane_fft_delay_sram.sv",
    "rtl/lane/lane_fft_stage.sv",
    "rtl/lane/lane_frame_input.sv",
    "rtl/lane/lane_frame_output.sv",
    "rtl/lane/lane_front.sv",
    "rtl/lane/lane_magnitude.sv",
    "rtl/lane/lane_magnitude_root.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/lane_result_station.sv",
    "rtl/lane/lane_stream_station.sv",
    "rtl/lane/lane_twiddle.sv",
    "rtl/lane/lane_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "emi_scan_tb",
    "files": [
      "rtl/top/emi_scan.sv",
      "rtl/top/top_config.sv",
      "rtl/top/top_control.sv",
      "rtl/top/top_data_path.sv",
      "rtl/top/top_link_receiver.sv",
      "rtl/top/top_merge.sv",
      "rtl/top/top_register_crossing_receive.sv",
      "rtl/top/top_register_crossing_send.sv",
      "rtl/top/top_register_port.sv",
      "rtl/top/top_reset.sv",
      "rtl/top/top_result_buffer.sv",
      "rtl/top/top_revision.sv",
      "rtl/top/top_sequencer.sv",
      "rtl/top/top_step_queue.sv",
      "rtl/top/top_stream_input.sv",
      "tb/emi_scan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=detector_bands",
      "+test=detector_pulses",
      "+test=overlap_tone",
      "+test=resolution_change",
      "+test=short_dwells",
      "+test=host_stall",
      "+test=lane_disable",
      "+test=resets",
      "+test=resets +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/emi_lane/config.mk",
    "sdc": [
      "constraints/emi_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}