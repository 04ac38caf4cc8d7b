`timescale 1ns/1ps

module gate_shift_tb;

  // shift budgets against each clock's mean arrival (Annecy-TDS specification, section Shift mode)
  localparam real INPUT_MIN = 3.8;
  localparam real INPUT_MAX = 11.0;
  localparam real OUTPUT_MIN = 0.0;
  localparam real OUTPUT_MAX = 24.2;
  localparam real PERIOD_NS = 40.0;
  localparam real SETTLE_NS = 40.0;
  // the register domain's shift clock runs half a period after the core's; in phase, the paths between the
  // domains change their D pins just ahead of the other domain's edge, which the flops' checks report
  // although the shift does not use D, and the capture would race across the crossing
  localparam real REG_OFFSET_NS = PERIOD_NS / 2.0;

  localparam int CHAINS = 18;
  // chain 17 shifts on reg_clk, the others on clk
  localparam int REGISTER_CHAIN = 17;
  // bits shifted in after the capture that come out of every chain, the longest included
  localparam int EXTRA = 16;
  localparam int ERROR_LIMIT = 40;

  real clk_latency_ns;
  real reg_latency_ns;
  int unsigned seed;
  string reference;
  string capture_file;

  logic clk;
  logic reg_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  emi_scan dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp0_i     (14'd0),
    .smp0_q     (14'd0),
    .smp0_valid (1'b0),
    .smp0_dwell (2'd0),
    .smp1_i     (14'd0),
    .smp1_q     (14'd0),
    .smp1_valid (1'b0),
    .smp1_dwell (2'd0),
    .smp2_i     (14'd0),
    .smp2_q     (14'd0),
    .smp2_valid (1'b0),
    .smp2_dwell (2'd0),
    .smp3_i     (14'd0),
    .smp3_q     (14'd0),
    .smp3_valid (1'b0),
    .smp3_dwell (2'd0),
    .dwl_valid  (1'b0),
    .dwl_step   (16'd0),
    .dwl_last   (1'b0),
    .res_valid  (),
    .res_data   (),
    .res_ready  (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int capture_cycle;
  int cycles;
  int errors;
  int cycle;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [CHAINS-1:0] captured [];
  logic [CHAINS-1:0] expected_capture [];

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s", message);
    end
  endtask

  function automatic real latency(input int chain);
    return chain == REGISTER_CHAIN ? REG_OFFSET_NS + reg_latency_ns : clk_latency_ns;
  endfunction

  // scan_en is low from the end of its window in the capture cycle to the start of its window in the next,
  // which holds the next core edge and, half a period before it, a register edge
  function automatic int capture_edge(input int chain);
    return chain == REGISTER_CHAIN ? capture_cycle : capture_cycle + 1;
  endfunction

  // one line a chain: index, flop count, and 1 where the chain inverts
  initial begin
    string chain_file;
    int file;
    int index;
    int count;
    int inversion;

    if (!$value$plusargs("clk_latency_ns=%f", clk_latency_ns)
        || !$value$plusargs("reg_latency_ns=%f", reg_latency_ns)) begin
      $fatal(1, "SHIFT FAIL: no +clk_latency_ns or +reg_latency_ns, the mean clock arrivals of the corner");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SHIFT FAIL: no chain file given");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "SHIFT FAIL: cannot read %s", chain_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d %d", index, count, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || count < 1) begin
        $fatal(1, "SHIFT FAIL: bad line for chain %0d in %s", index, chain_file);
      end
      length[index] = count;
      inverted[index] = inversion != 0;
    end
    $fclose(file);
    if (!(clk_latency_ns + INPUT_MAX < latency(REGISTER_CHAIN)
          && latency(REGISTER_CHAIN) < PERIOD_NS + clk_latency_ns + INPUT_MIN)) begin
      $fatal(1, "SHIFT FAIL: the register edge misses the cycle in which scan_en is low");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "SHIFT FAIL: no flop count given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // the load fills the longest chain, one cycle captures, and the unload shifts every chain out
    capture_cycle = longest;
    cycles = 2 * longest + 1 + EXTRA;
    sent = new[cycles];
    seen = new[cycles];
    captured = new[longest];
    void'($urandom(seed));
    for (int t = 0; t < cycles; t++) begin
      sent[t] = CHAINS'({$urandom, $urandom});
    end
    $display("shift of %0d chains, longest %0d flops, capture in cycle %0d of %0d", CHAINS, longest, capture_cycle,
             cycles);
  end

  initial begin
    clk = 1'b0;
    #(SETTLE_NS);
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(SETTLE_NS + REG_OFFSET_NS);
    forever begin
      reg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // inputs are unknown over their window after the mean arrival and take their value at its end; scan_en
  // only around the capture, where it changes
  task automatic drive(input int chain, input int t);
    bit changes;

    changes = chain == 0 && (t == capture_cycle || t == capture_cycle + 1);
    #(latency(chain) + INPUT_MIN);
    scan_in[chain] = 1'bx;
    if (changes) begin
      scan_en = 1'bx;
    end
    #(INPUT_MAX - INPUT_MIN);
    scan_in[chain] = t < cycles ? sent[t][chain] : 1'b0;
    if (changes) begin
      scan_en = t != capture_cycle;
    end
  endtask

  // an output must hold from the next mean arrival less its maximum delay to that arrival
  realtime changed [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    always @(scan_out[chain]) begin
      changed[chain] = $realtime;
    end
  end

  task automatic observe(input int chain, input int t);
    realtime opened;
    logic bit_seen;

    #(latency(chain) + PERIOD_NS - OUTPUT_MAX);
    opened = $realtime;
    bit_seen = scan_out[chain];
    #(OUTPUT_MAX + OUTPUT_MIN - 0.001);
    if (t < cycles) begin
      seen[t][chain] = bit_seen;
      if (t > 0 && changed[chain] > opened) begin
        fail($sformatf("scan_out[%0d] changed at %0t, inside the window of cycle %0d from %0t", chain,
                       changed[chain], t, opened));
      end
    end
  endtask

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed[chain] = 0;
    end
    forever begin
      @(posedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        fork
          automatic int c = chain;
          automatic int t = cycle;
          begin
            drive(c, t);
          end
          begin
            observe(c, t);
          end
        join_none
      end
      cycle++;
    end
  end

  // judgement: every bit shifted through a chain without a capture edge on its way comes out as it went in,
  // and the bits that come out first after the capture are what the flops took in it
  initial begin
    int failures;
    int unknown_captured;

    wait (cycles > 0 && cycle == cycles + 2);
    #(PERIOD_NS);
    failures = 0;
    unknown_captured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int through;
      int wrong;
      int first;

      through = 0;
      wrong = 0;
      first = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        if (t >= capture_edge(chain) && t < capture_edge(chain) + length[chain]) begin
          captured[t - capture_edge(chain)][chain] = seen[t][chain];
          unknown_captured += $isunknown(seen[t][chain]);
          continue;
        end
        through++;
        if (seen[t][chain] !== (sent[t - length[chain]][chain] ^ inverted[chain])) begin
          wrong++;
          if (first < 0) begin
            first = t;
          end
        end
      end
      $display("FIGURE shift_chain%0d_bits_through %0d", chain, through);
      if (wrong == 0 && through >= EXTRA) begin
        $display("PASS shift_chain%0d %0d bits through %0d flops", chain, through, length[chain]);
      end else begin
        failures++;
        $display("FAIL shift_chain%0d %0d of %0d bits through %0d flops wrong or unknown, the first in cycle %0d",
                 chain, wrong, through, length[chain], first);
      end
    end
    $display("FIGURE shift_capture_unknown_bits %0d", unknown_captured);

    // the capture against the run without delays, which wrote its own for this comparison
    if ($value$plusargs("capture_out=%s", capture_file)) begin
      $writememb(capture_file, captured);
      $display("capture of %0d cycles written to %s", longest, capture_file);
    end
    if ($value$plusargs("reference=%s", reference)) begin
      int differ;

      expected_capture = new[longest];
      for (int j = 0; j < longest; j++) begin
        expected_capture[j] = 'z;
      end
      $readmemb(reference, expected_capture);
      for (int chain = 0; chain < CHAINS; chain++) begin
        differ = 0;
        for (int j = 0; j < length[chain]; j++) begin
          if (captured[j][chain] !== expected_capture[j][chain]) begin
            differ++;
            if (differ <= 3) begin
              $display("ERROR chain %0d, flop %0d from scan_out: captured %b, %b without delays", chain,
                       length[chain] - 1 - j, captured[j][chain], expected_capture[j][chain]);
            end
          end
        end
        if (differ == 0) begin
          $display("PASS capture_chain%0d %0d flops as without delays", chain, length[chain]);
        end else begin
          failures++;
          $display("FAIL capture_chain%0d %0d of %0d flops differ from the run without delays", chain, differ,
                   length[chain]);
        end
      end
    end

    if (failures == 0 && errors == 0) begin
      $display("SHIFT PASS: %0d chains, %0d cycles at %0.1f ns, capture in cycle %0d", CHAINS, cycles, PERIOD_NS,
               capture_cycle);
    end else begin
      $display("SHIFT FAIL: %0d chains failed, %0d other errors", failures, errors);
    end
    $finish;
  end

endmodule
