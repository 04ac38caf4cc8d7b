`timescale 1ns/1ps

// probe paths of the first window registers; a flattened netlist defines these
// as concatenations of its flip-flop outputs, {valid, dwell[1:0], q[13:0], i[13:0]}
`ifndef ALIGN_PROBE0
`define ALIGN_PROBE0 dut.u_lane0.u_front.first_window_sample
`endif
`ifndef ALIGN_PROBE1
`define ALIGN_PROBE1 dut.u_lane1.u_front.first_window_sample
`endif
`ifndef ALIGN_PROBE2
`define ALIGN_PROBE2 dut.u_lane2.u_front.first_window_sample
`endif
`ifndef ALIGN_PROBE3
`define ALIGN_PROBE3 dut.u_lane3.u_front.first_window_sample
`endif

module alignment_tb;

  localparam int DEPTH = 5;
  localparam int DWELLS = 6;
  localparam int HISTORY = 16;

  real period_ns;
  int  expected_depth;
  int unsigned seed;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic [13:0] smp_i [4];
  logic [13:0] smp_q [4];
  logic        smp_valid [4];
  logic [1:0]  smp_dwell [4];
  logic        dwl_valid;
  logic [15:0] dwl_step;
  logic        dwl_last;
  logic        res_valid;
  logic [63:0] res_data;
  logic        reg_req;
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
    .res_ready  (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   (16'h0000),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  logic [30:0] probe [4];
  assign probe[0] = `ALIGN_PROBE0;
  assign probe[1] = `ALIGN_PROBE1;
  assign probe[2] = `ALIGN_PROBE2;
  assign probe[3] = `ALIGN_PROBE3;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // +bad expects one cycle too few, so the run must fail
    expected_depth = $test$plusargs("bad") ? DEPTH - 1 : DEPTH;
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
    #3.3;
    forever begin
      #25.0 reg_clk = ~reg_clk;
    end
  end

  // port values a cycle, newest first
  logic [30:0] sent [4][HISTORY];
  int unsigned driven;
  int unsigned compared;
  int unsigned markers_seen [4];
  int unsigned errors;
  bit          checking;

  task automatic shift_history();
    for (int k = 0; k < 4; k++) begin
      for (int h = HISTORY - 1; h > 0; h--) begin
        sent[k][h] = sent[k][h - 1];
      end
      sent[k][0] = {smp_valid[k], smp_dwell[k], smp_q[k], smp_i[k]};
    end
  endtask

  // the register in this cycle against the port DEPTH cycles earlier, before the next drive
  task automatic check_probes();
    logic [30:0] expected;

    for (int k = 0; k < 4; k++) begin
      expected = sent[k][expected_depth - 1];
      if (probe[k][30] !== expected[30] || (expected[30] && probe[k] !== expected)) begin
        errors++;
        if (errors <= 10) begin
          $display("lane %0d at %0t: first window register %h, port %0d cycles earlier %h",
                   k, $realtime, probe[k], expected_depth, expected);
        end
      end else if (expected[30]) begin
        compared++;
        markers_seen[expected[29:28]]++;
      end
    end
  endtask

  task automatic drive(input bit valid, input logic [1:0] marker);
    if (checking && driven > HISTORY) begin
      check_probes();
    end
    for (int k = 0; k < 4; k++) begin
      smp_i[k] = 14'($urandom);
      smp_q[k] = 14'($urandom);
      smp_valid[k] = valid;
      smp_dwell[k] = valid ? marker : 2'd0;
    end
    shift_history();
    driven++;
  endtask

  initial begin : stimulus
    int unsigned length;
    int unsigned position;
    int unsigned gap;
    int unsigned step;
    int unsigned wait_cycles;

    errors = 0;
    compared = 0;
    driven = 0;
    checking = 0;
    step = 0;
    for (int k = 0; k < 4; k++) begin
      markers_seen[k] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        sent[k][h] = '0;
      end
      smp_i[k] = 14'd0;
      smp_q[k] = 14'd0;
      smp_valid[k] = 1'b0;
      smp_dwell[k] = 2'd0;
    end
    dwl_valid = 1'b0;
    dwl_step = 16'd0;
    dwl_last = 1'b0;
    reg_req = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // a read is acknowledged only after the configuration replay, so no start is blocked
    @(negedge reg_clk);
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $fatal(1, "ALIGN FAIL: register port never acknowledged");
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;

    @(negedge clk);
    checking = 1;

    // few dwells, so that the sequencer never holds eight open and blocks a start
    for (int dwell = 0; dwell < DWELLS; dwell++) begin
      // the step number goes ahead of its start marker
      dwl_valid = 1'b1;
      dwl_step = 16'(step);
      step++;
      drive(0, 2'd0);
      @(negedge clk);
      dwl_valid = 1'b0;
      gap = 1 + $urandom % 40;
      repeat (gap) begin
        drive($urandom % 2, 2'd0);
        @(negedge clk);
      end
      length = 100 + $urandom % 400;
      position = 0;
      while (position < length) begin
        if ($urandom % 4 == 0) begin
          drive(0, 2'd0);
        end else begin
          drive(1, position == 0 ? 2'd1 : (position == length - 1 ? 2'd3 : 2'd2));
          position++;
        end
        @(negedge clk);
      end
    end
    repeat (HISTORY) begin
      drive(0, 2'd0);
      @(negedge clk);
    end

    $display("compared %0d samples, markers 0/1/2/3: %0d %0d %0d %0d",
             compared, markers_seen[0], markers_seen[1], markers_seen[2], markers_seen[3]);
    if (compared < 4000 || markers_seen[1] < 4 * DWELLS || markers_seen[3] < 4 * DWELLS) begin
      errors++;
      $display("too few samples or markers compared");
    end
    if (errors != 0) begin
      $fatal(1, "ALIGN FAIL: %0d mismatches, depth %0d cycles", errors, expected_depth);
    end
    $display("ALIGN PASS: every lane at %0d cycles", expected_depth);
    $finish;
  end

endmodule
