module emi_lane #(
  parameter int MAX_POINTS = emi_pkg::MAX_POINTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [123:0] smp_in,
  output logic [92:0]  smp_out,

  output logic [3:0]   res_out_valid,
  output logic [255:0] res_out_data,
  input  logic [3:0]   res_out_ack,

  input  logic [2:0]   res_in_valid,
  input  logic [191:0] res_in_data,
  output logic [2:0]   res_in_ack,

  input  logic         cfg_in_valid,
  input  logic [1:0]   cfg_in_hop,
  input  logic [5:0]   cfg_in_addr,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [1:0]   cfg_out_hop,
  output logic [5:0]   cfg_out_addr,
  output logic [31:0]  cfg_out_data
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // stations
  logic dwell_start;

  lane_stream_station u_stream (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_in      (smp_in),
    .smp_out     (smp_out),
    .dwell_start (dwell_start)
  );

  logic        register_write;
  logic [5:0]  register_addr;
  logic [31:0] register_data;

  lane_config_station u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_hop    (cfg_in_hop),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_hop   (cfg_out_hop),
    .cfg_out_addr  (cfg_out_addr),
    .cfg_out_data  (cfg_out_data),
    .write_valid   (register_write),
    .write_addr    (register_addr),
    .write_data    (register_data)
  );

  logic        own_valid;
  logic [63:0] own_data;
  logic        own_ready;

  lane_result_station u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .own_valid     (own_valid),
    .own_data      (own_data),
    .own_ready     (own_ready),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ack   (res_out_ack),
    .res_in_valid  (res_in_valid),
    .res_in_data   (res_in_data),
    .res_in_ack    (res_in_ack)
  );

  // lane registers
  logic [1:0]  cfg_n_code;
  logic [15:0] cfg_window_a0;
  logic [15:0] cfg_window_a1;
  logic [15:0] cfg_window_a2;
  logic [15:0] cfg_charge;
  logic [15:0] cfg_discharge;
  logic [15:0] cfg_meter;
  logic [15:0] cfg_average;
  logic [3:0]  cfg_slow_shift;

  lane_registers #(
    .MAX_POINTS (MAX_POINTS)
  ) u_registers (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (register_write),
    .write_addr  (register_addr),
    .write_data  (register_data),
    .n_code      (cfg_n_code),
    .window_a0   (cfg_window_a0),
    .window_a1   (cfg_window_a1),
    .window_a2   (cfg_window_a2),
    .charge      (cfg_charge),
    .discharge   (cfg_discharge),
    .meter       (cfg_meter),
    .average     (cfg_average),
    .slow_shift  (cfg_slow_shift)
  );

  // front end
  logic        bin_valid;
  logic [7:0]  bin_index;
  logic [15:0] bin_magnitude;
  logic        bin_first_frame;
  logic        bin_last;
  logic [4:0]  bin_dwell;
  logic [1:0]  bin_n_code;
  logic        dwell_end_valid;
  logic [4:0]  dwell_end_number;
  logic [1:0]  dwell_end_n_code;
  logic        dwell_end_flushed;
  logic [15:0] dwell_end_frames;

  lane_front #(
    .MAX_POINTS (MAX_POINTS)
  ) u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_in         (smp_in[30:0]),
    .cfg_n_code        (cfg_n_code),
    .cfg_window_a0     (cfg_window_a0),
    .cfg_window_a1     (cfg_window_a1),
    .cfg_window_a2     (cfg_window_a2),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_magnitude     (bin_magnitude),
    .bin_first_frame   (bin_first_frame),
    .bin_last          (bin_last),
    .bin_dwell         (bin_dwell),
    .bin_n_code        (bin_n_code),
    .dwell_end_valid   (dwell_end_valid),
    .dwell_end_number  (dwell_end_number),
    .dwell_end_n_code  (dwell_end_n_code),
    .dwell_end_flushed (dwell_end_flushed),
    .dwell_end_frames  (dwell_end_frames)
  );

  // detectors and drain
  logic        drain_read;
  logic [7:0]  drain_address;
  logic [63:0] read_data;
  logic        detector_busy;

  lane_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_magnitude   (bin_magnitude),
    .bin_first_frame (bin_first_frame),
    .bin_last        (bin_last),
    .dwell_end_valid (dwell_end_valid),
    .dwell_start     (dwell_start),
    .cfg_charge      (cfg_charge),
    .cfg_discharge   (cfg_discharge),
    .cfg_meter       (cfg_meter),
    .cfg_average     (cfg_average),
    .cfg_slow_shift  (cfg_slow_shift),
    .drain_read      (drain_read),
    .drain_address   (drain_address),
    .read_data       (read_data),
    .busy            (detector_busy)
  );

  lane_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .bin_valid         (bin_valid),
    .bin_first_frame   (bin_first_frame),
    .dwell_end_valid   (dwell_end_valid),
    .dwell_end_number  (dwell_end_number),
    .dwell_end_n_code  (dwell_end_n_code),
    .dwell_end_flushed (dwell_end_flushed),
    .dwell_end_frames  (dwell_end_frames),
    .detector_busy     (detector_busy),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .read_data         (read_data),
    .word_valid        (own_valid),
    .word_data         (own_data),
    .word_ready        (own_ready)
  );

endmodule
