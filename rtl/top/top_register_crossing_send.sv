module top_register_crossing_send (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        send_valid,
  input  logic        send_write,
  input  logic [6:0]  send_address,
  input  logic [15:0] send_data,
  input  logic        send_first,
  input  logic        send_last,
  output logic        send_ready,
  output logic        send_done,
  output logic [31:0] send_read_data,
  output logic        core_configured,

  output logic        request,
  output logic        hold_write,
  output logic [6:0]  hold_address,
  output logic [15:0] hold_data,
  output logic        hold_first,
  output logic        hold_last,
  output logic        port_alive,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        configured
);

  logic acknowledge_sync;
  logic acknowledge_wait;
  logic busy;
  logic load;

  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_configured_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (configured),
    .q     (core_configured)
  );

  assign send_ready = !busy;
  assign load = send_valid && !busy;
  assign send_done = busy && !request && !acknowledge_sync;

  // four-phase handshake. request crosses under the crossing's bound, so the read capture follows an
  // equal register whose paths stay timed for a clock gate
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      acknowledge_wait <= 1'b0;
      busy <= 1'b0;
      port_alive <= 1'b0;
    end else begin
      port_alive <= 1'b1;
      if (load) begin
        request <= 1'b1;
        acknowledge_wait <= 1'b1;
        busy <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        acknowledge_wait <= 1'b0;
      end else if (send_done) begin
        busy <= 1'b0;
      end
    end
  end

  // not reset, because a register reset must not change a transfer that the core may be taking
  always_ff @(posedge reg_clk) begin
    if (load) begin
      hold_write <= send_write;
      hold_address <= send_address;
      hold_data <= send_data;
      hold_first <= send_first;
      hold_last <= send_last;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge_wait && acknowledge_sync) begin
      send_read_data <= read_data;
    end
  end

endmodule
