module link_sender #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ack
);

  logic [1:0] credits;
  logic       send;

  // a returning acknowledge is spent in the same cycle, so three credits keep one word a cycle
  assign in_ready = (credits != 2'd0) || out_ack;
  assign send = in_valid && in_ready;

  // credit count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd3;
    end else if (send && !out_ack) begin
      credits <= credits - 2'd1;
    end else if (out_ack && !send) begin
      credits <= credits + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= in_data;
    end
  end

endmodule
