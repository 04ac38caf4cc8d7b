module queue_counter_proof #(
  parameter int COUNTER = 0,   // 0 DWELLS, 1 BLOCKED, 2 STEP_LOST
  parameter bit HELPERS = 1    // assert the start state's relations in every cycle too, as induction needs
) (
  input logic        clk,
  input logic        rst_n,
  input logic        step_valid,
  input logic [15:0] step_number,
  input logic        step_last,
  input logic        dwell_start,
  input logic        configured,
  input logic        dwell_open_full
);

  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  logic        start_accept;
  logic [31:0] counts [3];

  top_step_queue dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .step_valid          (step_valid),
    .step_number         (step_number),
    .step_last           (step_last),
    .dwell_start         (dwell_start),
    .configured          (configured),
    .dwell_open_full     (dwell_open_full),
    .start_accept        (start_accept),
    .dwell_accept_valid  (),
    .dwell_accept_number (),
    .dwell_accept_step   (),
    .dwell_accept_last   (),
    .count_dwells        (counts[0]),
    .count_blocked       (counts[1]),
    .count_step_lost     (counts[2])
  );

  // the step queue as specified: a start takes the oldest waiting step first, then the step of the cycle
  // is stored unless four still wait
  logic [2:0]  waiting;
  logic        taken;
  logic        lost;
  logic [2:0]  happened;
  logic [2:0]  happened_last;
  logic [31:0] shadow;
  logic        first = 1'b1;

  assign taken = dwell_start && waiting != 3'd0;
  assign lost = step_valid && waiting == 3'd4 && !taken;
  assign happened = {lost, dwell_start && !start_accept, start_accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 3'd0;
      happened_last <= 3'd0;
      shadow <= 32'd0;
    end else begin
      waiting <= waiting - 3'(taken) + 3'(step_valid && !lost);
      happened_last <= happened;
      if (happened_last[COUNTER] && shadow != FULL) begin
        shadow <= shadow + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // registers of the count that go with the shadow
  logic consistent;

  assign consistent = (dut.counter_low_full[COUNTER] == (dut.counter_low[COUNTER] == 16'hFFFF))
                      && (dut.counted[COUNTER] == happened_last[COUNTER])
                      && (COUNTER != 2 || (waiting == dut.count && waiting <= 3'd4));

  // the proof starts from any state in which the count's registers agree with the shadow, so that the top
  // is reached within a few cycles
  always_comb begin
    if (first) begin
      assume (consistent);
      assume (counts[COUNTER] == shadow);
    end
    if (HELPERS) begin
      assert (consistent);
    end
    assert (counts[COUNTER] == shadow);
  end

endmodule


module sequencer_counter_proof #(
  parameter int COUNTER = 0,   // 0 TRACES, 1 DROPPED, 2 OVERRUNS, 3 SKIPPED
  parameter bit STOP_FLAG = 0, // the sum keeps a flag of its own from the cycle in which it would pass the top
  parameter bit HELPERS = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        dwell_accept_valid,
  input logic [4:0]  dwell_accept_number,
  input logic [15:0] dwell_accept_step,
  input logic        dwell_accept_last,
  input logic [3:0]  lane_enable,
  input logic [3:0]  word_valid,
  input logic [3:0]  word_status,
  input logic [3:0]  word_head,
  input logic [3:0]  word_later,
  input logic [3:0]  word_earlier,
  input logic [3:0]  word_overrun,
  input logic [31:0] word_skipped,
  input logic [3:0]  result_grant,
  input logic        merge_busy,
  input logic        merged_any,
  input logic        copy_done
);

  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  logic [3:0]  word_pop;
  logic [3:0]  result_waiting;
  logic [31:0] counts [4];

  top_sequencer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .dwell_open_full     (),
    .lane_enable         (lane_enable),
    .word_valid          (word_valid),
    .word_status         (word_status),
    .word_head           (word_head),
    .word_later          (word_later),
    .word_earlier        (word_earlier),
    .next_trace_dwell    (),
    .word_overrun        (word_overrun),
    .word_skipped        (word_skipped),
    .word_pop            (word_pop),
    .trace_start         (),
    .result_waiting      (result_waiting),
    .result_grant        (result_grant),
    .merge_busy          (merge_busy),
    .merged_any          (merged_any),
    .copy_enable         (),
    .copy_done           (copy_done),
    .header_last         (),
    .header_mask         (),
    .header_overrun      (),
    .header_step         (),
    .count_traces        (counts[0]),
    .count_overruns      (counts[2]),
    .count_dropped       (counts[1]),
    .count_skipped       (counts[3])
  );

  // the merge grants only readings that wait for it
  always_comb begin
    assume ((result_grant & ~result_waiting) == 4'd0);
  end

  // status words taken or discarded in this cycle, and what they add
  logic [3:0] status_popped;
  logic [9:0] overruns_added;
  logic [9:0] skipped_added;
  logic [9:0] added;

  assign status_popped = word_pop & word_valid & word_status;
  assign overruns_added = 10'(status_popped[0] && word_overrun[0]) + 10'(status_popped[1] && word_overrun[1])
                          + 10'(status_popped[2] && word_overrun[2]) + 10'(status_popped[3] && word_overrun[3]);
  assign skipped_added = (status_popped[0] ? 10'(word_skipped[7:0]) : 10'd0)
                         + (status_popped[1] ? 10'(word_skipped[15:8]) : 10'd0)
                         + (status_popped[2] ? 10'(word_skipped[23:16]) : 10'd0)
                         + (status_popped[3] ? 10'(word_skipped[31:24]) : 10'd0);

  // a dropped dwell has no port of its own: the sequencer's drop condition stands for it
  always_comb begin
    case (COUNTER)
      0: added = 10'(copy_done);
      1: added = 10'(dut.drop);
      2: added = overruns_added;
      default: added = skipped_added;
    endcase
  end

  // shadow count, taking an event where the specification says the count shows it: from the second
  // cycle after it for traces and dropped dwells, from the third for status words
  logic [9:0]  added_last;
  logic [9:0]  added_before;
  logic [9:0]  due;
  logic [32:0] sum;
  logic [31:0] shadow;
  logic        first = 1'b1;

  assign due = (COUNTER < 2) ? added_last : added_before;
  assign sum = {1'b0, shadow} + 33'(due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_last <= 10'd0;
      added_before <= 10'd0;
      shadow <= 32'd0;
    end else begin
      added_last <= added;
      added_before <= added_last;
      shadow <= sum[32] ? FULL : sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // registers of the count that go with the shadow. For the sums, the lower half with the carry on its
  // way to the upper half must already hold the shadow with the increment of the cycle before, and once
  // the stop flag is set the upper half is full, no carry waits and the shadow reaches the top
  logic consistent;

  if (COUNTER < 2) begin : g_single
    assign consistent = (dut.counter_low_full[COUNTER] == (dut.counter_low[COUNTER] == 16'hFFFF))
                        && (10'(dut.counted[COUNTER]) == added_last);
  end else begin : g_sum
    logic [9:0]  increment;
    logic        moved;
    logic        carry;
    logic [15:0] low;
    logic [15:0] high;
    logic        stopped;
    logic [32:0] total;
    logic [32:0] next_shadow;

    if (COUNTER == 2) begin : g_overruns
      assign increment = 10'(dut.overrun_increment);
      assign moved = dut.overruns_moved;
      assign carry = dut.overruns_carry;
      assign low = dut.overruns_low;
      assign high = dut.overruns_high;
      if (STOP_FLAG) begin : g_flag
        assign stopped = dut.overruns_saturated;
      end else begin : g_no_flag
        assign stopped = 1'b0;
      end
    end else begin : g_skipped
      assign increment = dut.skipped_increment;
      assign moved = dut.skipped_moved;
      assign carry = dut.skipped_carry;
      assign low = dut.skipped_low;
      assign high = dut.skipped_high;
      if (STOP_FLAG) begin : g_flag
        assign stopped = dut.skipped_saturated;
      end else begin : g_no_flag
        assign stopped = 1'b0;
      end
    end

    assign total = {(17'(high) + 17'(carry)), low[15:0]};
    assign next_shadow = {1'b0, shadow} + 33'(added_before);
    assign consistent = (increment == added_last) && (moved == (added_before != 10'd0))
                        && (stopped ? (high == 16'hFFFF && !carry && (next_shadow >= {1'b0, FULL}))
                                    : (total == (next_shadow[32] ? {1'b0, FULL} : next_shadow)));
  end

  // the proof starts from any state in which the count's registers agree with the shadow, so that the top
  // is reached within a few cycles
  always_comb begin
    if (first) begin
      assume (consistent);
      assume (counts[COUNTER] == shadow);
    end
    if (HELPERS) begin
      assert (consistent);
    end
    assert (counts[COUNTER] == shadow);
  end

endmodule
