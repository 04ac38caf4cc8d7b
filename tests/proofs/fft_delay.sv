module fft_delay_proof #(
  parameter int DEPTH = 32,
  parameter bit HELPERS = 1    // relate the reference's words to the line's, as induction needs
) (
  input logic        clk,
  input logic        rst_n,
  input logic        shift,
  input logic [31:0] din
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [31:0] dout;

  lane_fft_delay_flops #(
    .DEPTH (DEPTH)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .shift (shift),
    .din   (din),
    .dout  (dout)
  );

  // reference shift register, newest word first, with contents that no reset clears
  logic [31:0] reference [DEPTH];

  always_ff @(posedge clk) begin
    if (shift) begin
      reference[0] <= din;
      for (int k = 1; k < DEPTH; k++) begin
        reference[k] <= reference[k-1];
      end
    end
  end

  // words entered since the start or the last reset, up to DEPTH
  logic [COUNT_BITS-1:0] entered = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entered <= '0;
    end else if (shift && entered != COUNT_BITS'(DEPTH)) begin
      entered <= entered + 1'b1;
    end
  end

  always_comb begin
    if (entered == COUNT_BITS'(DEPTH)) begin
      assert (dout == reference[DEPTH-1]);
    end
    if (HELPERS) begin
      assert (entered <= COUNT_BITS'(DEPTH));
    end
  end

  // every word entered since the reset, at its place in the line: the shift register holds the word of age
  // k in word k, the circular buffer k + 1 words behind its pointer
  if (HELPERS) begin : g_helpers
    for (genvar k = 0; k < DEPTH; k++) begin : g_age
      logic [31:0] held;

      if (DEPTH >= 4) begin : g_circular
        localparam int POINTER_BITS = $clog2(DEPTH);
        logic [POINTER_BITS-1:0] place;

        assign place = dut.g_circular.oldest - POINTER_BITS'(k + 1);
        assign held = dut.line[place];
      end else begin : g_shift
        assign held = dut.line[k];
      end

      always_comb begin
        if (entered > COUNT_BITS'(k)) begin
          assert (held == reference[k]);
        end
      end
    end
  end

endmodule
