module top_result_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_reserve,
  output logic        write_room,
  input  logic        write_valid,
  input  logic [63:0] write_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  // pointers carry a wrap bit, and the reserve pointer leads the write pointer by the words in flight
  logic [8:0]  reserve_pointer;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  read_base;
  logic        read_taken;
  logic        readable;
  logic        read;
  logic        output_held;
  logic        move;
  logic [63:0] read_data;

  assign write_room = !((reserve_pointer[7:0] == read_pointer[7:0])
                        && (reserve_pointer[8] != read_pointer[8]));
  assign readable = write_pointer != read_pointer;

  // res_ready arrives late, so a read is only registered, and the read pointer adds it in the
  // next cycle rather than carrying it through its own bits
  assign read_pointer = read_base + {8'd0, read_taken};

  // the memory output holds a word until the next read, so it serves as the stage before res_data
  assign move = output_held && (!res_valid || res_ready);
  assign read = readable && (!output_held || move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= 9'd0;
      write_pointer <= 9'd0;
      read_base <= 9'd0;
      read_taken <= 1'b0;
      output_held <= 1'b0;
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      if (write_reserve) begin
        reserve_pointer <= reserve_pointer + 9'd1;
      end
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      read_base <= read_pointer;
      read_taken <= read;
      output_held <= read || (output_held && !move);
      if (!res_valid || res_ready) begin
        res_valid <= output_held;
      end
      if (move) begin
        res_data <= read_data;
      end
    end
  end

  sram_tp256x32 u_low (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (write_pointer[7:0]),
    .write_data   (write_data[31:0]),
    .read_enable  (read),
    .read_addr    (read_pointer[7:0]),
    .read_data    (read_data[31:0])
  );

  sram_tp256x32 u_high (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (write_pointer[7:0]),
    .write_data   (write_data[63:32]),
    .read_enable  (read),
    .read_addr    (read_pointer[7:0]),
    .read_data    (read_data[63:32])
  );

endmodule
