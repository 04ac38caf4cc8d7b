module top_register_crossing_receive (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        hold_write,
  input  logic [2:0]  hold_address,
  input  logic        port_alive,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        take,
  output logic        port_alive_sync,

  input  logic [31:0] count_dwells,
  input  logic [31:0] count_traces,
  input  logic [31:0] count_overruns,
  input  logic [31:0] count_dropped,
  input  logic [31:0] count_blocked,
  input  logic [31:0] count_step_lost
);

  logic        request_sync;
  logic [31:0] counter;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_alive),
    .q     (port_alive_sync)
  );

  assign take = request_sync && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // counter select
  always_comb begin
    case (hold_address)
      3'd2: counter = count_dwells;
      3'd3: counter = count_traces;
      3'd4: counter = count_overruns;
      3'd5: counter = count_dropped;
      3'd6: counter = count_blocked;
      3'd7: counter = count_step_lost;
      default: counter = 32'd0;
    endcase
  end

  // held until the next take, while the register side reads it
  always_ff @(posedge clk) begin
    if (take && !hold_write) begin
      read_data <= counter;
    end
  end

endmodule
