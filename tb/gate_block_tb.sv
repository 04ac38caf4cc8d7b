`timescale 1ns/1ps

module gate_block_tb;

  // port budgets against each clock's mean arrival (Annecy-TDS specification, section Functional mode)
  localparam real STREAM_MIN = -0.2;
  localparam real STREAM_MAX = 3.3;
  localparam real READY_MIN = 0.0;
  localparam real READY_MAX = 4.0;
  localparam real RESULT_MIN = 0.0;
  localparam real RESULT_MAX = 4.0;
  localparam real HOST_MIN = 0.0;
  localparam real HOST_MAX = 22.0;

  localparam real PERIOD_NS = 6.666;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_OFFSET_NS = 1.1;
  localparam real SETTLE_NS = 20.0;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_PLAY = 8'h03;
  localparam logic [7:0] OP_STEP = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_SYNC = 8'h0A;
  localparam logic [7:0] OP_WAIT_TRACES = 8'h10;

  localparam int COMMAND_DEPTH = 1024;
  localparam int SAMPLE_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_CYCLES = 8;
  localparam int ACK_TIMEOUT = 4000;

  real clk_latency_ns;
  real reg_latency_ns;
  string order;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [13:0] smp_i [4];
  logic [13:0] smp_q [4];
  logic smp_valid [4];
  logic [1:0] smp_dwell [4];
  logic dwl_valid;
  logic [15:0] dwl_step;
  logic dwl_last;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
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
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  logic [63:0] command [COMMAND_DEPTH];
  logic [123:0] samples [SAMPLE_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  int expected_words;
  int errors;
  int cycle;
  int reg_cycle;
  bit core_released;
  bit reg_released;
  bit checks;
  bit done;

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
    if (!$value$plusargs("clk_latency_ns=%f", clk_latency_ns)
        || !$value$plusargs("reg_latency_ns=%f", reg_latency_ns)) begin
      $fatal(1, "GATE FAIL: no +clk_latency_ns or +reg_latency_ns, the mean clock arrivals of the corner");
    end
    if (!$value$plusargs("order=%s", order) || !(order inside {"core_first", "register_first"})) begin
      $fatal(1, "GATE FAIL: +order must be core_first or register_first");
    end
    if (clk_latency_ns + STREAM_MIN < 0.0) begin
      $fatal(1, "GATE FAIL: a mean clock arrival of %0.3f ns leaves no room before the edge", clk_latency_ns);
    end
    $display("block, resets released %s, mean arrival of clk %0.3f ns and of reg_clk %0.3f ns", order,
             clk_latency_ns, reg_latency_ns);
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = 'x;
    end
    command[0] = 'x;
    $readmemh("tests/cases/gate_sdf/block_commands.hex", command);
    $readmemh("tests/cases/gate_sdf/block_samples.hex", samples);
    $readmemh("tests/cases/gate_sdf/block_expected.hex", expected);
    expected_words = expected[0];
    if (command[0][63:56] !== OP_HEADER || $isunknown(expected[0]) || expected_words < 1) begin
      $fatal(1, "GATE FAIL: no commands or expectation in tests/cases/gate_sdf");
    end
  end

  // clocks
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
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // resets
  // both are low from the start and released in the order asked for, each in the middle of its clock's
  // cycle at the registers, since their release is asynchronous
  task automatic release_core();
    @(posedge clk);
    #(clk_latency_ns + PERIOD_NS / 2.0);
    rst_n = 1'b1;
    core_released = 1;
  endtask

  task automatic release_register();
    @(posedge reg_clk);
    #(reg_latency_ns + REG_PERIOD_NS / 2.0);
    reg_rst_n = 1'b1;
    reg_released = 1;
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_released = 0;
    reg_released = 0;
    wait (cycle == RESET_CYCLES);
    if (order == "core_first") begin
      release_core();
      repeat (2) @(posedge reg_clk);
      release_register();
    end else begin
      release_register();
      repeat (2) @(posedge reg_clk);
      release_core();
    end
    repeat (4) @(posedge reg_clk);
    checks = 1;
  end

  // core inputs
  // the commands set what each cycle carries as the cycle begins, and it is applied at the end of the
  // cycle's input window; inside the window the inputs are unknown
  logic [123:0] stream_next;
  logic [17:0] step_next;
  bit ready_next;
  bit ready_sent [int];

  task automatic drive_core(input int k);
    #(clk_latency_ns + STREAM_MIN);
    for (int s = 0; s < 4; s++) begin
      {smp_valid[s], smp_dwell[s], smp_q[s], smp_i[s]} = 'x;
    end
    {dwl_valid, dwl_last, dwl_step} = 'x;
    #(READY_MIN - STREAM_MIN);
    res_ready = 1'bx;
    #(STREAM_MAX - READY_MIN);
    for (int s = 0; s < 4; s++) begin
      {smp_valid[s], smp_dwell[s], smp_q[s], smp_i[s]} = stream_next[31 * s +: 31];
    end
    {dwl_valid, dwl_last, dwl_step} = step_next;
    #(READY_MAX - STREAM_MAX);
    res_ready = ready_next;
    ready_sent[k] = ready_next;
  endtask

  // core outputs
  realtime result_change;
  int received;
  int traces_done;
  int points_left;
  bit held;
  logic [63:0] held_data;

  always @(res_valid or res_data) begin
    result_change = $realtime;
  end

  task automatic observe_core(input int k);
    realtime opened;
    logic valid;
    logic [63:0] data;

    #(clk_latency_ns + PERIOD_NS - RESULT_MAX);
    opened = $realtime;
    valid = res_valid;
    data = res_data;
    #(RESULT_MAX + RESULT_MIN - 0.001);
    if (!checks || done) begin
      return;
    end
    if (result_change > opened) begin
      fail($sformatf("res_valid or res_data changed at %0t, inside the window from %0t", result_change, opened));
    end
    if ($isunknown(valid) || (valid && $isunknown(data))) begin
      fail($sformatf("unknown result link: res_valid %b, res_data %h", valid, data));
      return;
    end
    if (held && (!valid || data !== held_data)) begin
      fail($sformatf("word %h withdrawn or changed before it was taken", held_data));
    end
    held = valid && !ready_sent[k];
    held_data = data;
    ready_sent.delete(k - 2);
    if (!valid || !ready_sent[k]) begin
      return;
    end
    if (received >= expected_words) begin
      fail($sformatf("word %h beyond the %0d expected", data, expected_words));
    end else if (data !== expected[received + 1]) begin
      fail($sformatf("trace word %0d: expected %h, seen %h", received, expected[received + 1], data));
    end
    received++;
    if (data[63]) begin
      points_left = data[61:53];
    end else if (points_left > 0) begin
      points_left--;
    end
    if (points_left == 0) begin
      traces_done++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    fork
      drive_core(cycle);
      observe_core(cycle);
    join_none
  end

  // register port
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
  } request_t;

  request_t requests [$];
  logic [49:0] host_next;
  bit outstanding;
  int reads_done;

  task automatic drive_register();
    #(reg_latency_ns + HOST_MIN);
    {reg_req, reg_we, reg_addr, reg_wdata} = 'x;
    #(HOST_MAX - HOST_MIN);
    {reg_req, reg_we, reg_addr, reg_wdata} = host_next;
  endtask

  // the host lowers the request in the cycle after the acknowledge, as a register of its own would
  realtime host_change;
  bit ack_before;
  request_t current;
  int waited;
  int gap;

  always @(reg_ack or reg_rdata) begin
    host_change = $realtime;
  end

  task automatic observe_register();
    realtime opened;
    logic ack;
    logic [31:0] rdata;

    #(reg_latency_ns + REG_PERIOD_NS - HOST_MAX);
    opened = $realtime;
    ack = reg_ack;
    rdata = reg_rdata;
    #(HOST_MAX + 0.0 - 0.001);
    if (checks && !done) begin
      if (host_change > opened) begin
        fail($sformatf("reg_ack or reg_rdata changed at %0t, inside the window from %0t", host_change, opened));
      end
      if ($isunknown(ack) || $isunknown(rdata)) begin
        fail($sformatf("unknown register port output: ack %b, rdata %h", ack, rdata));
      end else begin
        if (ack && ack_before) begin
          fail("reg_ack high for two cycles");
        end
        if (ack && !outstanding) begin
          fail("reg_ack without a request");
        end
        if (!ack && rdata !== 32'd0) begin
          fail($sformatf("reg_rdata %h outside the acknowledge cycle", rdata));
        end
      end
      ack_before = ack === 1'b1;
    end

    // the host's next cycle
    if (outstanding && ack === 1'b1) begin
      if (!current.write && rdata !== current.data) begin
        fail($sformatf("read of %h: expected %h, seen %h", current.addr, current.data, rdata));
      end
      if (!current.write) begin
        reads_done++;
      end
      outstanding = 0;
      gap = $urandom % 3;
      host_next = {1'b0, 1'($urandom), 16'($urandom), 32'($urandom)};
    end else if (outstanding) begin
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h", current.addr));
        outstanding = 0;
      end
    end else if (gap > 0) begin
      gap--;
    end else if (checks && requests.size() != 0) begin
      current = requests.pop_front();
      outstanding = 1;
      waited = 0;
      host_next = {1'b1, current.write, current.addr, current.write ? current.data : 32'($urandom)};
    end
  endtask

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    fork
      drive_register();
      observe_register();
    join_none
  end

  // commands, one core cycle at a time: each sets the inputs of the cycle that has just begun
  int sample_index;
  bit step_pending;
  logic [17:0] step_value;

  task automatic next_cycle(input logic [123:0] stream);
    if (step_pending) begin
      step_next = step_value;
      step_pending = 0;
    end else begin
      step_next = {1'b0, 17'($urandom)};
    end
    stream_next = stream;
    ready_next = ($urandom % 4) != 0;
    @(posedge clk);
  endtask

  function automatic logic [123:0] idle_stream();
    logic [123:0] stream;
    for (int s = 0; s < 4; s++) begin
      stream[31 * s +: 31] = {1'b0, 30'($urandom)};
    end
    return stream;
  endfunction

  initial begin : commands
    logic [63:0] word;
    int pc;
    request_t request;

    cycle = 0;
    reg_cycle = 0;
    errors = 0;
    checks = 0;
    done = 0;
    received = 0;
    traces_done = 0;
    points_left = 0;
    held = 0;
    outstanding = 0;
    reads_done = 0;
    ack_before = 0;
    gap = 0;
    sample_index = 0;
    step_pending = 0;
    result_change = 0;
    host_change = 0;
    stream_next = idle_stream();
    step_next = '0;
    ready_next = 1;
    host_next = '0;

    wait (checks);
    pc = 1;
    forever begin
      word = command[pc];
      pc++;
      case (word[63:56])
        OP_END: break;
        OP_IDLE: repeat (word[31:0]) next_cycle(idle_stream());
        OP_PLAY: begin
          repeat (word[31:0]) begin
            next_cycle(samples[sample_index]);
            sample_index++;
          end
        end
        OP_STEP: begin
          step_pending = 1;
          step_value = {1'b1, word[16], word[15:0]};
        end
        OP_WRITE, OP_READ: begin
          request.write = word[63:56] == OP_WRITE;
          request.addr = word[47:32];
          request.data = word[31:0];
          requests.push_back(request);
        end
        OP_SYNC: begin
          while (requests.size() != 0 || outstanding) next_cycle(idle_stream());
        end
        OP_WAIT_TRACES: begin
          while (traces_done < word[31:0] && cycle < command[0][31:0]) next_cycle(idle_stream());
        end
        default: begin
          fail($sformatf("bad command %h at %0d", word, pc - 1));
          break;
        end
      endcase
      if (cycle >= command[0][31:0]) begin
        fail($sformatf("watchdog at cycle %0d", cycle));
        break;
      end
    end

    repeat (200) next_cycle(idle_stream());
    done = 1;
    if (received < expected_words) begin
      fail($sformatf("%0d of %0d trace words received", received, expected_words));
    end
    $display("FIGURE gate_block_trace_words %0d", received);
    $display("FIGURE gate_block_reads %0d", reads_done);
    $display("FIGURE gate_block_cycles %0d", cycle);
    if (errors == 0) begin
      $display("GATE PASS block %s: %0d trace words and %0d reads as the model gives them", order, received,
               reads_done);
    end else begin
      $display("GATE FAIL block %s: %0d errors", order, errors);
    end
    $finish;
  end

endmodule
