module lane_stream_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [123:0] smp_in,
  output logic [92:0]  smp_out,
  output logic         dwell_start
);

  logic        dwell_start_now;
  logic [2:0]  slot_valid;
  logic [29:0] slot_data [3];

  // valid start marker in slot 0
  assign dwell_start_now = smp_in[30] && (smp_in[29:28] == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_start <= 1'b0;
    end else begin
      dwell_start <= dwell_start_now;
    end
  end

  // slots 1 to 3 leave east as slots 0 to 2, with only the valid bits reset
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= smp_in[31 * slot + 61];
      end
    end

    always_ff @(posedge clk) begin
      slot_data[slot] <= smp_in[31 * slot + 60 -: 30];
    end

    assign smp_out[31 * slot + 30 -: 31] = {slot_valid[slot], slot_data[slot]};
  end

endmodule
