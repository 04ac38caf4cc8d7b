module lane_link_tb;

  localparam int LANES = 4;
  localparam int WARMUP = 100;
  localparam int WINDOW = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  // result slots between the lanes: west side of lane k
  logic [3:0]   west_valid [LANES];
  logic [255:0] west_data [LANES];
  logic [3:0]   west_ack [LANES];
  logic [2:0]   east_ack [LANES];

  // every lane sends its own words as fast as its station takes them
  logic         own_valid [LANES];
  logic [63:0]  own_data [LANES];
  logic         own_ready [LANES];
  logic [55:0]  own_sequence [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]   in_valid;
    logic [191:0] in_data;

    if (lane == LANES - 1) begin : g_last
      assign in_valid = 3'd0;
      assign in_data = 192'd0;
    end else begin : g_inner
      assign in_valid = west_valid[lane + 1][2:0];
      assign in_data = west_data[lane + 1][191:0];
      assign west_ack[lane + 1] = {1'b0, east_ack[lane]};
    end

    assign own_valid[lane] = 1'b1;
    assign own_data[lane] = {8'(lane), own_sequence[lane]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        own_sequence[lane] <= '0;
      end else if (own_ready[lane]) begin
        own_sequence[lane] <= own_sequence[lane] + 56'd1;
      end
    end

    lane_result_station u_station (
      .clk           (clk),
      .rst_n         (rst_n),
      .own_valid     (own_valid[lane]),
      .own_data      (own_data[lane]),
      .own_ready     (own_ready[lane]),
      .res_out_valid (west_valid[lane]),
      .res_out_data  (west_data[lane]),
      .res_out_ack   (west_ack[lane]),
      .res_in_valid  (in_valid),
      .res_in_data   (in_data),
      .res_in_ack    (east_ack[lane])
    );
  end

  // the top level's receivers on lane 0's west slots
  int          west_every = 1;
  logic [31:0] cycle = '0;
  logic        top_ready;
  logic [3:0]  top_valid;
  logic [63:0] top_data [4];
  logic [55:0] top_expect [4];
  int          top_count [4];
  int          failures = 0;

  assign top_ready = (cycle % west_every) == 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 32'd1;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_top
    link_receiver #(
      .WIDTH (64)
    ) u_receiver (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (west_valid[0][slot]),
      .in_data   (west_data[0][64 * slot +: 64]),
      .in_ack    (west_ack[0][slot]),
      .out_valid (top_valid[slot]),
      .out_data  (top_data[slot]),
      .out_ready (top_ready)
    );

    // slot s carries lane s's words, in order
    always @(posedge clk) begin
      if (rst_n && top_valid[slot] && top_ready) begin
        if (top_data[slot] !== {8'(slot), top_expect[slot]}) begin
          if (failures < 10) begin
            $display("slot %0d: got %016h expected %016h", slot, top_data[slot], {8'(slot), top_expect[slot]});
          end
          failures++;
        end
        top_expect[slot] <= top_expect[slot] + 56'd1;
        if (cycle >= WARMUP && cycle < WARMUP + WINDOW) begin
          top_count[slot]++;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("west_every=%d", west_every));
    for (int slot = 0; slot < 4; slot++) begin
      top_expect[slot] = '0;
      top_count[slot] = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (WARMUP + WINDOW + 20) @(posedge clk);
    @(negedge clk);

    for (int slot = 0; slot < 4; slot++) begin
      $display("FIGURE words_per_cycle slot %0d %0.3f", slot, real'(top_count[slot]) / real'(WINDOW));
      if (top_count[slot] != WINDOW) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d faults", failures);
      $fatal(1);
    end
  end

endmodule
