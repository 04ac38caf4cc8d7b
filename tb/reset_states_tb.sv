`timescale 1ns/1ps

module reset_states_tb;

  localparam int REPORT_LIMIT = 20;
  localparam int ACK_TIMEOUT = 600;

  // clocks
  logic clk;
  logic reg_clk;

  initial begin
    clk = 1'b0;
    forever #3.75 clk = !clk;
  end

  // reg_clk is offset from clk so that the two never share an edge
  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #25.0 reg_clk = !reg_clk;
  end

  // design
  logic        rst_n;
  logic        reg_rst_n;
  logic        res_valid;
  logic [63:0] res_data;
  logic        reg_req;
  logic [15:0] reg_addr;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [17:0] scan_out;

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
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  // lane ports, read through the hierarchy
  logic         lane_rst_n [4];
  logic [3:0]   lane_res_out_valid [4];
  logic [255:0] lane_res_out_data [4];
  logic [3:0]   lane_res_out_ack [4];
  logic [2:0]   lane_res_in_valid [4];
  logic [191:0] lane_res_in_data [4];
  logic [2:0]   lane_res_in_ack [4];
  logic         lane_cfg_in_valid [4];
  logic [39:0]  lane_cfg_in_word [4];
  logic         lane_cfg_out_valid [4];
  logic [39:0]  lane_cfg_out_word [4];
  logic [123:0] lane_smp_in [4];
  logic [92:0]  lane_smp_out [4];

`define RESET_STATES_LANE(k, lane) \
  assign lane_rst_n[k] = dut.lane.rst_n; \
  assign lane_res_out_valid[k] = dut.lane.res_out_valid; \
  assign lane_res_out_data[k] = dut.lane.res_out_data; \
  assign lane_res_out_ack[k] = dut.lane.res_out_ack; \
  assign lane_res_in_valid[k] = dut.lane.res_in_valid; \
  assign lane_res_in_data[k] = dut.lane.res_in_data; \
  assign lane_res_in_ack[k] = dut.lane.res_in_ack; \
  assign lane_cfg_in_valid[k] = dut.lane.cfg_in_valid; \
  assign lane_cfg_in_word[k] = {dut.lane.cfg_in_hop, dut.lane.cfg_in_addr, dut.lane.cfg_in_data}; \
  assign lane_cfg_out_valid[k] = dut.lane.cfg_out_valid; \
  assign lane_cfg_out_word[k] = {dut.lane.cfg_out_hop, dut.lane.cfg_out_addr, dut.lane.cfg_out_data}; \
  assign lane_smp_in[k] = dut.lane.smp_in; \
  assign lane_smp_out[k] = dut.lane.smp_out;

  `RESET_STATES_LANE(0, u_lane0)
  `RESET_STATES_LANE(1, u_lane1)
  `RESET_STATES_LANE(2, u_lane2)
  `RESET_STATES_LANE(3, u_lane3)
