module counter_saturation_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam longint FULL = 64'hFFFF_FFFF;
  localparam int COUNTERS = 7;
  localparam longint CYCLE_LIMIT = 200000;

  // counters
  localparam int DWELLS = 0;
  localparam int BLOCKED = 1;
  localparam int STEP_LOST = 2;
  localparam int TRACES = 3;
  localparam int DROPPED = 4;
  localparam int OVERRUNS = 5;
  localparam int SKIPPED = 6;

  // cycles from an event to the first count that includes it
  localparam int LATENCY [COUNTERS] = '{2, 2, 2, 2, 2, 3, 3};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  // step queue
  logic        step_valid = 1'b0;
  logic [15:0] step_number = 16'd0;
  logic        step_last = 1'b0;
  logic        dwell_start = 1'b0;
  logic        configured = 1'b1;
  logic        queue_open_full = 1'b0;
  logic        start_accept;
  logic        queue_accept_valid;
  logic [4:0]  queue_accept_number;
  logic [15:0] queue_accept_step;
  logic        queue_accept_last;
  logic [31:0] count_dwells;
  logic [31:0] count_blocked;
  logic [31:0] count_step_lost;

  top_step_queue u_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .step_valid          (step_valid),
    .step_number         (step_number),
    .step_last           (step_last),
    .dwell_start         (dwell_start),
    .configured          (configured),
    .dwell_open_full     (queue_open_full),
    .start_accept        (start_accept),
    .dwell_accept_valid  (queue_accept_valid),
    .dwell_accept_number (queue_accept_number),
    .dwell_accept_step   (queue_accept_step),
    .dwell_accept_last   (queue_accept_last),
    .count_dwells        (count_dwells),
    .count_blocked       (count_blocked),
    .count_step_lost     (count_step_lost)
  );

  // sequencer
  logic        dwell_accept_valid = 1'b0;
  logic [4:0]  dwell_accept_number = 5'd0;
  logic [15:0] dwell_accept_step = 16'd0;
  logic        dwell_accept_last = 1'b0;
  logic        dwell_open_full;
  logic [3:0]  lane_enable = 4'hF;
  logic [3:0]  word_valid = 4'd0;
  logic [3:0]  word_status = 4'd0;
  logic [3:0]  word_head = 4'd0;
  logic [3:0]  word_later = 4'd0;
  logic [3:0]  word_earlier = 4'd0;
  logic [4:0]  next_trace_dwell;
  logic [3:0]  word_overrun = 4'd0;
  logic [31:0] word_skipped = 32'd0;
  logic [3:0]  word_pop;
  logic        trace_start;
  logic [3:0]  result_waiting;
  logic        merged_any;
  logic        copy_enable;
  logic        copy_done;
  logic        header_last;
  logic [3:0]  header_mask;
  logic [3:0]  header_overrun;
  logic [15:0] header_step;
  logic [31:0] count_traces;
  logic [31:0] count_overruns;
  logic [31:0] count_dropped;
  logic [31:0] count_skipped;

  // bit 0 of a dwell's step number chooses its outcome: 1 merges a reading and copies a trace, 0 is dropped
  assign merged_any = header_step[0];
  assign copy_done = copy_enable;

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
    .result_grant        (4'd0),
    .merge_busy          (1'b0),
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

  // bench state
  int          errors = 0;
  longint      cycle = 0;
  int          reset_edges = 0;
  int unsigned random_state = 32'h2545_F491;
  int          queue_waiting = 0;
  int          dwells_open = 0;
  logic        merge_cycle = 1'b0;
  longint      expected [COUNTERS];
  longint      pending [COUNTERS][2];
  longint      events_saturated [COUNTERS];
  longint      steps_beside_saturated [COUNTERS];
  longint      first_full_cycle [COUNTERS];
  longint      wrong_cycles [COUNTERS];

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic string name_of(int counter);
    case (counter)
      DWELLS: return "DWELLS";
      BLOCKED: return "BLOCKED";
      STEP_LOST: return "STEP_LOST";
      TRACES: return "TRACES";
      DROPPED: return "DROPPED";
      OVERRUNS: return "OVERRUNS";
      default: return "SKIPPED";
    endcase
  endfunction

  function automatic logic [31:0] count_of(int counter);
    case (counter)
      DWELLS: return count_dwells;
      BLOCKED: return count_blocked;
      STEP_LOST: return count_step_lost;
      TRACES: return count_traces;
      DROPPED: return count_dropped;
      OVERRUNS: return count_overruns;
      default: return count_skipped;
    endcase
  endfunction

  function automatic bit module_saturated(int counter);
    int first;
    int last;
    first = (counter <= STEP_LOST) ? DWELLS : TRACES;
    last = (counter <= STEP_LOST) ? STEP_LOST : SKIPPED;
    for (int other = first; other <= last; other++) begin
      if (other != counter && expected[other] == FULL) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_expected();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = 0;
      pending[counter] = '{0, 0};
    end
  endtask

  // events of the cycle that ends at this edge, as the specification gives them at the ports
  always @(posedge clk) begin
    longint events [COUNTERS];
    bit     pop;

    if (!rst_n) begin
      // rst_n starts low, so at power-up the reset values arrive only with the first edge
      reset_edges++;
      if (reset_edges > 1) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (count_of(counter) !== 32'd0) begin
            fail($sformatf("%s reads %h during the reset", name_of(counter), count_of(counter)));
          end
        end
      end
      clear_expected();
      queue_waiting = 0;
      dwells_open = 0;
      merge_cycle <= 1'b0;
    end else begin
      reset_edges = 0;
      cycle++;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        events[counter] = 0;
      end

      // dwell gate: the start is judged first, then the step number of the cycle is stored
      pop = dwell_start && queue_waiting != 0;
      if (dwell_start) begin
        if (pop && configured && !queue_open_full) begin
          events[DWELLS] = 1;
        end else begin
          events[BLOCKED] = 1;
        end
      end
      if (start_accept !== (events[DWELLS] == 1)) begin
        fail($sformatf("start_accept %b where the gate accepts %0d", start_accept, events[DWELLS]));
      end
      if (pop) begin
        queue_waiting--;
      end
      if (step_valid) begin
        if (queue_waiting == 4) begin
          events[STEP_LOST] = 1;
        end else begin
          queue_waiting++;
        end
      end

      // sequencer: every dwell closes in its first merge cycle, and with no dwell open every word is discarded
      events[TRACES] = copy_done;
      events[DROPPED] = merge_cycle && !merged_any;
      if (copy_done || (merge_cycle && !merged_any)) begin
        dwells_open--;
      end
      if (dwell_accept_valid) begin
        dwells_open++;
      end
      merge_cycle <= trace_start;
      for (int k = 0; k < 4; k++) begin
        if (word_pop[k] && word_valid[k] && word_status[k]) begin
          events[OVERRUNS] += longint'(word_overrun[k]);
          events[SKIPPED] += longint'(word_skipped[8 * k +: 8]);
        end else if (word_valid[k] && word_status[k] && dwells_open == 0) begin
          fail($sformatf("status word of lane %0d not taken with no dwell open", k));
        end
      end

      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (longint'(count_of(counter)) != expected[counter]) begin
          errors++;
          wrong_cycles[counter]++;
          if (wrong_cycles[counter] <= 3) begin
            $display("ERROR cycle %0d: %s reads %h, expected %h", cycle, name_of(counter), count_of(counter),
                     32'(expected[counter]));
          end
        end

        // the count of this cycle takes the events of LATENCY cycles ago
        if (pending[counter][LATENCY[counter] - 2] != 0) begin
          if (expected[counter] == FULL) begin
            events_saturated[counter] += pending[counter][LATENCY[counter] - 2];
          end else if (module_saturated(counter)) begin
            steps_beside_saturated[counter]++;
          end
        end
        expected[counter] += pending[counter][LATENCY[counter] - 2];
        if (expected[counter] >= FULL) begin
          expected[counter] = FULL;
          if (first_full_cycle[counter] < 0) begin
            first_full_cycle[counter] = cycle + 1;
          end
        end
        pending[counter][1] = pending[counter][0];
        pending[counter][0] = events[counter];
      end
    end
  end

  task automatic settle();
    repeat (4) @(negedge clk);
  endtask

  // a preset forces a counter's registers for one edge to a count as a real run leaves it: nothing in
  // flight, the lower half's full flag set at 0xFFFF, the shown lower half equal to the lower half and no
  // carry waiting. Whole registers are forced, since part of a variable cannot be, so the counters that
  // share one are forced to their own values
  logic [2:0][15:0] preset_queue_low;
  logic [2:0][15:0] preset_queue_high;
  logic [2:0]       preset_queue_full;
  logic [1:0][15:0] preset_sequencer_low;
  logic [1:0][15:0] preset_sequencer_high;
  logic [1:0]       preset_sequencer_full;
  logic [15:0]      preset_sum_low;
  logic [15:0]      preset_sum_high;

  task automatic preset(int counter, longint value);
    settle();
    expected[counter] = value;
    case (counter)
      DWELLS, BLOCKED, STEP_LOST: begin
        preset_queue_low = u_queue.counter_low;
        preset_queue_high = u_queue.counter_high;
        preset_queue_full = u_queue.counter_low_full;
        preset_queue_low[counter] = value[15:0];
        preset_queue_high[counter] = value[31:16];
        preset_queue_full[counter] = value[15:0] == 16'hFFFF;
        force u_queue.counter_low = preset_queue_low;
        force u_queue.counter_high = preset_queue_high;
        force u_queue.counter_low_full = preset_queue_full;
        @(negedge clk);
        release u_queue.counter_low;
        release u_queue.counter_high;
        release u_queue.counter_low_full;
      end
      TRACES, DROPPED: begin
        preset_sequencer_low = u_sequencer.counter_low;
        preset_sequencer_high = u_sequencer.counter_high;
        preset_sequencer_full = u_sequencer.counter_low_full;
        preset_sequencer_low[counter - TRACES] = value[15:0];
        preset_sequencer_high[counter - TRACES] = value[31:16];
        preset_sequencer_full[counter - TRACES] = value[15:0] == 16'hFFFF;
        force u_sequencer.counter_low = preset_sequencer_low;
        force u_sequencer.counter_high = preset_sequencer_high;
        force u_sequencer.counter_low_full = preset_sequencer_full;
        @(negedge clk);
        release u_sequencer.counter_low;
        release u_sequencer.counter_high;
        release u_sequencer.counter_low_full;
      end
      OVERRUNS: begin
        preset_sum_low = value[15:0];
        preset_sum_high = value[31:16];
        force u_sequencer.overruns_low = preset_sum_low;
        force u_sequencer.overruns_low_shown = preset_sum_low;
        force u_sequencer.overruns_high = preset_sum_high;
        force u_sequencer.overruns_carry = 1'b0;
        @(negedge clk);
        release u_sequencer.overruns_low;
        release u_sequencer.overruns_low_shown;
        release u_sequencer.overruns_high;
        release u_sequencer.overruns_carry;
      end
      default: begin
        preset_sum_low = value[15:0];
        preset_sum_high = value[31:16];
        force u_sequencer.skipped_low = preset_sum_low;
        force u_sequencer.skipped_low_shown = preset_sum_low;
        force u_sequencer.skipped_high = preset_sum_high;
        force u_sequencer.skipped_carry = 1'b0;
        @(negedge clk);
        release u_sequencer.skipped_low;
        release u_sequencer.skipped_low_shown;
        release u_sequencer.skipped_high;
        release u_sequencer.skipped_carry;
      end
    endcase
  endtask

  // stimulus, driven at the falling edge
  task automatic queue_traffic(int cycles, int step_percent, int start_percent, int block_percent);
    repeat (cycles) begin
      @(negedge clk);
      step_valid = chance(step_percent);
      step_number = 16'(next_random());
      step_last = chance(10);
      dwell_start = chance(start_percent);
      configured = !chance(block_percent);
      queue_open_full = chance(block_percent);
    end
    @(negedge clk);
    step_valid = 1'b0;
    dwell_start = 1'b0;
    configured = 1'b1;
    queue_open_full = 1'b0;
  endtask

  // one dwell at a time through the open table; copy 1 gives a trace, 0 a dropped dwell. Every lane
  // shows a word of a later dwell, which closes the dwell for it in the first merge cycle
  task automatic dwell(bit copy);
    @(negedge clk);
    word_valid = 4'hF;
    word_later = 4'hF;
    dwell_accept_valid = 1'b1;
    dwell_accept_number = dwell_accept_number + 5'd1;
    dwell_accept_step = {15'(next_random()), copy};
    dwell_accept_last = chance(20);
    @(negedge clk);
    dwell_accept_valid = 1'b0;
    repeat (5) @(negedge clk);
    word_valid = 4'd0;
    word_later = 4'd0;
  endtask

  task automatic dwells(int count, int copy_percent);
    repeat (count) begin
      dwell(chance(copy_percent));
    end
  endtask

  // status words while no dwell is open, up to four at once; skipped_field < 0 draws each field at random
  task automatic status_words(int cycles, int lane_percent, int overrun_percent, int skipped_field);
    repeat (cycles) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        word_valid[k] = chance(lane_percent);
        word_overrun[k] = chance(overrun_percent);
        word_skipped[8 * k +: 8] = (skipped_field < 0) ? 8'(next_random()) : 8'(skipped_field);
      end
      word_status = 4'hF;
    end
    @(negedge clk);
    word_valid = 4'd0;
    word_status = 4'd0;
    word_overrun = 4'd0;
    word_skipped = 32'd0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_full(string step, int first, int last);
    settle();
    for (int counter = first; counter <= last; counter++) begin
      if (longint'(count_of(counter)) != FULL) begin
        fail($sformatf("%s: %s reads %h, not saturated", step, name_of(counter), count_of(counter)));
      end
    end
  endtask

  initial begin
    clear_expected();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      events_saturated[counter] = 0;
      steps_beside_saturated[counter] = 0;
      first_full_cycle[counter] = -1;
      wrong_cycles[counter] = 0;
    end
    void'($value$plusargs("seed=%d", random_state));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    settle();

    // counting from reset
    queue_traffic(200, 40, 30, 20);
    dwells(12, 50);
    status_words(40, 60, 30, -1);
    settle();

    // each group of presets follows a core reset, because a count that has passed the top may keep state
    // of its own that only a reset clears

    // step queue: all three near the top, then each saturated while the others count
    core_reset();
    preset(DWELLS, FULL - 3);
    preset(BLOCKED, FULL - 5);
    preset(STEP_LOST, FULL - 2);
    queue_traffic(400, 50, 40, 30);
    expect_full("queue near the top", DWELLS, STEP_LOST);
    for (int counter = DWELLS; counter <= STEP_LOST; counter++) begin
      core_reset();
      preset(DWELLS, (counter == DWELLS) ? FULL : 64'hFFFE_FFF0);
      preset(BLOCKED, (counter == BLOCKED) ? FULL : 64'h0000_FFF8);
      preset(STEP_LOST, (counter == STEP_LOST) ? FULL : 64'h1234_FFFA);
      queue_traffic(300, 50, 40, 30);
      settle();
    end
    core_reset();
    preset(DWELLS, FULL - 1);
    preset(BLOCKED, FULL - 1);
    preset(STEP_LOST, FULL - 1);
    queue_traffic(300, 90, 60, 50);
    expect_full("queue after a long run", DWELLS, STEP_LOST);

    // traces and dropped dwells
    core_reset();
    preset(TRACES, FULL - 4);
    preset(DROPPED, FULL - 6);
    dwells(40, 50);
    expect_full("sequencer near the top", TRACES, DROPPED);
    core_reset();
    preset(TRACES, FULL);
    preset(DROPPED, 64'h0000_FFFD);
    dwells(20, 50);
    core_reset();
    preset(TRACES, 64'hFFFE_FFFE);
    preset(DROPPED, FULL);
    dwells(20, 50);
    settle();

    // overruns and skipped dwells: random sums near the top
    core_reset();
    preset(OVERRUNS, FULL - 10);
    preset(SKIPPED, FULL - 3000);
    status_words(60, 70, 50, -1);
    expect_full("status words near the top", OVERRUNS, SKIPPED);

    // sums that land exactly on 0xFFFFFFFF, then one more
    core_reset();
    preset(OVERRUNS, FULL - 4);
    preset(SKIPPED, FULL - 1020);
    status_words(1, 100, 100, 255);
    settle();
    status_words(1, 100, 100, 255);
    expect_full("exact landing", OVERRUNS, SKIPPED);

    // sums that pass it by 1 to 3 and by 200 to 600, and by 1,019
    for (int over = 1; over <= 3; over++) begin
      core_reset();
      preset(OVERRUNS, FULL - 4 + over);
      preset(SKIPPED, FULL - 1020 + 200 * over);
      status_words(1, 100, 100, 255);
      expect_full("sum past the top", OVERRUNS, SKIPPED);
    end
    core_reset();
    preset(OVERRUNS, FULL - 1);
    preset(SKIPPED, FULL - 1);
    status_words(1, 100, 100, 255);
    expect_full("overshoot", OVERRUNS, SKIPPED);

    // SKIPPED counts on while OVERRUNS is saturated
    core_reset();
    preset(OVERRUNS, FULL);
    preset(SKIPPED, 64'h7FFF_FF00);
    status_words(50, 80, 50, -1);

    // SKIPPED through the carries at 0xFFFD0000, 0xFFFE0000 and 0xFFFF0000, four full fields a cycle, and
    // on to the top while OVERRUNS counts on. Each carry is still on its way to the upper half when the
    // next cycle's sum is added
    core_reset();
    preset(SKIPPED, 64'hFFFC_FF00);
    status_words(260, 100, 50, 255);
    expect_full("skipped across three carries", SKIPPED, SKIPPED);

    // OVERRUNS through the carry at 0xFFFF0000 four at a time, and on to the top with up to four words a
    // cycle, while SKIPPED stays saturated
    core_reset();
    preset(OVERRUNS, 64'hFFFE_FFFE);
    preset(SKIPPED, FULL);
    status_words(16, 100, 100, -1);
    status_words(20000, 95, 95, -1);
    expect_full("overruns across the last carry", OVERRUNS, SKIPPED);

    // a core reset returns every counter to 0, saturated or not
    core_reset();
    settle();
    queue_traffic(100, 40, 30, 20);
    dwells(6, 50);
    status_words(20, 60, 30, -1);
    settle();
    core_reset();
    settle();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (count_of(counter) !== 32'd0) begin
        fail($sformatf("%s reads %h after the reset", name_of(counter), count_of(counter)));
      end
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      $display("%s: first full at cycle %0d, %0d events while full, %0d steps while another was full, %0d cycles wrong",
               name_of(counter), first_full_cycle[counter], events_saturated[counter],
               steps_beside_saturated[counter], wrong_cycles[counter]);
      if (events_saturated[counter] == 0 || steps_beside_saturated[counter] == 0) begin
        fail($sformatf("%s was not held at the top under events, or never counted beside a saturated one",
                       name_of(counter)));
      end
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $fatal(1, "BENCH FAIL: time-out after %0d cycles", CYCLE_LIMIT);
  end

endmodule
