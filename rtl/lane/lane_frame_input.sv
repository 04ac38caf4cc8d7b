module lane_frame_input #(
  parameter int MAX_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [30:0] sample,
  input  logic [1:0]  cfg_n_code,
  input  logic [15:0] cfg_window_a0,
  input  logic [15:0] cfg_window_a1,
  input  logic [15:0] cfg_window_a2,

  output logic        token_valid,
  output logic        token_frame_start,
  output logic [2:0]  token_tags,
  output logic [1:0]  token_n_code,
  output logic [7:0]  token_position,
  output logic [13:0] token_i,
  output logic [13:0] token_q,
  output logic [15:0] window_a0,
  output logic [15:0] window_a1,
  output logic [15:0] window_a2
);

  localparam logic [1:0] LARGEST_CODE = (MAX_POINTS == 256) ? 2'd2 : 2'd1;

  logic       valid;
  logic [1:0] marker;
  logic       in_dwell;
  logic [7:0] position;
  logic [1:0] n_code;

  logic       start;
  logic       continued;
  logic       dwell_sample;
  logic       dwell_end;
  logic       token;
  logic [1:0] config_code;
  logic [1:0] code;
  logic [7:0] sample_position;
  logic [7:0] last_position;
  logic       frame_done;

  assign valid = sample[30];
  assign marker = sample[29:28];

  // marker decoding
  assign start = valid && (marker == 2'd1);
  assign continued = valid && in_dwell && marker[1];
  assign dwell_sample = start || continued;
  assign dwell_end = valid && in_dwell && (marker != 2'd2);

  // outside a dwell every cycle is a token, so the last frame leaves the pipeline
  assign token = valid || !in_dwell;

  // frame position
  assign config_code = (cfg_n_code > LARGEST_CODE) ? LARGEST_CODE : cfg_n_code;
  assign code = start ? config_code : n_code;
  assign sample_position = start ? 8'd0 : position;
  assign last_position = (8'd64 << code) - 8'd1;
  assign frame_done = dwell_sample && (sample_position == last_position);

  // dwell state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dwell <= 1'b0;
      position <= 8'd0;
      n_code <= LARGEST_CODE;
    end else begin
      if (valid) begin
        in_dwell <= start || (in_dwell && (marker == 2'd2));
      end
      if (dwell_sample) begin
        position <= frame_done ? 8'd0 : sample_position + 8'd1;
      end
      if (start) begin
        n_code <= config_code;
      end
    end
  end

  // window coefficients of the dwell
  always_ff @(posedge clk) begin
    if (start) begin
      window_a0 <= cfg_window_a0;
      window_a1 <= cfg_window_a1;
      window_a2 <= cfg_window_a2;
    end
  end

  // token register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= token;
    end
  end

  always_ff @(posedge clk) begin
    if (token) begin
      token_frame_start <= dwell_sample && (sample_position == 8'd0);
      token_tags <= {frame_done, dwell_end, start};
      token_n_code <= code;
      token_position <= sample_position;
      token_i <= sample[13:0];
      token_q <= sample[27:14];
    end
  end

endmodule
