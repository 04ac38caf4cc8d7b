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
  localparam logic [23:0] DITHER_SECOND = DITHER_START + DITHER_STEP;

  // normalizing shift, the bit length of the bits above the kept ones
  function automatic logic [3:0] top_length(input logic [10:0] top);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (top[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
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

  // radix-4 digit j of a signed multiplier selects 0, 1 or 2 times the multiplicand, complemented when
  // negative. a row carries its sign bit inverted, which adds 2^18 at the row's place, and a constant
  // row takes that back off: for nine digits, and for five lower digits with five or six upper ones
  // at 2^9. the +1 of a complement goes into a bit that no other row of the product covers
  localparam logic [43:0] OFFSET_NINE_DIGITS = 44'd0 - (44'h15555 << 18);
  localparam logic [43:0] OFFSET_FIVE_FIVE_DIGITS = 44'd0 - (44'h155 << 18) - (44'h155 << 27);
  localparam logic [43:0] OFFSET_FIVE_SIX_DIGITS = 44'd0 - (44'h155 << 18) - (44'h555 << 27);

  // digit controls {negative, two, one} from bits 2j + 1, 2j and 2j - 1
  function automatic logic [2:0] booth_digit(input logic [19:0] multiplier, input int digit);
    logic [20:0] extended;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    extended = {multiplier, 1'b0};
    bits = extended[2 * digit +: 3];
    one = bits[1] ^ bits[0];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [43:0] booth_row(input logic [16:0] multiplicand, input logic [2:0] digit,
                                            input int position);
    logic [17:0] magnitude;
    logic [17:0] flipped;
    magnitude = digit[0] ? {1'b0, multiplicand} : (digit[1] ? {multiplicand, 1'b0} : 18'd0);
    flipped = magnitude ^ {18{digit[2]}};
    return 44'({!digit[2], flipped}) << position;
  endfunction

  // rows summed by 3:2 compressors down to two, so that no carry runs through the stage
  function automatic logic [1:0][43:0] compress(input logic [12:0][43:0] rows, input int count);
    logic [12:0][43:0] current;
    logic [12:0][43:0] reduced;
    int remaining;
    int next;
    current = rows;
    remaining = count;
    for (int level = 0; level < 5; level++) begin
      if (remaining > 2) begin
        reduced = '0;
        next = 0;
        for (int i = 0; i < 13; i += 3) begin
          if (i + 2 < remaining) begin
            reduced[next] = current[i] ^ current[i + 1] ^ current[i + 2];
            reduced[next + 1] = {(current[i][42:0] & current[i + 1][42:0])
                                 | (current[i][42:0] & current[i + 2][42:0])
                                 | (current[i + 1][42:0] & current[i + 2][42:0]), 1'b0};
            next = next + 2;
          end else begin
            for (int k = i; k < i + 3; k++) begin
              if (k < remaining) begin
                reduced[next] = current[k];
                next = next + 1;
              end
            end
          end
        end
        current = reduced;
        remaining = next;
      end
    end
    return current[1:0];
  endfunction

  // part of 11 bits of the sum of two rows, with a carry in and out
  function automatic logic [11:0] part_sum(input logic [1:0][43:0] pair, input int part, input logic carry);
    return {1'b0, pair[0][11 * part +: 11]} + {1'b0, pair[1][11 * part +: 11]} + {11'd0, carry};
  endfunction

  // a sum from its lowest part of 11 bits and the upper parts for both carries
  function automatic logic [43:0] join_parts(input logic [11:0] low, input logic [3:1][11:0] high0,
                                             input logic [3:1][11:0] high1);
    logic [43:0] value;
    logic        carry;
    value[10:0] = low[10:0];
    carry = low[11];
    for (int part = 1; part < 4; part++) begin
      value[11 * part +: 11] = carry ? high1[part][10:0] : high0[part][10:0];
      carry = carry ? high1[part][11] : high0[part][11];
    end
    return value;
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

  // stage 1, SRAM read and peak shift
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
  logic [3:0]  s2_first_copy;
  logic        s2_last;
  logic [7:0]  s2_index;
  logic [15:0] s2_magnitude;
  logic [3:0]  s2_peak_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // copies of the first-frame flag share the load of the 64 bits that it clears
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_first <= s1_first;
      s2_first_copy <= {4{s1_first}};
      s2_last <= s1_last;
      s2_index <= s1_index;
      s2_magnitude <= s1_magnitude;
      s2_peak_shift <= top_length({2'd0, s1_magnitude[15:7]});
    end
  end

  // stage 2, unpacking, frame flags, peak rounding and coefficients
  logic [63:0] stored;
  logic [14:0] frame_counter;
  logic [14:0] frame;
  logic [3:0]  slow_shift;
  logic [14:0] slow_mask;
  logic        discharge_frame;
  logic        meter_frame;
  logic [15:0] peak_kept;
  logic        peak_half;
  logic [9:0]  peak_new;
  logic [16:0] charge_value;
  logic [8:0][2:0] value_digits;

  // the first frame of a dwell ignores the stored word
  for (genvar part = 0; part < 4; part++) begin : g_stored
    assign stored[16 * part +: 16] = s2_first_copy[part] ? 16'd0 : read_data[16 * part +: 16];
  end

  assign frame = s2_first ? 15'd0 : frame_counter;
  assign slow_shift = (active_slow_shift == 4'd0) ? 4'd1 : active_slow_shift;
  assign slow_mask = 15'((16'd1 << slow_shift) - 16'd1);
  assign discharge_frame = (frame & slow_mask) == slow_mask;
  assign meter_frame = (frame & slow_mask) == (slow_mask >> 1);

  // digits of v for the product v (2^16 - [discharge] d), taken in the next stage
  assign charge_value = unpack_short(stored[19:10]);

  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      value_digits[digit] = booth_digit({3'd0, charge_value}, digit);
    end
  end

  assign peak_kept = s2_magnitude >> s2_peak_shift;
  assign peak_half = (s2_peak_shift != 4'd0) ? s2_magnitude[s2_peak_shift - 4'd1] : 1'b0;
  assign peak_new = {s2_peak_shift, 6'd0} + peak_kept[9:0] + {9'd0, peak_half};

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
  logic [15:0] s3_magnitude;
  logic [16:0] s3_charge_value;
  logic [18:0] s3_meter_value;
  logic [18:0] s3_average_value;
  logic [16:0] s3_value_coefficient;
  logic [8:0][2:0] s3_value_digits;
  logic [15:0] s3_charge_coefficient;
  logic [15:0] s3_meter_coefficient;
  logic [15:0] s3_average_coefficient;
  logic [9:0]  s3_peak_new;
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

  // v 2^16 - [discharge] d v is taken as v (2^16 - [discharge] d), and the meter
  // coefficient is 0 outside meter frames
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_index <= s2_index;
      s3_magnitude <= s2_magnitude;
      s3_charge_value <= charge_value;
      s3_value_digits <= value_digits;
      s3_meter_value <= unpack_long(stored[31:20]);
      s3_average_value <= unpack_long(stored[63:52]);
      s3_value_coefficient <= discharge_frame ? 17'h10000 - {1'b0, active_discharge} : 17'h10000;
      s3_charge_coefficient <= active_charge;
      s3_meter_coefficient <= meter_frame ? active_meter : 16'd0;
      s3_average_coefficient <= active_average;
      s3_peak_new <= peak_new;
      s3_peak <= stored[9:0];
      s3_meter_max <= stored[41:32];
      s3_average_max <= stored[51:42];
    end
  end

  // stage 3, differences and their digits, and the charge term
  logic [9:0]  charge_difference_low;
  logic [8:0]  charge_difference_high;
  logic [9:0]  meter_difference_low;
  logic [11:0] meter_difference_high;
  logic [9:0]  average_difference_low;
  logic [11:0] average_difference_high;
  logic        charge_rising;
  logic [9:0]  charge_upper;
  logic [4:0][2:0] charge_digits_lower;
  logic [4:0][2:0] charge_digits_upper;
  logic [4:0][2:0] meter_digits_lower;
  logic [5:0][2:0] meter_digits_upper;
  logic [4:0][2:0] average_digits_lower;
  logic [5:0][2:0] average_digits_upper;
  logic [12:0][43:0] value_rows;
  logic [1:0][43:0]  value_pair;

  // E - v, of which 16 bits are used where E > v
  assign charge_difference_low = {1'b0, s3_magnitude[8:0]} - {1'b0, s3_charge_value[8:0]};
  assign charge_difference_high = {2'b00, s3_magnitude[15:9]} - {1'b0, s3_charge_value[16:9]};
  assign charge_rising = {1'b0, s3_magnitude} > s3_charge_value;

  // 4 v - w
  assign meter_difference_low = {1'b0, s3_charge_value[6:0], 2'b00} - {1'b0, s3_meter_value[8:0]};
  assign meter_difference_high = {2'b00, s3_charge_value[16:7]} - {2'b00, s3_meter_value[18:9]};

  // 4 E - x
  assign average_difference_low = {1'b0, s3_magnitude[6:0], 2'b00} - {1'b0, s3_average_value[8:0]};
  assign average_difference_high = {3'b000, s3_magnitude[15:7]} - {2'b00, s3_average_value[18:9]};

  // each difference is its upper part times 2^9 plus its lower part with the borrow as sign bit.
  // both parts are signed and get radix-4 digits of their own, so no carry joins them
  assign charge_upper = {charge_difference_high[8], charge_difference_high};

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      charge_digits_lower[digit] = booth_digit({10'd0, charge_difference_low}, digit);
      charge_digits_upper[digit] = booth_digit({10'd0, charge_upper}, digit);
      meter_digits_lower[digit] = booth_digit({10'd0, meter_difference_low}, digit);
      average_digits_lower[digit] = booth_digit({10'd0, average_difference_low}, digit);
    end
    for (int digit = 0; digit < 6; digit++) begin
      meter_digits_upper[digit] = booth_digit({8'd0, meter_difference_high}, digit);
      average_digits_upper[digit] = booth_digit({8'd0, average_difference_high}, digit);
    end
  end

  // v is positive, so its top digit is never complemented
  always_comb begin
    value_rows = '0;
    value_rows[0] = OFFSET_NINE_DIGITS;
    for (int digit = 0; digit < 9; digit++) begin
      value_rows[digit + 1] = booth_row(s3_value_coefficient, s3_value_digits[digit], 2 * digit);
      if (digit > 0) begin
        value_rows[digit + 1][2 * digit - 2] = s3_value_digits[digit - 1][2];
      end
    end
  end

  assign value_pair = compress(value_rows, 10);

  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic [7:0]  s4_index;
  logic [4:0][2:0] s4_charge_digits_lower;
  logic [4:0][2:0] s4_charge_digits_upper;
  logic [4:0][2:0] s4_meter_digits_lower;
  logic [5:0][2:0] s4_meter_digits_upper;
  logic [4:0][2:0] s4_average_digits_lower;
  logic [5:0][2:0] s4_average_digits_upper;
  logic [1:0][33:0] s4_value_pair;
  logic [18:0] s4_meter_value;
  logic [18:0] s4_average_value;
  logic [15:0] s4_charge_coefficient;
  logic [15:0] s4_meter_coefficient;
  logic [15:0] s4_average_coefficient;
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

  // a charge difference of 0 or less takes a coefficient of 0
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_index <= s3_index;
      s4_charge_digits_lower <= charge_digits_lower;
      s4_charge_digits_upper <= charge_digits_upper;
      s4_meter_digits_lower <= meter_digits_lower;
      s4_meter_digits_upper <= meter_digits_upper;
      s4_average_digits_lower <= average_digits_lower;
      s4_average_digits_upper <= average_digits_upper;
      s4_value_pair[0] <= value_pair[0][33:0];
      s4_value_pair[1] <= value_pair[1][33:0];
      s4_meter_value <= s3_meter_value;
      s4_average_value <= s3_average_value;
      s4_charge_coefficient <= charge_rising ? s3_charge_coefficient : 16'd0;
      s4_meter_coefficient <= s3_meter_coefficient;
      s4_average_coefficient <= s3_average_coefficient;
      s4_peak <= (s3_peak_new > s3_peak) ? s3_peak_new : s3_peak;
      s4_meter_max <= s3_meter_max;
      s4_average_max <= s3_average_max;
    end
  end

  // stage 4, products as radix-4 rows summed down to two rows. the +1 of each complemented row
  // sits in a bit that no other row of its product covers
  logic [12:0][43:0] charge_rows;
  logic [12:0][43:0] meter_rows;
  logic [12:0][43:0] average_rows;
  logic [1:0][43:0]  charge_pair;
  logic [1:0][43:0]  meter_pair;
  logic [1:0][43:0]  average_pair;

  always_comb begin
    charge_rows = '0;
    charge_rows[0] = {10'd0, s4_value_pair[0]};
    charge_rows[1] = {10'd0, s4_value_pair[1]};
    charge_rows[2] = OFFSET_FIVE_FIVE_DIGITS;
    for (int digit = 0; digit < 5; digit++) begin
      charge_rows[digit + 3] = booth_row({1'b0, s4_charge_coefficient}, s4_charge_digits_lower[digit], 2 * digit);
      charge_rows[digit + 8] = booth_row({1'b0, s4_charge_coefficient}, s4_charge_digits_upper[digit], 9 + 2 * digit);
      if (digit > 0) begin
        charge_rows[digit + 3][2 * digit - 2] = s4_charge_digits_lower[digit - 1][2];
        charge_rows[digit + 8][7 + 2 * digit] = s4_charge_digits_upper[digit - 1][2];
      end
    end
    charge_rows[8][8] = s4_charge_digits_lower[4][2];
    charge_rows[2][17] = s4_charge_digits_upper[4][2];

    meter_rows = '0;
    meter_rows[0] = {9'd0, s4_meter_value, 16'd0};
    meter_rows[1] = OFFSET_FIVE_SIX_DIGITS;
    for (int digit = 0; digit < 5; digit++) begin
      meter_rows[digit + 2] = booth_row({1'b0, s4_meter_coefficient}, s4_meter_digits_lower[digit], 2 * digit);
      if (digit > 0) begin
        meter_rows[digit + 2][2 * digit - 2] = s4_meter_digits_lower[digit - 1][2];
      end
    end
    for (int digit = 0; digit < 6; digit++) begin
      meter_rows[digit + 7] = booth_row({1'b0, s4_meter_coefficient}, s4_meter_digits_upper[digit], 9 + 2 * digit);
      if (digit > 0) begin
        meter_rows[digit + 7][7 + 2 * digit] = s4_meter_digits_upper[digit - 1][2];
      end
    end
    meter_rows[7][8] = s4_meter_digits_lower[4][2];
    meter_rows[2][19] = s4_meter_digits_upper[5][2];

    average_rows = '0;
    average_rows[0] = {1'b0, s4_average_value, 24'd0};
    average_rows[1] = OFFSET_FIVE_SIX_DIGITS;
    for (int digit = 0; digit < 5; digit++) begin
      average_rows[digit + 2] = booth_row({1'b0, s4_average_coefficient}, s4_average_digits_lower[digit], 2 * digit);
      if (digit > 0) begin
        average_rows[digit + 2][2 * digit - 2] = s4_average_digits_lower[digit - 1][2];
      end
    end
    for (int digit = 0; digit < 6; digit++) begin
      average_rows[digit + 7] = booth_row({1'b0, s4_average_coefficient}, s4_average_digits_upper[digit],
                                          9 + 2 * digit);
      if (digit > 0) begin
        average_rows[digit + 7][7 + 2 * digit] = s4_average_digits_upper[digit - 1][2];
      end
    end
    average_rows[7][8] = s4_average_digits_lower[4][2];
    average_rows[2][19] = s4_average_digits_upper[5][2];
  end

  assign charge_pair = compress(charge_rows, 13);
  assign meter_pair = compress(meter_rows, 13);
  assign average_pair = compress(average_rows, 13);

  logic        s5_valid;
  logic        s5_first;
  logic        s5_last;
  logic [7:0]  s5_index;
  logic [1:0][43:0] s5_charge_pair;
  logic [1:0][43:0] s5_meter_pair;
  logic [1:0][43:0] s5_average_pair;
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

  // only the bits that the sums keep are stored
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_first <= s4_first;
      s5_last <= s4_last;
      s5_index <= s4_index;
      for (int row = 0; row < 2; row++) begin
        s5_charge_pair[row] <= {10'd0, charge_pair[row][33:0]};
        s5_meter_pair[row] <= {8'd0, meter_pair[row][35:0]};
        s5_average_pair[row] <= average_pair[row];
      end
      s5_peak <= s4_peak;
      s5_meter_max <= s4_meter_max;
      s5_average_max <= s4_average_max;
    end
  end

  // stage 5, exact sums in parts of 11 bits, each upper part for both carries
  logic [11:0]      charge_sum_low;
  logic [3:1][11:0] charge_sum_high0;
  logic [3:1][11:0] charge_sum_high1;
  logic [11:0]      meter_sum_low;
  logic [3:1][11:0] meter_sum_high0;
  logic [3:1][11:0] meter_sum_high1;
  logic [11:0]      average_sum_low;
  logic [3:1][11:0] average_sum_high0;
  logic [3:1][11:0] average_sum_high1;

  assign charge_sum_low = part_sum(s5_charge_pair, 0, 1'b0);
  assign meter_sum_low = part_sum(s5_meter_pair, 0, 1'b0);
  assign average_sum_low = part_sum(s5_average_pair, 0, 1'b0);

  always_comb begin
    for (int part = 1; part < 4; part++) begin
      charge_sum_high0[part] = part_sum(s5_charge_pair, part, 1'b0);
      charge_sum_high1[part] = part_sum(s5_charge_pair, part, 1'b1);
      meter_sum_high0[part] = part_sum(s5_meter_pair, part, 1'b0);
      meter_sum_high1[part] = part_sum(s5_meter_pair, part, 1'b1);
      average_sum_high0[part] = part_sum(s5_average_pair, part, 1'b0);
      average_sum_high1[part] = part_sum(s5_average_pair, part, 1'b1);
    end
  end

  logic        s6_valid;
  logic        s6_first;
  logic        s6_last;
  logic [7:0]  s6_index;
  logic [11:0]      s6_charge_sum_low;
  logic [3:1][11:0] s6_charge_sum_high0;
  logic [3:1][11:0] s6_charge_sum_high1;
  logic [11:0]      s6_meter_sum_low;
  logic [3:1][11:0] s6_meter_sum_high0;
  logic [3:1][11:0] s6_meter_sum_high1;
  logic [11:0]      s6_average_sum_low;
  logic [3:1][11:0] s6_average_sum_high0;
  logic [3:1][11:0] s6_average_sum_high1;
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
      s6_first <= s5_first;
      s6_last <= s5_last;
      s6_index <= s5_index;
      s6_charge_sum_low <= charge_sum_low;
      s6_charge_sum_high0 <= charge_sum_high0;
      s6_charge_sum_high1 <= charge_sum_high1;
      s6_meter_sum_low <= meter_sum_low;
      s6_meter_sum_high0 <= meter_sum_high0;
      s6_meter_sum_high1 <= meter_sum_high1;
      s6_average_sum_low <= average_sum_low;
      s6_average_sum_high0 <= average_sum_high0;
      s6_average_sum_high1 <= average_sum_high1;
      s6_peak <= s5_peak;
      s6_meter_max <= s5_meter_max;
      s6_average_max <= s5_average_max;
    end
  end

  // stage 6, carries between the parts and normalizing shifts
  logic [43:0] charge_exact;
  logic [43:0] meter_exact;
  logic [43:0] average_exact;

  assign charge_exact = join_parts(s6_charge_sum_low, s6_charge_sum_high0, s6_charge_sum_high1);
  assign meter_exact = join_parts(s6_meter_sum_low, s6_meter_sum_high0, s6_meter_sum_high1);
  assign average_exact = join_parts(s6_average_sum_low, s6_average_sum_high0, s6_average_sum_high1);

  logic        s7_valid;
  logic        s7_first;
  logic        s7_last;
  logic [7:0]  s7_index;
  logic [33:0] s7_charge_exact;
  logic [35:0] s7_meter_exact;
  logic [43:0] s7_average_exact;
  logic [3:0]  s7_charge_shift;
  logic [3:0]  s7_meter_shift;
  logic [3:0]  s7_average_shift;
  logic [9:0]  s7_peak;
  logic [9:0]  s7_meter_max;
  logic [9:0]  s7_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_first <= s6_first;
      s7_last <= s6_last;
      s7_index <= s6_index;
      s7_charge_exact <= charge_exact[33:0];
      s7_meter_exact <= meter_exact[35:0];
      s7_average_exact <= average_exact;
      s7_charge_shift <= top_length(charge_exact[33:23]);
      s7_meter_shift <= top_length(meter_exact[35:25]);
      s7_average_shift <= top_length(average_exact[43:33]);
      s7_peak <= s6_peak;
      s7_meter_max <= s6_meter_max;
      s7_average_max <= s6_average_max;
    end
  end

  // stage 7, shifts and the dither of the frame
  logic [33:0] charge_shifted;
  logic [35:0] meter_shifted;
  logic [43:0] average_shifted;
  logic [23:0] dither_next;
  logic [12:0] dither_step_low;
  logic [11:0] dither_step_high;

  assign charge_shifted = s7_charge_exact >> s7_charge_shift;
  assign meter_shifted = s7_meter_exact >> s7_meter_shift;
  assign average_shifted = s7_average_exact >> s7_average_shift;

  // the sum for the next frame is built in two parts over two cycles, because frames are at least
  // 64 cycles apart, so the register update itself carries no adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_next <= DITHER_START;
      dither_step_low <= {1'b0, DITHER_SECOND[11:0]};
      dither_step_high <= DITHER_SECOND[23:12];
    end else begin
      if (s7_valid && s7_last) begin
        dither_next <= s7_first ? DITHER_SECOND : {dither_step_high, dither_step_low[11:0]};
      end
      dither_step_low <= {1'b0, dither_next[11:0]} + {1'b0, DITHER_STEP[11:0]};
      dither_step_high <= dither_next[23:12] + DITHER_STEP[23:12] + {11'd0, dither_step_low[12]};
    end
  end

  logic        s8_valid;
  logic [7:0]  s8_index;
  logic [22:0] s8_charge_shifted;
  logic [24:0] s8_meter_shifted;
  logic [32:0] s8_average_shifted;
  logic [3:0]  s8_charge_shift;
  logic [3:0]  s8_meter_shift;
  logic [3:0]  s8_average_shift;
  logic [23:0] s8_dither;
  logic [9:0]  s8_peak;
  logic [9:0]  s8_meter_max;
  logic [9:0]  s8_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      s8_index <= s7_index;
      s8_charge_shifted <= charge_shifted[22:0];
      s8_meter_shifted <= meter_shifted[24:0];
      s8_average_shifted <= average_shifted[32:0];
      s8_charge_shift <= s7_charge_shift;
      s8_meter_shift <= s7_meter_shift;
      s8_average_shift <= s7_average_shift;
      s8_dither <= s7_first ? DITHER_START : dither_next;
      s8_peak <= s7_peak;
      s8_meter_max <= s7_meter_max;
      s8_average_max <= s7_average_max;
    end
  end

  // stage 8, dithered rounding: the carries of the fraction in two parts, and the codes and narrowed
  // codes for both carries
  logic [8:0]  charge_round_low;
  logic [8:0]  charge_round_high0;
  logic [8:0]  charge_round_high1;
  logic [8:0]  meter_round_low;
  logic [8:0]  meter_round_high0;
  logic [8:0]  meter_round_high1;
  logic [12:0] average_round_low;
  logic [12:0] average_round_high0;
  logic [12:0] average_round_high1;
  logic [9:0]  charge_code0;
  logic [9:0]  charge_code1;
  logic [11:0] meter_code0;
  logic [11:0] meter_code1;
  logic [11:0] average_code0;
  logic [11:0] average_code1;
  logic [12:0] meter_narrow0;
  logic [12:0] meter_narrow1;
  logic [12:0] average_narrow0;
  logic [12:0] average_narrow1;

  assign charge_round_low = {1'b0, s8_charge_shifted[7:0]} + {1'b0, s8_dither[15:8]};
  assign charge_round_high0 = {1'b0, s8_charge_shifted[15:8]} + {1'b0, s8_dither[23:16]};
  assign charge_round_high1 = {1'b0, s8_charge_shifted[15:8]} + {1'b0, s8_dither[23:16]} + 9'd1;
  assign meter_round_low = {1'b0, s8_meter_shifted[7:0]} + {1'b0, s8_dither[15:8]};
  assign meter_round_high0 = {1'b0, s8_meter_shifted[15:8]} + {1'b0, s8_dither[23:16]};
  assign meter_round_high1 = {1'b0, s8_meter_shifted[15:8]} + {1'b0, s8_dither[23:16]} + 9'd1;
  assign average_round_low = {1'b0, s8_average_shifted[11:0]} + {1'b0, s8_dither[11:0]};
  assign average_round_high0 = {1'b0, s8_average_shifted[23:12]} + {1'b0, s8_dither[23:12]};
  assign average_round_high1 = {1'b0, s8_average_shifted[23:12]} + {1'b0, s8_dither[23:12]} + 13'd1;

  assign charge_code0 = {s8_charge_shift, 6'd0} + {3'd0, s8_charge_shifted[22:16]};
  assign charge_code1 = {s8_charge_shift, 6'd0} + {3'd0, s8_charge_shifted[22:16]} + 10'd1;
  assign meter_code0 = {s8_meter_shift, 8'd0} + {3'd0, s8_meter_shifted[24:16]};
  assign meter_code1 = {s8_meter_shift, 8'd0} + {3'd0, s8_meter_shifted[24:16]} + 12'd1;
  assign average_code0 = {s8_average_shift, 8'd0} + {3'd0, s8_average_shifted[32:24]};
  assign average_code1 = {s8_average_shift, 8'd0} + {3'd0, s8_average_shifted[32:24]} + 12'd1;
  assign meter_narrow0 = {1'b0, s8_meter_shift, 8'd0} + {4'd0, s8_meter_shifted[24:16]} + 13'd2;
  assign meter_narrow1 = {1'b0, s8_meter_shift, 8'd0} + {4'd0, s8_meter_shifted[24:16]} + 13'd3;
  assign average_narrow0 = {1'b0, s8_average_shift, 8'd0} + {4'd0, s8_average_shifted[32:24]} + 13'd2;
  assign average_narrow1 = {1'b0, s8_average_shift, 8'd0} + {4'd0, s8_average_shifted[32:24]} + 13'd3;

  logic        s9_valid;
  logic [7:0]  s9_index;
  logic [2:0]  s9_charge_carry;
  logic [2:0]  s9_meter_carry;
  logic [2:0]  s9_average_carry;
  logic [9:0]  s9_charge_code0;
  logic [9:0]  s9_charge_code1;
  logic [11:0] s9_meter_code0;
  logic [11:0] s9_meter_code1;
  logic [11:0] s9_average_code0;
  logic [11:0] s9_average_code1;
  logic [10:0] s9_meter_narrow0;
  logic [10:0] s9_meter_narrow1;
  logic [10:0] s9_average_narrow0;
  logic [10:0] s9_average_narrow1;
  logic [9:0]  s9_peak;
  logic [9:0]  s9_meter_max;
  logic [9:0]  s9_average_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_index <= s8_index;
      s9_charge_carry <= {charge_round_high1[8], charge_round_high0[8], charge_round_low[8]};
      s9_meter_carry <= {meter_round_high1[8], meter_round_high0[8], meter_round_low[8]};
      s9_average_carry <= {average_round_high1[12], average_round_high0[12], average_round_low[12]};
      s9_charge_code0 <= charge_code0;
      s9_charge_code1 <= charge_code1;
      s9_meter_code0 <= meter_code0;
      s9_meter_code1 <= meter_code1;
      s9_average_code0 <= average_code0;
      s9_average_code1 <= average_code1;
      s9_meter_narrow0 <= meter_narrow0[12:2];
      s9_meter_narrow1 <= meter_narrow1[12:2];
      s9_average_narrow0 <= average_narrow0[12:2];
      s9_average_narrow1 <= average_narrow1[12:2];
      s9_peak <= s8_peak;
      s9_meter_max <= s8_meter_max;
      s9_average_max <= s8_average_max;
    end
  end

  // stage 9, codes and held maxima
  logic        charge_carry_out;
  logic        meter_carry_out;
  logic        average_carry_out;
  logic [10:0] meter_narrow;
  logic [10:0] average_narrow;
  logic [9:0]  meter_max_new;
  logic [9:0]  average_max_new;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data0;
  logic [31:0] write_data1;

  assign charge_carry_out = s9_charge_carry[0] ? s9_charge_carry[2] : s9_charge_carry[1];
  assign meter_carry_out = s9_meter_carry[0] ? s9_meter_carry[2] : s9_meter_carry[1];
  assign average_carry_out = s9_average_carry[0] ? s9_average_carry[2] : s9_average_carry[1];
  assign meter_narrow = meter_carry_out ? s9_meter_narrow1 : s9_meter_narrow0;
  assign average_narrow = average_carry_out ? s9_average_narrow1 : s9_average_narrow0;
  assign meter_max_new = meter_narrow[10] ? 10'd1023 : meter_narrow[9:0];
  assign average_max_new = average_narrow[10] ? 10'd1023 : average_narrow[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid) begin
      write_address <= s9_index;
      write_data0[9:0] <= s9_peak;
      write_data0[19:10] <= charge_carry_out ? s9_charge_code1 : s9_charge_code0;
      write_data0[31:20] <= meter_carry_out ? s9_meter_code1 : s9_meter_code0;
      write_data1[9:0] <= (meter_max_new > s9_meter_max) ? meter_max_new : s9_meter_max;
      write_data1[19:10] <= (average_max_new > s9_average_max) ? average_max_new : s9_average_max;
      write_data1[31:20] <= average_carry_out ? s9_average_code1 : s9_average_code0;
    end
  end

  // stage 10, write
  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid
             || s9_valid || write_enable;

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
