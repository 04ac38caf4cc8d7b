module top_link_receiver #(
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
  logic             full;
  logic             pop;

  assign out_valid = count != 2'd0;
  assign full = count == 2'd3;
  assign pop = out_valid && out_ready;

  always_comb begin
    case (read_pointer)
      2'd0: out_data = entry[0];
      2'd1: out_data = entry[1];
      default: out_data = entry[2];
    endcase
  end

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

  // in_valid comes from lane 0 too late for a clock gate's enable. a free entry holds nothing, so the
  // entry that the write pointer names loads the port in every cycle while the receiver is not full,
  // and in_valid only moves the pointer on. the lane holds no credit while the receiver is full
  for (genvar k = 0; k < 3; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!full && (write_pointer == 2'(k))) begin
        entry[k] <= in_data;
      end
    end
  end

endmodule
