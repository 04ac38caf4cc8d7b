module top_register_port #(
  parameter int          MAX_POINTS         = emi_pkg::MAX_POINTS,
  parameter logic [15:0] QP_CHARGE_RESET    = emi_pkg::QP_CHARGE_RESET,
  parameter logic [15:0] QP_DISCHARGE_RESET = emi_pkg::QP_DISCHARGE_RESET,
  parameter logic [15:0] QP_METER_RESET     = emi_pkg::QP_METER_RESET,
  parameter logic [15:0] AVERAGE_RESET      = emi_pkg::AVERAGE_RESET,
  parameter logic [3:0]  SLOW_SHIFT_RESET   = emi_pkg::SLOW_SHIFT_RESET
) (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        send_valid,
  output logic        send_write,
  output logic [6:0]  send_address,
  output logic [15:0] send_data,
  output logic        send_first,
  output logic        send_last,
  input  logic        send_ready,
  input  logic        send_done,
  input  logic [31:0] send_read_data,
  input  logic        core_configured
);

  localparam logic [23:0] ID_NAME = 24'h454D53;
  localparam logic [1:0]  LARGEST_CODE = (MAX_POINTS >= 256) ? 2'd2 : ((MAX_POINTS >= 128) ? 2'd1 : 2'd0);
  localparam logic [1:0]  POINTS_RESET = LARGEST_CODE;
  localparam logic [15:0] WORD_RESET [7] = '{16'h6B85, 16'h8000, 16'h147B, QP_CHARGE_RESET,
                                             QP_DISCHARGE_RESET, QP_METER_RESET, AVERAGE_RESET};

  typedef enum logic [2:0] {
    START,
    IDLE,
    HOST_WAIT,
    REPLAY_SEND,
    REPLAY_WAIT
  } state_t;

  state_t state;

  // revision field of ID, from tie cells
  logic [7:0]  revision;

  top_revision u_revision (
    .revision (revision)
  );

  // register copy
  logic [3:0]  lane_enable;
  logic [5:0]  overlap;
  logic [1:0]  points_code [4];
  logic [15:0] lane_word [4][7];
  logic [3:0]  slow_shift [4];
  logic        copy_sent;

  // host decode
  logic        is_id;
  logic        is_control;
  logic        is_counter;
  logic        is_lane;
  logic [1:0]  host_lane;
  logic [3:0]  host_register;
  logic        ready;
  logic        host_seen;
  logic        host_crossing;
  logic        host_send;
  logic        host_local;
  logic        host_read;
  logic [5:0]  overlap_written;
  logic [1:0]  code_written;
  logic [15:0] write_value;

  // copy read
  logic        replaying;
  logic        select_control;
  logic [1:0]  select_lane;
  logic [3:0]  select_register;
  logic [15:0] lane_value;
  logic [15:0] copy_value;
  logic [31:0] local_value;

  // replay sequence
  logic        replay_control;
  logic [1:0]  replay_lane;
  logic [3:0]  replay_register;
  logic        replay_last;
  logic        replay_send;

  assign is_id = reg_addr == 16'h0000;
  assign is_control = reg_addr == 16'h0001;
  assign is_counter = (reg_addr[15:4] == 12'd0) && (reg_addr[3:0] >= 4'd2) && (reg_addr[3:0] <= 4'd8);
  assign is_lane = (reg_addr[15:6] == 10'd4) && (reg_addr[3:0] <= 4'd8);
  assign host_lane = reg_addr[5:4];
  assign host_register = reg_addr[3:0];

  assign ready = copy_sent && core_configured;
  assign host_seen = (state == IDLE) && ready && reg_req && !reg_ack;
  assign host_crossing = reg_we ? (is_control || is_lane) : is_counter;
  assign host_send = host_seen && host_crossing && send_ready;
  assign host_local = host_seen && !host_crossing;

  // value stored by a write
  assign overlap_written = (reg_wdata[13:8] > 6'd32) ? 6'd32 : reg_wdata[13:8];
  assign code_written = (reg_wdata[1:0] > LARGEST_CODE) ? LARGEST_CODE : reg_wdata[1:0];

  always_comb begin
    if (is_control) begin
      write_value = {2'b00, overlap_written, 4'b0000, reg_wdata[3:0]};
    end else if (host_register == 4'd0) begin
      write_value = {14'd0, code_written};
    end else if (host_register == 4'd8) begin
      write_value = {12'd0, reg_wdata[3:0]};
    end else begin
      write_value = reg_wdata[15:0];
    end
  end

  // copy read, shared by host reads and the replay
  assign replaying = (state == REPLAY_SEND) || (state == REPLAY_WAIT);
  assign select_control = replaying ? replay_control : is_control;
  assign select_lane = replaying ? replay_lane : host_lane;
  assign select_register = replaying ? replay_register : host_register;

  always_comb begin
    case (select_register)
      4'd0: lane_value = {14'd0, points_code[select_lane]};
      4'd1: lane_value = lane_word[select_lane][0];
      4'd2: lane_value = lane_word[select_lane][1];
      4'd3: lane_value = lane_word[select_lane][2];
      4'd4: lane_value = lane_word[select_lane][3];
      4'd5: lane_value = lane_word[select_lane][4];
      4'd6: lane_value = lane_word[select_lane][5];
      4'd7: lane_value = lane_word[select_lane][6];
      4'd8: lane_value = {12'd0, slow_shift[select_lane]};
      default: lane_value = 16'd0;
    endcase
  end

  assign copy_value = select_control ? {2'b00, overlap, 4'b0000, lane_enable} : lane_value;

  always_comb begin
    if (reg_we) begin
      local_value = 32'd0;
    end else if (is_id) begin
      local_value = {ID_NAME, revision};
    end else if (is_control || is_lane) begin
      local_value = {16'd0, copy_value};
    end else begin
      local_value = 32'd0;
    end
  end

  // transfer to the crossing
  assign replay_last = !replay_control && (replay_lane == 2'd3) && (replay_register == 4'd8);
  assign replay_send = (state == REPLAY_SEND) && send_ready;
  assign send_valid = host_send || replay_send;
  assign send_write = replaying || reg_we;
  assign send_data = replaying ? copy_value : write_value;
  assign send_first = replaying && replay_control;
  assign send_last = replaying && replay_last;

  always_comb begin
    if (replaying) begin
      send_address = replay_control ? 7'd1 : {1'b1, replay_lane, replay_register};
    end else if (is_lane) begin
      send_address = {1'b1, host_lane, host_register};
    end else begin
      send_address = {3'd0, reg_addr[3:0]};
    end
  end

  // sequence
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      copy_sent <= 1'b0;
      host_read <= 1'b0;
      replay_control <= 1'b1;
      replay_lane <= 2'd0;
      replay_register <= 4'd0;
    end else begin
      case (state)
        START: begin
          state <= IDLE;
        end
        IDLE: begin
          if (!ready) begin
            state <= REPLAY_SEND;
            replay_control <= 1'b1;
            replay_lane <= 2'd0;
            replay_register <= 4'd0;
          end else if (host_send) begin
            state <= HOST_WAIT;
            host_read <= !reg_we;
          end
        end
        HOST_WAIT: begin
          if (send_done) begin
            state <= IDLE;
          end
        end
        REPLAY_SEND: begin
          if (send_ready) begin
            state <= REPLAY_WAIT;
          end
        end
        REPLAY_WAIT: begin
          if (send_done) begin
            if (replay_last) begin
              state <= IDLE;
              copy_sent <= 1'b1;
            end else begin
              state <= REPLAY_SEND;
              if (replay_control) begin
                replay_control <= 1'b0;
              end else if (replay_register == 4'd8) begin
                replay_register <= 4'd0;
                replay_lane <= replay_lane + 2'd1;
              end else begin
                replay_register <= replay_register + 4'd1;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a crossed request is acknowledged only if the core stayed configured, else it waits for the replay
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (host_local) begin
      reg_ack <= 1'b1;
      reg_rdata <= local_value;
    end else if ((state == HOST_WAIT) && send_done && core_configured) begin
      reg_ack <= 1'b1;
      reg_rdata <= host_read ? send_read_data : 32'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // copy, written when a host write is sent
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 4'hF;
      overlap <= 6'd0;
    end else if (host_send && reg_we && is_control) begin
      lane_enable <= reg_wdata[3:0];
      overlap <= overlap_written;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic lane_selected;

    assign lane_selected = host_send && reg_we && is_lane && (host_lane == k);

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        points_code[k] <= POINTS_RESET;
      end else if (lane_selected && (host_register == 4'd0)) begin
        points_code[k] <= code_written;
      end
    end

    for (genvar r = 1; r < 8; r++) begin : g_word
      always_ff @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_word[k][r-1] <= WORD_RESET[r-1];
        end else if (lane_selected && (host_register == r)) begin
          lane_word[k][r-1] <= reg_wdata[15:0];
        end
      end
    end

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        slow_shift[k] <= SLOW_SHIFT_RESET;
      end else if (lane_selected && (host_register == 4'd8)) begin
        slow_shift[k] <= reg_wdata[3:0];
      end
    end
  end

endmodule
