module lane_fft_stage #(
  parameter int         DELAY = 32,
  parameter bit         SECOND = 1'b0,
  parameter bit         MEMORY = 1'b0,
  parameter logic [1:0] LOWEST_CODE = 2'd0,
  localparam int        DELAY_BITS = $clog2(DELAY),
  localparam int        PHASE_BITS = SECOND ? DELAY_BITS + 2 : DELAY_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_frame_start,
  input  logic [2:0]            in_tags,
  input  logic [1:0]            in_n_code,
  input  logic [15:0]           in_re,
  input  logic [15:0]           in_im,

  output logic                  out_valid,
  output logic                  out_frame_start,
  output logic [2:0]            out_tags,
  output logic [1:0]            out_n_code,
  output logic [15:0]           out_re,
  output logic [15:0]           out_im,
  output logic [PHASE_BITS-1:0] out_position
);

  logic                  active;
  logic [PHASE_BITS-1:0] count;
  logic [PHASE_BITS-1:0] output_count;
  logic                  pending;
  logic [PHASE_BITS-1:0] phase;
  logic                  fill;
  logic                  rotate;
  logic                  first_sum;
  logic [PHASE_BITS-1:0] position;

  // a token whose N leaves this stage out passes through unchanged
  assign active = in_valid && (in_n_code >= LOWEST_CODE);

  // block phase, restarted by the first sample of every frame
  assign phase = in_frame_start ? '0 : count;
  assign fill = !phase[DELAY_BITS];
  assign rotate = SECOND && (phase[PHASE_BITS-1:PHASE_BITS-2] == 2'b11);

  // the new frame's first sum leaves DELAY samples after its start, and until then the delay line
  // still sends the previous frame, so the output position keeps counting
  assign first_sum = pending && (phase == PHASE_BITS'(DELAY));
  assign position = first_sum ? '0 : output_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      output_count <= '0;
      pending <= 1'b0;
    end else if (active) begin
      count <= phase + 1'b1;
      output_count <= position + 1'b1;
      pending <= in_frame_start || (pending && !first_sum);
    end
  end

  // butterfly
  logic [31:0]        delay_out;
  logic [31:0]        delay_in;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;

  assign a_re = $signed({delay_out[31], delay_out[31:16]});
  assign a_im = $signed({delay_out[15], delay_out[15:0]});

  // multiplying by -j swaps the parts and negates the new imaginary part
  assign b_re = rotate ? $signed({in_im[15], in_im}) : $signed({in_re[15], in_re});
  assign b_im = rotate ? -$signed({in_re[15], in_re}) : $signed({in_im[15], in_im});

  assign sum_re = a_re + b_re;
  assign sum_im = a_im + b_im;
  assign difference_re = a_re - b_re;
  assign difference_im = a_im - b_im;

  assign delay_in = fill ? {in_re, in_im} : {difference_re[16:1], difference_im[16:1]};

  if (MEMORY) begin : g_memory
    lane_fft_delay_sram #(
      .DEPTH (DELAY)
    ) u_delay (
      .clk   (clk),
      .rst_n (rst_n),
      .shift (active),
      .din   (delay_in),
      .dout  (delay_out)
    );
  end else begin : g_flops
    lane_fft_delay_flops #(
      .DEPTH (DELAY)
    ) u_delay (
      .clk   (clk),
      .rst_n (rst_n),
      .shift (active),
      .din   (delay_in),
      .dout  (delay_out)
    );
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_tags <= in_tags;
      out_n_code <= in_n_code;
      out_position <= position;
      if (!active) begin
        out_frame_start <= in_frame_start;
        out_re <= in_re;
        out_im <= in_im;
      end else if (fill) begin
        out_frame_start <= first_sum;
        out_re <= delay_out[31:16];
        out_im <= delay_out[15:0];
      end else begin
        out_frame_start <= first_sum;
        out_re <= sum_re[16:1];
        out_im <= sum_im[16:1];
      end
    end
  end

endmodule
