module top_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  input  logic        take_write,
  input  logic [6:0]  take_address,
  input  logic [15:0] take_data,
  input  logic        take_first,
  input  logic        take_last,
  input  logic        port_alive,

  output logic        configured,
  output logic        gate_configured,
  output logic [3:0]  lane_enable,
  output logic [5:0]  overlap,

  output logic        cfg_valid,
  output logic [1:0]  cfg_hop,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  // edges from the take to the store in lane 3: bus register and three stations
  localparam int BUS_DELAY = 4;

  logic                 lane_write;
  logic                 control_write;
  logic                 control_taken;
  logic                 opening;
  logic                 closing;
  logic                 replay_open;
  logic [BUS_DELAY-1:0] settle;
  logic [3:0]           bus_register;
  logic [15:0]          bus_data;

  assign lane_write = take && take_write && take_address[6];
  assign control_write = take && take_write && (take_address == 7'd1);
  assign opening = take && take_first;
  assign closing = take && take_last && replay_open;

  // control register of the core domain. its write decode reads the holding registers, which the
  // crossing's bound leaves untimed for a clock gate, so the value is stored a cycle after the take,
  // from the bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_taken <= 1'b0;
    end else begin
      control_taken <= control_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 4'hF;
      overlap <= 6'd0;
    end else if (control_taken) begin
      lane_enable <= bus_data[3:0];
      overlap <= bus_data[13:8];
    end
  end

  // replay tracking. configured crosses under the crossing's bound, so the dwell gate reads an equal
  // register whose paths stay timed for clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_open <= 1'b0;
      settle <= '0;
      configured <= 1'b0;
      gate_configured <= 1'b0;
    end else if (!port_alive) begin
      replay_open <= 1'b0;
      settle <= '0;
      configured <= 1'b0;
      gate_configured <= 1'b0;
    end else begin
      if (opening) begin
        replay_open <= 1'b1;
      end else if (closing) begin
        replay_open <= 1'b0;
      end
      settle <= {settle[BUS_DELAY-2:0], closing};
      if (settle[BUS_DELAY-1]) begin
        configured <= 1'b1;
        gate_configured <= 1'b1;
      end
    end
  end

  // configuration bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= lane_write;
    end
  end

  // the bus fields load at every take, because a decode of the holding registers could not drive a
  // clock gate. cfg_valid marks the lane writes
  always_ff @(posedge clk) begin
    if (take) begin
      cfg_hop <= take_address[5:4];
      bus_register <= take_address[3:0];
      bus_data <= take_data;
    end
  end

  assign cfg_addr = {2'b00, bus_register};
  assign cfg_data = {16'h0000, bus_data};

endmodule
