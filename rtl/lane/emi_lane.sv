module emi_lane #(
  parameter int MAX_POINTS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [123:0] smp_in,
  output logic [92:0]  smp_out,

  output logic [3:0]   res_out_valid,
  output logic [255:0] res_out_data,
  input  logic [3:0]   res_out_ack,

  input  logic [2:0]   res_in_valid,
  input  logic [191:0] res_in_data,
  output logic [2:0]   res_in_ack,

  input  logic         cfg_in_valid,
  input  logic [1:0]   cfg_in_hop,
  input  logic [5:0]   cfg_in_addr,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [1:0]   cfg_out_hop,
  output logic [5:0]   cfg_out_addr,
  output logic [31:0]  cfg_out_data
);

endmodule
