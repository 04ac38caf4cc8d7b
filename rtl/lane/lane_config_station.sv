module lane_config_station (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_valid,
  input  logic [1:0]  cfg_in_hop,
  input  logic [5:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [1:0]  cfg_out_hop,
  output logic [5:0]  cfg_out_addr,
  output logic [31:0] cfg_out_data,

  output logic        write_valid,
  output logic [5:0]  write_addr,
  output logic [31:0] write_data
);

  logic [5:0]  station_addr;
  logic [31:0] station_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid && (cfg_in_hop != 2'd0);
      write_valid <= cfg_in_valid && (cfg_in_hop == 2'd0);
    end
  end

  // one register serves both the write east and the lane's own write
  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      cfg_out_hop <= cfg_in_hop - 2'd1;
      station_addr <= cfg_in_addr;
      station_data <= cfg_in_data;
    end
  end

  assign cfg_out_addr = station_addr;
  assign cfg_out_data = station_data;
  assign write_addr = station_addr;
  assign write_data = station_data;

endmodule
