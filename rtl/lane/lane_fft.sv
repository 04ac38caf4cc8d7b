module lane_fft #(
  parameter int MAX_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_frame_start,
  input  logic [2:0]  in_tags,
  input  logic [1:0]  in_n_code,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  output logic        out_valid,
  output logic [2:0]  out_tags,
  output logic [1:0]  out_n_code,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  logic        stage1_valid;
  logic        stage1_frame_start;
  logic [2:0]  stage1_tags;
  logic [1:0]  stage1_n_code;
  logic [15:0] stage1_re;
  logic [15:0] stage1_im;

  logic        stage2_valid;
  logic        stage2_frame_start;
  logic [2:0]  stage2_tags;
  logic [1:0]  stage2_n_code;
  logic [15:0] stage2_re;
  logic [15:0] stage2_im;
  logic [7:0]  stage2_position;

  logic        twiddle1_valid;
  logic        twiddle1_frame_start;
  logic [2:0]  twiddle1_tags;
  logic [1:0]  twiddle1_n_code;
  logic [15:0] twiddle1_re;
  logic [15:0] twiddle1_im;

  logic        stage3_valid;
  logic        stage3_frame_start;
  logic [2:0]  stage3_tags;
  logic [1:0]  stage3_n_code;
  logic [15:0] stage3_re;
  logic [15:0] stage3_im;

  logic        stage4_valid;
  logic        stage4_frame_start;
  logic [2:0]  stage4_tags;
  logic [1:0]  stage4_n_code;
  logic [15:0] stage4_re;
  logic [15:0] stage4_im;
  logic [5:0]  stage4_position;

  logic        twiddle2_valid;
  logic        twiddle2_frame_start;
  logic [2:0]  twiddle2_tags;
  logic [1:0]  twiddle2_n_code;
  logic [15:0] twiddle2_re;
  logic [15:0] twiddle2_im;

  logic        stage5_valid;
  logic        stage5_frame_start;
  logic [2:0]  stage5_tags;
  logic [1:0]  stage5_n_code;
  logic [15:0] stage5_re;
  logic [15:0] stage5_im;

  logic        stage6_valid;
  logic        stage6_frame_start;
  logic [2:0]  stage6_tags;
  logic [1:0]  stage6_n_code;
  logic [15:0] stage6_re;
  logic [15:0] stage6_im;
  logic [3:0]  stage6_position;

  logic        twiddle3_valid;
  logic        twiddle3_frame_start;
  logic [2:0]  twiddle3_tags;
  logic [1:0]  twiddle3_n_code;
  logic [15:0] twiddle3_re;
  logic [15:0] twiddle3_im;

  logic        stage7_valid;
  logic        stage7_frame_start;
  logic [2:0]  stage7_tags;
  logic [1:0]  stage7_n_code;
  logic [15:0] stage7_re;
  logic [15:0] stage7_im;

  logic        stage8_valid;
  logic [2:0]  stage8_tags;
  logic [1:0]  stage8_n_code;
  logic [15:0] stage8_re;
  logic [15:0] stage8_im;

  // the 128-sample stage exists only for 256 points
  if (MAX_POINTS == 256) begin : g_stage1
    lane_fft_stage #(
      .DELAY       (128),
      .SECOND      (1'b0),
      .MEMORY      (1'b1),
      .LOWEST_CODE (2'd2)
    ) u_stage1 (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (in_valid),
      .in_frame_start  (in_frame_start),
      .in_tags         (in_tags),
      .in_n_code       (in_n_code),
      .in_re           (in_re),
      .in_im           (in_im),
      .out_valid       (stage1_valid),
      .out_frame_start (stage1_frame_start),
      .out_tags        (stage1_tags),
      .out_n_code      (stage1_n_code),
      .out_re          (stage1_re),
      .out_im          (stage1_im),
      .out_position    ()
    );
  end else begin : g_no_stage1
    assign stage1_valid = in_valid;
    assign stage1_frame_start = in_frame_start;
    assign stage1_tags = in_tags;
    assign stage1_n_code = in_n_code;
    assign stage1_re = in_re;
    assign stage1_im = in_im;
  end

  lane_fft_stage #(
    .DELAY       (64),
    .SECOND      (1'b1),
    .MEMORY      (1'b1),
    .LOWEST_CODE (2'd1)
  ) u_stage2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage1_valid),
    .in_frame_start  (stage1_frame_start),
    .in_tags         (stage1_tags),
    .in_n_code       (stage1_n_code),
    .in_re           (stage1_re),
    .in_im           (stage1_im),
    .out_valid       (stage2_valid),
    .out_frame_start (stage2_frame_start),
    .out_tags        (stage2_tags),
    .out_n_code      (stage2_n_code),
    .out_re          (stage2_re),
    .out_im          (stage2_im),
    .out_position    (stage2_position)
  );

  lane_twiddle #(
    .POSITION_BITS (8),
    .LOWEST_CODE   (2'd1)
  ) u_twiddle1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage2_valid),
    .in_frame_start  (stage2_frame_start),
    .in_tags         (stage2_tags),
    .in_n_code       (stage2_n_code),
    .in_re           (stage2_re),
    .in_im           (stage2_im),
    .in_position     (stage2_position),
    .out_valid       (twiddle1_valid),
    .out_frame_start (twiddle1_frame_start),
    .out_tags        (twiddle1_tags),
    .out_n_code      (twiddle1_n_code),
    .out_re          (twiddle1_re),
    .out_im          (twiddle1_im)
  );

  lane_fft_stage #(
    .DELAY       (32),
    .SECOND      (1'b0),
    .MEMORY      (1'b0),
    .LOWEST_CODE (2'd0)
  ) u_stage3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (twiddle1_valid),
    .in_frame_start  (twiddle1_frame_start),
    .in_tags         (twiddle1_tags),
    .in_n_code       (twiddle1_n_code),
    .in_re           (twiddle1_re),
    .in_im           (twiddle1_im),
    .out_valid       (stage3_valid),
    .out_frame_start (stage3_frame_start),
    .out_tags        (stage3_tags),
    .out_n_code      (stage3_n_code),
    .out_re          (stage3_re),
    .out_im          (stage3_im),
    .out_position    ()
  );

  lane_fft_stage #(
    .DELAY       (16),
    .SECOND      (1'b1),
    .MEMORY      (1'b0),
    .LOWEST_CODE (2'd0)
  ) u_stage4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage3_valid),
    .in_frame_start  (stage3_frame_start),
    .in_tags         (stage3_tags),
    .in_n_code       (stage3_n_code),
    .in_re           (stage3_re),
    .in_im           (stage3_im),
    .out_valid       (stage4_valid),
    .out_frame_start (stage4_frame_start),
    .out_tags        (stage4_tags),
    .out_n_code      (stage4_n_code),
    .out_re          (stage4_re),
    .out_im          (stage4_im),
    .out_position    (stage4_position)
  );

  lane_twiddle #(
    .POSITION_BITS (6),
    .LOWEST_CODE   (2'd0)
  ) u_twiddle2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage4_valid),
    .in_frame_start  (stage4_frame_start),
    .in_tags         (stage4_tags),
    .in_n_code       (stage4_n_code),
    .in_re           (stage4_re),
    .in_im           (stage4_im),
    .in_position     (stage4_position),
    .out_valid       (twiddle2_valid),
    .out_frame_start (twiddle2_frame_start),
    .out_tags        (twiddle2_tags),
    .out_n_code      (twiddle2_n_code),
    .out_re          (twiddle2_re),
    .out_im          (twiddle2_im)
  );

  lane_fft_stage #(
    .DELAY       (8),
    .SECOND      (1'b0),
    .MEMORY      (1'b0),
    .LOWEST_CODE (2'd0)
  ) u_stage5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (twiddle2_valid),
    .in_frame_start  (twiddle2_frame_start),
    .in_tags         (twiddle2_tags),
    .in_n_code       (twiddle2_n_code),
    .in_re           (twiddle2_re),
    .in_im           (twiddle2_im),
    .out_valid       (stage5_valid),
    .out_frame_start (stage5_frame_start),
    .out_tags        (stage5_tags),
    .out_n_code      (stage5_n_code),
    .out_re          (stage5_re),
    .out_im          (stage5_im),
    .out_position    ()
  );

  lane_fft_stage #(
    .DELAY       (4),
    .SECOND      (1'b1),
    .MEMORY      (1'b0),
    .LOWEST_CODE (2'd0)
  ) u_stage6 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage5_valid),
    .in_frame_start  (stage5_frame_start),
    .in_tags         (stage5_tags),
    .in_n_code       (stage5_n_code),
    .in_re           (stage5_re),
    .in_im           (stage5_im),
    .out_valid       (stage6_valid),
    .out_frame_start (stage6_frame_start),
    .out_tags        (stage6_tags),
    .out_n_code      (stage6_n_code),
    .out_re          (stage6_re),
    .out_im          (stage6_im),
    .out_position    (stage6_position)
  );

  lane_twiddle #(
    .POSITION_BITS (4),
    .LOWEST_CODE   (2'd0)
  ) u_twiddle3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage6_valid),
    .in_frame_start  (stage6_frame_start),
    .in_tags         (stage6_tags),
    .in_n_code       (stage6_n_code),
    .in_re           (stage6_re),
    .in_im           (stage6_im),
    .in_position     (stage6_position),
    .out_valid       (twiddle3_valid),
    .out_frame_start (twiddle3_frame_start),
    .out_tags        (twiddle3_tags),
    .out_n_code      (twiddle3_n_code),
    .out_re          (twiddle3_re),
    .out_im          (twiddle3_im)
  );

  lane_fft_stage #(
    .DELAY       (2),
    .SECOND      (1'b0),
    .MEMORY      (1'b0),
    .LOWEST_CODE (2'd0)
  ) u_stage7 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (twiddle3_valid),
    .in_frame_start  (twiddle3_frame_start),
    .in_tags         (twiddle3_tags),
    .in_n_code       (twiddle3_n_code),
    .in_re           (twiddle3_re),
    .in_im           (twiddle3_im),
    .out_valid       (stage7_valid),
    .out_frame_start (stage7_frame_start),
    .out_tags        (stage7_tags),
    .out_n_code      (stage7_n_code),
    .out_re          (stage7_re),
    .out_im          (stage7_im),
    .out_position    ()
  );

  lane_fft_stage #(
    .DELAY       (1),
    .SECOND      (1'b1),
    .MEMORY      (1'b0),
    .LOWEST_CODE (2'd0)
  ) u_stage8 (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (stage7_valid),
    .in_frame_start  (stage7_frame_start),
    .in_tags         (stage7_tags),
    .in_n_code       (stage7_n_code),
    .in_re           (stage7_re),
    .in_im           (stage7_im),
    .out_valid       (stage8_valid),
    .out_frame_start (),
    .out_tags        (stage8_tags),
    .out_n_code      (stage8_n_code),
    .out_re          (stage8_re),
    .out_im          (stage8_im),
    .out_position    ()
  );

  assign out_valid = stage8_valid;
  assign out_tags = stage8_tags;
  assign out_n_code = stage8_n_code;
  assign out_re = stage8_re;
  assign out_im = stage8_im;

endmodule
