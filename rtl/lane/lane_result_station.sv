module lane_result_station (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         own_valid,
  input  logic [63:0]  own_data,
  output logic         own_ready,

  output logic [3:0]   res_out_valid,
  output logic [255:0] res_out_data,
  input  logic [3:0]   res_out_ack,

  input  logic [2:0]   res_in_valid,
  input  logic [191:0] res_in_data,
  output logic [2:0]   res_in_ack
);

  logic [3:0]  send_valid;
  logic [63:0] send_data [4];
  logic [3:0]  send_ready;

  // the lane's own words wait in a buffer of two, so that own_ready comes from a register and an
  // acknowledge from the west reaches only the sender and this buffer. two words keep one word a
  // cycle, as the buffer is full only while the sender holds a word back
  logic [63:0] own_entry [2];
  logic [1:0]  own_count;
  logic        own_head;
  logic        own_tail;
  logic        own_push;
  logic        own_pop;

  assign own_ready = own_count != 2'd2;
  assign own_push = own_valid && own_ready;
  assign own_pop = send_valid[0] && send_ready[0];
  assign send_valid[0] = own_count != 2'd0;
  assign send_data[0] = own_entry[own_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_count <= 2'd0;
      own_head <= 1'b0;
      own_tail <= 1'b0;
    end else begin
      if (own_push && !own_pop) begin
        own_count <= own_count + 2'd1;
      end else if (own_pop && !own_push) begin
        own_count <= own_count - 2'd1;
      end
      if (own_push) begin
        own_tail <= !own_tail;
      end
      if (own_pop) begin
        own_head <= !own_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (own_push) begin
      own_entry[own_tail] <= own_data;
    end
  end

  // east slot s goes west on slot s + 1
  for (genvar slot = 0; slot < 3; slot++) begin : g_east
    link_receiver #(
      .WIDTH (64)
    ) u_receiver (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (res_in_valid[slot]),
      .in_data   (res_in_data[64 * slot +: 64]),
      .in_ack    (res_in_ack[slot]),
      .out_valid (send_valid[slot + 1]),
      .out_data  (send_data[slot + 1]),
      .out_ready (send_ready[slot + 1])
    );
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_west
    link_sender #(
      .WIDTH (64)
    ) u_sender (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (send_valid[slot]),
      .in_data   (send_data[slot]),
      .in_ready  (send_ready[slot]),
      .out_valid (res_out_valid[slot]),
      .out_data  (res_out_data[64 * slot +: 64]),
      .out_ack   (res_out_ack[slot])
    );
  end

endmodule
