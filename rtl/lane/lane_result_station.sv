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

  assign send_valid[0] = own_valid;
  assign send_data[0] = own_data;
  assign own_ready = send_ready[0];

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
