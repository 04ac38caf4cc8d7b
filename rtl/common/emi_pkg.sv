package emi_pkg;

  // largest transform length: 256 planned, 128 accepted
  localparam int MAX_POINTS = 256;

  // detector register reset values: CISPR 25 band B at N = 256, one sample a cycle
  localparam logic [15:0] QP_CHARGE_RESET = 16'h007E;
  localparam logic [15:0] QP_DISCHARGE_RESET = 16'h0191;
  localparam logic [15:0] QP_METER_RESET = 16'h0191;
  localparam logic [15:0] AVERAGE_RESET = 16'h00C9;
  localparam logic [3:0] SLOW_SHIFT_RESET = 4'd9;

endpackage
