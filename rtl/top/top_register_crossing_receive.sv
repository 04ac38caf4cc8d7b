module top_register_crossing_receive (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        hold_write,
  input  logic [3:0]  hold_address,
  input  logic        port_alive,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        take,
  output logic        port_alive_sync,

  input  logic [31:0] count_dwells,
  input  logic [31:0] count_traces,
  input  logic [31:0] count_overruns,
  input  logic [31:0] count_dropped,
  input  logic [31:0] count_skipped,
  input  logic [31:0] count_blocked,
  input  logic [31:0] count_step_lost
);

  logic        request_sync;
  logic        request_seen;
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

  // acknowledge crosses under the crossing's bound, which leaves its paths untimed for clock gates,
  // so take reads an equal register that stays in the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      request_seen <= request_sync;
    end
  end

  assign take = request_sync && !request_seen;

  // counter select
  always_comb begin
    case (hold_address)
      4'd2: counter = count_dwells;
      4'd3: counter = count_traces;
      4'd4: counter = count_overruns;
      4'd5: counter = count_dropped;
      4'd6: counter = count_blocked;
      4'd7: counter = count_step_lost;
      4'd8: counter = count_skipped;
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
