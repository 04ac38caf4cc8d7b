module lane_back_tb;

  localparam int RECORDS = 8192;
  localparam int WORDS = 16384;

  localparam logic [3:0] FRAME = 4'd1;
  localparam logic [3:0] END = 4'd2;
  localparam logic [3:0] START = 4'd3;
  localparam logic [3:0] RESET = 4'd4;
  localparam logic [3:0] READY = 4'd5;
  localparam logic [3:0] FINISH = 4'd15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  // stand-in front end
  logic        bin_valid = 1'b0;
  logic [7:0]  bin_index = '0;
  logic [15:0] bin_magnitude = '0;
  logic        bin_first_frame = 1'b0;
  logic        bin_last = 1'b0;
  logic        dwell_end_valid = 1'b0;
  logic [4:0]  dwell_end_number = '0;
  logic [1:0]  dwell_end_n_code = '0;
  logic        dwell_end_flushed = 1'b0;
  logic [15:0] dwell_end_frames = '0;
  logic        dwell_start = 1'b0;
  logic [15:0] cfg_charge = 16'h007E;
  logic [15:0] cfg_discharge = 16'h0191;
  logic [15:0] cfg_meter = 16'h0191;
  logic [15:0] cfg_average = 16'h00C9;
  logic [3:0]  cfg_slow_shift = 4'd9;

  logic        drain_read;
  logic [7:0]  drain_address;
  logic [63:0] read_data;
  logic        detector_busy;
  logic        own_valid;
  logic [63:0] own_data;
  logic        own_ready;

  lane_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_magnitude   (bin_magnitude),
    .bin_first_frame (bin_first_frame),
    .bin_last        (bin_last),
    .dwell_end_valid (dwell_end_valid),
    .dwell_start     (dwell_start),
    .cfg_charge      (cfg_charge),
    .cfg_discharge   (cfg_discharge),
    .cfg_meter       (cfg_meter),
    .cfg_average     (cfg_average),
    .cfg_slow_shift  (cfg_slow_shift),
    .drain_read      (drain_read),
    .drain_address   (drain_address),
    .read_data       (read_data),
    .busy            (detector_busy)
  );

  lane_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .bin_valid         (bin_valid),
    .bin_first_frame   (bin_first_frame),
    .dwell_end_valid   (dwell_end_valid),
    .dwell_end_number  (dwell_end_number),
    .dwell_end_n_code  (dwell_end_n_code),
    .dwell_end_flushed (dwell_end_flushed),
    .dwell_end_frames  (dwell_end_frames),
    .detector_busy     (detector_busy),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .read_data         (read_data),
    .word_valid        (own_valid),
    .word_data         (own_data),
    .word_ready        (own_ready)
  );

  // own result slot through the station, taken west by a receiver as in the next lane
  logic [3:0]   res_out_valid;
  logic [255:0] res_out_data;
  logic [3:0]   res_out_ack;
  logic [2:0]   res_in_ack;
  logic         west_valid;
  logic [63:0]  west_data;
  logic         west_ready = 1'b1;

  lane_result_station u_station (
    .clk           (clk),
    .rst_n         (rst_n),
    .own_valid     (own_valid),
    .own_data      (own_data),
    .own_ready     (own_ready),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ack   (res_out_ack),
    .res_in_valid  (3'd0),
    .res_in_data   (192'd0),
    .res_in_ack    (res_in_ack)
  );

  link_receiver #(
    .WIDTH (64)
  ) u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (res_out_valid[0]),
    .in_data   (res_out_data[63:0]),
    .in_ack    (res_out_ack[0]),
    .out_valid (west_valid),
    .out_data  (west_data),
    .out_ready (west_ready)
  );

  assign res_out_ack[3:1] = 3'd0;

  // magnitudes of the stand-in frames, as in the case generator
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] magnitude_of(input logic [31:0] seed, input logic [7:0] index,
                                               input logic [1:0] mode);
    logic [31:0] level;
    logic [31:0] noise;
    logic [31:0] spread;
    logic [15:0] frame;
    if (mode == 2'd1) begin
      return 16'hFFFF;
    end
    if (mode == 2'd2) begin
      return 16'd0;
    end
    spread = mix({seed[31:16], 8'd0, index});
    level = 32'd64 + {18'd0, spread[13:0]};
    noise = mix(seed ^ {index, 24'd0});
    frame = seed[15:0];
    case (index[1:0])
      2'd0: return level[15:0];
      2'd1: begin
        if (((frame + {8'd0, index}) & 16'd7) == 16'd0) begin
          return (3 * level > 32'd46340) ? 16'd46340 : 16'(3 * level);
        end
        return {12'd0, noise[3:0]};
      end
      2'd2: return {3'd0, noise[12:0]};
      default: return (frame < 16'd48) ? level[15:0] : 16'd0;
    endcase
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [8:0] position, input logic [1:0] n_code);
    logic [7:0] reversed;
    reversed = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < 6 + int'(n_code)) begin
        reversed[5 + int'(n_code) - i] = position[i];
      end
    end
    return reversed;
  endfunction

  function automatic logic ready_at(input logic [1:0] mode, input logic [31:0] cycle);
    logic [31:0] spread;
    spread = mix(cycle ^ 32'h5BD1E995);
    case (mode)
      2'd0: return 1'b1;
      2'd1: return spread[1:0] != 2'd0;
      2'd2: return 1'b0;
      default: return spread[1:0] == 2'd0;
    endcase
  endfunction

  // case files
  logic [127:0] stimulus [RECORDS];
  logic [63:0]  expected [WORDS];
  string        case_name;
  int           next_record = 0;
  int           received = 0;
  int           failures = 0;
  int           expected_count = -1;
  logic [31:0]  cycle = '0;

  // frame being sent
  logic         frame_active = 1'b0;
  logic [31:0]  frame_seed;
  logic [3:0]   frame_spacing;
  logic         frame_first;
  logic [1:0]   frame_n_code;
  logic [1:0]   frame_mode;
  logic [8:0]   frame_length;
  logic [8:0]   frame_position;
  logic [15:0]  frame_repeats;
  logic [31:0]  frame_next;
  logic [1:0]   ready_mode = 2'd0;
  int           reset_left = 0;

  task automatic apply_cycle();
    logic [127:0] record;
    bin_valid = 1'b0;
    dwell_end_valid = 1'b0;
    dwell_start = 1'b0;
    while (next_record < RECORDS && stimulus[next_record][127:96] == cycle) begin
      record = stimulus[next_record];
      next_record++;
      case (record[95:92])
        FRAME: begin
          if (frame_active) begin
            $error("frame record at cycle %0d while a frame is being sent", cycle);
            failures++;
          end
          frame_active = 1'b1;
          frame_seed = record[31:0];
          frame_spacing = record[35:32];
          frame_first = record[36];
          frame_n_code = record[38:37];
          frame_mode = record[40:39];
          frame_length = record[50:42];
          frame_repeats = record[66:51];
          frame_position = '0;
          frame_next = cycle;
        end
        END: begin
          dwell_end_valid = 1'b1;
          dwell_end_number = record[4:0];
          dwell_end_n_code = record[6:5];
          dwell_end_flushed = record[7];
          dwell_end_frames = record[23:8];
        end
        START: begin
          dwell_start = 1'b1;
          cfg_charge = record[15:0];
          cfg_discharge = record[31:16];
          cfg_meter = record[47:32];
          cfg_average = record[63:48];
          cfg_slow_shift = record[67:64];
        end
        RESET: reset_left = int'(record[15:0]);
        READY: ready_mode = record[1:0];
        FINISH: expected_count = int'(record[31:0]);
        default: begin
          $error("unknown record kind %0d", record[95:92]);
          failures++;
        end
      endcase
    end
    if (frame_active && frame_next == cycle) begin
      bin_valid = 1'b1;
      bin_index = bit_reverse(frame_position, frame_n_code);
      bin_magnitude = magnitude_of(frame_seed, bin_index, frame_mode);
      bin_first_frame = frame_first;
      bin_last = frame_position == (9'd64 << frame_n_code) - 9'd1;
      frame_position = frame_position + 9'd1;
      frame_next = cycle + {28'd0, frame_spacing};
      if (frame_position == frame_length) begin
        frame_position = '0;
        frame_first = 1'b0;
        frame_seed = frame_seed + 32'd1;
        if (frame_repeats == 16'd0) begin
          frame_active = 1'b0;
        end else begin
          frame_repeats = frame_repeats - 16'd1;
        end
      end
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    west_ready = ready_at(ready_mode, cycle);
  endtask

  // words taken by the west receiver
  always @(posedge clk) begin
    if (rst_n && west_valid && west_ready) begin
      if (received >= WORDS || west_data !== expected[received]) begin
        if (failures < 10) begin
          $display("word %0d at cycle %0d: got %016h expected %016h", received, cycle, west_data,
                   expected[received]);
        end
        failures++;
      end
      received++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/back_band_b";
    end
    for (int i = 0; i < RECORDS; i++) begin
      stimulus[i] = '1;
    end
    $readmemh({case_name, "_stimulus.hex"}, stimulus);
    $readmemh({case_name, "_expected.hex"}, expected);
    if (stimulus[0] === '1 || $isunknown(stimulus[0])) begin
      $display("BENCH FAIL no stimulus in %s", case_name);
      $fatal(1);
    end
    if ($test$plusargs("corrupt")) begin
      expected[0] = expected[0] ^ 64'd1;
    end

    repeat (3) @(posedge clk);
    while (expected_count < 0 && cycle < 32'd8000000) begin
      @(negedge clk);
      apply_cycle();
      @(posedge clk);
      cycle = cycle + 32'd1;
    end
    @(negedge clk);

    if (expected_count < 0) begin
      $display("BENCH FAIL %s: no end record", case_name);
      $fatal(1);
    end else if (received != expected_count) begin
      $display("BENCH FAIL %s: %0d words received, %0d expected", case_name, received, expected_count);
      $fatal(1);
    end else if (failures != 0) begin
      $display("BENCH FAIL %s: %0d words differ", case_name, failures);
      $fatal(1);
    end else begin
      $display("case %s: %0d words in %0d cycles", case_name, received, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
