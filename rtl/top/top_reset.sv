module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       reg_domain_rst_n
);

  logic       core_sync_n;
  logic       pipeline_first;
  logic       core_stage;
  logic [3:0] lane_stage;

  reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  reset_sync u_register_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_domain_rst_n)
  );

  // core reset pipeline, one second-stage register per lane so that each can sit below its lane
  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      pipeline_first <= 1'b0;
      core_stage <= 1'b0;
      lane_stage <= 4'b0000;
    end else begin
      pipeline_first <= 1'b1;
      core_stage <= pipeline_first;
      lane_stage <= {4{pipeline_first}};
    end
  end

  // the pipeline registers shift scan data in test mode, so their outputs are forced inactive there
  assign core_rst_n = core_stage | test_mode;
  assign lane_rst_n = lane_stage | {4{test_mode}};

endmodule
