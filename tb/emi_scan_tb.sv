`timescale 1ns/1ps

module emi_scan_tb;

  // command codes, shared with the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_PLAY = 8'h03;
  localparam logic [7:0] OP_TONE = 8'h04;
  localparam logic [7:0] OP_SEED = 8'h06;
  localparam logic [7:0] OP_STEP = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_SYNC = 8'h0A;
  localparam logic [7:0] OP_READY = 8'h0B;
  localparam logic [7:0] OP_CORE_ASSERT = 8'h0C;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0D;
  localparam logic [7:0] OP_REG_ASSERT = 8'h0E;
  localparam logic [7:0] OP_REG_RELEASE = 8'h0F;
  localparam logic [7:0] OP_WAIT_TRACES = 8'h10;
  localparam logic [7:0] OP_WRITE_RESET = 8'h11;
  localparam logic [7:0] OP_FIGURE_INTERVAL = 8'h12;
  localparam logic [7:0] OP_FIGURE_MERGE = 8'h13;
  localparam logic [7:0] OP_STRAY = 8'h14;

  // expectation kinds
  localparam logic [7:0] EXP_END = 8'h00;
  localparam logic [7:0] EXP_WORD = 8'h01;
  localparam logic [7:0] EXP_CUT = 8'h02;
  localparam logic [7:0] EXP_PROBE = 8'h03;
  localparam logic [7:0] EXP_RESET = 8'h04;
  localparam logic [7:0] EXP_HEADER = 8'h05;

  localparam int COMMAND_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int MAX_TRACES = 256;
  localparam int MAX_DWELLS = 256;
  localparam int MAX_FRAMES = 64;
  localparam int ERROR_LIMIT = 20;

  // clocks
  real period_ns;
  real reg_period_ns;
  real reg_offset_ns;
  logic clk;
  logic reg_clk;

  // design ports
  logic        rst_n;
  logic [13:0] smp_i [4];
  logic [13:0] smp_q [4];
  logic        smp_valid [4];
  logic [1:0]  smp_dwell [4];
  logic        dwl_valid;
  logic [15:0] dwl_step;
  logic        dwl_last;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  emi_scan dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_i     (smp_i[0]),
    .smp0_q     (smp_q[0]),
    .smp0_valid (smp_valid[0]),
    .smp0_dwell (smp_dwell[0]),
    .smp1_i     (smp_i[1]),
    .smp1_q     (smp_q[1]),
    .smp1_valid (smp_valid[1]),
    .smp1_dwell (smp_dwell[1]),
    .smp2_i     (smp_i[2]),
    .smp2_q     (smp_q[2]),
    .smp2_valid (smp_valid[2]),
    .smp2_dwell (smp_dwell[2]),
    .smp3_i     (smp_i[3]),
    .smp3_q     (smp_q[3]),
    .smp3_valid (smp_valid[3]),
    .smp3_dwell (smp_dwell[3]),
    .dwl_valid  (dwl_valid),
    .dwl_step   (dwl_step),
    .dwl_last   (dwl_last),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  int unsigned seed;
  logic [63:0] command [COMMAND_DEPTH];
  logic [95:0] expect_word [EXPECT_DEPTH];
  logic [15:0] cosine [1024];
  int errors;
  longint unsigned cycle;
  longint unsigned watchdog_cycles;
  bit finished;
  bit verbose;
  string corrupt;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reg_period_ns = 50.0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("corrupt=%s", corrupt)) begin
      corrupt = "";
    end

    // offsets keep the register clock edges off the core clock edges
    reg_offset_ns = 1.1 + 2.5 * (seed % 5);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    void'($urandom(seed));
  end

  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(reg_offset_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle > watchdog_cycles && watchdog_cycles != 0) begin
      $display("BENCH FAIL: watchdog at cycle %0d, test %s did not finish", cycle, test_name);
      $finish;
    end
  end

  // stimulus state
  logic [31:0] tone_phase [4];
  logic [31:0] tone_step [4];
  logic [15:0] tone_level [4];
  logic [4:0]  noise_bits [4];
  logic [31:0] noise_state [4];
  int unsigned dwell_count;
  longint unsigned dwell_end_cycle [MAX_DWELLS];
  bit          step_pending;
  logic [15:0] step_value;
  logic        step_last;
  bit          core_in_reset;
  bit          reg_in_reset;
  longint unsigned core_reset_cycle;

  // host side
  int          ready_mode;
  int unsigned ready_threshold;

  function automatic logic signed [15:0] noise_part(input logic [15:0] raw, input logic [4:0] bits);
    logic signed [15:0] value;
    value = $signed(raw);
    return value >>> (16 - bits);
  endfunction

  // one sample of lane k from its tone and noise generators
  task automatic next_sample(input int k, output logic [13:0] sample_i, output logic [13:0] sample_q);
    logic [9:0] index;
    logic signed [31:0] level;
    logic signed [31:0] value_i;
    logic signed [31:0] value_q;
    logic [31:0] x;

    index = tone_phase[k][31:22];
    level = $signed({16'd0, tone_level[k]});
    value_i = (level * $signed({{16{cosine[index][15]}}, cosine[index]})) >>> 15;
    value_q = (level * $signed({{16{cosine[index + 10'd768][15]}}, cosine[index + 10'd768]})) >>> 15;
    if (noise_bits[k] != 0) begin
      x = noise_state[k];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      noise_state[k] = x;
      value_i = value_i + noise_part(x[15:0], noise_bits[k]);
      value_q = value_q + noise_part(x[31:16], noise_bits[k]);
    end
    if (value_i > 8191) value_i = 8191;
    if (value_i < -8192) value_i = -8192;
    if (value_q > 8191) value_q = 8191;
    if (value_q < -8192) value_q = -8192;
    sample_i = value_i[13:0];
    sample_q = value_q[13:0];
    tone_phase[k] = tone_phase[k] + tone_step[k];
  endtask

  // drive one core cycle, called at the falling edge
  task automatic drive_cycle(input bit valid, input logic [1:0] marker, input bit stray = 0);
    for (int k = 0; k < 4; k++) begin
      if (valid) begin
        next_sample(k, smp_i[k], smp_q[k]);
        smp_valid[k] = 1'b1;
        smp_dwell[k] = marker;
      end else begin
        // the design must ignore data and markers without valid
        smp_i[k] = 14'($urandom);
        smp_q[k] = 14'($urandom);
        smp_valid[k] = 1'b0;
        smp_dwell[k] = stray ? marker : 2'($urandom);
      end
    end
    if (step_pending) begin
      dwl_valid = 1'b1;
      dwl_step = step_value;
      dwl_last = step_last;
      step_pending = 0;
    end else begin
      dwl_valid = 1'b0;
      dwl_step = 16'($urandom);
      dwl_last = 1'($urandom);
    end
    if (valid && marker == 2'd3) begin
      if (dwell_count < MAX_DWELLS) begin
        dwell_end_cycle[dwell_count] = cycle;
      end
      dwell_count++;
    end
  endtask

  // register port requests
  typedef struct {
    bit          write;
    bit          after_reg_reset;
    bit          after_core_reset;
    bit          reset_in_flight;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int unsigned reset_offset_ps;
    int unsigned reset_length;
    int unsigned release_mark;
  } request_t;

  request_t    request_queue [$];
  int unsigned core_releases;
  int unsigned reg_releases;
  bit          request_busy;
  bit          request_outstanding;
  int unsigned reads_done;

  // expectation pointer and trace bookkeeping
  int unsigned expect_index;
  int unsigned traces_done;
  int unsigned points_left;
  bit          in_trace;
  logic [3:0]  header_overrun;
  bit          lane_cut [4];
  longint unsigned header_cycle [MAX_TRACES];
  bit          frame_seen [4][MAX_FRAMES];
  bit          frame_probed [4][MAX_FRAMES];

  function automatic logic [63:0] unwritten_point(input logic [63:0] expected);
    return {8'h00, expected[55:48], 48'd0};
  endfunction

  // compare one received trace word against the expectation list
  task automatic accept_word(input logic [63:0] word);
    logic [95:0] entry;
    logic [7:0]  kind;
    logic [23:0] aux;
    logic [63:0] expected;
    int          lane;

    entry = expect_word[expect_index];
    if (verbose) begin
      $display("%0d: word %h, expected %h", cycle, word, entry);
    end
    kind = entry[95:88];
    aux = entry[87:64];
    expected = entry[63:0];
    if (kind == EXP_END || kind == EXP_RESET) begin
      fail($sformatf("unexpected result word %h (no trace expected, entry %0d)", word, expect_index));
      return;
    end
    if (kind == EXP_HEADER) begin
      if (in_trace) begin
        fail("header expected inside a trace");
      end
      if (word !== expected) begin
        fail($sformatf("trace %0d header: expected %h, seen %h", traces_done, expected, word));
      end
      if (traces_done < MAX_TRACES) begin
        header_cycle[traces_done] = cycle;
      end
      header_overrun = word[42:39];
      points_left = aux[15:0];
      in_trace = 1;
      for (int k = 0; k < 4; k++) begin
        lane_cut[k] = 0;
      end
      expect_index++;
      if (points_left == 0) begin
        in_trace = 0;
        traces_done++;
      end
      return;
    end
    if (!in_trace) begin
      fail($sformatf("point word %h outside a trace", word));
      return;
    end
    case (kind)
      EXP_WORD, EXP_PROBE: begin
        if (word !== expected) begin
          fail($sformatf("trace %0d point %0d: expected %h, seen %h", traces_done, expected[55:48], expected, word));
        end
        if (kind == EXP_PROBE) begin
          lane = aux[1:0];
          frame_probed[lane][aux[13:8]] = 1;
          if (word[62] && word[47:32] >= (expected[47:32] >> 1)) begin
            frame_seen[lane][aux[13:8]] = 1;
          end
        end
      end
      EXP_CUT: begin
        lane = aux[1:0];
        if (!lane_cut[lane] && word === expected) begin
        end else if (word === unwritten_point(expected)) begin
          if (!lane_cut[lane]) begin
            $display("trace %0d: lane %0d cut before point %0d", traces_done, lane, expected[55:48]);
          end
          lane_cut[lane] = 1;
        end else if (!lane_cut[lane] && word[63:48] === {2'b01, 6'd0, expected[55:48]}
                     && word[47:32] <= expected[47:32] && word[31:16] <= expected[31:16]
                     && word[15:0] <= expected[15:0]) begin
          $display("trace %0d: lane %0d cut in point %0d", traces_done, lane, expected[55:48]);
          lane_cut[lane] = 1;
        end else begin
          fail($sformatf("trace %0d point %0d (lane %0d, may be cut): expected %h, seen %h",
                         traces_done, expected[55:48], lane, expected, word));
        end
        if (lane_cut[lane] && !header_overrun[lane]) begin
          fail($sformatf("trace %0d lane %0d lost readings without its overrun flag", traces_done, lane));
        end
      end
      default: begin
        fail($sformatf("bad expectation kind %h at entry %0d", kind, expect_index));
      end
    endcase
    expect_index++;
    points_left--;
    if (points_left == 0) begin
      in_trace = 0;
      traces_done++;
    end
  endtask

  // a core reset may cut the trace in flight and lose the ones queued behind it
  task automatic skip_to_reset_mark();
    while (expect_word[expect_index][95:88] != EXP_RESET) begin
      if (expect_word[expect_index][95:88] == EXP_END) begin
        fail("core reset without a reset mark in the expectations");
        return;
      end
      if (expect_word[expect_index][95:88] == EXP_HEADER) begin
        traces_done++;
      end
      expect_index++;
    end
    if (in_trace) begin
      traces_done++;
    end
    in_trace = 0;
    expect_index++;
  endtask

  // result link
  bit          hold_pending;
  bit          link_fresh;
  logic [63:0] held_data;
  bit          core_checks;
  int unsigned ready_random;

  always @(negedge clk) begin
    if (core_in_reset) begin
      hold_pending = 0;
      link_fresh = 1;
      if (core_checks && cycle > core_reset_cycle + 4 && (res_valid !== 1'b0 || res_data !== 64'd0)) begin
        fail($sformatf("result link not idle during a core reset: valid %b data %h", res_valid, res_data));
      end
    end else if (core_checks) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        fail("res_data unknown while valid");
      end
      // res_data stays 0 from a core reset to the first word
      if (res_valid === 1'b1) begin
        link_fresh = 0;
      end else if (link_fresh && res_data !== 64'd0) begin
        fail($sformatf("res_data %h after a core reset before the first word", res_data));
      end
      if (hold_pending && (res_valid !== 1'b1 || res_data !== held_data)) begin
        fail($sformatf("result word withdrawn or changed before res_ready: held %h, now valid %b data %h",
                       held_data, res_valid, res_data));
      end
      case (ready_mode)
        0: res_ready = 1'b0;
        1: res_ready = 1'b1;
        default: begin
          ready_random = $urandom % 256;
          res_ready = ready_random >= ready_threshold;
        end
      endcase
      if (res_valid === 1'b1 && res_ready) begin
        accept_word(res_data);
      end
      hold_pending = res_valid === 1'b1 && !res_ready;
      held_data = res_data;
    end
  end

  // register port monitor
  bit          reg_checks;
  logic        ack_previous;
  longint unsigned core_reset_reg_edges;

  always @(negedge reg_clk) begin
    if (reg_in_reset || !reg_checks) begin
      ack_previous = 0;
      if (reg_checks && reg_ack !== 1'b0) begin
        fail("reg_ack high while the register domain is in reset");
      end
    end else begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail($sformatf("register port output unknown: ack %b rdata %h", reg_ack, reg_rdata));
      end
      if (reg_ack === 1'b1 && ack_previous) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_ack === 1'b1 && !request_outstanding) begin
        fail("reg_ack without a request");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h outside the acknowledge cycle", reg_rdata));
      end
      if (reg_ack === 1'b1 && core_in_reset && core_reset_reg_edges > 3) begin
        fail("request acknowledged while the core domain is in reset");
      end
      ack_previous = reg_ack === 1'b1;
    end
    if (core_in_reset) begin
      core_reset_reg_edges++;
    end
  end

  // register port driver
  task automatic issue_request(input request_t request);
    int unsigned wait_cycles;
    bit          done;

    reg_we = request.write;
    reg_addr = request.addr;
    reg_wdata = request.write ? request.data : 32'($urandom);
    reg_req = 1'b1;
    request_outstanding = 1;
    if (request.reset_in_flight) begin
      fork
        begin
          #(request.reset_offset_ps * 1ps);
          reg_rst_n = 1'b0;
          reg_in_reset = 1;
        end
      join_none
    end
    done = 0;
    wait_cycles = 0;
    while (!done) begin
      @(negedge reg_clk);
      if (reg_in_reset) begin
        done = 1;
      end else if (reg_ack === 1'b1) begin
        if (verbose) begin
          $display("%0d: %s %h data %h", cycle, request.write ? "write" : "read", request.addr, reg_rdata);
        end
        if (!request.write && (reg_rdata & request.mask) !== (request.data & request.mask)) begin
          fail($sformatf("read of %h: expected %h (mask %h), seen %h",
                         request.addr, request.data, request.mask, reg_rdata));
        end
        done = 1;

        // the host lowers the request one edge after the acknowledge
        @(negedge reg_clk);
      end else begin
        wait_cycles++;
        if (wait_cycles > 4000) begin
          fail($sformatf("no acknowledge for address %h", request.addr));
          done = 1;
        end
      end
    end
    reg_req = 1'b0;
    reg_we = 1'(request.write ? 0 : $urandom);
    reg_addr = 16'($urandom);
    reg_wdata = 32'($urandom);
    request_outstanding = 0;
    if (request.reset_in_flight) begin
      wait (reg_in_reset);
      repeat (request.reset_length) @(negedge reg_clk);
      #(reg_period_ns * 0.1);
      reg_rst_n = 1'b1;
      reg_in_reset = 0;
      reg_releases++;
    end
  endtask

  initial begin : register_thread
    request_t request;

    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    request_outstanding = 0;
    forever begin
      wait (request_queue.size() != 0);
      request = request_queue[0];
      request_busy = 1;

      // a request marked for a reset goes out in the first cycle after that reset ends
      if (request.after_reg_reset) begin
        if (reg_releases != request.release_mark) begin
          fail("a request for the first cycle after a register reset was queued too late");
        end
        wait (reg_releases != request.release_mark);
      end else if (request.after_core_reset) begin
        if (core_releases != request.release_mark) begin
          fail("a request for the first cycle after a core reset was queued too late");
        end
        wait (core_releases != request.release_mark);
      end else begin
        wait (!reg_in_reset);
        @(negedge reg_clk);
        repeat ($urandom % 3) @(negedge reg_clk);
      end
      void'(request_queue.pop_front());
      issue_request(request);
      if (!request.write) begin
        reads_done++;
      end
      request_busy = 0;
    end
  end

  // figures
  task automatic figure_interval();
    int longest;
    int missing;
    int probes;

    longest = 0;
    probes = 0;
    for (int k = 0; k < 4; k++) begin
      missing = 0;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        if (frame_probed[k][f]) begin
          probes++;
          if (frame_seen[k][f]) begin
            missing = 0;
          end else begin
            missing++;
            $display("lane %0d frame %0d: tone missing from the peak trace", k, f);
          end
          if (missing + 1 > longest) begin
            longest = missing + 1;
          end
        end
      end
    end
    if (probes == 0) begin
      fail("no frame probes for transform_interval_ratio");
    end
    $display("FIGURE transform_interval_ratio %0.3f", real'(longest));
  endtask

  task automatic figure_merge(input logic [63:0] first, input logic [63:0] second);
    int trace_a;
    int trace_b;
    int dwell_a;
    int dwell_b;
    int results_a;
    int results_b;
    longint latency_a;
    longint latency_b;
    real ratio;

    trace_a = first[15:0];
    trace_b = first[31:16];
    dwell_a = second[15:0];
    dwell_b = second[31:16];
    results_a = second[47:32];
    results_b = second[63:48];
    // the merge grants in even cycles, so both dwells must end with the same parity
    if ((dwell_end_cycle[dwell_b] - dwell_end_cycle[dwell_a]) % 2 != 0) begin
      fail("the dwells of merge_cycles_per_result end an odd number of cycles apart");
    end
    latency_a = longint'(header_cycle[trace_a]) - longint'(dwell_end_cycle[dwell_a]);
    latency_b = longint'(header_cycle[trace_b]) - longint'(dwell_end_cycle[dwell_b]);
    ratio = real'(latency_b - latency_a) / real'(results_b - results_a);
    $display("merge: trace %0d %0d results %0d cycles, trace %0d %0d results %0d cycles",
             trace_a, results_a, latency_a, trace_b, results_b, latency_b);
    $display("FIGURE merge_cycles_per_result %0.3f", ratio);
  endtask

  // command interpreter: streams, dwell control, resets and host settings
  initial begin : command_thread
    logic [63:0] word;
    logic [7:0]  op;
    int unsigned pc;
    int unsigned count;
    int unsigned sent;
    logic [1:0]  marker;
    logic [7:0]  density;
    request_t    request;

    finished = 0;
    core_releases = 0;
    reg_releases = 0;
    errors = 0;
    cycle = 0;
    watchdog_cycles = 0;
    dwell_count = 0;
    step_pending = 0;
    expect_index = 0;
    traces_done = 0;
    in_trace = 0;
    reads_done = 0;
    request_busy = 0;
    hold_pending = 0;
    core_checks = 0;
    reg_checks = 0;
    ready_mode = 1;
    ready_threshold = 0;
    res_ready = 1'b0;
    scan_in = 18'($urandom);
    for (int k = 0; k < 4; k++) begin
      tone_phase[k] = 0;
      tone_step[k] = 0;
      tone_level[k] = 0;
      noise_bits[k] = 0;
      noise_state[k] = 32'h1234_5678 + k;
      smp_valid[k] = 1'b0;
      smp_i[k] = 14'd0;
      smp_q[k] = 14'd0;
      smp_dwell[k] = 2'd0;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        frame_seen[k][f] = 0;
        frame_probed[k][f] = 0;
      end
    end
    dwl_valid = 1'b0;
    dwl_step = 16'd0;
    dwl_last = 1'b0;

    // both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1;
    reg_in_reset = 1;
    core_reset_cycle = 0;
    core_reset_reg_edges = 0;

    command[0] = 64'd0;
    expect_word[0] = 96'd0;
    $readmemh($sformatf("tests/cases/bench_%s_commands.hex", test_name), command);
    $readmemh($sformatf("tests/cases/bench_%s_expected.hex", test_name), expect_word);
    $readmemh("tests/cases/bench_cosine.hex", cosine);
    if (command[0][63:56] !== OP_HEADER || command[0][55:48] !== 8'd1) begin
      $display("BENCH FAIL: no command file for test %s", test_name);
      $finish;
    end
    if (cosine[0] !== 16'h7fff) begin
      $display("BENCH FAIL: no cosine table");
      $finish;
    end
    watchdog_cycles = command[0][31:0];

    // +corrupt spoils one expectation, to show that the checks catch it
    for (int i = 1; i < EXPECT_DEPTH && corrupt == "trace"; i++) begin
      if (expect_word[i][95:88] == EXP_WORD) begin
        expect_word[i][0] = ~expect_word[i][0];
        break;
      end
    end
    for (int i = 1; i < COMMAND_DEPTH && corrupt == "read"; i++) begin
      if (command[i][63:56] == OP_END) begin
        break;
      end
      if (command[i][63:56] == OP_READ && command[i][47:32] != 16'd0) begin
        command[i][0] = ~command[i][0];
        break;
      end
      if (command[i][63:56] inside {OP_READ, OP_WRITE_RESET, OP_FIGURE_MERGE}) begin
        i++;
      end
    end

    repeat (8) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_in_reset = 0;
    #(reg_period_ns);
    @(negedge reg_clk);
    #(reg_period_ns * 0.1);
    reg_rst_n = 1'b1;
    reg_in_reset = 0;
    @(negedge clk);
    core_checks = 1;
    reg_checks = 1;

    pc = 1;
    forever begin
      word = command[pc];
      op = word[63:56];
      if (verbose) begin
        $display("%0d: command %0d %h", cycle, pc, word);
      end
      pc++;
      case (op)
        OP_END: begin
          break;
        end
        OP_IDLE: begin
          repeat (word[31:0]) begin
            drive_cycle(0, 2'd0);
            @(negedge clk);
          end
        end
        OP_STRAY: begin
          repeat (word[31:0]) begin
            drive_cycle(0, word[33:32], 1);
            @(negedge clk);
          end
        end
        OP_PLAY: begin
          count = word[31:0];
          density = word[47:40];
          sent = 0;
          while (sent < count) begin
            if (density != 0 && ($urandom % 256) < density) begin
              drive_cycle(0, 2'd0);
            end else begin
              if (sent == 0) begin
                marker = word[33:32];
              end else if (sent == count - 1) begin
                marker = word[37:36];
              end else begin
                marker = word[35:34];
              end
              drive_cycle(1, marker);
              sent++;
            end
            @(negedge clk);
          end
        end
        OP_TONE: begin
          tone_step[word[49:48]] = word[31:0];
          tone_level[word[49:48]] = word[47:32];
          noise_bits[word[49:48]] = word[54:50];
        end
        OP_SEED: begin
          noise_state[word[49:48]] = word[31:0];
        end
        OP_STEP: begin
          if (step_pending) begin
            drive_cycle(0, 2'd0);
            @(negedge clk);
          end
          step_pending = 1;
          step_value = word[15:0];
          step_last = word[16];
        end
        OP_WRITE, OP_READ, OP_WRITE_RESET: begin
          request.write = op != OP_READ;
          request.addr = word[47:32];
          request.data = word[31:0];
          request.mask = 32'hffff_ffff;
          request.after_reg_reset = word[48];
          request.after_core_reset = word[49];
          request.reset_in_flight = op == OP_WRITE_RESET;
          request.reset_offset_ps = 0;
          request.reset_length = 0;
          request.release_mark = request.after_reg_reset ? reg_releases : core_releases;
          if (op == OP_READ) begin
            request.mask = command[pc][31:0];
            pc++;
          end
          if (op == OP_WRITE_RESET) begin
            request.reset_offset_ps = command[pc][31:0];
            request.reset_length = command[pc][47:32];
            pc++;
          end
          request_queue.push_back(request);
        end
        OP_SYNC: begin
          while (request_queue.size() != 0 || request_busy) begin
            drive_cycle(0, 2'd0);
            @(negedge clk);
          end
        end
        OP_READY: begin
          ready_mode = word[1:0];
          ready_threshold = word[15:8];
        end
        OP_CORE_ASSERT: begin
          #(period_ns / 4.0);
          rst_n = 1'b0;
          core_in_reset = 1;
          core_reset_cycle = cycle;
          core_reset_reg_edges = 0;
          skip_to_reset_mark();
        end
        OP_CORE_RELEASE: begin
          #(period_ns / 4.0);
          rst_n = 1'b1;
          core_in_reset = 0;
          core_releases++;
        end
        OP_REG_ASSERT: begin
          #(period_ns / 4.0);
          reg_rst_n = 1'b0;
          reg_in_reset = 1;
        end
        OP_REG_RELEASE: begin
          #(period_ns / 4.0);
          reg_rst_n = 1'b1;
          reg_in_reset = 0;
          reg_releases++;
        end
        OP_WAIT_TRACES: begin
          while (traces_done < word[31:0]) begin
            drive_cycle(0, 2'd0);
            @(negedge clk);
          end
        end
        OP_FIGURE_INTERVAL: begin
          figure_interval();
        end
        OP_FIGURE_MERGE: begin
          figure_merge(word, command[pc]);
          pc++;
        end
        default: begin
          fail($sformatf("bad command %h at %0d", word, pc - 1));
          break;
        end
      endcase
    end

    // drain: every expected trace and request, then a quiet tail
    while (request_queue.size() != 0 || request_busy || expect_word[expect_index][95:88] != EXP_END) begin
      drive_cycle(0, 2'd0);
      @(negedge clk);
    end
    repeat (200) begin
      drive_cycle(0, 2'd0);
      @(negedge clk);
    end
    finished = 1;
    $display("test %s: %0d cycles, %0d traces, %0d reads", test_name, cycle, traces_done, reads_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
