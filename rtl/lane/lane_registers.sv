module lane_registers #(
  parameter int MAX_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [5:0]  write_addr,
  input  logic [31:0] write_data,

  output logic [1:0]  n_code,
  output logic [15:0] window_a0,
  output logic [15:0] window_a1,
  output logic [15:0] window_a2,
  output logic [15:0] charge,
  output logic [15:0] discharge,
  output logic [15:0] meter,
  output logic [15:0] average,
  output logic [3:0]  slow_shift
);

  localparam logic [1:0] LARGEST_CODE = (MAX_POINTS >= 256) ? 2'd2 : ((MAX_POINTS >= 128) ? 2'd1 : 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_code <= LARGEST_CODE;
      window_a0 <= 16'h6B85;
      window_a1 <= 16'h8000;
      window_a2 <= 16'h147B;
      charge <= emi_pkg::QP_CHARGE_RESET;
      discharge <= emi_pkg::QP_DISCHARGE_RESET;
      meter <= emi_pkg::QP_METER_RESET;
      average <= emi_pkg::AVERAGE_RESET;
      slow_shift <= emi_pkg::SLOW_SHIFT_RESET;
    end else if (write_valid) begin
      case (write_addr)
        6'd0: n_code <= (write_data[1:0] > LARGEST_CODE) ? LARGEST_CODE : write_data[1:0];
        6'd1: window_a0 <= write_data[15:0];
        6'd2: window_a1 <= write_data[15:0];
        6'd3: window_a2 <= write_data[15:0];
        6'd4: charge <= write_data[15:0];
        6'd5: discharge <= write_data[15:0];
        6'd6: meter <= write_data[15:0];
        6'd7: average <= write_data[15:0];
        6'd8: slow_shift <= write_data[3:0];
        default: ;
      endcase
    end
  end

endmodule
