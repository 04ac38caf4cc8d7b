module top_data_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   lane_valid,
  input  logic [255:0] lane_data,
  output logic [3:0]   lane_ack,

  input  logic         dwell_accept_valid,
  input  logic [4:0]   dwell_accept_number,
  input  logic [15:0]  dwell_accept_step,
  input  logic         dwell_accept_last,
  output logic         dwell_open_full,
  input  logic [5:0]   overlap,
  input  logic [3:0]   lane_enable,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  output logic [31:0]  count_traces,
  output logic [31:0]  count_overruns,
  output logic [31:0]  count_dropped,
  output logic [31:0]  count_skipped
);

  // lane result receivers, each followed by a register for the word at its head, so that the
  // sequencer and the merge read their word from a flip-flop and not through the receiver's
  // entry select, and their pops reach only that register and the receiver's pointers
  logic [3:0]   word_valid;
  logic [255:0] word_data;
  logic [3:0]   word_pop;
  logic [3:0]   receiver_valid;
  logic [255:0] receiver_data;
  logic [3:0]   receiver_take;
  logic [3:0]   word_head;
  logic [3:0]   word_later;
  logic [3:0]   word_earlier;
  logic [4:0]   next_trace_dwell;

  for (genvar k = 0; k < 4; k++) begin : g_receiver
    top_link_receiver #(.WIDTH(64)) u_receiver (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[k]),
      .in_data   (lane_data[64*k +: 64]),
      .in_ack    (lane_ack[k]),
      .out_valid (receiver_valid[k]),
      .out_data  (receiver_data[64*k +: 64]),
      .out_ready (receiver_take[k])
    );

    assign receiver_take[k] = receiver_valid[k] && (!word_valid[k] || word_pop[k]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[k] <= 1'b0;
      end else begin
        word_valid[k] <= receiver_take[k] || (word_valid[k] && !word_pop[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (receiver_take[k]) begin
        word_data[64*k +: 64] <= receiver_data[64*k +: 64];
      end
    end

    // the head word's place against the head dwell of the next cycle, found for both words that
    // can be at the head then, so that the pop only chooses between registers. the offset
    // (word dwell - head dwell) modulo 32 is 0 for the head dwell, 1 to 15 for a later dwell and
    // 16 to 31 for an earlier one
    logic [4:0] offset_taken;
    logic [4:0] offset_held;
    logic [2:0] place_taken;
    logic [2:0] place_held;
    logic       taken;

    assign offset_taken = receiver_data[64*k + 56 +: 5] - next_trace_dwell;
    assign offset_held = word_data[64*k + 56 +: 5] - next_trace_dwell;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken <= 1'b0;
      end else begin
        taken <= receiver_take[k];
      end
    end

    always_ff @(posedge clk) begin
      place_taken <= {offset_taken[4], (offset_taken != 5'd0) && !offset_taken[4], offset_taken == 5'd0};
      place_held <= {offset_held[4], (offset_held != 5'd0) && !offset_held[4], offset_held == 5'd0};
    end

    assign {word_earlier[k], word_later[k], word_head[k]} = taken ? place_taken : place_held;
  end

  // word fields
  logic [3:0]   word_status;
  logic [3:0]   word_overrun;
  logic [31:0]  word_skipped;
  logic [7:0]   result_code;
  logic [31:0]  result_bin;
  logic [191:0] result_readings;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_status[k] = word_data[64*k + 63];
      word_overrun[k] = word_data[64*k + 46];
      word_skipped[8*k +: 8] = word_data[64*k + 38 +: 8];
      result_code[2*k +: 2] = word_data[64*k + 61 +: 2];
      result_bin[8*k +: 8] = word_data[64*k + 48 +: 8];
      result_readings[48*k +: 48] = word_data[64*k +: 48];
    end
  end

  logic         trace_start;
  logic [3:0]   result_waiting;
  logic [3:0]   result_grant;
  logic         merge_busy;
  logic         merged_any;
  logic         copy_enable;
  logic         copy_done;
  logic         header_last;
  logic [3:0]   header_mask;
  logic [3:0]   header_overrun;
  logic [15:0]  header_step;

  top_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .dwell_open_full     (dwell_open_full),
    .lane_enable         (lane_enable),
    .word_valid          (word_valid),
    .word_status         (word_status),
    .word_head           (word_head),
    .word_later          (word_later),
    .word_earlier        (word_earlier),
    .next_trace_dwell    (next_trace_dwell),
    .word_overrun        (word_overrun),
    .word_skipped        (word_skipped),
    .word_pop            (word_pop),
    .trace_start         (trace_start),
    .result_waiting      (result_waiting),
    .result_grant        (result_grant),
    .merge_busy          (merge_busy),
    .merged_any          (merged_any),
    .copy_enable         (copy_enable),
    .copy_done           (copy_done),
    .header_last         (header_last),
    .header_mask         (header_mask),
    .header_overrun      (header_overrun),
    .header_step         (header_step),
    .count_traces        (count_traces),
    .count_overruns      (count_overruns),
    .count_dropped       (count_dropped),
    .count_skipped       (count_skipped)
  );

  logic        buffer_room;
  logic        buffer_reserve;
  logic        buffer_write;
  logic [63:0] buffer_data;

  top_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .overlap         (overlap),
    .trace_start     (trace_start),
    .result_waiting  (result_waiting),
    .result_grant    (result_grant),
    .result_code     (result_code),
    .result_bin      (result_bin),
    .result_readings (result_readings),
    .merge_busy      (merge_busy),
    .merged_any      (merged_any),
    .copy_enable     (copy_enable),
    .copy_done       (copy_done),
    .header_last     (header_last),
    .header_mask     (header_mask),
    .header_overrun  (header_overrun),
    .header_step     (header_step),
    .header_trace    (count_traces[15:0]),
    .buffer_room     (buffer_room),
    .buffer_reserve  (buffer_reserve),
    .buffer_write    (buffer_write),
    .buffer_data     (buffer_data)
  );

  top_result_buffer u_result_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_reserve (buffer_reserve),
    .write_room    (buffer_room),
    .write_valid   (buffer_write),
    .write_data    (buffer_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

endmodule
