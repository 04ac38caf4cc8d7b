`timescale 1ns/1ps

module gate_lane_tb;

  // port budgets of the lane against its mean clock arrival (Lane budgets, section Summary)
  localparam real INPUT_MIN = -0.27;
  localparam real INPUT_MAX = 3.5;
  localparam real OUTPUT_MIN = 0.0;
  localparam real OUTPUT_MAX = 3.3;
  localparam real RESET_MIN = -0.59;
  localparam real RESET_MAX = 1.5;

  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int RESET_CYCLES = 8;
  localparam int CHECKS_FROM = RESET_CYCLES + 3;
  localparam int ERROR_LIMIT = 20;
  // every net settles from x before the clock starts
  localparam real SETTLE_NS = 20.0;

  real period_ns;
  real latency_ns;
  string corner;

  logic clk;
  logic rst_n;
  logic [123:0] smp_in;
  logic [92:0] smp_out;
  logic [3:0] res_out_valid;
  logic [255:0] res_out_data;
  logic [3:0] res_out_ack;
  logic [2:0] res_in_valid;
  logic [191:0] res_in_data;
  logic [2:0] res_in_ack;
  logic cfg_in_valid;
  logic [1:0] cfg_in_hop;
  logic [5:0] cfg_in_addr;
  logic [31:0] cfg_in_data;
  logic cfg_out_valid;
  logic [1:0] cfg_out_hop;
  logic [5:0] cfg_out_addr;
  logic [31:0] cfg_out_data;
  logic [3:0] scan_out;

  emi_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .smp_in        (smp_in),
    .smp_out       (smp_out),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ack   (res_out_ack),
    .res_in_valid  (res_in_valid),
    .res_in_data   (res_in_data),
    .res_in_ack    (res_in_ack),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_hop    (cfg_in_hop),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_hop   (cfg_out_hop),
    .cfg_out_addr  (cfg_out_addr),
    .cfg_out_data  (cfg_out_data)
  );

  logic [75:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  int stimulus_cycles;
  int expected_words;
  int received;
  int errors;
  int cycle;
  bit done;

  // what the bench drove in each cycle, for the checks one cycle later
  logic [92:0] slots_sent [int];
  logic [40:0] cfg_sent [int];
  bit ack_due [int];

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("GATE FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    if (!$value$plusargs("latency_ns=%f", latency_ns)) begin
      $fatal(1, "GATE FAIL: no +latency_ns, the mean clock arrival of the corner");
    end
    if (!$value$plusargs("corner=%s", corner) || !(corner inside {"slow", "fast"})) begin
      $fatal(1, "GATE FAIL: +corner must be slow or fast");
    end
    if (latency_ns + INPUT_MIN < 0.0 || latency_ns + RESET_MIN < 0.0) begin
      $fatal(1, "GATE FAIL: a mean clock arrival of %0.3f ns leaves no room before the edge", latency_ns);
    end
    $display("lane, corner %s, period %0.3f ns, mean clock arrival %0.3f ns", corner, period_ns, latency_ns);

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = 'x;
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = 'x;
    end
    $readmemh("tests/cases/gate_sdf/lane_stimulus.hex", stimulus);
    $readmemh("tests/cases/gate_sdf/lane_expected.hex", expected);
    expected_words = expected[0];
    stimulus_cycles = 0;
    while (stimulus_cycles < STIMULUS_DEPTH && !$isunknown(stimulus[stimulus_cycles])) begin
      stimulus_cycles++;
    end
    if ($isunknown(expected[0]) || expected_words < 1 || stimulus_cycles < 100) begin
      $fatal(1, "GATE FAIL: no stimulus or expectation in tests/cases/gate_sdf");
    end
  end

  initial begin
    clk = 1'b0;
    #(SETTLE_NS);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // inputs
  // each input changes anywhere between its minimum and maximum delay after the mean arrival, so it is
  // unknown over that window and takes its value at the end
  task automatic drive(input int k);
    int step;
    logic [75:0] line;
    logic [92:0] slots;

    #(latency_ns + INPUT_MIN);
    smp_in = 'x;
    res_out_ack = 'x;
    res_in_valid = 'x;
    res_in_data = 'x;
    cfg_in_valid = 1'bx;
    cfg_in_hop = 'x;
    cfg_in_addr = 'x;
    cfg_in_data = 'x;
    #(INPUT_MAX - INPUT_MIN);

    step = k - RESET_CYCLES - 1;
    line = (step >= 0 && step < stimulus_cycles) ? stimulus[step] : 76'd0;
    for (int s = 0; s < 93; s++) begin
      slots[s] = 1'($urandom);
    end
    smp_in = {slots, line[30:0]};
    {cfg_in_valid, cfg_in_hop, cfg_in_addr, cfg_in_data} = line[72:32];
    res_out_ack = {3'd0, ack_due.exists(k - 1) ? 1'b1 : 1'b0};
    res_in_valid = 3'd0;
    res_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    slots_sent[k] = slots;
    cfg_sent[k] = {cfg_in_valid, cfg_in_hop, cfg_in_addr, cfg_in_data};
  endtask

  // the reset is released within its own budget: as late as allowed at the slow corner, where recovery is
  // tightest, and as early as allowed at the fast one
  initial begin
    rst_n = 1'b0;
    wait (cycle == RESET_CYCLES);
    #(latency_ns + (corner == "slow" ? RESET_MAX : RESET_MIN));
    rst_n = 1'b1;
  end

  // outputs
  // an output launched at one edge must hold from the next edge's mean arrival less its maximum delay to
  // that arrival plus its minimum delay; the value is taken at the start of that window and any change
  // inside it fails
  realtime output_change;

  always @(smp_out or res_out_valid or res_out_data or res_in_ack or cfg_out_valid or cfg_out_hop or cfg_out_addr
           or cfg_out_data) begin
    output_change = $realtime;
  end

  task automatic observe(input int k);
    realtime opened;
    logic [92:0] smp_seen;
    logic [3:0] valid_seen;
    logic [63:0] data_seen;
    logic [2:0] ack_seen;
    logic [40:0] cfg_seen;
    logic [40:0] cfg_before;

    #(latency_ns + period_ns - OUTPUT_MAX);
    opened = $realtime;
    smp_seen = smp_out;
    valid_seen = res_out_valid;
    data_seen = res_out_data[63:0];
    ack_seen = res_in_ack;
    cfg_seen = {cfg_out_valid, cfg_out_hop, cfg_out_addr, cfg_out_data};
    #(OUTPUT_MAX + OUTPUT_MIN - 0.001);
    if (k < CHECKS_FROM || done) begin
      return;
    end
    if (output_change > opened) begin
      fail($sformatf("an output changed at %0t, inside the window of cycle %0d from %0t", output_change, k, opened));
    end

    if ($isunknown(valid_seen) || $isunknown(ack_seen) || $isunknown(cfg_seen[40])) begin
      fail($sformatf("unknown control output: res_out_valid %b, res_in_ack %b, cfg_out_valid %b",
                     valid_seen, ack_seen, cfg_seen[40]));
    end
    if (valid_seen[3:1] !== 3'd0 || ack_seen !== 3'd0) begin
      fail($sformatf("traffic on an idle slot: res_out_valid %b, res_in_ack %b", valid_seen, ack_seen));
    end

    // the stations: slots 1 to 3 one cycle later as slots 0 to 2, and east writes with one hop fewer
    if (smp_seen !== slots_sent[k - 1]) begin
      fail($sformatf("smp_out %h, expected %h", smp_seen, slots_sent[k - 1]));
    end
    cfg_before = cfg_sent[k - 1];
    if (cfg_before[40] && cfg_before[39:38] != 2'd0) begin
      if (cfg_seen !== {1'b1, cfg_before[39:38] - 2'd1, cfg_before[37:0]}) begin
        fail($sformatf("cfg_out %h, expected %h", cfg_seen, {1'b1, cfg_before[39:38] - 2'd1, cfg_before[37:0]}));
      end
    end else if (cfg_seen[40] !== 1'b0) begin
      fail("cfg_out_valid without a write to pass on");
    end

    // the lane's own words on result slot 0, each acknowledged in the next cycle
    if (valid_seen[0]) begin
      ack_due[k] = 1;
      if ($isunknown(data_seen)) begin
        fail($sformatf("res_out_data unknown while valid: %h", data_seen));
      end else if (received >= expected_words) begin
        fail($sformatf("word %h beyond the %0d expected", data_seen, expected_words));
      end else if (data_seen !== expected[received + 1]) begin
        fail($sformatf("word %0d: expected %h, seen %h", received, expected[received + 1], data_seen));
      end
      received++;
    end
    slots_sent.delete(k - 2);
    cfg_sent.delete(k - 2);
    ack_due.delete(k - 2);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    fork
      drive(cycle);
      observe(cycle);
    join_none
  end

  initial begin
    int limit;

    cycle = 0;
    errors = 0;
    received = 0;
    done = 0;
    output_change = 0;
    wait (stimulus_cycles > 0);
    limit = RESET_CYCLES + stimulus_cycles + 2000;
    wait (cycle >= RESET_CYCLES + stimulus_cycles && received >= expected_words || cycle >= limit);
    repeat (50) @(posedge clk);
    done = 1;
    if (received < expected_words) begin
      fail($sformatf("%0d of %0d words received by cycle %0d", received, expected_words, cycle));
    end
    $display("FIGURE gate_lane_words %0d", received);
    $display("FIGURE gate_lane_cycles %0d", cycle);
    if (errors == 0) begin
      $display("GATE PASS lane: %0d words as the model gives them", received);
    end else begin
      $display("GATE FAIL lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
