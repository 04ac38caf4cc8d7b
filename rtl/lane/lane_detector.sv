module lane_detector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic [7:0]  bin_index,
  input  logic [15:0] bin_magnitude,
  input  logic        bin_first_frame,
  input  logic        bin_last,
  input  logic        dwell_end_valid,

  input  logic        dwell_start,
  input  logic [15:0] cfg_charge,
  input  logic [15:0] cfg_discharge,
  input  logic [15:0] cfg_meter,
  input  logic [15:0] cfg_average,
  input  logic [3:0]  cfg_slow_shift,

  input  logic        drain_read,
  input  logic [7:0]  drain_address,
  output logic [63:0] read_data,
  output logic        busy
);

  localparam logic [15:0] RESET_CHARGE = 16'h007E;
  localparam logic [15:0] RESET_DISCHARGE = 16'h0191;
  localparam logic [15:0] RESET_METER = 16'h0191;
  localparam logic [15:0] RESET_AVERAGE = 16'h00C9;
  localparam logic [3:0]  RESET_SLOW_SHIFT = 4'd9;
  localparam logic [23:0] DITHER_START = 24'h800000;
  localparam logic [23:0] DITHER_STEP = 24'h9E3779;

  // bit length, values up to 44 bits
  function automatic logic [5:0] bit_length(input logic [43:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 44; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [3:0] normalize_shift(input logic [43:0] value, input logic [5:0] kept_bits);
    logic [5:0] length;
    length = bit_length(value);
    return (length > kept_bits) ? 4'(length - kept_bits) : 4'd0;
  endfunction

  function automatic logic [16:0] unpack_short(input logic [9:0] code);
    logic [16:0] value;
    if (code[9:6] == 4'd0) begin
      value = {11'd0, code[5:0]};
    end else begin
      value = {10'd0, 1'b1, code[5:0]} << (code[9:6] - 4'd1);
    end
    return value;
  endfunction

  function automatic logic [18:0] unpack_long(input logic [11:0] code);
    logic [18:0] value;
    if (code[11:8] == 4'd0) begin
      value = {11'd0, code[7:0]};
    end else begin
      value = {10'd0, 1'b1, code[7:0]} << (code[11:8] - 4'd1);
    end
    return value;
  endfunction

  function automatic logic [9:0] round_peak(input logic [15:0] magnitude);
    logic [3:0]  shift;
    logic [15:0] kept;
    logic        half;
    shift = normalize_shift({28'd0, magnitude}, 6'd7);
    kept = magnitude >> shift;
    half = (shift != 4'd0) ? magnitude[shift - 4'd1] : 1'b0;
    return {shift, 6'd0} + kept[9:0] + {9'd0, half};
  endfunction

  function automatic logic [9:0] narrow(input logic [11:0] code);
    logic [12:0] rounded;
    rounded = {1'b0, code} + 13'd2;
    return (rounded[12:2] > 11'd1023) ? 10'd1023 : rounded[11:2];
  endfunction

  // the start marker fills the pending constants, the first frame of the dwell makes them active,
  // because the last frames of the previous dwell still need the old ones
  logic [15:0] pending_charge;
  logic [15:0] pending_discharge;
  logic [15:0] pending_meter;
  logic [15:0] pending_average;
  logic [3:0]  pending_slow_shift;
  logic [15:0] active_charge;
  logic [15:0] active_discharge;
  logic [15:0] active_meter;
  logic [15:0] active_average;
  logic [3:0]  active_slow_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_charge <= RESET_CHARGE;
      pending_discharge <= RESET_DISCHARGE;
      pending_meter <= RESET_METER;
      pending_average <= RESET_AVERAGE;
      pending_slow_shift <= RESET_SLOW_SHIFT;
    end else if (dwell_start) begin
      pending_charge <= cfg_charge;
      pending_discharge <= cfg_discharge;
      pending_meter <= cfg_meter;
      pending_average <= cfg_average;
      pending_slow_shift <= cfg_slow_shift;
    end
  end

  // stage 0, read issue and frame start
  logic first_open;
  logic frame_start;
  logic read_enable;
  logic [7:0] read_address;

  assign frame_start = bin_valid && bin_first_frame && !first_open;
  assign read_enable = bin_valid ? !bin_first_frame : drain_read;
  assign read_address = bin_valid ? bin_index : drain_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_open <= 1'b0;
    end else if (dwell_end_valid) begin
      first_open <= 1'b0;
    end else if (bin_valid) begin
      first_open <= bin_first_frame && !bin_last;
    end
  end

  // stage 1, SRAM read and peak rounding
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_switch;
  logic [7:0]  s1_index;
  logic [15:0] s1_magnitude;
  logic        read_pending;
  logic [31:0] sram0_read;
  logic [31:0] sram1_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      s1_valid <= bin_valid;
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      s1_first <= bin_first_frame;
      s1_last <= bin_last;
      s1_switch <= frame_start;
      s1_index <= bin_index;
      s1_magnitude <= bin_magnitude;
    end
  end

  // the SRAM outputs go straight into this register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= {sram1_read, sram0_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_charge <= RESET_CHARGE;
      active_discharge <= RESET_DISCHARGE;
      active_meter <= RESET_METER;
      active_average <= RESET_AVERAGE;
      active_slow_shift <= RESET_SLOW_SHIFT;
    end else if (s1_valid && s1_switch) begin
      active_charge <= pending_charge;
      active_discharge <= pending_discharge;
      active_meter <= pending_meter;
      active_average <= pending_average;
      active_slow_shift <= pending_slow_shift;
    end
  end

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [7:0]  s2_index;
  logic [15:0] s2_magnitude;
  logic [9:0]  s2_peak_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_index <= s1_index;
      s2_magnitude <= s1_magnitude;
      s2_peak_new <= round_peak(s1_magnitude);
    end
  end

  // stage 2, unpacking, frame flags and differences
  logic [63:0] stored;
  logic [16:0] charge_value;
  logic [18:0] meter_value;
  logic [18:0] average_value;
  logic [14:0] frame_counter;
  logic [14:0] frame;
  logic [3:0]  slow_shift;
  logic [14:0] slow_mask;
  logic        discharge_frame;
  logic        meter_frame;
  logic [15:0] charge_difference;
  logic [19:0] meter_difference;
  logic [19:0] average_difference;

  // the first frame of a dwell ignores the stored word
  assign stored = s2_first ? 64'd0 : read_data;
  assign charge_value = unpack_short(stored[19:10]);
  assign meter_value = unpack_long(stored[31:20]);
  assign average_value = unpack_long(stored[63:52]);

  assign frame = s2_first ? 15'd0 : frame_counter;
  assign slow_shift = (active_slow_shift == 4'd0) ? 4'd1 : active_slow_shift;
  assign slow_mask = 15'((16'd1 << slow_shift) - 16'd1);
  assign discharge_frame = (frame & slow_mask) == slow_mask;
  assign meter_frame = (frame & slow_mask) == (slow_mask >> 1);

  assign charge_difference = ({1'b0, s2_magnitude} > charge_value) ? s2_magnitude - charge_value[15:0] : 16'd0;
  assign meter_difference = {1'b0, charge_value, 2'b00} - {1'b0, meter_value};
  assign average_difference = {2'b00, s2_magnitude, 2'b00} - {1'b0, average_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counter <= 15'd0;
    end else if (s2_valid && s2_last) begin
      frame_counter <= frame + 15'd1;
    end
  end

  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic [7:0]  s3_index;
  logic        s3_discharge;
  logic        s3_meter;
  logic [16:0] s3_charge_value;
  logic [18:0] s3_meter_value;
  logic [18:0] s3_average_value;
  logic [15:0] s3_charge_difference;
  logic [19:0] s3_slow_operand;
  logic [19:0] s3_average_difference;
  logic [15:0] s3_charge_coefficient;
  logic [15:0] s3_slow_coefficient;
  logic [15:0] s3_average_coefficient;
  logic [9:0]  s3_peak;
  logic [9:0]  s3_meter_max;
  logic [9:0]  s3_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_index <= s2_index;
      s3_discharge <= discharge_frame;
      s3_meter <= meter_frame;
      s3_charge_value <= charge_value;
      s3_meter_value <= meter_value;
      s3_average_value <= average_value;
      s3_charge_difference <= charge_difference;
      s3_slow_operand <= discharge_frame ? {3'd0, charge_value} : meter_difference;
      s3_average_difference <= average_difference;
      s3_charge_coefficient <= active_charge;
      s3_slow_coefficient <= discharge_frame ? active_discharge : active_meter;
      s3_average_coefficient <= active_average;
      s3_peak <= (s2_peak_new > stored[9:0]) ? s2_peak_new : stored[9:0];
      s3_meter_max <= stored[41:32];
      s3_average_max <= stored[51:42];
    end
  end

  // stage 3, products
  // discharge and meter frames never coincide, so they share one multiplier
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic [7:0]  s4_index;
  logic        s4_discharge;
  logic        s4_meter;
  logic [16:0] s4_charge_value;
  logic [18:0] s4_meter_value;
  logic [18:0] s4_average_value;
  logic [31:0] s4_charge_product;
  logic [36:0] s4_slow_product;
  logic [36:0] s4_average_product;
  logic [9:0]  s4_peak;
  logic [9:0]  s4_meter_max;
  logic [9:0]  s4_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_index <= s3_index;
      s4_discharge <= s3_discharge;
      s4_meter <= s3_meter;
      s4_charge_value <= s3_charge_value;
      s4_meter_value <= s3_meter_value;
      s4_average_value <= s3_average_value;
      s4_charge_product <= s3_charge_coefficient * s3_charge_difference;
      s4_slow_product <= $signed({1'b0, s3_slow_coefficient}) * $signed(s3_slow_operand);
      s4_average_product <= $signed({1'b0, s3_average_coefficient}) * $signed(s3_average_difference);
      s4_peak <= s3_peak;
      s4_meter_max <= s3_meter_max;
      s4_average_max <= s3_average_max;
    end
  end

  // stage 4, exact sums and normalizing shifts
  logic [37:0] charge_sum;
  logic [37:0] meter_sum;
  logic [44:0] average_sum;
  logic [33:0] charge_exact;
  logic [35:0] meter_exact;
  logic [43:0] average_exact;

  assign charge_sum = {5'd0, s4_charge_value, 16'd0} + {6'd0, s4_charge_product}
                    - (s4_discharge ? {s4_slow_product[36], s4_slow_product} : 38'd0);
  assign meter_sum = {3'd0, s4_meter_value, 16'd0} + (s4_meter ? {s4_slow_product[36], s4_slow_product} : 38'd0);
  assign average_sum = {2'd0, s4_average_value, 24'd0} + {{8{s4_average_product[36]}}, s4_average_product};
  assign charge_exact = charge_sum[33:0];
  assign meter_exact = meter_sum[35:0];
  assign average_exact = average_sum[43:0];

  logic        s5_valid;
  logic        s5_first;
  logic        s5_last;
  logic [7:0]  s5_index;
  logic [33:0] s5_charge_exact;
  logic [35:0] s5_meter_exact;
  logic [43:0] s5_average_exact;
  logic [3:0]  s5_charge_shift;
  logic [3:0]  s5_meter_shift;
  logic [3:0]  s5_average_shift;
  logic [9:0]  s5_peak;
  logic [9:0]  s5_meter_max;
  logic [9:0]  s5_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_first <= s4_first;
      s5_last <= s4_last;
      s5_index <= s4_index;
      s5_charge_exact <= charge_exact;
      s5_meter_exact <= meter_exact;
      s5_average_exact <= average_exact;
      s5_charge_shift <= normalize_shift({10'd0, charge_exact}, 6'd23);
      s5_meter_shift <= normalize_shift({8'd0, meter_exact}, 6'd25);
      s5_average_shift <= normalize_shift(average_exact, 6'd33);
      s5_peak <= s4_peak;
      s5_meter_max <= s4_meter_max;
      s5_average_max <= s4_average_max;
    end
  end

  // stage 5, dithered rounding
  logic [23:0] dither_next;
  logic [23:0] dither;
  logic [33:0] charge_shifted;
  logic [35:0] meter_shifted;
  logic [43:0] average_shifted;
  logic [16:0] charge_round;
  logic [16:0] meter_round;
  logic [24:0] average_round;
  logic [9:0]  charge_code;
  logic [11:0] meter_code;
  logic [11:0] average_code;

  assign dither = s5_first ? DITHER_START : dither_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_next <= DITHER_START;
    end else if (s5_valid && s5_last) begin
      dither_next <= dither + DITHER_STEP;
    end
  end

  assign charge_shifted = s5_charge_exact >> s5_charge_shift;
  assign meter_shifted = s5_meter_exact >> s5_meter_shift;
  assign average_shifted = s5_average_exact >> s5_average_shift;
  assign charge_round = {1'b0, charge_shifted[15:0]} + {1'b0, dither[23:8]};
  assign meter_round = {1'b0, meter_shifted[15:0]} + {1'b0, dither[23:8]};
  assign average_round = {1'b0, average_shifted[23:0]} + {1'b0, dither};
  assign charge_code = {s5_charge_shift, 6'd0} + {3'd0, charge_shifted[22:16]} + {9'd0, charge_round[16]};
  assign meter_code = {s5_meter_shift, 8'd0} + {3'd0, meter_shifted[24:16]} + {11'd0, meter_round[16]};
  assign average_code = {s5_average_shift, 8'd0} + {3'd0, average_shifted[32:24]} + {11'd0, average_round[24]};

  logic        s6_valid;
  logic [7:0]  s6_index;
  logic [9:0]  s6_charge;
  logic [11:0] s6_meter;
  logic [11:0] s6_average;
  logic [9:0]  s6_peak;
  logic [9:0]  s6_meter_max;
  logic [9:0]  s6_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_index <= s5_index;
      s6_charge <= charge_code;
      s6_meter <= meter_code;
      s6_average <= average_code;
      s6_peak <= s5_peak;
      s6_meter_max <= s5_meter_max;
      s6_average_max <= s5_average_max;
    end
  end

  // stage 6, held maxima
  logic [9:0]  meter_max_new;
  logic [9:0]  average_max_new;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data0;
  logic [31:0] write_data1;

  assign meter_max_new = narrow(s6_meter);
  assign average_max_new = narrow(s6_average);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      write_address <= s6_index;
      write_data0 <= {s6_meter, s6_charge, s6_peak};
      write_data1[9:0] <= (meter_max_new > s6_meter_max) ? meter_max_new : s6_meter_max;
      write_data1[19:10] <= (average_max_new > s6_average_max) ? average_max_new : s6_average_max;
      write_data1[31:20] <= s6_average;
    end
  end

  // stage 7, write
  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || write_enable;

  sram_tp256x32 u_state0 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data0),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (sram0_read)
  );

  sram_tp256x32 u_state1 (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data1),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (sram1_read)
  );

endmodule
