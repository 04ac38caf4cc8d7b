module emi_scan (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] smp0_i,
  input  logic [13:0] smp0_q,
  input  logic        smp0_valid,
  input  logic [1:0]  smp0_dwell,
  input  logic [13:0] smp1_i,
  input  logic [13:0] smp1_q,
  input  logic        smp1_valid,
  input  logic [1:0]  smp1_dwell,
  input  logic [13:0] smp2_i,
  input  logic [13:0] smp2_q,
  input  logic        smp2_valid,
  input  logic [1:0]  smp2_dwell,
  input  logic [13:0] smp3_i,
  input  logic [13:0] smp3_q,
  input  logic        smp3_valid,
  input  logic [1:0]  smp3_dwell,

  input  logic        dwl_valid,
  input  logic [15:0] dwl_step,
  input  logic        dwl_last,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // control: resets, register port, configuration, stream input and dwell gate
  logic         core_rst_n;
  logic [3:0]   lane_rst_n;
  logic [123:0] lane0_smp_in;
  logic         cfg_valid;
  logic [1:0]   cfg_hop;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [3:0]   lane_enable;
  logic [5:0]   overlap;
  logic         dwell_open_full;
  logic         dwell_accept_valid;
  logic [4:0]   dwell_accept_number;
  logic [15:0]  dwell_accept_step;
  logic         dwell_accept_last;
  logic [31:0]  count_traces;
  logic [31:0]  count_overruns;
  logic [31:0]  count_dropped;
  logic [31:0]  count_skipped;

  top_control #(
    .MAX_POINTS (emi_pkg::MAX_POINTS)
  ) u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .smp0_i              (smp0_i),
    .smp0_q              (smp0_q),
    .smp0_valid          (smp0_valid),
    .smp0_dwell          (smp0_dwell),
    .smp1_i              (smp1_i),
    .smp1_q              (smp1_q),
    .smp1_valid          (smp1_valid),
    .smp1_dwell          (smp1_dwell),
    .smp2_i              (smp2_i),
    .smp2_q              (smp2_q),
    .smp2_valid          (smp2_valid),
    .smp2_dwell          (smp2_dwell),
    .smp3_i              (smp3_i),
    .smp3_q              (smp3_q),
    .smp3_valid          (smp3_valid),
    .smp3_dwell          (smp3_dwell),
    .dwl_valid           (dwl_valid),
    .dwl_step            (dwl_step),
    .dwl_last            (dwl_last),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_rst_n          (core_rst_n),
    .lane_rst_n          (lane_rst_n),
    .lane0_smp_in        (lane0_smp_in),
    .cfg_valid           (cfg_valid),
    .cfg_hop             (cfg_hop),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .lane_enable         (lane_enable),
    .overlap             (overlap),
    .dwell_open_full     (dwell_open_full),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .count_traces        (count_traces),
    .count_overruns      (count_overruns),
    .count_dropped       (count_dropped),
    .count_skipped       (count_skipped)
  );

  // data path: result receivers, dwell sequencer, merge, result buffer
  logic [3:0]   lane0_res_valid;
  logic [255:0] lane0_res_data;
  logic [3:0]   lane0_res_ack;

  top_data_path u_data (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .lane_valid          (lane0_res_valid),
    .lane_data           (lane0_res_data),
    .lane_ack            (lane0_res_ack),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .dwell_open_full     (dwell_open_full),
    .overlap             (overlap),
    .lane_enable         (lane_enable),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_ready           (res_ready),
    .count_traces        (count_traces),
    .count_overruns      (count_overruns),
    .count_dropped       (count_dropped),
    .count_skipped       (count_skipped)
  );

  // lane chain: streams and configuration east, results west
  logic [123:0] smp_in [4];
  logic [92:0]  smp_out [4];
  logic [3:0]   res_out_valid [4];
  logic [255:0] res_out_data [4];
  logic [3:0]   res_out_ack [4];
  logic [2:0]   res_in_valid [4];
  logic [191:0] res_in_data [4];
  logic [2:0]   res_in_ack [4];
  logic         cfg_in_valid [4];
  logic [1:0]   cfg_in_hop [4];
  logic [5:0]   cfg_in_addr [4];
  logic [31:0]  cfg_in_data [4];
  logic         cfg_out_valid [4];
  logic [1:0]   cfg_out_hop [4];
  logic [5:0]   cfg_out_addr [4];
  logic [31:0]  cfg_out_data [4];

  assign smp_in[0] = lane0_smp_in;
  assign cfg_in_valid[0] = cfg_valid;
  assign cfg_in_hop[0] = cfg_hop;
  assign cfg_in_addr[0] = cfg_addr;
  assign cfg_in_data[0] = cfg_data;
  assign lane0_res_valid = res_out_valid[0];
  assign lane0_res_data = res_out_data[0];
  assign res_out_ack[0] = lane0_res_ack;

  for (genvar k = 1; k < 4; k++) begin : g_hop
    assign smp_in[k] = {31'd0, smp_out[k-1]};
    assign cfg_in_valid[k] = cfg_out_valid[k-1];
    assign cfg_in_hop[k] = cfg_out_hop[k-1];
    assign cfg_in_addr[k] = cfg_out_addr[k-1];
    assign cfg_in_data[k] = cfg_out_data[k-1];
    assign res_in_valid[k-1] = res_out_valid[k][2:0];
    assign res_in_data[k-1] = res_out_data[k][191:0];
    assign res_out_ack[k] = {1'b0, res_in_ack[k-1]};
  end

  // lane 3 has no neighbor to the east
  assign res_in_valid[3] = 3'd0;
  assign res_in_data[3] = 192'd0;

  emi_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .smp_in        (smp_in[0]),
    .smp_out       (smp_out[0]),
    .res_out_valid (res_out_valid[0]),
    .res_out_data  (res_out_data[0]),
    .res_out_ack   (res_out_ack[0]),
    .res_in_valid  (res_in_valid[0]),
    .res_in_data   (res_in_data[0]),
    .res_in_ack    (res_in_ack[0]),
    .cfg_in_valid  (cfg_in_valid[0]),
    .cfg_in_hop    (cfg_in_hop[0]),
    .cfg_in_addr   (cfg_in_addr[0]),
    .cfg_in_data   (cfg_in_data[0]),
    .cfg_out_valid (cfg_out_valid[0]),
    .cfg_out_hop   (cfg_out_hop[0]),
    .cfg_out_addr  (cfg_out_addr[0]),
    .cfg_out_data  (cfg_out_data[0])
  );

  emi_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .smp_in        (smp_in[1]),
    .smp_out       (smp_out[1]),
    .res_out_valid (res_out_valid[1]),
    .res_out_data  (res_out_data[1]),
    .res_out_ack   (res_out_ack[1]),
    .res_in_valid  (res_in_valid[1]),
    .res_in_data   (res_in_data[1]),
    .res_in_ack    (res_in_ack[1]),
    .cfg_in_valid  (cfg_in_valid[1]),
    .cfg_in_hop    (cfg_in_hop[1]),
    .cfg_in_addr   (cfg_in_addr[1]),
    .cfg_in_data   (cfg_in_data[1]),
    .cfg_out_valid (cfg_out_valid[1]),
    .cfg_out_hop   (cfg_out_hop[1]),
    .cfg_out_addr  (cfg_out_addr[1]),
    .cfg_out_data  (cfg_out_data[1])
  );

  emi_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .smp_in        (smp_in[2]),
    .smp_out       (smp_out[2]),
    .res_out_valid (res_out_valid[2]),
    .res_out_data  (res_out_data[2]),
    .res_out_ack   (res_out_ack[2]),
    .res_in_valid  (res_in_valid[2]),
    .res_in_data   (res_in_data[2]),
    .res_in_ack    (res_in_ack[2]),
    .cfg_in_valid  (cfg_in_valid[2]),
    .cfg_in_hop    (cfg_in_hop[2]),
    .cfg_in_addr   (cfg_in_addr[2]),
    .cfg_in_data   (cfg_in_data[2]),
    .cfg_out_valid (cfg_out_valid[2]),
    .cfg_out_hop   (cfg_out_hop[2]),
    .cfg_out_addr  (cfg_out_addr[2]),
    .cfg_out_data  (cfg_out_data[2])
  );

  emi_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .smp_in        (smp_in[3]),
    .smp_out       (smp_out[3]),
    .res_out_valid (res_out_valid[3]),
    .res_out_data  (res_out_data[3]),
    .res_out_ack   (res_out_ack[3]),
    .res_in_valid  (res_in_valid[3]),
    .res_in_data   (res_in_data[3]),
    .res_in_ack    (res_in_ack[3]),
    .cfg_in_valid  (cfg_in_valid[3]),
    .cfg_in_hop    (cfg_in_hop[3]),
    .cfg_in_addr   (cfg_in_addr[3]),
    .cfg_in_data   (cfg_in_data[3]),
    .cfg_out_valid (cfg_out_valid[3]),
    .cfg_out_hop   (cfg_out_hop[3]),
    .cfg_out_addr  (cfg_out_addr[3]),
    .cfg_out_data  (cfg_out_data[3])
  );

  // the flow stitches the top's chains: 16 holds the core registers, 17 the register domain
  assign scan_out[17:16] = 2'b00;

endmodule
