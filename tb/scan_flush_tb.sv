`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_LANE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 18;
`endif
  localparam real PERIOD = 40.0;
  // random bits shifted beyond twice the longest chain, so that every chain shows more than its length
  localparam int EXTRA = 256;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_FLUSH_LANE
  emi_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_in        (124'd0),
    .smp_out       (),
    .res_out_valid (),
    .res_out_data  (),
    .res_out_ack   (4'd0),
    .res_in_valid  (3'd0),
    .res_in_data   (192'd0),
    .res_in_ack    (),
    .cfg_in_valid  (1'b0),
    .cfg_in_hop    (2'd0),
    .cfg_in_addr   (6'd0),
    .cfg_in_data   (32'd0),
    .cfg_out_valid (),
    .cfg_out_hop   (),
    .cfg_out_addr  (),
    .cfg_out_data  ()
  );
`else
  emi_scan dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int unsigned seed;
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest;
  int          cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // each clock port carries its own shift clock; both run in phase at 25 MHz
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    #(PERIOD);
    forever begin
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // the lag at which a chain's output repeats its input over every compared cycle, or -1
  function automatic int measured_length(int chain);
    for (int lag = 1; lag <= cycles - EXTRA; lag++) begin
      bit matched;
      matched = 1'b1;
      for (int cycle = lag; cycle < cycles && matched; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ inverted[chain])) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin : flush
    string chain_file;
    int    file;
    int    index;
    int    count;
    int    inversion;
    int    failures;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // one line a chain: index, flop count, and 1 where the chain inverts
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no chain file given");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", chain_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d %d", index, count, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || count < 1) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", index, chain_file);
      end
      length[index] = count;
      inverted[index] = inversion != 0;
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no flop count given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + EXTRA;
    sent = new[cycles];
    seen = new[cycles];

    // shift mode throughout, with the tester holding both resets off
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_in = '0;

    // inputs change 10 ns after a shift edge and outputs are strobed 10 ns before the next
    #10.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      sent[cycle] = scan_in;
      #(PERIOD / 2.0);
      seen[cycle] = scan_out;
      #(PERIOD / 2.0);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      int first;
      int measured;

      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end else if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain])) begin
          mismatches++;
        end
        if (first < 0 && (unknown + mismatches) > 0) begin
          first = cycle;
        end
      end
      measured = measured_length(chain);
      $display("FIGURE scan_chain%0d_length %0d", chain, measured);
      if (mismatches == 0 && unknown == 0 && measured == length[chain]) begin
        $display("PASS scan_chain%0d %0d bits out after %0d cycles", chain, cycles - length[chain], length[chain]);
      end else begin
        failures++;
        $display("FAIL scan_chain%0d %0d flops counted, %0d measured, %0d mismatches and %0d unknown bits from cycle %0d",
                 chain, length[chain], measured, mismatches, unknown, first);
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
