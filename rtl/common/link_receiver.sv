module link_receiver #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ack,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] entry [3];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic             pop;

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];
  assign pop = out_valid && out_ready;

  // three entries cover the acknowledge's round trip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      in_ack <= 1'b0;
    end else begin
      in_ack <= pop;
      if (in_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (in_valid && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !in_valid) begin
        count <= count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
    end
  end

endmodule
