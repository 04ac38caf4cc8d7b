module lane_fft_delay_flops #(
  parameter int DEPTH = 32,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] line [DEPTH];

  // lines of four words and more are circular buffers: a shift writes only the oldest word, so that one word
  // is clocked per sample instead of the whole line
  if (DEPTH >= 4) begin : g_circular
    logic [POINTER_BITS-1:0] oldest;
    logic [POINTER_BITS-1:0] next_oldest;
    logic [31:0]             oldest_word;

    // the pointer wraps by overflow
    if ((DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
      $error("lane_fft_delay_flops: DEPTH %0d is not a power of two", DEPTH);
    end

    // the read word is registered, so that the butterfly starts from a flop rather than from the line's
    // read multiplexer. A shift takes the word after the oldest one, which the same shift does not write.
    assign next_oldest = oldest + 1'b1;
    assign dout = oldest_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest <= '0;
      end else if (shift) begin
        oldest <= next_oldest;
      end
    end

    always_ff @(posedge clk) begin
      if (shift) begin
        oldest_word <= line[next_oldest];
      end
    end

    always_ff @(posedge clk) begin
      for (int word = 0; word < DEPTH; word++) begin
        if (shift && oldest == POINTER_BITS'(word)) begin
          line[word] <= din;
        end
      end
    end
  end else begin : g_shift
    assign dout = line[DEPTH-1];

    always_ff @(posedge clk) begin
      if (shift) begin
        line[0] <= din;
        for (int k = 1; k < DEPTH; k++) begin
          line[k] <= line[k-1];
        end
      end
    end
  end

endmodule
