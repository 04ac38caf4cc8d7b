module top_data_tb;

  localparam int RECORDS = 65536;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [3:0]   lane_valid;
  logic [255:0] lane_data;
  logic [3:0]   lane_ack;

  logic         dwell_accept_valid = 1'b0;
  logic [4:0]   dwell_accept_number = 5'd0;
  logic [15:0]  dwell_accept_step = 16'd0;
  logic         dwell_accept_last = 1'b0;
  logic         dwell_open_full;
  logic [5:0]   overlap = 6'd0;
  logic [3:0]   lane_enable = 4'hF;

  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;

  logic [31:0]  count_traces;
  logic [31:0]  count_overruns;
  logic [31:0]  count_dropped;

  always #3.75 clk = !clk;

  top_data_path u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_ack            (lane_ack),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .dwell_open_full     (dwell_open_full),
    .overlap             (overlap),
    .lane_enable         (lane_enable),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_ready           (res_ready),
    .count_traces        (count_traces),
    .count_overruns      (count_overruns),
    .count_dropped       (count_dropped)
  );

  // lane side of each result link
  logic [3:0]  send_valid = 4'd0;
  logic [63:0] send_data [4];
  logic [3:0]  send_ready;

  for (genvar k = 0; k < 4; k++) begin : g_sender
    link_sender #(.WIDTH(64)) u_sender (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (send_valid[k]),
      .in_data   (send_data[k]),
      .in_ready  (send_ready[k]),
      .out_valid (lane_valid[k]),
      .out_data  (lane_data[64*k +: 64]),
      .out_ack   (lane_ack[k])
    );
  end

  // case file
  logic [95:0] records [RECORDS];
  string       case_file;

  int          host_ready_percent = 100;
  int          lane_send_percent = 100;
  int unsigned random_state = 32'h1234_5678;
  int          cycle_limit = 400000;
  int          stall_start [$];
  int          stall_length [$];
  logic [63:0] accept_record [$];
  logic [63:0] words [4][$];
  int          word_dwell [4][$];
  logic [63:0] expected [$];
  logic [31:0] expected_traces;
  logic [31:0] expected_overruns;
  logic [31:0] expected_dropped;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic load_case();
    logic [7:0]  kind;
    logic [7:0]  sub;
    logic [15:0] extra;
    logic [63:0] payload;
    bit          ended;
    ended = 0;
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = {8'hFF, 88'd0};
    end
    $readmemh(case_file, records);
    for (int i = 0; i < RECORDS && !ended; i++) begin
      {kind, sub, extra, payload} = records[i];
      case (kind)
        8'h01: begin
          case (sub)
            8'd1: host_ready_percent = int'(payload);
            8'd2: lane_send_percent = int'(payload);
            8'd3: random_state = 32'h9E37_79B9 ^ payload[31:0];
            8'd4: cycle_limit = int'(payload);
            default: ;
          endcase
        end
        8'h02: begin
          stall_start.push_back(int'(payload[63:32]));
          stall_length.push_back(int'(payload[31:0]));
        end
        8'h03: accept_record.push_back(payload);
        8'h04: begin
          words[sub[1:0]].push_back(payload);
          word_dwell[sub[1:0]].push_back(int'(extra));
        end
        8'h05: expected.push_back(payload);
        8'h06: begin
          case (sub)
            8'd0: expected_traces = payload[31:0];
            8'd1: expected_overruns = payload[31:0];
            default: expected_dropped = payload[31:0];
          endcase
        end
        default: ended = 1;
      endcase
    end
  endtask

  // stimulus, driven at the falling edge
  int cycle = 0;
  int accepts_given = 0;
  int traces_started = 0;
  int lane_position [4] = '{0, 0, 0, 0};
  bit running = 0;
  bit accept_decided = 0;

  function automatic bit host_stalled();
    for (int i = 0; i < stall_start.size(); i++) begin
      if (cycle >= stall_start[i] && cycle < stall_start[i] + stall_length[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a word goes out only after the accept of its dwell has been taken, and an accept follows
  // the cycle in which dwell_open_full was seen low, as from the dwell gate
  always @(negedge clk) begin
    if (running) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_position[k] < words[k].size()
            && word_dwell[k][lane_position[k]] < accepts_given
            && chance(lane_send_percent)) begin
          send_valid[k] <= 1'b1;
          send_data[k] <= words[k][lane_position[k]];
        end else begin
          send_valid[k] <= 1'b0;
        end
      end

      if (accept_decided) begin
        dwell_accept_valid <= 1'b1;
        dwell_accept_number <= accept_record[accepts_given][4:0];
        dwell_accept_step <= accept_record[accepts_given][31:16];
        dwell_accept_last <= accept_record[accepts_given][32];
        accepts_given = accepts_given + 1;
      end else begin
        dwell_accept_valid <= 1'b0;
      end

      res_ready <= !host_stalled() && chance(host_ready_percent);
    end
  end

  // the CONTROL values of a dwell are applied once the trace before it has started
  always @(negedge clk) begin
    if (running && traces_started < accept_record.size()) begin
      overlap <= accept_record[traces_started][45:40];
      lane_enable <= accept_record[traces_started][51:48];
    end
  end

  // checks, at the rising edge
  int received = 0;
  int errors = 0;
  int waiting_cycles = 0;
  int merged_results = 0;
  int unknown_reported = 0;
  int full_cycles = 0;

  always @(posedge clk) begin
    if (running) begin
      cycle <= cycle + 1;
      accept_decided = accepts_given < accept_record.size() && !dwell_open_full;
      if (u_dut.u_sequencer.trace_start) begin
        traces_started = traces_started + 1;
      end
      for (int k = 0; k < 4; k++) begin
        if (send_valid[k] && send_ready[k]) begin
          lane_position[k] = lane_position[k] + 1;
        end
      end
      if (dwell_open_full) begin
        full_cycles = full_cycles + 1;
      end
      if (|u_dut.result_waiting) begin
        waiting_cycles = waiting_cycles + 1;
      end
      if (|u_dut.result_grant) begin
        merged_results = merged_results + 1;
      end
      if ($isunknown({res_valid, res_data, dwell_open_full, lane_ack, count_traces, count_overruns,
                      count_dropped, u_dut.word_pop, u_dut.result_grant})) begin
        if (unknown_reported == 0) begin
          $display("unknown control or output value in cycle %0d", cycle);
        end
        unknown_reported = unknown_reported + 1;
        errors = errors + 1;
      end
      if (res_valid && res_ready) begin
        if (received >= expected.size()) begin
          $display("unexpected word %016h after %0d expected words", res_data, expected.size());
          errors = errors + 1;
        end else if (res_data !== expected[received]) begin
          if (errors < 20) begin
            $display("word %0d: got %016h, expected %016h", received, res_data, expected[received]);
          end
          errors = errors + 1;
        end
        received = received + 1;
      end
    end
  end

  function automatic bit lanes_done();
    for (int k = 0; k < 4; k++) begin
      if (lane_position[k] < words[k].size()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  real ratio;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "BENCH FAIL: no +case=FILE given");
    end
    load_case();
    if (accept_record.size() == 0 || expected.size() == 0) begin
      $fatal(1, "BENCH FAIL: case %s has no dwells or no expected words", case_file);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    running = 1;

    while (!(received >= expected.size() && lanes_done() && accepts_given == accept_record.size())
           && cycle < cycle_limit) begin
      @(posedge clk);
    end
    if (cycle >= cycle_limit) begin
      $display("time-out after %0d cycles: %0d of %0d words, lanes at %0d %0d %0d %0d", cycle,
               received, expected.size(), lane_position[0], lane_position[1], lane_position[2],
               lane_position[3]);
      errors = errors + 1;
    end

    // nothing more may leave, and the receivers must drain
    repeat (600) @(posedge clk);
    if (count_traces !== expected_traces || count_overruns !== expected_overruns
        || count_dropped !== expected_dropped) begin
      $display("counters: traces %0d overruns %0d dropped %0d, expected %0d %0d %0d", count_traces,
               count_overruns, count_dropped, expected_traces, expected_overruns, expected_dropped);
      errors = errors + 1;
    end
    if (u_dut.word_valid !== 4'd0 || dwell_open_full !== 1'b0 || u_dut.u_sequencer.open_count !== 4'd0) begin
      $display("data path not idle at the end");
      errors = errors + 1;
    end

    if (merged_results > 0) begin
      ratio = real'(waiting_cycles) / real'(merged_results);
      $display("merge: %0d results in %0d cycles with results waiting, %.3f cycles per result",
               merged_results, waiting_cycles, ratio);
      if (ratio > 2.0) begin
        $display("merge slower than one result every two cycles");
        errors = errors + 1;
      end
    end
    $display("case %s: %0d words in %0d cycles, traces %0d, overruns %0d, dropped %0d, %0d cycles full",
             case_file, received, cycle, count_traces, count_overruns, count_dropped, full_cycles);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
