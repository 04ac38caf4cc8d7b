module lane_front #(
  parameter int MAX_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [30:0] sample_in,

  input  logic [1:0]  cfg_n_code,
  input  logic [15:0] cfg_window_a0,
  input  logic [15:0] cfg_window_a1,
  input  logic [15:0] cfg_window_a2,

  output logic        bin_valid,
  output logic [7:0]  bin_index,
  output logic [15:0] bin_magnitude,
  output logic        bin_first_frame,
  output logic        bin_last,
  output logic [4:0]  bin_dwell,
  output logic [1:0]  bin_n_code,

  output logic        dwell_end_valid,
  output logic [4:0]  dwell_end_number,
  output logic [1:0]  dwell_end_n_code,
  output logic        dwell_end_flushed,
  output logic [15:0] dwell_end_frames
);

  // first window register, straight from the lane's stream slot 0
  logic [30:0] first_window_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_window_sample <= '0;
    end else begin
      first_window_sample <= sample_in;
    end
  end

  // markers, frames and the dwell's settings
  logic        token_valid;
  logic        token_frame_start;
  logic [2:0]  token_tags;
  logic [1:0]  token_n_code;
  logic [7:0]  token_position;
  logic [13:0] token_i;
  logic [13:0] token_q;
  logic [15:0] dwell_a0;
  logic [15:0] dwell_a1;
  logic [15:0] dwell_a2;

  lane_frame_input #(
    .MAX_POINTS (MAX_POINTS)
  ) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample            (first_window_sample),
    .cfg_n_code        (cfg_n_code),
    .cfg_window_a0     (cfg_window_a0),
    .cfg_window_a1     (cfg_window_a1),
    .cfg_window_a2     (cfg_window_a2),
    .token_valid       (token_valid),
    .token_frame_start (token_frame_start),
    .token_tags        (token_tags),
    .token_n_code      (token_n_code),
    .token_position    (token_position),
    .token_i           (token_i),
    .token_q           (token_q),
    .window_a0         (dwell_a0),
    .window_a1         (dwell_a1),
    .window_a2         (dwell_a2)
  );

  // window
  logic        window_valid;
  logic        window_frame_start;
  logic [2:0]  window_tags;
  logic [1:0]  window_n_code;
  logic [15:0] window_re;
  logic [15:0] window_im;

  lane_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (token_valid),
    .in_frame_start  (token_frame_start),
    .in_tags         (token_tags),
    .in_n_code       (token_n_code),
    .in_position     (token_position),
    .in_i            (token_i),
    .in_q            (token_q),
    .dwell_a0        (dwell_a0),
    .dwell_a1        (dwell_a1),
    .dwell_a2        (dwell_a2),
    .out_valid       (window_valid),
    .out_frame_start (window_frame_start),
    .out_tags        (window_tags),
    .out_n_code      (window_n_code),
    .out_re          (window_re),
    .out_im          (window_im)
  );

  // transform
  logic        fft_valid;
  logic [2:0]  fft_tags;
  logic [1:0]  fft_n_code;
  logic [15:0] fft_re;
  logic [15:0] fft_im;

  lane_fft #(
    .MAX_POINTS (MAX_POINTS)
  ) u_fft (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (window_valid),
    .in_frame_start (window_frame_start),
    .in_tags        (window_tags),
    .in_n_code      (window_n_code),
    .in_re          (window_re),
    .in_im          (window_im),
    .out_valid      (fft_valid),
    .out_tags       (fft_tags),
    .out_n_code     (fft_n_code),
    .out_re         (fft_re),
    .out_im         (fft_im)
  );

  // magnitude
  logic        magnitude_valid;
  logic [4:0]  magnitude_control;
  logic [15:0] magnitude;

  lane_magnitude u_magnitude (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (fft_valid),
    .in_control    ({fft_tags, fft_n_code}),
    .in_re         (fft_re),
    .in_im         (fft_im),
    .out_valid     (magnitude_valid),
    .out_control   (magnitude_control),
    .out_magnitude (magnitude)
  );

  // bins and dwell ends
  lane_frame_output u_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (magnitude_valid),
    .in_control        (magnitude_control),
    .in_magnitude      (magnitude),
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

endmodule
