module top_control #(
  parameter int          MAX_POINTS         = emi_pkg::MAX_POINTS,
  parameter logic [15:0] QP_CHARGE_RESET    = emi_pkg::QP_CHARGE_RESET,
  parameter logic [15:0] QP_DISCHARGE_RESET = emi_pkg::QP_DISCHARGE_RESET,
  parameter logic [15:0] QP_METER_RESET     = emi_pkg::QP_METER_RESET,
  parameter logic [15:0] AVERAGE_RESET      = emi_pkg::AVERAGE_RESET,
  parameter logic [3:0]  SLOW_SHIFT_RESET   = emi_pkg::SLOW_SHIFT_RESET
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,

  input  logic [13:0]  smp0_i,
  input  logic [13:0]  smp0_q,
  input  logic         smp0_valid,
  input  logic [1:0]   smp0_dwell,
  input  logic [13:0]  smp1_i,
  input  logic [13:0]  smp1_q,
  input  logic         smp1_valid,
  input  logic [1:0]   smp1_dwell,
  input  logic [13:0]  smp2_i,
  input  logic [13:0]  smp2_q,
  input  logic         smp2_valid,
  input  logic [1:0]   smp2_dwell,
  input  logic [13:0]  smp3_i,
  input  logic [13:0]  smp3_q,
  input  logic         smp3_valid,
  input  logic [1:0]   smp3_dwell,

  input  logic         dwl_valid,
  input  logic [15:0]  dwl_step,
  input  logic         dwl_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         core_rst_n,
  output logic [3:0]   lane_rst_n,
  output logic [123:0] lane0_smp_in,

  output logic         cfg_valid,
  output logic [1:0]   cfg_hop,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_data,

  output logic [3:0]   lane_enable,
  output logic [5:0]   overlap,

  input  logic         dwell_open_full,
  output logic         dwell_accept_valid,
  output logic [4:0]   dwell_accept_number,
  output logic [15:0]  dwell_accept_step,
  output logic         dwell_accept_last,

  input  logic [31:0]  count_traces,
  input  logic [31:0]  count_overruns,
  input  logic [31:0]  count_dropped,
  input  logic [31:0]  count_skipped
);

  logic        reg_domain_rst_n;

  // register side of the crossing
  logic        send_valid;
  logic        send_write;
  logic [6:0]  send_address;
  logic [15:0] send_data;
  logic        send_first;
  logic        send_last;
  logic        send_ready;
  logic        send_done;
  logic [31:0] send_read_data;
  logic        core_configured;

  // crossing
  logic        request;
  logic        hold_write;
  logic [6:0]  hold_address;
  logic [15:0] hold_data;
  logic        hold_first;
  logic        hold_last;
  logic        port_alive;
  logic        acknowledge;
  logic [31:0] read_data;

  // core side
  logic        take;
  logic        port_alive_sync;
  logic        configured;
  logic        gate_configured;
  logic        dwell_start;
  logic        start_accept;
  logic        step_valid;
  logic [15:0] step_number;
  logic        step_last;
  logic [31:0] count_dwells;
  logic [31:0] count_blocked;
  logic [31:0] count_step_lost;

  top_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n)
  );

  top_register_port #(
    .MAX_POINTS         (MAX_POINTS),
    .QP_CHARGE_RESET    (QP_CHARGE_RESET),
    .QP_DISCHARGE_RESET (QP_DISCHARGE_RESET),
    .QP_METER_RESET     (QP_METER_RESET),
    .AVERAGE_RESET      (AVERAGE_RESET),
    .SLOW_SHIFT_RESET   (SLOW_SHIFT_RESET)
  ) u_port (
    .reg_clk         (reg_clk),
    .rst_n           (reg_domain_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .send_valid      (send_valid),
    .send_write      (send_write),
    .send_address    (send_address),
    .send_data       (send_data),
    .send_first      (send_first),
    .send_last       (send_last),
    .send_ready      (send_ready),
    .send_done       (send_done),
    .send_read_data  (send_read_data),
    .core_configured (core_configured)
  );

  top_register_crossing_send u_send (
    .reg_clk         (reg_clk),
    .rst_n           (reg_domain_rst_n),
    .send_valid      (send_valid),
    .send_write      (send_write),
    .send_address    (send_address),
    .send_data       (send_data),
    .send_first      (send_first),
    .send_last       (send_last),
    .send_ready      (send_ready),
    .send_done       (send_done),
    .send_read_data  (send_read_data),
    .core_configured (core_configured),
    .request         (request),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_data       (hold_data),
    .hold_first      (hold_first),
    .hold_last       (hold_last),
    .port_alive      (port_alive),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .configured      (configured)
  );

  top_register_crossing_receive u_receive (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .hold_write      (hold_write),
    .hold_address    (hold_address[3:0]),
    .port_alive      (port_alive),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .take            (take),
    .port_alive_sync (port_alive_sync),
    .count_dwells    (count_dwells),
    .count_traces    (count_traces),
    .count_overruns  (count_overruns),
    .count_dropped   (count_dropped),
    .count_skipped   (count_skipped),
    .count_blocked   (count_blocked),
    .count_step_lost (count_step_lost)
  );

  top_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .take            (take),
    .take_write      (hold_write),
    .take_address    (hold_address),
    .take_data       (hold_data),
    .take_first      (hold_first),
    .take_last       (hold_last),
    .port_alive      (port_alive_sync),
    .configured      (configured),
    .gate_configured (gate_configured),
    .lane_enable     (lane_enable),
    .overlap         (overlap),
    .cfg_valid       (cfg_valid),
    .cfg_hop         (cfg_hop),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  top_stream_input u_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp0_i       (smp0_i),
    .smp0_q       (smp0_q),
    .smp0_valid   (smp0_valid),
    .smp0_dwell   (smp0_dwell),
    .smp1_i       (smp1_i),
    .smp1_q       (smp1_q),
    .smp1_valid   (smp1_valid),
    .smp1_dwell   (smp1_dwell),
    .smp2_i       (smp2_i),
    .smp2_q       (smp2_q),
    .smp2_valid   (smp2_valid),
    .smp2_dwell   (smp2_dwell),
    .smp3_i       (smp3_i),
    .smp3_q       (smp3_q),
    .smp3_valid   (smp3_valid),
    .smp3_dwell   (smp3_dwell),
    .dwl_valid    (dwl_valid),
    .dwl_step     (dwl_step),
    .dwl_last     (dwl_last),
    .dwell_start  (dwell_start),
    .start_accept (start_accept),
    .step_valid   (step_valid),
    .step_number  (step_number),
    .step_last    (step_last),
    .lane0_smp_in (lane0_smp_in)
  );

  top_step_queue u_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .step_valid          (step_valid),
    .step_number         (step_number),
    .step_last           (step_last),
    .dwell_start         (dwell_start),
    .configured          (gate_configured),
    .dwell_open_full     (dwell_open_full),
    .start_accept        (start_accept),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .count_dwells        (count_dwells),
    .count_blocked       (count_blocked),
    .count_step_lost     (count_step_lost)
  );

endmodule
