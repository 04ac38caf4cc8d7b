module lane_front_tb;

  parameter int MAX_POINTS = 256;

  localparam int RECORDS = 131072;
  localparam int LATENCY = (MAX_POINTS == 256) ? 34 : 33;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [30:0] sample_in = '0;
  logic [1:0]  cfg_n_code = 2'd2;
  logic [15:0] cfg_window_a0 = 16'h6B85;
  logic [15:0] cfg_window_a1 = 16'h8000;
  logic [15:0] cfg_window_a2 = 16'h147B;

  logic        bin_valid;
  logic [7:0]  bin_index;
  logic [15:0] bin_magnitude;
  logic        bin_first_frame;
  logic        bin_last;
  logic [4:0]  bin_dwell;
  logic [1:0]  bin_n_code;
  logic        dwell_end_valid;
  logic [4:0]  dwell_end_number;
  logic [1:0]  dwell_end_n_code;
  logic        dwell_end_flushed;
  logic [15:0] dwell_end_frames;

  always #3.75 clk = !clk;

  lane_front #(
    .MAX_POINTS (MAX_POINTS)
  ) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_in         (sample_in),
    .cfg_n_code        (cfg_n_code),
    .cfg_window_a0     (cfg_window_a0),
    .cfg_window_a1     (cfg_window_a1),
    .cfg_window_a2     (cfg_window_a2),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_magnitude     (bin_magnitude),
    .bin_first_frame   (bin_first_frame),
    .bin_last          (bin_last),
    .bin_dwell         (bin_dwell),
    .bin_n_code        (bin_n_code),
    .dwell_end_valid   (dwell_end_valid),
    .dwell_end_number  (dwell_end_number),
    .dwell_end_n_code  (dwell_end_n_code),
    .dwell_end_flushed (dwell_end_flushed),
    .dwell_end_frames  (dwell_end_frames)
  );

  // case records
  logic [95:0] records [RECORDS];
  logic [80:0] inputs [RECORDS];
  logic [64:0] expected_bins [RECORDS];
  logic [55:0] expected_events [RECORDS];
  int          input_count;
  int          bin_count;
  int          event_count;
  int          case_points;
  int          cycles;

  int          bin_next;
  int          event_next;
  int          errors;
  int          first_bin_cycle;
  int          reset_cycle;
  int          reset_length;

  task automatic load(input string path);
    bit done;
    for (int k = 0; k < RECORDS; k++) begin
      records[k] = {8'hEE, 88'd0};
    end
    $readmemh(path, records);
    input_count = 0;
    bin_count = 0;
    event_count = 0;
    case_points = 0;
    done = 1'b0;
    for (int k = 0; k < RECORDS && !done; k++) begin
      case (records[k][95:88])
        8'h01: begin
          inputs[input_count] = records[k][80:0];
          input_count++;
        end
        8'h02: begin
          expected_bins[bin_count] = records[k][64:0];
          bin_count++;
        end
        8'h03: begin
          expected_events[event_count] = records[k][55:0];
          event_count++;
        end
        8'h04: begin
          case_points = int'(records[k][47:32]);
          cycles = int'(records[k][31:0]);
        end
        8'h05: begin
          reset_cycle = int'(records[k][63:32]);
          reset_length = int'(records[k][31:0]);
        end
        8'hFF: begin
          done = 1'b1;
        end
        default: begin
          $display("bad record %0d in %s", k, path);
          errors++;
          done = 1'b1;
        end
      endcase
    end
    if (!done || input_count != cycles || case_points != MAX_POINTS) begin
      $display("case file %s unusable: %0d inputs of %0d, MAX_POINTS %0d", path, input_count, cycles, case_points);
      errors++;
    end
  endtask

  // compare the outputs of cycle k with the expected records
  task automatic check(input int k);
    bit want_bin;
    bit want_event;
    want_bin = (bin_next < bin_count) && (int'(expected_bins[bin_next][64:33]) == k);
    want_event = (event_next < event_count) && (int'(expected_events[event_next][55:24]) == k);
    if (bin_valid !== want_bin) begin
      if (errors < 10) begin
        $display("cycle %0d: bin_valid %b, expected %b (bin record %0d)", k, bin_valid, want_bin, bin_next);
      end
      errors++;
    end else if (want_bin) begin
      if ({bin_index, bin_magnitude, bin_first_frame, bin_last, bin_dwell, bin_n_code} !== expected_bins[bin_next][32:0]) begin
        if (errors < 10) begin
          $display("cycle %0d: bin %0d mag %0d first %b last %b dwell %0d code %0d, expected bin %0d mag %0d first %b last %b dwell %0d code %0d",
                   k, bin_index, bin_magnitude, bin_first_frame, bin_last, bin_dwell, bin_n_code,
                   expected_bins[bin_next][32:25], expected_bins[bin_next][24:9], expected_bins[bin_next][8], expected_bins[bin_next][7],
                   expected_bins[bin_next][6:2], expected_bins[bin_next][1:0]);
        end
        errors++;
      end
      if (first_bin_cycle < 0) begin
        first_bin_cycle = k;
      end
      bin_next++;
    end
    if (dwell_end_valid !== want_event) begin
      if (errors < 10) begin
        $display("cycle %0d: dwell_end_valid %b, expected %b (event record %0d)", k, dwell_end_valid, want_event,
                 event_next);
      end
      errors++;
    end else if (want_event) begin
      if ({dwell_end_number, dwell_end_n_code, dwell_end_flushed, dwell_end_frames} !== expected_events[event_next][23:0]) begin
        if (errors < 10) begin
          $display("cycle %0d: dwell end %0d code %0d flushed %b frames %0d, expected %0d code %0d flushed %b frames %0d",
                   k, dwell_end_number, dwell_end_n_code, dwell_end_flushed, dwell_end_frames,
                   expected_events[event_next][23:19], expected_events[event_next][18:17], expected_events[event_next][16],
                   expected_events[event_next][15:0]);
        end
        errors++;
      end
      event_next++;
    end
  endtask

  initial begin
    string case_path;
    errors = 0;
    bin_next = 0;
    event_next = 0;
    first_bin_cycle = -1;
    reset_cycle = -1;
    reset_length = 0;
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("no +case given");
      $display("BENCH FAIL");
      $fatal(1);
    end
    load(case_path);

    // a bad expected value, to see the bench fail
    if ($test$plusargs("corrupt")) begin
      expected_bins[bin_count / 2][9] = !expected_bins[bin_count / 2][9];
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    sample_in = inputs[0][30:0];

    // cycle k holds input k in first_window_sample
    for (int k = 0; k < cycles + LATENCY; k++) begin
      @(posedge clk);
      #1;
      if (k < cycles) begin
        {cfg_n_code, cfg_window_a0, cfg_window_a1, cfg_window_a2} = inputs[k][80:31];
      end
      sample_in = (k + 1 < cycles) ? inputs[k + 1][30:0] : 31'd0;
      check(k);
      if (k == reset_cycle) begin
        rst_n = 1'b0;
      end
      if (k == reset_cycle + reset_length) begin
        rst_n = 1'b1;
      end
    end

    if (bin_next != bin_count || event_next != event_count) begin
      $display("missing outputs: %0d of %0d bins, %0d of %0d dwell ends", bin_next, bin_count, event_next,
               event_count);
      errors++;
    end
    $display("case %s: %0d cycles, %0d bins, %0d dwell ends, first bin in cycle %0d, %0d errors", case_path, cycles,
             bin_count, event_count, first_bin_cycle, errors);
    if (errors == 0 && bin_count > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
