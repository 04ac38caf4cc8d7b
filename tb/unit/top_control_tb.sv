module top_control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] LANE_RESET [9] = '{16'd2, 16'h6B85, 16'h8000, 16'h147B, 16'h007E,
                                             16'h0191, 16'h0191, 16'h00C9, 16'd9};
  localparam logic [15:0] CONTROL_RESET = 16'h000F;
  localparam logic [31:0] ID_VALUE = 32'h454D5304;
  localparam longint HOST_TIMEOUT = 4000;

  typedef enum int {STREAM_IDLE, STREAM_VECTOR, STREAM_TRAFFIC, STREAM_DIRECT} stream_mode_t;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  real  reg_half_period;
  real  reg_start;

  // ports
  logic [13:0]  smp_i [4];
  logic [13:0]  smp_q [4];
  logic         smp_valid [4];
  logic [1:0]   smp_dwell [4];
  logic         dwl_valid = 1'b0;
  logic [15:0]  dwl_step = 16'd0;
  logic         dwl_last = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         core_rst_n;
  logic [3:0]   lane_rst_n;
  logic [123:0] lane0_smp_in;
  logic         cfg_valid;
  logic [1:0]   cfg_hop;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic [3:0]   lane_enable;
  logic [5:0]   overlap;
  logic         dwell_open_full = 1'b0;
  logic         dwell_accept_valid;
  logic [4:0]   dwell_accept_number;
  logic [15:0]  dwell_accept_step;
  logic         dwell_accept_last;
  logic [31:0]  count_traces;
  logic [31:0]  count_overruns;
  logic [31:0]  count_dropped;
  logic [31:0]  count_skipped;

  // bench state
  int           errors = 0;
  longint       cycle = 0;
  longint       reg_cycle = 0;
  stream_mode_t stream_mode = STREAM_IDLE;
  bit           counters_fixed = 1'b1;
  logic [31:0]  fixed_traces;
  logic [31:0]  fixed_overruns;
  logic [31:0]  fixed_skipped;
  logic [31:0]  fixed_dropped;
  logic [31:0]  running_traces;
  string        cases;

  top_control u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .smp0_i              (smp_i[0]),
    .smp0_q              (smp_q[0]),
    .smp0_valid          (smp_valid[0]),
    .smp0_dwell          (smp_dwell[0]),
    .smp1_i              (smp_i[1]),
    .smp1_q              (smp_q[1]),
    .smp1_valid          (smp_valid[1]),
    .smp1_dwell          (smp_dwell[1]),
    .smp2_i              (smp_i[2]),
    .smp2_q              (smp_q[2]),
    .smp2_valid          (smp_valid[2]),
    .smp2_dwell          (smp_dwell[2]),
    .smp3_i              (smp_i[3]),
    .smp3_q              (smp_q[3]),
    .smp3_valid          (smp_valid[3]),
    .smp3_dwell          (smp_dwell[3]),
    .dwl_valid           (dwl_valid),
    .dwl_step            (dwl_step),
    .dwl_last            (dwl_last),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_rst_n          (core_rst_n),
    .lane_rst_n          (lane_rst_n),
    .lane0_smp_in        (lane0_smp_in),
    .cfg_valid           (cfg_valid),
    .cfg_hop             (cfg_hop),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .lane_enable         (lane_enable),
    .overlap             (overlap),
    .dwell_open_full     (dwell_open_full),
    .dwell_accept_valid  (dwell_accept_valid),
    .dwell_accept_number (dwell_accept_number),
    .dwell_accept_step   (dwell_accept_step),
    .dwell_accept_last   (dwell_accept_last),
    .count_traces        (count_traces),
    .count_overruns      (count_overruns),
    .count_dropped       (count_dropped),
    .count_skipped       (count_skipped)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endfunction

  // clocks: reg_clk starts at a random phase and drifts against clk
  // +clk_half_ns slows the core clock, which shows a handshake that leans on the clock ratio
  real clk_half_period = 3.75;

  initial begin
    void'($value$plusargs("clk_half_ns=%f", clk_half_period));
    forever #(clk_half_period) clk = ~clk;
  end

  initial begin
    reg_half_period = 25.0 + 0.0005 * $itor($urandom_range(0, 40)) - 0.01;
    reg_start = 0.001 * $itor($urandom_range(0, 49999));
    #(reg_start);
    forever #(reg_half_period) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // counters of the data path
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_traces <= 32'd0;
    end else begin
      running_traces <= running_traces + 32'd1;
    end
  end

  assign count_traces = counters_fixed ? fixed_traces : running_traces;
  assign count_overruns = fixed_overruns;
  assign count_dropped = fixed_dropped;
  assign count_skipped = fixed_skipped;

  // lanes: configuration chain and stream stations
  logic        lane_cfg_valid [4];
  logic [1:0]  lane_cfg_hop [4];
  logic [5:0]  lane_cfg_addr [4];
  logic [31:0] lane_cfg_data [4];
  logic        out_cfg_valid [4];
  logic [1:0]  out_cfg_hop [4];
  logic [5:0]  out_cfg_addr [4];
  logic [31:0] out_cfg_data [4];
  logic [15:0] lane_register [4][9];
  logic [123:0] lane_in [4];
  logic [92:0] station [4];
  logic [30:0] window [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    if (k == 0) begin : g_first
      assign lane_cfg_valid[k] = cfg_valid;
      assign lane_cfg_hop[k] = cfg_hop;
      assign lane_cfg_addr[k] = cfg_addr;
      assign lane_cfg_data[k] = cfg_data;
      assign lane_in[k] = lane0_smp_in;
    end else begin : g_next
      assign lane_cfg_valid[k] = out_cfg_valid[k-1];
      assign lane_cfg_hop[k] = out_cfg_hop[k-1];
      assign lane_cfg_addr[k] = out_cfg_addr[k-1];
      assign lane_cfg_data[k] = out_cfg_data[k-1];
      assign lane_in[k] = {31'd0, station[k-1]};
    end

    logic        lane_out_valid;
    logic [1:0]  lane_out_hop;
    logic [5:0]  lane_out_addr;
    logic [31:0] lane_out_data;
    logic [15:0] lane_registers [9];
    logic [92:0] lane_station;
    logic [30:0] lane_window;

    always @(posedge clk or negedge lane_rst_n[k]) begin
      if (!lane_rst_n[k]) begin
        lane_out_valid <= 1'b0;
        for (int r = 0; r < 9; r++) begin
          lane_registers[r] <= LANE_RESET[r];
        end
        lane_station <= '0;
        lane_window <= '0;
      end else begin
        lane_out_valid <= lane_cfg_valid[k] && (lane_cfg_hop[k] != 2'd0);
        lane_out_hop <= lane_cfg_hop[k] - 2'd1;
        lane_out_addr <= lane_cfg_addr[k];
        lane_out_data <= lane_cfg_data[k];
        if (lane_cfg_valid[k] && (lane_cfg_hop[k] == 2'd0)) begin
          lane_registers[lane_cfg_addr[k][3:0]] <= lane_cfg_data[k][15:0];
        end
        lane_station <= lane_in[k][123:31];
        lane_window <= lane_in[k][30:0];
      end
    end

    assign out_cfg_valid[k] = lane_out_valid;
    assign out_cfg_hop[k] = lane_out_hop;
    assign out_cfg_addr[k] = lane_out_addr;
    assign out_cfg_data[k] = lane_out_data;
    assign lane_register[k] = lane_registers;
    assign station[k] = lane_station;
    assign window[k] = lane_window;
  end

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lane_cfg_valid[k] && (lane_cfg_hop[k] == 2'd0)
          && ((lane_cfg_addr[k] > 6'd8) || (lane_cfg_data[k][31:16] != 16'd0))) begin
        fail($sformatf("lane %0d gets a write to register %0d with data %h", k, lane_cfg_addr[k],
                       lane_cfg_data[k]));
      end
    end
  end

  // expected register copy
  logic [15:0] expect_control;
  logic [15:0] expect_lane [4][9];
  bit          pending_valid = 1'b0;
  logic [15:0] pending_address;
  logic [15:0] pending_value;

  function automatic bit is_lane_address(logic [15:0] address);
    return (address[15:6] == 10'd4) && (address[3:0] <= 4'd8);
  endfunction

  function automatic logic [15:0] stored_value(logic [15:0] address, logic [31:0] data);
    logic [5:0] overlap_value;
    if (address == 16'h0001) begin
      overlap_value = (data[13:8] > 6'd32) ? 6'd32 : data[13:8];
      return {2'b00, overlap_value, 4'b0000, data[3:0]};
    end
    case (address[3:0])
      4'd0: return (data[1:0] == 2'd3) ? 16'd2 : {14'd0, data[1:0]};
      4'd8: return {12'd0, data[3:0]};
      default: return data[15:0];
    endcase
  endfunction

  function automatic logic [15:0] expect_value(logic [15:0] address);
    if (address == 16'h0001) begin
      return expect_control;
    end
    return expect_lane[address[5:4]][address[3:0]];
  endfunction

  task automatic reset_expect();
    expect_control = CONTROL_RESET;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 9; r++) begin
        expect_lane[k][r] = LANE_RESET[r];
      end
    end
  endtask

  function automatic bit may_hold(logic [15:0] address, logic [15:0] value);
    if (value == expect_value(address)) begin
      return 1'b1;
    end
    return pending_valid && (pending_address == address) && (pending_value == value);
  endfunction

  // compares the lanes and CONTROL of the core with the expected copy
  task automatic check_lanes(string where);
    if (!may_hold(16'h0001, {2'b00, overlap, 4'b0000, lane_enable})) begin
      fail($sformatf("%s: CONTROL in the core is %h, expected %h", where,
                     {2'b00, overlap, 4'b0000, lane_enable}, expect_control));
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 9; r++) begin
        if (!may_hold(16'h0100 + 16'(16 * k + r), lane_register[k][r])) begin
          fail($sformatf("%s: lane %0d register %0d is %h, expected %h", where, k, r,
                         lane_register[k][r], expect_lane[k][r]));
        end
      end
    end
  endtask

  // host
  logic [31:0] host_result;
  bit          host_acked;
  longint      host_latency;

  task automatic host_raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && ((address == 16'h0001) || is_lane_address(address))) begin
      pending_valid = 1'b1;
      pending_address = address;
      pending_value = stored_value(address, data);
    end
  endtask

  // waits for reg_ack with the request raised, then lowers it at the next edge
  task automatic host_finish();
    longint start;
    start = reg_cycle;
    host_acked = 1'b0;
    while (!host_acked) begin
      @(posedge reg_clk);
      #1;
      if (reg_ack) begin
        host_acked = 1'b1;
      end else if (reg_cycle - start > HOST_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h after %0d cycles", reg_addr, HOST_TIMEOUT));
        reg_req = 1'b0;
        pending_valid = 1'b0;
        return;
      end
    end
    host_latency = reg_cycle - start;
    host_result = reg_rdata;
    if (reg_we && pending_valid) begin
      if (pending_address == 16'h0001) begin
        expect_control = pending_value;
      end else begin
        expect_lane[pending_address[5:4]][pending_address[3:0]] = pending_value;
      end
      pending_valid = 1'b0;
    end
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #1;
    host_raise(write, address, data);
    host_finish();
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    host_access(1'b1, address, data);
    if (host_acked && ((address == 16'h0001) || is_lane_address(address))) begin
      check_lanes($sformatf("after the write of %h", address));
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] value);
    host_access(1'b0, address, 32'd0);
    value = host_result;
  endtask

  task automatic host_read_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    host_read(address, value);
    if (host_acked && (value !== expected)) begin
      fail($sformatf("read of %h gives %h, expected %h", address, value, expected));
    end
  endtask

  task automatic read_back_all(string where);
    host_read_check(16'h0000, ID_VALUE);
    host_read_check(16'h0001, {16'd0, expect_control});
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 9; r++) begin
        host_read_check(16'h0100 + 16'(16 * k + r), {16'd0, expect_lane[k][r]});
      end
    end
    check_lanes(where);
  endtask

  // the acknowledge is one cycle, with read data only then
  logic last_ack = 1'b0;
  bit   ack_forbidden = 1'b1;

  always @(posedge reg_clk) begin
    #2;
    if (reg_ack && last_ack) begin
      fail("reg_ack high for two cycles");
    end
    if (!reg_ack && (reg_rdata != 32'd0)) begin
      fail("reg_rdata not 0 outside the acknowledge");
    end
    if (reg_ack && ack_forbidden) begin
      fail("request acknowledged before the replay after a reset");
    end
    last_ack = reg_ack;
  end

  // no acknowledge from a reset until the replay has configured the core; the port may still
  // answer in the three cycles it takes to see a core reset
  always @(negedge reg_rst_n) begin
    ack_forbidden = 1'b1;
  end

  always @(negedge rst_n) begin
    #160;
    if (!u_dut.configured) begin
      ack_forbidden = 1'b1;
    end
  end

  always @(posedge u_dut.configured) begin
    if (rst_n && reg_rst_n) begin
      ack_forbidden = 1'b0;
    end
  end

  // transfers taken by the core, and the replay they form
  typedef struct packed {
    logic        write;
    logic [6:0]  address;
    logic [15:0] data;
    logic        first;
    logic        last;
  } transfer_t;

  transfer_t replay_items [$];
  bit        replay_collecting = 1'b0;
  bit        replay_broken = 1'b0;
  int        replays_checked = 0;
  int        replays_broken = 0;
  int        stray_takes = 0;
  transfer_t expected_replay [37];
  bit        compare_model_replay = 1'b0;
  bit        model_replay_compared = 1'b0;

  function automatic logic [15:0] transfer_register(transfer_t item);
    if (item.address[6]) begin
      return 16'h0100 + {10'd0, item.address[5:4], item.address[3:0]};
    end
    return {9'd0, item.address};
  endfunction

  task automatic check_replay();
    transfer_t item;
    logic [15:0] address;
    if (replay_items.size() != 37) begin
      fail($sformatf("replay of %0d transfers", replay_items.size()));
      return;
    end
    for (int index = 0; index < 37; index++) begin
      item = replay_items[index];
      address = (index == 0) ? 16'h0001 : 16'h0100 + 16'(16 * ((index - 1) / 9) + (index - 1) % 9);
      if (!item.write || (transfer_register(item) != address) || (item.first != (index == 0))
          || (item.last != (index == 36))) begin
        fail($sformatf("replay transfer %0d is %h, expected register %h", index, item, address));
      end else if (!may_hold(address, item.data)) begin
        fail($sformatf("replay transfer %0d carries %h for %h, expected %h", index, item.data,
                       address, expect_value(address)));
      end
      if (compare_model_replay && (item !== expected_replay[index])) begin
        fail($sformatf("replay transfer %0d is %h, the model gives %h", index, item,
                       expected_replay[index]));
      end
    end
    replays_checked++;
    if (compare_model_replay) begin
      compare_model_replay = 1'b0;
      model_replay_compared = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    transfer_t item;
    if (replay_collecting && !core_rst_n) begin
      replay_broken = 1'b1;
    end
    if (u_dut.take) begin
      item.write = u_dut.hold_write;
      item.address = u_dut.hold_address;
      item.data = u_dut.hold_data;
      item.first = u_dut.hold_first;
      item.last = u_dut.hold_last;
      if (!u_dut.port_alive_sync || !reg_rst_n) begin
        stray_takes++;
      end
      if (item.first) begin
        replay_items.delete();
        replay_collecting = 1'b1;
        replay_broken = 1'b0;
      end
      if (replay_collecting) begin
        replay_items.push_back(item);
      end
      if (item.last && replay_collecting) begin
        if (replay_broken) begin
          replays_broken++;
        end else begin
          check_replay();
        end
        replay_collecting = 1'b0;
      end
    end
  end

  // whenever the configuration becomes complete, every lane agrees with the copy
  always @(posedge u_dut.configured) begin
    @(negedge clk);
    check_lanes("configured");
  end

  // values seen mid-cycle, for the reference
  logic        seen_core_alive;
  logic        seen_configured;
  logic        seen_open_full;
  logic [30:0] seen_port [4];
  logic        seen_step_valid;
  logic [15:0] seen_step;
  logic        seen_step_last;
  int          seen_vector_line;
  int          drive_vector_line = -1;
  longint      last_reset_cycle = -100;

  always @(negedge clk) begin
    seen_core_alive = core_rst_n;
    seen_configured = u_dut.configured;
    seen_open_full = dwell_open_full;
    for (int k = 0; k < 4; k++) begin
      seen_port[k] = {smp_valid[k], smp_dwell[k], smp_q[k], smp_i[k]};
    end
    seen_step_valid = dwl_valid;
    seen_step = dwl_step;
    seen_step_last = dwl_last;
    seen_vector_line = drive_vector_line;
    if (!core_rst_n) begin
      last_reset_cycle = cycle;
    end
  end

  // reference gate, one decision per cycle
  logic [30:0] reference_in [4];
  logic        reference_step_valid;
  logic [15:0] reference_step;
  logic        reference_step_last;
  int          reference_line;
  logic [16:0] reference_queue [$];
  bit          reference_blocking;
  logic [31:0] reference_dwells;
  logic [31:0] reference_blocked;
  logic [31:0] reference_step_lost;
  logic [31:0] counted_dwells;
  logic [31:0] counted_blocked;
  logic [31:0] counted_step_lost;
  logic [30:0] expected_sample [64][4];
  bit          expected_accept [64];
  logic [21:0] expected_event [64];
  int          starts_while_unconfigured = 0;
  int          vector_mismatches = 0;

  // gate vectors
  int          vector_count = 0;
  logic [31:0] vector_port [$];
  logic [31:0] vector_expect [$];
  logic [13:0] vector_sample [$];
  logic [31:0] vector_final [3];

  task automatic reference_reset();
    reference_queue.delete();
    reference_blocking = 1'b0;
    reference_dwells = 32'd0;
    reference_blocked = 32'd0;
    reference_step_lost = 32'd0;
    counted_dwells = 32'd0;
    counted_blocked = 32'd0;
    counted_step_lost = 32'd0;
  endtask

  initial begin
    reference_reset();
    for (int k = 0; k < 4; k++) begin
      reference_in[k] = '0;
    end
    reference_step_valid = 1'b0;
    reference_line = -1;
  end

  always @(posedge clk) begin
    bit          start;
    bit          accept;
    bit          force_outside;
    logic [16:0] head;
    logic [5:0]  slot;
    slot = 6'(cycle);
    // the counters count each event a cycle after it
    counted_dwells = reference_dwells;
    counted_blocked = reference_blocked;
    counted_step_lost = reference_step_lost;
    if (!seen_core_alive) begin
      reference_reset();
    end else begin
      start = reference_in[0][30] && (reference_in[0][29:28] == 2'd1);
      accept = 1'b0;
      if (start) begin
        if (!seen_configured) begin
          starts_while_unconfigured++;
        end
        if (reference_queue.size() > 0) begin
          head = reference_queue.pop_front();
          accept = seen_configured && !seen_open_full;
        end
        if (accept) begin
          expected_event[slot] = {reference_dwells[4:0], head};
          reference_dwells++;
        end else begin
          reference_blocked++;
        end
        force_outside = !accept;
        reference_blocking = !accept;
      end else begin
        force_outside = reference_blocking;
        if (reference_in[0][30] && ((reference_in[0][29:28] == 2'd0)
                                    || (reference_in[0][29:28] == 2'd3))) begin
          reference_blocking = 1'b0;
        end
      end
      if (reference_step_valid) begin
        if (reference_queue.size() == 4) begin
          reference_step_lost++;
        end else begin
          reference_queue.push_back({reference_step_last, reference_step});
        end
      end
      expected_accept[slot] = accept;
      for (int k = 0; k < 4; k++) begin
        expected_sample[slot][k] = reference_in[k];
        if (force_outside) begin
          expected_sample[slot][k][29:28] = 2'd0;
        end
      end
      if (reference_line >= 0) begin
        if ((vector_expect[reference_line][0] != force_outside)
            || (vector_expect[reference_line][1] != accept)
            || (accept && (vector_expect[reference_line][23:2] != expected_event[slot]))) begin
          vector_mismatches++;
          fail($sformatf("gate vector %0d: force %0d accept %0d, the model gives %h",
                         reference_line, force_outside, accept, vector_expect[reference_line]));
        end
      end
    end
    if (seen_core_alive) begin
      reference_in = seen_port;
      reference_step_valid = seen_step_valid;
      reference_step = seen_step;
      reference_step_last = seen_step_last;
      reference_line = seen_vector_line;
    end else begin
      for (int k = 0; k < 4; k++) begin
        reference_in[k] = '0;
      end
      reference_step_valid = 1'b0;
      reference_line = -1;
    end
  end

  // samples reach the first window register of every lane five edges after the port
  int  samples_checked = 0;
  int  accepts_checked = 0;
  bit  lane_check_at_start = 1'b0;
  int  starts_at_lanes = 0;
  longint register_reset_cycle = -100;

  always @(negedge reg_rst_n) begin
    register_reset_cycle = cycle;
  end

  always @(negedge clk) begin
    logic [5:0] window_slot;
    logic [5:0] accept_slot;
    #0.5;
    window_slot = 6'(cycle - 4);
    accept_slot = 6'(cycle - 1);
    if ((last_reset_cycle < cycle - 6) && core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (window[k] !== expected_sample[window_slot][k]) begin
          fail($sformatf("lane %0d first window register holds %h, expected %h", k, window[k],
                         expected_sample[window_slot][k]));
        end
      end
      samples_checked++;
      if (dwell_accept_valid !== expected_accept[accept_slot]) begin
        fail($sformatf("dwell_accept_valid %b, expected %b", dwell_accept_valid,
                       expected_accept[accept_slot]));
      end else if (dwell_accept_valid) begin
        accepts_checked++;
        if ({dwell_accept_number, dwell_accept_last, dwell_accept_step}
            !== expected_event[accept_slot]) begin
          fail($sformatf("accept event %h, expected %h",
                         {dwell_accept_number, dwell_accept_last, dwell_accept_step},
                         expected_event[accept_slot]));
        end
      end
      if ((u_dut.count_dwells !== counted_dwells) || (u_dut.count_blocked !== counted_blocked)
          || (u_dut.count_step_lost !== counted_step_lost)) begin
        fail($sformatf("counters %0d %0d %0d, expected %0d %0d %0d", u_dut.count_dwells,
                       u_dut.count_blocked, u_dut.count_step_lost, counted_dwells,
                       counted_blocked, counted_step_lost));
      end
    end
    // the core blocks starts once it has seen the register domain in reset
    if (!reg_rst_n && (cycle > register_reset_cycle + 5) && dwell_accept_valid) begin
      fail("a dwell accepted while the register domain is in reset");
    end
    // a dwell must never start in a lane whose replay has not reached it; starts judged before
    // the core saw a register reset still carry the old settings
    for (int k = 0; k < 4; k++) begin
      if (lane_in[k][30] && (lane_in[k][29:28] == 2'd1) && lane_check_at_start
          && (cycle > register_reset_cycle + 8)) begin
        starts_at_lanes++;
        for (int r = 0; r < 9; r++) begin
          if (!may_hold(16'h0100 + 16'(16 * k + r), lane_register[k][r])) begin
            fail($sformatf("a dwell starts in lane %0d with register %0d at %h, expected %h", k,
                           r, lane_register[k][r], expect_lane[k][r]));
          end
        end
      end
    end
  end

  // control outputs are never unknown once reset has been applied
  always @(negedge clk) begin
    if (cycle > 2) begin
      if ($isunknown({core_rst_n, lane_rst_n, cfg_valid, dwell_accept_valid, lane_enable, overlap,
                      lane0_smp_in[123:121], lane0_smp_in[92:90], lane0_smp_in[61:59],
                      lane0_smp_in[30:28]})) begin
        fail("a control output of the core domain is unknown");
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_cycle > 2) begin
      if ($isunknown({reg_ack, reg_rdata})) begin
        fail("reg_ack or reg_rdata is unknown");
      end
    end
  end

  // stream driver, two nanoseconds after each clock edge
  int vector_index = 0;
  int traffic_gap = 3;
  int traffic_body = 0;
  int traffic_step_at = 1;
  bit traffic_in_dwell = 1'b0;
  int traffic_full_rate = 0;

  task automatic drive_idle();
    for (int k = 0; k < 4; k++) begin
      smp_valid[k] = 1'b0;
      smp_dwell[k] = 2'd0;
      smp_i[k] = 14'($urandom);
      smp_q[k] = 14'($urandom);
    end
    dwl_valid = 1'b0;
  endtask

  task automatic drive_markers(input logic valid, input logic [1:0] marker);
    for (int k = 0; k < 4; k++) begin
      smp_valid[k] = valid;
      smp_dwell[k] = marker;
    end
  endtask

  task automatic drive_traffic();
    logic       valid;
    logic [1:0] marker;
    dwl_valid = 1'b0;
    if (!traffic_in_dwell) begin
      if (traffic_gap > 0) begin
        valid = ($urandom_range(0, 9) < 7);
        marker = 2'd0;
        if (traffic_gap == traffic_step_at) begin
          dwl_valid = 1'b1;
          dwl_step = 16'($urandom);
          dwl_last = 1'($urandom);
        end
        traffic_gap--;
      end else begin
        valid = 1'b1;
        marker = 2'd1;
        traffic_in_dwell = 1'b1;
        traffic_body = $urandom_range(0, 16);
      end
    end else if (traffic_body > 0) begin
      valid = ($urandom_range(0, 9) < 8);
      marker = 2'd2;
      traffic_body--;
    end else begin
      valid = 1'b1;
      marker = 2'd3;
      traffic_in_dwell = 1'b0;
      traffic_gap = $urandom_range(2, 10);
      traffic_step_at = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, traffic_gap);
    end
    drive_markers(valid, marker);
    dwell_open_full = ($urandom_range(0, 99) < traffic_full_rate);
  endtask

  task automatic drive_vector();
    logic [31:0] port;
    if (vector_index >= vector_count) begin
      drive_idle();
      drive_vector_line = -1;
      dwell_open_full = (vector_index > 0) ? vector_port[vector_index - 1][22] : 1'b0;
      vector_index++;
      stream_mode = STREAM_IDLE;
      return;
    end
    port = vector_port[vector_index];
    drive_markers(port[0], port[2:1]);
    for (int k = 0; k < 4; k++) begin
      smp_i[k] = vector_sample[8 * vector_index + 2 * k];
      smp_q[k] = vector_sample[8 * vector_index + 2 * k + 1];
    end
    dwl_valid = port[3];
    dwl_step = port[19:4];
    dwl_last = port[20];
    dwell_open_full = (vector_index > 0) ? vector_port[vector_index - 1][22] : 1'b0;
    drive_vector_line = vector_index;
    vector_index++;
  endtask

  initial begin
    drive_idle();
    forever begin
      @(posedge clk);
      #2;
      case (stream_mode)
        STREAM_VECTOR: drive_vector();
        STREAM_TRAFFIC: begin
          drive_traffic();
          drive_vector_line = -1;
        end
        STREAM_DIRECT: drive_vector_line = -1;
        default: begin
          drive_idle();
          drive_vector_line = -1;
          dwell_open_full = 1'b0;
        end
      endcase
    end
  end

  // vector files
  task automatic load_registers(string path, ref string lines [$]);
    int    handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ((line.len() > 1) && (line[0] != "#")) begin
        lines.push_back(line);
      end
    end
    $fclose(handle);
    if (lines.size() == 0) begin
      $fatal(1, "%s holds no vectors", path);
    end
  endtask

  task automatic load_gate(string path);
    string       lines [$];
    int          fields;
    logic [31:0] value [22];
    load_registers(path, lines);
    foreach (lines[n]) begin
      if (lines[n][0] == "S") begin
        fields = $sscanf(lines[n], "S %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                         value[7], value[8], value[9], value[10], value[11], value[12],
                         value[13], value[14], value[15], value[16], value[17], value[18]);
        if (fields != 19) begin
          $fatal(1, "bad gate vector: %s", lines[n]);
        end
        vector_port.push_back({9'd0, value[13][0], 1'b0, value[12][0], value[11][15:0],
                               value[10][0], value[1][1:0], value[0][0]});
        for (int s = 0; s < 8; s++) begin
          vector_sample.push_back(value[2 + s][13:0]);
        end
        vector_expect.push_back({8'd0, value[16][4:0], value[18][0], value[17][15:0],
                                 value[15][0], value[14][0]});
        vector_count++;
      end else if (lines[n][0] == "F") begin
        if ($sscanf(lines[n], "F %h %h %h", vector_final[0], vector_final[1],
                    vector_final[2]) != 3) begin
          $fatal(1, "bad gate vector: %s", lines[n]);
        end
      end
    end
    if (vector_count < 1000) begin
      $fatal(1, "too few gate vectors in %s", path);
    end
  endtask

  task automatic run_register_vectors(string path);
    string       lines [$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;
    logic [31:0] fifth;
    int          replay_lines;
    int          reads;
    int          writes;
    replay_lines = 0;
    reads = 0;
    writes = 0;
    load_registers(path, lines);
    foreach (lines[n]) begin
      case (lines[n][0])
        "K": begin
          fourth = 32'd0;
          void'($sscanf(lines[n], "K %h %h %h %h", first, second, third, fourth));
          fixed_traces = first;
          fixed_overruns = second;
          fixed_dropped = third;
          fixed_skipped = fourth;
          counters_fixed = 1'b1;
        end
        "W": begin
          void'($sscanf(lines[n], "W %h %h", first, second));
          host_write(first[15:0], second);
          writes++;
        end
        "R": begin
          void'($sscanf(lines[n], "R %h %h", first, second));
          host_read_check(first[15:0], second);
          reads++;
        end
        "C": begin
          void'($sscanf(lines[n], "C %h %h %h %h %h", first, second, third, fourth, fifth));
          expected_replay[first].write = 1'b1;
          expected_replay[first].address = (second[15:0] == 16'h0001)
                                           ? 7'd1 : {1'b1, second[5:4], second[3:0]};
          expected_replay[first].data = third[15:0];
          expected_replay[first].first = fourth[0];
          expected_replay[first].last = fifth[0];
          if (third[15:0] != expect_value(second[15:0])) begin
            fail($sformatf("the model's copy holds %h at %h, the testbench %h", third[15:0],
                           second[15:0], expect_value(second[15:0])));
          end
          replay_lines++;
        end
        default: $fatal(1, "bad register vector: %s", lines[n]);
      endcase
    end
    if ((replay_lines != 37) || (reads < 100) || (writes < 100)) begin
      $fatal(1, "register vectors incomplete: %0d reads, %0d writes, %0d replay lines", reads,
             writes, replay_lines);
    end
    compare_model_replay = 1'b1;
    $display("registers: %0d writes, %0d reads", writes, reads);
  endtask

  // waits, with a limit, until the core is configured and the port has seen it
  task automatic wait_configured(string where);
    longint start;
    start = reg_cycle;
    while (!(u_dut.configured && u_dut.u_port.ready)) begin
      @(posedge reg_clk);
      if (reg_cycle - start > HOST_TIMEOUT) begin
        fail($sformatf("%s: the replay never completed", where));
        return;
      end
    end
  endtask

  task automatic random_lane_write();
    logic [15:0] address;
    address = 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(0, 8));
    host_write(address, $urandom);
  endtask

  // reset agent: one reset pulse, run beside the host while it waits for its acknowledge
  event pulse_go;
  int   pulse_wait;
  bit   pulse_core;
  bit   pulse_assert;
  bit   pulse_watch_lanes;
  int   pulse_delay_ps;
  int   pulse_hold_ps;
  bit   pulse_busy = 1'b0;

  localparam int WAIT_NONE = 0;
  localparam int WAIT_REQUEST = 1;
  localparam int WAIT_REQUEST_RISE = 2;

  task automatic check_lanes_kept(logic [15:0] lanes_before [4][9]);
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 9; r++) begin
        if ((lane_register[k][r] !== lanes_before[k][r])
            && !(pending_valid && (pending_address == 16'h0100 + 16'(16 * k + r)))) begin
          fail($sformatf("lane %0d register %0d changed during the register reset", k, r));
        end
      end
    end
  endtask

  initial begin
    logic [15:0] lanes_before [4][9];
    logic [31:0] traces_before;
    forever begin
      @(pulse_go);
      pulse_busy = 1'b1;
      if (pulse_wait == WAIT_REQUEST) begin
        wait (u_dut.request);
      end else if (pulse_wait == WAIT_REQUEST_RISE) begin
        @(posedge u_dut.request);
      end
      #(pulse_delay_ps * 1ps);
      lanes_before = lane_register;
      traces_before = running_traces;
      if (pulse_assert && pulse_core) begin
        rst_n = 1'b0;
      end else if (pulse_assert) begin
        reg_rst_n = 1'b0;
        reset_expect();
      end
      #(pulse_hold_ps * 1ps / 2);
      if (pulse_watch_lanes) begin
        check_lanes_kept(lanes_before);
        if (running_traces <= traces_before) begin
          fail("the core stopped during the register reset");
        end
      end
      #(pulse_hold_ps * 1ps / 2);
      if (pulse_core) begin
        rst_n = 1'b1;
      end else begin
        reg_rst_n = 1'b1;
      end
      pulse_busy = 1'b0;
    end
  end

  task automatic pulse(int wait_mode, bit core, bit assert_reset, int delay_ps, int hold_ps,
                       bit watch_lanes);
    pulse_wait = wait_mode;
    pulse_core = core;
    pulse_assert = assert_reset;
    pulse_delay_ps = delay_ps;
    pulse_hold_ps = hold_ps;
    pulse_watch_lanes = watch_lanes;
    -> pulse_go;
  endtask

  task automatic pulse_end();
    wait (!pulse_busy);
  endtask

  // every read-write register away from its reset value, so that a lost write shows
  task automatic write_all_random();
    host_write(16'h0001, $urandom);
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 9; r++) begin
        host_write(16'h0100 + 16'(16 * k + r), $urandom | 32'h0000_0100);
      end
    end
  endtask

  // core reset during a host write, with traffic
  task automatic core_reset_in_traffic(int hold_ns, bit at_rise);
    logic [15:0] address;
    int          blocked_before;
    address = 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(0, 8));
    @(posedge reg_clk);
    #1;
    host_raise(1'b1, address, $urandom);
    blocked_before = starts_while_unconfigured;
    if (at_rise) begin
      pulse(WAIT_REQUEST_RISE, 1'b1, 1'b1, $urandom_range(0, 10000), 1000 * hold_ns, 1'b0);
    end else begin
      pulse(WAIT_REQUEST, 1'b1, 1'b1, 1000 * $urandom_range(0, 300), 1000 * hold_ns, 1'b0);
    end
    host_finish();
    pulse_end();
    wait_configured("core reset in traffic");
    check_lanes("core reset in traffic");
    if (starts_while_unconfigured == blocked_before) begin
      fail("no start marker arrived during the replay");
    end
    read_back_all("after the core reset");
  endtask

  // register reset during a host write, with traffic
  task automatic register_reset_in_traffic(int hold_ns);
    logic [15:0] address;
    address = 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(0, 8));
    @(posedge reg_clk);
    #1;
    host_raise(1'b1, address, $urandom);
    pulse(WAIT_REQUEST, 1'b0, 1'b1, 1000 * $urandom_range(0, 200), 1000 * hold_ns, 1'b1);
    host_finish();
    pulse_end();
    wait_configured("register reset in traffic");
    check_lanes("register reset in traffic");
    read_back_all("after the register reset");
  endtask

  // a reset of either domain while a replay is under way
  task automatic reset_during_replay(logic core);
    int takes;
    @(posedge reg_clk);
    #3;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    takes = $urandom_range(2, 34);
    repeat (takes) @(posedge u_dut.take);
    pulse(WAIT_NONE, core, 1'b1, 1000 * $urandom_range(0, 300), 1000 * $urandom_range(10, 300),
          1'b0);
    pulse_end();
    wait_configured("reset during the replay");
    check_lanes("reset during the replay");
  endtask

  // a write raised while the other domain is held in reset
  task automatic write_while_in_reset(logic core);
    logic [15:0] address;
    address = 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(0, 8));
    @(posedge reg_clk);
    #3;
    if (core) begin
      rst_n = 1'b0;
    end else begin
      reg_rst_n = 1'b0;
      reset_expect();
    end
    repeat (2) @(posedge reg_clk);
    #1;
    host_raise(1'b1, address, $urandom);
    pulse(WAIT_NONE, core, 1'b0, 0, 2000000, 1'b0);
    host_finish();
    pulse_end();
    if (host_acked) begin
      check_lanes("write while in reset");
    end
    read_back_all("write while in reset");
  endtask

  // register reset a few nanoseconds after the crossing's request rises
  task automatic register_reset_after_request(int delay_ps, int hold_ns);
    logic [15:0] address;
    address = ($urandom_range(0, 3) == 0)
              ? 16'h0001 : 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(0, 8));
    @(posedge reg_clk);
    #1;
    host_raise(1'b1, address, $urandom);
    pulse(WAIT_REQUEST_RISE, 1'b0, 1'b1, delay_ps, 1000 * hold_ns, 1'b0);
    host_finish();
    pulse_end();
    wait_configured("register reset after the request");
    check_lanes("register reset after the request");
  endtask

  // bus writes during the register reset cases carry an old, a reset or the pending value
  bit          watch_bus = 1'b0;
  logic [15:0] bad_writes [$];

  function automatic bit written_before(logic [15:0] address, logic [15:0] value,
                                        logic [15:0] reset_value);
    if ((value == expect_value(address)) || (value == reset_value)) begin
      return 1'b1;
    end
    return pending_valid && (pending_address == address) && (pending_value == value);
  endfunction

  always @(negedge clk) begin
    logic [15:0] address;
    if (watch_bus && cfg_valid) begin
      address = 16'h0100 + 16'(16 * cfg_hop + cfg_addr[3:0]);
      if (!written_before(address, cfg_data[15:0], LANE_RESET[cfg_addr[3:0]])) begin
        bad_writes.push_back(address);
      end
    end
  end

  always @(overlap or lane_enable) begin
    if (watch_bus && !written_before(16'h0001, {2'b00, overlap, 4'b0000, lane_enable},
                                     CONTROL_RESET)) begin
      bad_writes.push_back(16'h0001);
    end
  end

  task automatic first_cycle_after_register_reset(logic write);
    logic [15:0] address;
    logic [31:0] data;
    longint      released;
    address = 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(1, 7));
    data = $urandom;
    @(posedge reg_clk);
    #3;
    reg_rst_n = 1'b0;
    reset_expect();
    repeat (3) @(posedge reg_clk);
    #3;
    reg_rst_n = 1'b1;
    released = reg_cycle;
    host_raise(write, address, data);
    host_finish();
    if (!host_acked) begin
      return;
    end
    if (!write && (host_result != {16'd0, LANE_RESET[address[3:0]]})) begin
      fail($sformatf("first read after the register reset gives %h", host_result));
    end
    if (write) begin
      check_lanes("first write after the register reset");
    end
    $display("first %s after the register reset: acknowledged %0d reg_clk cycles after release",
             write ? "write" : "read", reg_cycle - released);
    if (reg_cycle - released < 150) begin
      fail("acknowledged before a whole replay could have run");
    end
  endtask

  task automatic first_cycle_after_core_reset(logic write);
    logic [15:0] address;
    longint      released;
    address = write ? 16'h0100 + 16'(16 * $urandom_range(0, 3) + $urandom_range(1, 7))
                    : 16'h0002;
    @(posedge reg_clk);
    #3;
    rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #3;
    rst_n = 1'b1;
    released = reg_cycle;
    host_raise(write, address, $urandom);
    host_finish();
    if (!host_acked) begin
      return;
    end
    if (!write && (host_result != reference_dwells)) begin
      fail($sformatf("first read of DWELLS after the core reset gives %h", host_result));
    end
    if (write) begin
      check_lanes("first write after the core reset");
    end
    $display("first %s after the core reset: acknowledged %0d reg_clk cycles after release",
             write ? "write" : "read", reg_cycle - released);
    if (reg_cycle - released < 150) begin
      fail("acknowledged before a whole replay could have run");
    end
  endtask

  bit sample_first_seen [12];

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (window[k][30] && (window[k][27:22] == 6'h2A) && (window[k][21:18] == 4'd0)
          && (window[k][17:14] < 4'd12) && (window[k][13:0] == 14'(k))) begin
        sample_first_seen[window[k][17:14]] = 1'b1;
      end
    end
  end

  // samples in the first cycles after the core reset: only the one at the fifth edge on is taken
  task automatic first_samples_after_core_reset();
    int first_seen;
    stream_mode = STREAM_DIRECT;
    sample_first_seen = '{default: 1'b0};
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int n = 0; n < 12; n++) begin
      for (int k = 0; k < 4; k++) begin
        smp_valid[k] = 1'b1;
        smp_dwell[k] = 2'd0;
        smp_i[k] = 14'(k);
        smp_q[k] = 14'(16'h2A00 + n);
      end
      dwl_valid = 1'b0;
      @(posedge clk);
      #1;
    end
    stream_mode = STREAM_IDLE;
    repeat (6) @(posedge clk);
    first_seen = -1;
    for (int n = 0; n < 12; n++) begin
      if (sample_first_seen[n]) begin
        first_seen = n;
        break;
      end
    end
    // sample n is at the port at the (n + 1)th edge after the release
    if (first_seen != 4) begin
      fail($sformatf("the first sample taken after the core reset was at edge %0d", first_seen + 1));
    end
    wait_configured("first samples");
  endtask


  // a step number given before a core reset does not label the first dwell after it
  task automatic step_before_core_reset(bit with_reset);
    stream_mode = STREAM_DIRECT;
    drive_markers(1'b0, 2'd0);
    @(posedge clk);
    #2;
    dwl_valid = 1'b1;
    dwl_step = 16'h5A5A;
    dwl_last = 1'b0;
    @(posedge clk);
    #2;
    dwl_valid = with_reset;
    repeat (3) @(posedge clk);
    #2;
    // with_reset: a step is given in the cycle in which the reset strikes
    rst_n = 1'b0;
    @(posedge clk);
    #2;
    dwl_valid = 1'b0;
    repeat (9) @(posedge clk);
    #2;
    rst_n = 1'b1;
    wait_configured("step before reset");
    repeat (8) @(posedge clk);
    #2;
    drive_markers(1'b1, 2'd1);
    @(posedge clk);
    #2;
    drive_markers(1'b1, 2'd2);
    @(posedge clk);
    #2;
    drive_markers(1'b1, 2'd3);
    @(posedge clk);
    #2;
    drive_markers(1'b0, 2'd0);
    dwl_valid = 1'b1;
    dwl_step = 16'hC3C3;
    dwl_last = 1'b1;
    @(posedge clk);
    #2;
    dwl_valid = 1'b0;
    @(posedge clk);
    #2;
    drive_markers(1'b1, 2'd1);
    @(posedge clk);
    #2;
    drive_markers(1'b1, 2'd2);
    @(posedge clk);
    #1;
    if (!dwell_accept_valid || (dwell_accept_step != 16'hC3C3) || (dwell_accept_number != 5'd0)
        || !dwell_accept_last) begin
      fail($sformatf("after the core reset the first dwell is %b %h %0d", dwell_accept_valid,
                     dwell_accept_step, dwell_accept_number));
    end
    #1;
    drive_markers(1'b1, 2'd3);
    @(posedge clk);
    #2;
    stream_mode = STREAM_IDLE;
    repeat (4) @(posedge clk);
    if (reference_blocked != 32'd1) begin
      fail($sformatf("BLOCKED after the step before the core reset is %0d", reference_blocked));
    end
  endtask

  // test mode holds every reset inactive
  task automatic test_mode_holds_resets();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #20;
    test_mode = 1'b1;
    #1;
    if ((core_rst_n !== 1'b1) || (lane_rst_n !== 4'hF) || (u_dut.reg_domain_rst_n !== 1'b1)) begin
      fail("resets not held inactive in test mode");
    end
    reg_rst_n = 1'b0;
    #1;
    if (u_dut.reg_domain_rst_n !== 1'b1) begin
      fail("register reset not held inactive in test mode");
    end
    #20;
    test_mode = 1'b0;
    #1;
    if ((core_rst_n !== 1'b0) || (lane_rst_n !== 4'h0) || (u_dut.reg_domain_rst_n !== 1'b0)) begin
      fail("resets not applied after test mode");
    end
    reset_expect();
    #100;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_configured("test mode");
    check_lanes("after test mode");
  endtask

  // core reset release: every core register and every lane leave reset at the same edge
  longint core_release_cycle [5];

  always @(posedge core_rst_n) begin
    #0.1;
    core_release_cycle[4] = cycle;
  end

  for (genvar k = 0; k < 4; k++) begin : g_release
    always @(posedge lane_rst_n[k]) begin
      #0.1;
      core_release_cycle[k] = cycle;
    end
  end

  longint rst_rise_cycle;
  bit     rst_rise_on_edge;

  // a release in the same time step as a clock edge may count that edge
  always @(posedge rst_n) begin
    rst_rise_on_edge = (longint'($realtime * 1000.0) % longint'(clk_half_period * 2000.0))
                       == longint'(clk_half_period * 1000.0);
    @(posedge clk);
    #0.1;
    rst_rise_cycle = cycle;
  end


  task automatic check_release(string where);
    for (int k = 0; k < 4; k++) begin
      if (core_release_cycle[k] != core_release_cycle[4]) begin
        fail($sformatf("%s: lane %0d leaves reset at cycle %0d, the core at %0d", where, k,
                       core_release_cycle[k], core_release_cycle[4]));
      end
    end
    if ((core_release_cycle[4] - rst_rise_cycle != 3)
        && !(rst_rise_on_edge && (core_release_cycle[4] - rst_rise_cycle == 2))) begin
      fail($sformatf("%s: core reset released %0d edges after the first edge following rst_n",
                     where, core_release_cycle[4] - rst_rise_cycle + 1));
    end
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    longint      released;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    fixed_traces = 32'd0;
    fixed_overruns = 32'd0;
    fixed_dropped = 32'd0;
    fixed_skipped = 32'd0;
    reset_expect();
    load_gate({cases, "/topctl_gate.txt"});
    $display("reg_clk half period %0.4f ns, first edge at %0.3f ns", reg_half_period, reg_start);

    // power-up: a read raised in the first cycle after the register reset ends
    #200;
    reg_rst_n = 1'b1;
    released = reg_cycle;
    #137;
    rst_n = 1'b1;
    host_access(1'b0, 16'h0000, 32'd0);
    if (host_result != ID_VALUE) begin
      fail("ID wrong after power-up");
    end
    $display("power-up: ID read acknowledged %0d reg_clk cycles after release", reg_cycle - released);
    check_release("power-up");
    check_lanes("power-up");

    // every register
    run_register_vectors({cases, "/topctl_registers.txt"});

    // gate vectors
    @(posedge clk);
    stream_mode = STREAM_VECTOR;
    wait (stream_mode == STREAM_IDLE);
    repeat (10) @(posedge clk);
    host_read_check(16'h0002, vector_final[0]);
    host_read_check(16'h0006, vector_final[1]);
    host_read_check(16'h0007, vector_final[2]);
    host_read_check(16'h0003, fixed_traces);
    host_read_check(16'h0004, fixed_overruns);
    host_read_check(16'h0005, fixed_dropped);
    host_read_check(16'h0008, fixed_skipped);
    $display("gate vectors: %0d cycles, %0d dwells, %0d blocked, %0d steps lost", vector_count,
             vector_final[0], vector_final[1], vector_final[2]);

    // a step number before a core reset, and one given as the reset strikes
    step_before_core_reset(1'b0);
    check_release("step before reset");
    step_before_core_reset(1'b1);

    // each reset alone in mid-traffic
    counters_fixed = 1'b0;
    traffic_full_rate = 5;
    stream_mode = STREAM_TRAFFIC;
    lane_check_at_start = 1'b1;
    for (int n = 0; n < 6; n++) begin
      core_reset_in_traffic($urandom_range(20, 3000), n[0]);
      check_release("core reset in traffic");
      repeat (3) random_lane_write();
      host_read(16'h0003, value);
      if (value > running_traces) begin
        fail("TRACES read ahead of the counter");
      end
    end
    for (int n = 0; n < 6; n++) begin
      register_reset_in_traffic($urandom_range(60, 800));
      repeat (3) random_lane_write();
    end
    for (int n = 0; n < 4; n++) begin
      write_all_random();
      reset_during_replay(n[0]);
    end
    write_all_random();
    write_while_in_reset(1'b1);
    write_while_in_reset(1'b0);
    $display("resets in traffic: %0d replays checked, %0d cut by a core reset", replays_checked,
             replays_broken);
    $display("resets in traffic: %0d starts during a replay, %0d starts at lanes",
             starts_while_unconfigured, starts_at_lanes);

    // register reset 8 to 15 ns after the request rises
    watch_bus = 1'b1;
    for (int n = 0; n < 32; n++) begin
      register_reset_after_request(8000 + 7000 * n / 31, $urandom_range(10, 200));
    end
    watch_bus = 1'b0;
    if (bad_writes.size() != 0) begin
      fail($sformatf("%0d writes with values never written, first at %h", bad_writes.size(),
                     bad_writes[0]));
    end
    read_back_all("after the resets after the request");
    $display("register reset after the request: 32 runs, %0d transfers taken during the reset",
             stray_takes);
    lane_check_at_start = 1'b0;
    stream_mode = STREAM_IDLE;

    // an access in the first cycle after each reset ends
    first_cycle_after_register_reset(1'b0);
    first_cycle_after_register_reset(1'b1);
    first_cycle_after_core_reset(1'b0);
    first_cycle_after_core_reset(1'b1);
    first_samples_after_core_reset();
    check_release("first samples");
    test_mode_holds_resets();

    read_back_all("end");
    repeat (20) @(posedge clk);
    $display("checked: %0d replays (%0d cut by a reset), %0d sample cycles, %0d accept events",
             replays_checked, replays_broken, samples_checked, accepts_checked);
    if (!model_replay_compared) begin
      fail("the replay was never compared with the model");
    end
    if (replays_checked < 20) begin
      fail("too few replays checked");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "BENCH FAIL: time-out");
  end

endmodule
