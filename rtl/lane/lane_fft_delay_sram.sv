module lane_fft_delay_sram #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  localparam int WORDS = DEPTH / 2;
  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic                    odd;
  logic [ADDRESS_BITS-1:0] address;
  logic [ADDRESS_BITS-1:0] next_address;
  logic [5:0]              sram_address;
  logic [31:0]             held;
  logic [63:0]             word;
  logic [63:0]             rdata;

  // an even shift reads the oldest word, the odd shift after it writes the newest pair
  assign next_address = address + 1'b1;
  assign sram_address = 6'(odd ? address : next_address);

  sram_sp64x64 u_sram (
    .clk   (clk),
    .enable(shift),
    .write (odd),
    .addr  (sram_address),
    .wdata ({din, held}),
    .rdata (rdata)
  );

  assign dout = odd ? word[63:32] : word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
      address <= '0;
    end else if (shift) begin
      odd <= !odd;
      if (odd) begin
        address <= next_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift && !odd) begin
      held <= din;
    end
  end

  // the read data stay on the macro's outputs until the next read, so the word is taken at the odd shift
  always_ff @(posedge clk) begin
    if (shift && odd) begin
      word <= rdata;
    end
  end

endmodule