`undef RESET_STATES_LANE

  // checks
  bit          checking;
  string       phase;
  int unsigned samples;
  int unsigned unknown_samples;
  int unsigned qualified_words;
  logic [17:0] scan_out_unknown;

  // the name is formatted only on a miss, with the lane and slot when they are 0 or more
  task automatic expect_known(input string name, input int lane, input int slot, input logic [255:0] value);
    string where;
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        where = (lane >= 0) ? $sformatf("u_lane%0d.%s", lane, name) : name;
        if (slot >= 0) begin
          where = $sformatf("%s slot %0d", where, slot);
        end
        $error("unknown %s = %0h at %0t ps, %s", where, value, $time, phase);
      end
    end
  endtask

  task automatic expect_known_when(input string name, input int lane, input int slot, input logic valid,
                                   input logic [255:0] value);
    if (valid === 1'b1) begin
      qualified_words++;
      expect_known(name, lane, slot, value);
    end
  endtask

  // core domain, sampled in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      expect_known("res_valid", -1, -1, res_valid);
      expect_known_when("res_data", -1, -1, res_valid, res_data);
      for (int k = 0; k < 4; k++) begin
        expect_known("rst_n", k, -1, lane_rst_n[k]);
        expect_known("res_out_valid", k, -1, lane_res_out_valid[k]);
        expect_known("res_out_ack", k, -1, lane_res_out_ack[k]);
        expect_known("res_in_valid", k, -1, lane_res_in_valid[k]);
        expect_known("res_in_ack", k, -1, lane_res_in_ack[k]);
        expect_known("cfg_in_valid", k, -1, lane_cfg_in_valid[k]);
        expect_known("cfg_out_valid", k, -1, lane_cfg_out_valid[k]);
        expect_known_when("cfg_in_hop/addr/data", k, -1, lane_cfg_in_valid[k], lane_cfg_in_word[k]);
        expect_known_when("cfg_out_hop/addr/data", k, -1, lane_cfg_out_valid[k], lane_cfg_out_word[k]);
        for (int slot = 0; slot < 4; slot++) begin
          expect_known("smp_in valid", k, slot, lane_smp_in[k][31 * slot + 30]);
          expect_known_when("smp_in", k, slot, lane_smp_in[k][31 * slot + 30], lane_smp_in[k][31 * slot +: 30]);
          expect_known_when("res_out_data", k, slot, lane_res_out_valid[k][slot], lane_res_out_data[k][64 * slot +: 64]);
        end
        for (int slot = 0; slot < 3; slot++) begin
          expect_known("smp_out valid", k, slot, lane_smp_out[k][31 * slot + 30]);
          expect_known_when("smp_out", k, slot, lane_smp_out[k][31 * slot + 30], lane_smp_out[k][31 * slot +: 30]);
          expect_known_when("res_in_data", k, slot, lane_res_in_valid[k][slot], lane_res_in_data[k][64 * slot +: 64]);
        end
      end
      for (int chain = 0; chain < 18; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          scan_out_unknown[chain] = 1'b1;
        end
      end
    end
  end

  // register domain; reg_rdata is 0 outside the acknowledge, so it is checked in every cycle
  always @(negedge reg_clk) begin
    if (checking) begin
      expect_known("reg_ack", -1, -1, reg_ack);
      expect_known("reg_rdata", -1, -1, reg_rdata);
    end
  end

  // run
  string       order;
  bit          no_reset;
  int          window;
  int          waited;
  bit          acknowledged;
  logic [31:0] id_value;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 300;
    end
    no_reset = $test$plusargs("no_reset");
    if (order != "core_first" && order != "register_first") begin
      $fatal(1, "unknown order %s", order);
    end

    $display("signals checked at every falling edge of clk from the second clk cycle of the run:");
    $display("  res_valid; res_data while res_valid");
    $display("  u_lane0..3: rst_n, res_out_valid[3:0], res_out_ack[3:0], res_in_valid[2:0], res_in_ack[2:0],");
    $display("    cfg_in_valid, cfg_out_valid, smp_in valid bits 30, 61, 92, 123, smp_out valid bits 30, 61, 92");
    $display("  u_lane0..3 while the valid is 1: cfg_in_hop/addr/data, cfg_out_hop/addr/data, smp_in and smp_out slot fields,");
    $display("    res_out_data and res_in_data slots");
    $display("signals checked at every falling edge of reg_clk from the second clk cycle of the run:");
    $display("  reg_ack, reg_rdata");
    $display("reported only, the specification gives no functional value: scan_out[17:0]");

    phase = "before the first release";
    scan_out_unknown = '0;
    reg_req = 1'b0;
    reg_addr = 16'h0000;
    if (no_reset) begin
      $display("reset never asserted");
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end

    repeat (2) @(negedge clk);
    checking = 1'b1;

    // release in the order asked for, each reset held for some cycles of its own clock
    if (order == "core_first") begin
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      phase = "after the release of rst_n";
      $display("rst_n released at %0t ps", $time);
      repeat (64) @(negedge clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      $display("reg_rst_n released at %0t ps", $time);
    end else begin
      repeat (4) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      phase = "after the release of reg_rst_n";
      $display("reg_rst_n released at %0t ps", $time);
      repeat (8) @(negedge reg_clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("rst_n released at %0t ps", $time);
    end
    phase = "after both releases";

    // idle inputs while the configuration is sent again
    repeat (window) @(negedge reg_clk);

    // one read of ID, so that an acknowledge and its data are seen too
    phase = "read of ID";
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    id_value = reg_rdata;
    acknowledged = reg_ack === 1'b1;
    if (!acknowledged) begin
      $error("no acknowledge of the read of ID within %0d reg_clk cycles", ACK_TIMEOUT);
    end else begin
      $display("ID read as %h, acknowledged %0d reg_clk cycles after the request", id_value, waited);
    end
    phase = "after the read";
    repeat (20) @(negedge reg_clk);
    checking = 1'b0;

    $display("FIGURE reset_states_samples %0d", samples);
    $display("FIGURE reset_states_qualified_words %0d", qualified_words);
    $display("FIGURE reset_states_unknown_samples %0d", unknown_samples);
    $display("FIGURE reset_states_scan_out_unknown_chains %0d", $countones(scan_out_unknown));
    if (scan_out_unknown != '0) begin
      $display("scan_out chains ever unknown after the start of checking: %b", scan_out_unknown);
    end
    if (unknown_samples == 0 && acknowledged) begin
      $display("RESET STATES PASS %s", order);
    end else begin
      $error("RESET STATES FAIL %s: %0d unknown samples", order, unknown_samples);
    end
    $finish;
  end

endmodule
