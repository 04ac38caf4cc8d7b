rtl/common/emi_pkg.sv
rtl/common/reset_sync.sv
rtl/common/sync_2ff.sv
rtl/top/top_reset.sv
rtl/top/top_register_port.sv
rtl/top/top_revision.sv
tb/models/sg13g2_tiehi.sv
tb/models/sg13g2_tielo.sv
rtl/top/top_register_crossing_send.sv
rtl/top/top_register_crossing_receive.sv
rtl/top/top_config.sv
rtl/top/top_stream_input.sv
rtl/top/top_step_queue.sv
rtl/top/top_control.sv
tb/unit/top_control_tb.sv
