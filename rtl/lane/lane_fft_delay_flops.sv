module lane_fft_delay_flops #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        shift,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] line [DEPTH];

  assign dout = line[DEPTH-1];

  always_ff @(posedge clk) begin
    if (shift) begin
      line[0] <= din;
      for (int k = 1; k < DEPTH; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

endmodule
