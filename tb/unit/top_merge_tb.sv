module top_merge_tb;

  localparam int CYCLE_LIMIT = 200000;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [5:0]   overlap = 6'd0;
  logic         trace_start = 1'b0;
  logic [3:0]   result_waiting = 4'd0;
  logic [3:0]   result_grant;
  logic [7:0]   result_code = 8'd0;
  logic [31:0]  result_bin = 32'd0;
  logic [191:0] result_readings = 192'd0;
  logic         merge_busy;
  logic         merged_any;
  logic         copy_enable = 1'b0;
  logic         copy_done;
  logic         header_last = 1'b0;
  logic [3:0]   header_mask = 4'd0;
  logic [3:0]   header_overrun = 4'd0;
  logic [15:0]  header_step = 16'd0;
  logic [15:0]  header_trace = 16'd0;
  logic         buffer_room = 1'b1;
  logic         buffer_reserve;
  logic         buffer_write;
  logic [63:0]  buffer_data;

  always #3.75 clk = !clk;

  top_merge u_dut (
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
    .header_trace    (header_trace),
    .buffer_room     (buffer_room),
    .buffer_reserve  (buffer_reserve),
    .buffer_write    (buffer_write),
    .buffer_data     (buffer_data)
  );

  // random numbers of our own, so that both simulators see the same stimulus
  int unsigned random_state = 32'd1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [15:0] random_reading(int scale);
    case (next_random() % 32)
      0: return 16'h0000;
      1: return (scale >= 16) ? 16'hFFFF : 16'((1 << scale) - 1);
      2, 3: return 16'(next_random() % 4);
      default: return 16'(next_random() % (1 << scale));
    endcase
  endfunction

  // results of each lane for the trace being merged, {code, bin, readings}
  logic [57:0] pending [4][$];
  bit [3:0]    present = 4'd0;

  function automatic void add_result(int lane, int code, int bin, int scale);
    logic [47:0] readings;
    for (int j = 2; j >= 0; j--) begin
      readings[16*j +: 16] = random_reading(scale);
    end
    pending[lane].push_back({2'(code), 8'(bin), readings});
  endfunction

  // bins in drain order
  function automatic void add_drain(int lane, int code, int first, int count, int scale = 16);
    for (int i = 0; i < count; i++) begin
      add_result(lane, code, first + i, scale);
    end
  endfunction

  function automatic void add_scatter(int lane, int code, int low, int high, int count, int scale = 16);
    for (int i = 0; i < count; i++) begin
      add_result(lane, code, pick(low, high), scale);
    end
  endfunction

  // two lanes taking turns on one entry, so every grant hits the entry of the grant before
  function automatic void add_alternating(int first_lane, int first_bin, int second_lane, int second_bin,
                                          int count, int scale = 16);
    for (int i = 0; i < count; i++) begin
      add_result(first_lane, 2, first_bin + i, scale);
      add_result(second_lane, 2, second_bin + i, scale);
    end
  endfunction

  // trace settings
  int          trace_overlap;
  int          wait_percent = 100;
  int          buffer_capacity = 256;
  int          drain_percent = 100;
  int          traces_copied = 0;

  // reference merge
  logic [47:0] expected_entry [256];
  bit          expected_written [256];

  function automatic int point_of(int lane, int code, int bin, int overlap_value);
    return lane * (64 - overlap_value) + bin / ((64 << code) / 64);
  endfunction

  // grants that come back to an entry within three grant slots, by distance in cycles
  int          grant_cycle [$];
  int          grant_point [$];
  int          revisits [3];

  function automatic void note_revisit(int point, int now);
    for (int i = grant_point.size() - 1; i >= 0; i--) begin
      if (grant_point[i] == point && now - grant_cycle[i] <= 6) begin
        revisits[(now - grant_cycle[i] + 1) / 2 - 1]++;
        break;
      end
    end
    grant_cycle.push_back(now);
    grant_point.push_back(point);
    if (grant_point.size() > 3) begin
      void'(grant_cycle.pop_front());
      void'(grant_point.pop_front());
    end
  endfunction

  function automatic void merge_result(int lane, logic [57:0] result, int now);
    int          point;
    logic [47:0] readings;
    point = point_of(lane, int'(result[57:56]), int'(result[55:48]), trace_overlap);
    note_revisit(point, now);
    readings = result[47:0];
    if (!expected_written[point]) begin
      expected_entry[point] = readings;
    end else begin
      for (int j = 0; j < 3; j++) begin
        if (readings[16*j +: 16] > expected_entry[point][16*j +: 16]) begin
          expected_entry[point][16*j +: 16] = readings[16*j +: 16];
        end
      end
    end
    expected_written[point] = 1;
  endfunction

  // case statistics
  string case_name;
  int    errors = 0;
  int    reported = 0;
  int    case_traces;
  int    case_results;
  int    case_words;
  int    case_wrong;
  int    case_waiting;
  int    case_grants;
  int    cycle = 0;

  function automatic void fail(string message);
    if (reported < REPORT_LIMIT) begin
      $display("ERROR cycle %0d, case %s: %s", cycle, case_name, message);
    end
    reported++;
    errors++;
  endfunction

  // buffer side
  logic [63:0] expected_words [$];
  int          words_reserved;
  int          words_written;
  int          words_drained;
  bit          copy_seen_done;

  // lanes and buffer, driven at the falling edge
  task automatic drive(bit merging);
    for (int k = 0; k < 4; k++) begin
      if (merging && !present[k] && pending[k].size() > 0 && chance(wait_percent)) begin
        present[k] = 1;
      end
      if (present[k]) begin
        result_waiting[k] = 1'b1;
        {result_code[2*k +: 2], result_bin[8*k +: 8], result_readings[48*k +: 48]} = pending[k][0];
      end else begin
        result_waiting[k] = 1'b0;
        result_code[2*k +: 2] = 2'(next_random());
        result_bin[8*k +: 8] = 8'(next_random());
        result_readings[48*k +: 48] = {16'(next_random()), 32'(next_random())};
      end
    end
    buffer_room = (words_reserved - words_drained) < buffer_capacity;
  endtask

  // checks at the rising edge
  task automatic sample();
    cycle++;
    if ($isunknown({result_grant, merge_busy, merged_any, copy_done, buffer_reserve, buffer_write})) begin
      fail("unknown control output");
    end
    if ((result_grant & ~result_waiting) != 4'd0) begin
      fail($sformatf("grant %b to a lane that does not wait (%b)", result_grant, result_waiting));
    end
    if (!$onehot0(result_grant)) begin
      fail($sformatf("grant %b to more than one lane", result_grant));
    end
    if (result_waiting != 4'd0) begin
      case_waiting++;
    end
    for (int k = 0; k < 4; k++) begin
      if (result_grant[k] && result_waiting[k]) begin
        merge_result(k, pending[k].pop_front(), cycle);
        present[k] = 0;
        case_grants++;
        case_results++;
      end
    end

    if (buffer_reserve) begin
      if (!copy_enable || !buffer_room) begin
        fail($sformatf("reserve with copy_enable %b and buffer_room %b", copy_enable, buffer_room));
      end
      words_reserved++;
    end
    if (buffer_write) begin
      if (words_written >= expected_words.size()) begin
        fail($sformatf("word %016h written beyond the trace", buffer_data));
      end else if (buffer_data !== expected_words[words_written]) begin
        if (reported < REPORT_LIMIT) begin
          $display("ERROR cycle %0d, case %s trace %0d word %0d: got %016h, expected %016h", cycle, case_name,
                   case_traces, words_written, buffer_data, expected_words[words_written]);
        end
        reported++;
        errors++;
        case_wrong++;
      end
      words_written++;
      case_words++;
    end
    if (copy_done) begin
      if (!buffer_write || words_written != expected_words.size() || copy_seen_done) begin
        fail($sformatf("copy_done after %0d of %0d words", words_written, expected_words.size()));
      end
      copy_seen_done = 1;
    end
    if (words_written > words_drained && chance(drain_percent)) begin
      words_drained++;
    end
  endtask

  task automatic step(bit merging = 0);
    drive(merging);
    @(posedge clk);
    sample();
    @(negedge clk);
  endtask

  function automatic bit lanes_empty();
    for (int k = 0; k < 4; k++) begin
      if (present[k] || pending[k].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // one trace: the results already in pending are merged, then the trace is copied out. the
  // overlap input moves after the start, since the merge must keep the value of its start
  task automatic run_trace(int overlap_value, logic [3:0] mask);
    int          points;
    int          grants_before;
    int          limit;
    logic [15:0] step_number;

    trace_overlap = overlap_value;
    points = 256 - 3 * overlap_value;
    grants_before = case_grants;
    step_number = 16'(next_random());
    for (int p = 0; p < 256; p++) begin
      expected_written[p] = 0;
      expected_entry[p] = 48'd0;
    end
    grant_cycle.delete();
    grant_point.delete();

    overlap = 6'(overlap_value);
    trace_start = 1'b1;
    step();
    trace_start = 1'b0;
    overlap = 6'(pick(0, 32));
    header_mask = mask;
    header_overrun = 4'(next_random()) & mask;
    header_last = 1'(next_random());
    header_step = step_number;
    header_trace = 16'(traces_copied);

    // merge until every result is granted and the pipeline is empty
    limit = cycle + 20000;
    while (!lanes_empty() && cycle < limit) begin
      step(1);
    end
    while (merge_busy && cycle < limit) begin
      step();
    end
    if (cycle >= limit) begin
      fail("results never granted");
      for (int k = 0; k < 4; k++) begin
        pending[k].delete();
      end
      present = 4'd0;
    end
    if (merged_any !== (case_grants != grants_before)) begin
      fail($sformatf("merged_any %b after %0d results", merged_any, case_grants - grants_before));
    end
    step();
    case_traces++;

    // a dwell without readings is dropped and never copied
    if (case_grants == grants_before) begin
      repeat (pick(1, 3)) begin
        step();
      end
      if (words_written != words_reserved) begin
        fail("buffer words without a copy");
      end
      return;
    end

    expected_words.delete();
    expected_words.push_back({1'b1, header_last, 9'(points), 6'(overlap_value), header_mask, header_overrun,
                              7'd0, header_step, header_trace});
    for (int p = 0; p < points; p++) begin
      expected_words.push_back({1'b0, expected_written[p], 6'd0, 8'(p), expected_entry[p]});
    end
    words_reserved = 0;
    words_written = 0;
    words_drained = 0;
    copy_seen_done = 0;

    copy_enable = 1'b1;
    limit = cycle + 20000;
    while (!copy_seen_done && cycle < limit) begin
      step();
    end
    copy_enable = 1'b0;
    if (!copy_seen_done) begin
      fail($sformatf("no copy_done, %0d of %0d words", words_written, expected_words.size()));
    end
    traces_copied++;

    // the sequencer passes through its idle state before the next start
    repeat (pick(1, 3)) begin
      step();
    end
    if (words_reserved != expected_words.size() || words_written != expected_words.size()) begin
      fail($sformatf("%0d words reserved and %0d written for %0d", words_reserved, words_written,
                     expected_words.size()));
    end
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_traces = 0;
    case_results = 0;
    case_words = 0;
    case_wrong = 0;
    case_waiting = 0;
    case_grants = 0;
    revisits = '{0, 0, 0};
    wait_percent = 100;
    buffer_capacity = 256;
    drain_percent = 100;
  endtask

  task automatic end_case(bit rate_line);
    real ratio;
    ratio = (case_grants == 0) ? 0.0 : real'(case_waiting) / real'(case_grants);
    $display("case %s: %0d traces, %0d results, %0d words, %0d wrong, %.2f cycles a result", case_name,
             case_traces, case_results, case_words, case_wrong, ratio);
    $display("case %s: %0d cycles with results waiting, entry revisits after 2, 4 and 6 cycles %0d %0d %0d",
             case_name, case_waiting, revisits[0], revisits[1], revisits[2]);
    if (rate_line) begin
      $display("merge cycles per result %.2f", ratio);
    end
    if (ratio > 2.0) begin
      $display("case %s: %.2f cycles a result, above 2", case_name, ratio);
      errors++;
    end
  endtask

  // lanes 0 and 1 at N = 256, waiting in every cycle
  task automatic case_revisit();
    begin_case("revisit");
    add_drain(0, 2, 0, 256);
    add_drain(1, 2, 0, 256);
    run_trace(0, 4'b0011);
    add_alternating(0, 128, 1, 0, 128);
    run_trace(32, 4'b0011);
    // smaller readings on the same entries: the stored ones of the last trace must not leak in
    add_alternating(0, 128, 1, 0, 128, 8);
    run_trace(32, 4'b0011);
    add_drain(0, 2, 0, 256);
    add_drain(1, 2, 0, 256);
    run_trace(32, 4'b0011);
    // lane 1 closes early, and lane 0 alone takes a grant in every slot
    add_drain(0, 2, 0, 256);
    add_drain(1, 2, 0, 32);
    run_trace(0, 4'b0011);
    add_drain(0, 2, 160, 96);
    add_drain(1, 2, 0, 96);
    run_trace(24, 4'b0011);
    for (int i = 0; i < 4; i++) begin
      add_scatter(0, 2, 4 * 44, 4 * 47 + 3, 24);
      add_scatter(1, 2, 0, 15, 24);
      run_trace(20, 4'b0011);
    end
    end_case(1);
  endtask

  task automatic case_four_lanes();
    begin_case("four_lanes");
    for (int k = 0; k < 4; k++) begin
      add_drain(k, 2, 0, 256);
    end
    run_trace(0, 4'hF);
    for (int k = 0; k < 4; k++) begin
      add_drain(k, 2, 0, 256);
    end
    run_trace(32, 4'hF);
    buffer_capacity = 3;
    drain_percent = 40;
    for (int k = 0; k < 4; k++) begin
      add_drain(k, 2, 0, 256);
    end
    run_trace(11, 4'hF);
    end_case(0);
  endtask

  task automatic case_mixed();
    begin_case("mixed");
    add_drain(0, 0, 0, 64);
    add_drain(1, 1, 0, 128);
    add_drain(2, 2, 0, 256);
    add_drain(3, 0, 0, 64);
    run_trace(7, 4'hF);
    add_drain(0, 2, 0, 256);
    add_drain(1, 0, 0, 64);
    add_drain(2, 1, 0, 128);
    add_drain(3, 1, 0, 128);
    run_trace(32, 4'hF);
    wait_percent = 50;
    buffer_capacity = 16;
    drain_percent = 30;
    add_drain(1, 0, 0, 64);
    add_drain(3, 2, 0, 256);
    run_trace(1, 4'b1010);
    run_trace(5, 4'b0110);
    add_drain(0, 1, 0, 40);
    add_drain(2, 0, 10, 30);
    run_trace(13, 4'b0101);
    wait_percent = 100;
    add_drain(0, 0, 0, 64);
    add_drain(1, 0, 0, 64);
    add_drain(2, 0, 0, 64);
    add_drain(3, 0, 0, 64);
    run_trace(32, 4'hF);
    end_case(0);
  endtask

  task automatic case_random();
    int          overlap_value;
    logic [3:0]  mask;
    int          code;
    int          count;
    int          low;
    int          high;
    begin_case("random");
    for (int t = 0; t < 24; t++) begin
      case (pick(0, 3))
        0: overlap_value = 0;
        1: overlap_value = 32;
        default: overlap_value = pick(0, 32);
      endcase
      mask = 4'(next_random());
      wait_percent = chance(50) ? 100 : pick(10, 90);
      buffer_capacity = chance(50) ? 256 : pick(1, 8);
      drain_percent = chance(50) ? 100 : pick(5, 80);
      for (int k = 0; k < 4; k++) begin
        if (mask[k] && !chance(10)) begin
          code = pick(0, 2);
          case (pick(0, 2))
            0: add_drain(k, code, 0, 64 << code);
            1: begin
              count = pick(1, 64 << code);
              add_drain(k, code, pick(0, (64 << code) - count), count);
            end
            default: begin
              low = pick(0, (64 << code) - 1);
              high = low + pick(0, 3 << code);
              if (high > (64 << code) - 1) begin
                high = (64 << code) - 1;
              end
              add_scatter(k, code, low, high, pick(1, 200));
            end
          endcase
        end
      end
      run_trace(overlap_value, mask);
    end
    end_case(0);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ seed;
    end else begin
      random_state = 32'h9E37_79B9 ^ 1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) step();

    case_revisit();
    case_four_lanes();
    case_mixed();
    case_random();

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles, case %s", CYCLE_LIMIT, case_name);
    $fatal(1);
  end

endmodule
