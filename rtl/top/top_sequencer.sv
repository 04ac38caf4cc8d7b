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
  input  logic [19:0] word_dwell,
  input  logic [3:0]  word_overrun,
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
  output logic [31:0] count_dropped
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

  logic [4:0]  dwell_offset [4];
  logic [3:0]  word_head;
  logic [3:0]  word_later;
  logic [3:0]  word_earlier;
  logic [3:0]  discard;
  logic [3:0]  status_take;
  logic [3:0]  head_status_popped;
  logic [3:0]  lane_closed;
  logic [3:0]  closing_lanes;
  logic        merging;
  logic        active;
  logic        finish;
  logic        drop;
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

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dwell_offset[k] = word_dwell[5*k +: 5] - trace_dwell;
      word_head[k] = dwell_offset[k] == 5'd0;
      word_later[k] = (dwell_offset[k] != 5'd0) && !dwell_offset[k][4];
      word_earlier[k] = dwell_offset[k][4];
    end
  end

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

  // counters, overruns a cycle late to keep the receiver heads off the adder
  assign overrun_popped = (discard | status_take) & word_status & word_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_increment <= 3'd0;
      count_traces <= 32'd0;
      count_overruns <= 32'd0;
      count_dropped <= 32'd0;
    end else begin
      overrun_increment <= 3'(overrun_popped[0]) + 3'(overrun_popped[1])
                         + 3'(overrun_popped[2]) + 3'(overrun_popped[3]);
      if (copy_done) begin
        count_traces <= count_traces + 32'd1;
      end
      if (overrun_increment != 3'd0) begin
        count_overruns <= count_overruns + 32'(overrun_increment);
      end
      if (drop) begin
        count_dropped <= count_dropped + 32'd1;
      end
    end
  end

endmodule
