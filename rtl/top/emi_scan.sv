module emi_scan (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] smp0_i,
  input  logic [13:0] smp0_q,
  input  logic        smp0_valid,
  input  logic [1:0]  smp0_dwell,
  input  logic [13:0] smp1_i,
  input  logic [13:0] smp1_q,
  input  logic        smp1_valid,
  input  logic [1:0]  smp1_dwell,
  input  logic [13:0] smp2_i,
  input  logic [13:0] smp2_q,
  input  logic        smp2_valid,
  input  logic [1:0]  smp2_dwell,
  input  logic [13:0] smp3_i,
  input  logic [13:0] smp3_q,
  input  logic        smp3_valid,
  input  logic [1:0]  smp3_dwell,

  input  logic        dwl_valid,
  input  logic [15:0] dwl_step,
  input  logic        dwl_last,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

endmodule
