module top_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dwell_accept_valid,
  input  logic [4:0]  dwell_accept_number,
  input  logic [15:0] dwell_accept_step,
  input  logic        dwell_accept_last,
  output logic        dwell_open_full,
  input  logic [3:0]  lane_enable,

  input  logic [3:0]  word_valid,
  input  logic [3:0]  word_status,
  input  logic [3:0]  word_head,
  input  logic [3:0]  word_later,
  input  logic [3:0]  word_earlier,
  output logic [4:0]  next_trace_dwell,
  input  logic [3:0]  word_overrun,
  input  logic [31:0] word_skipped,
  output logic [3:0]  word_pop,

  output logic        trace_start,
  output logic [3:0]  result_waiting,
  input  logic [3:0]  result_grant,
  input  logic        merge_busy,
  input  logic        merged_any,
  output logic        copy_enable,
  input  logic        copy_done,

  output logic        header_last,
  output logic [3:0]  header_mask,
  output logic [3:0]  header_overrun,
  output logic [15:0] header_step,

  output logic [31:0] count_traces,
  output logic [31:0] count_overruns,
  output logic [31:0] count_dropped,
  output logic [31:0] count_skipped
);

  localparam int OPEN_DWELLS = 8;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    START = 2'd1,
    MERGE = 2'd2,
    COPY  = 2'd3
  } trace_state_t;

  trace_state_t state;

  logic [4:0]  entry_number [OPEN_DWELLS];
  logic [15:0] entry_step [OPEN_DWELLS];
  logic        entry_last [OPEN_DWELLS];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  open_count;
  logic        open_empty;
  logic        table_full;
  logic        push;
  logic        pop;

  logic [4:0]  trace_dwell;
  logic [3:0]  status_taken;
  logic [3:0]  status_overrun;

  logic [3:0]  discard;
  logic [3:0]  status_take;
  logic [3:0]  head_status_popped;
  logic [3:0]  lane_closed;
  logic [3:0]  closing_lanes;
  logic        merging;
  logic        active;
  logic        finish;
  logic        drop;
  logic [3:0]  status_popped;
  logic [3:0]  overrun_popped;
  logic [2:0]  overrun_increment;

  // open dwells
  assign open_empty = open_count == 4'd0;
  assign table_full = open_count == 4'(OPEN_DWELLS);
  assign push = dwell_accept_valid && !table_full;
  assign pop = drop || copy_done;

  // the gate decides a cycle before its accept arrives, so full counts the accept in flight
  assign dwell_open_full = table_full || ((open_count == 4'(OPEN_DWELLS - 1)) && dwell_accept_valid);

  accept_taken : assert property (@(posedge clk) !(dwell_accept_valid && table_full));

  always_ff @(posedge clk) begin
    if (push) begin
      entry_number[write_index] <= dwell_accept_number;
      entry_step[write_index] <= dwell_accept_step;
      entry_last[write_index] <= dwell_accept_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      open_count <= 4'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      if (push && !pop) begin
        open_count <= open_count + 4'd1;
      end else if (pop && !push) begin
        open_count <= open_count - 4'd1;
      end
    end
  end

  // word classification against the head dwell, modulo 32
  assign merging = state == MERGE;
  assign active = (state == MERGE) || (state == COPY);

  // the data path places each head word against the head dwell of the next cycle
  assign next_trace_dwell = trace_start ? entry_number[read_index] : trace_dwell;

  assign discard = word_valid & ({4{state == IDLE && open_empty}}
                                 | ({4{active}} & (word_earlier | (word_head & ~header_mask))));
  assign status_take = word_valid & word_status & word_head & header_mask & {4{merging}};
  assign head_status_popped = word_pop & word_valid & word_status & word_head & {4{merging}};
  assign result_waiting = word_valid & ~word_status & word_head & header_mask & {4{merging}};
  assign word_pop = discard | status_take | result_grant;

  // a held word of a later dwell closes the head dwell for its lane
  assign lane_closed = status_taken | (word_valid & word_later);

  // with no lane enabled all four must close, so the head never runs ahead of the lanes' words
  assign closing_lanes = (header_mask == 4'd0) ? 4'hF : header_mask;
  assign finish = merging && ((lane_closed | ~closing_lanes) == 4'hF) && !merge_busy;
  assign drop = finish && !merged_any;

  // trace states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!open_empty) begin
            state <= START;
          end
        end
        START: begin
          state <= MERGE;
        end
        MERGE: begin
          if (finish) begin
            state <= merged_any ? COPY : IDLE;
          end
        end
        default: begin
          if (copy_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign trace_start = state == START;
  assign copy_enable = state == COPY;

  // trace settings, latched at the start
  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_dwell <= entry_number[read_index];
      header_step <= entry_step[read_index];
      header_last <= entry_last[read_index];
      header_mask <= lane_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_taken <= 4'd0;
      status_overrun <= 4'd0;
    end else if (trace_start) begin
      status_taken <= 4'd0;
      status_overrun <= 4'd0;
    end else begin
      status_taken <= status_taken | head_status_popped;
      status_overrun <= status_overrun | (head_status_popped & word_overrun);
    end
  end

  // a lane that closed the dwell without its own status word lost its readings
  assign header_overrun = header_mask & (~status_taken | status_overrun);

  // counters of traces and dropped dwells, a cycle late and in two halves whose upper one steps
  // when the lower one is full
  logic [1:0]       counted;
  logic [1:0][15:0] counter_low;
  logic [1:0][15:0] counter_high;
  logic [1:0]       counter_low_full;
  logic [1:0]       counter_saturated;
  logic [1:0]       counting;

  // both saturate at 0xFFFFFFFF: an event is counted only while some bit is 0
  for (genvar k = 0; k < 2; k++) begin : g_saturated
    assign counter_saturated[k] = counter_low_full[k] && (&counter_high[k]);
  end
  assign counting = counted & ~counter_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 2'd0;
      counter_low <= '0;
      counter_high <= '0;
      counter_low_full <= 2'd0;
    end else begin
      counted <= {drop, copy_done};
      for (int k = 0; k < 2; k++) begin
        if (counting[k]) begin
          counter_low[k] <= counter_low[k] + 16'd1;
        end
        if (counting[k] && counter_low_full[k]) begin
          counter_high[k] <= counter_high[k] + 16'd1;
        end
        counter_low_full[k] <= counting[k] ? (counter_low[k] == 16'hFFFE) : (counter_low[k] == 16'hFFFF);
      end
    end
  end

  assign count_traces = {counter_high[0], counter_low[0]};
  assign count_dropped = {counter_high[1], counter_low[1]};

  // overruns, up to four at once: the lower half keeps its carry for the upper half, and is shown a
  // cycle late beside it, so the count read is always that of the cycle before. the lower half and its
  // copy load only in the cycle after a change, so that they get clock gates
  logic [15:0] overruns_low;
  logic [15:0] overruns_low_shown;
  logic        overruns_moved;
  logic        overruns_carry;
  logic [15:0] overruns_high;
  logic [16:0] overruns_sum;
  logic        overruns_high_full;
  logic        overruns_stop;
  logic        overruns_saturated;

  assign status_popped = (discard | status_take) & word_status;
  assign overrun_popped = status_popped & word_overrun;
  assign overruns_sum = {1'b0, overruns_low} + {14'd0, overrun_increment};
  // the count saturates at 0xFFFFFFFF where the sum would pass it: the upper half is full, or will be
  // once the carry in flight is added, when the lower half carries again. No carry is then passed on, so
  // the upper half never wraps, and a flag set from then on shows the lower half as 0xFFFF. The flag is
  // set from the carry and the lower half is forced on its copy, off the adder's path, which has no
  // time to spare
  assign overruns_high_full = (&overruns_high[15:1]) && (overruns_high[0] || overruns_carry);
  assign overruns_stop = overruns_sum[16] && overruns_high_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_increment <= 3'd0;
      overruns_low <= 16'd0;
      overruns_low_shown <= 16'd0;
      overruns_saturated <= 1'b0;
      overruns_moved <= 1'b0;
      overruns_carry <= 1'b0;
      overruns_high <= 16'd0;
    end else begin
      if ((overrun_popped != 4'd0) || (overrun_increment != 3'd0)) begin
        overrun_increment <= 3'(overrun_popped[0]) + 3'(overrun_popped[1])
                           + 3'(overrun_popped[2]) + 3'(overrun_popped[3]);
      end
      if (overrun_increment != 3'd0) begin
        overruns_low <= overruns_sum[15:0];
      end
      overruns_moved <= overrun_increment != 3'd0;
      overruns_carry <= overruns_sum[16] && !overruns_high_full;
      if (overruns_stop) begin
        overruns_saturated <= 1'b1;
      end
      if (overruns_moved) begin
        overruns_low_shown <= overruns_low | {16{overruns_saturated}};
      end
      if (overruns_carry) begin
        overruns_high <= overruns_high + 16'd1;
      end
    end
  end

  assign count_overruns = {overruns_high, overruns_low_shown};

  // dwells skipped, summed over the same status words and kept in the same way. four fields of up to
  // 255 give at most 1,020 a cycle, so the lower half carries at most once a cycle
  logic [9:0]  skipped_increment;
  logic [15:0] skipped_low;
  logic [15:0] skipped_low_shown;
  logic        skipped_moved;
  logic        skipped_carry;
  logic [15:0] skipped_high;
  logic [16:0] skipped_sum;
  logic        skipped_high_full;
  logic        skipped_stop;
  logic        skipped_saturated;
  logic [9:0]  skipped_popped [4];

  for (genvar k = 0; k < 4; k++) begin : g_skipped
    assign skipped_popped[k] = status_popped[k] ? {2'b00, word_skipped[8*k +: 8]} : 10'd0;
  end

  assign skipped_sum = {1'b0, skipped_low} + {7'd0, skipped_increment};
  // saturates as the overruns do
  assign skipped_high_full = (&skipped_high[15:1]) && (skipped_high[0] || skipped_carry);
  assign skipped_stop = skipped_sum[16] && skipped_high_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_increment <= 10'd0;
      skipped_low <= 16'd0;
      skipped_low_shown <= 16'd0;
      skipped_saturated <= 1'b0;
      skipped_moved <= 1'b0;
      skipped_carry <= 1'b0;
      skipped_high <= 16'd0;
    end else begin
      if ((status_popped != 4'd0) || (skipped_increment != 10'd0)) begin
        skipped_increment <= skipped_popped[0] + skipped_popped[1] + skipped_popped[2] + skipped_popped[3];
      end
      if (skipped_increment != 10'd0) begin
        skipped_low <= skipped_sum[15:0];
      end
      skipped_moved <= skipped_increment != 10'd0;
      skipped_carry <= skipped_sum[16] && !skipped_high_full;
      if (skipped_stop) begin
        skipped_saturated <= 1'b1;
      end
      if (skipped_moved) begin
        skipped_low_shown <= skipped_low | {16{skipped_saturated}};
      end
      if (skipped_carry) begin
        skipped_high <= skipped_high + 16'd1;
      end
    end
  end

  assign count_skipped = {skipped_high, skipped_low_shown};

endmodule
