module top_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   overlap,
  input  logic         trace_start,

  input  logic [3:0]   result_waiting,
  output logic [3:0]   result_grant,
  input  logic [7:0]   result_code,
  input  logic [31:0]  result_bin,
  input  logic [191:0] result_readings,
  output logic         merge_busy,
  output logic         merged_any,

  input  logic         copy_enable,
  output logic         copy_done,
  input  logic         header_last,
  input  logic [3:0]   header_mask,
  input  logic [3:0]   header_overrun,
  input  logic [15:0]  header_step,
  input  logic [15:0]  header_trace,

  input  logic         buffer_room,
  output logic         buffer_reserve,
  output logic         buffer_write,
  output logic [63:0]  buffer_data
);

  // trace settings
  logic [5:0]  trace_overlap;
  logic [7:0]  lane1_base;
  logic [7:0]  lane2_base;
  logic [7:0]  lane3_base;
  logic [7:0]  last_point;
  logic [7:0]  three_overlap;
  logic [7:0]  lane_base [4];

  assign three_overlap = {2'b00, overlap} + {1'b0, overlap, 1'b0};

  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_overlap <= overlap;
      lane1_base <= 8'd64 - {2'b00, overlap};
      lane2_base <= 8'd128 - {1'b0, overlap, 1'b0};
      lane3_base <= 8'd192 - three_overlap;
      last_point <= ~three_overlap;
    end
  end

  assign lane_base[0] = 8'd0;
  assign lane_base[1] = lane1_base;
  assign lane_base[2] = lane2_base;
  assign lane_base[3] = lane3_base;

  // entry offset of each waiting result within its lane's points
  logic [7:0] lane_offset [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (result_code[2*k + 1]) begin
        lane_offset[k] = {2'b00, result_bin[8*k + 2 +: 6]};
      end else if (result_code[2*k]) begin
        lane_offset[k] = {1'b0, result_bin[8*k + 1 +: 7]};
      end else begin
        lane_offset[k] = result_bin[8*k +: 8];
      end
    end
  end

  // round-robin pick on even cycles, so reads fall on odd cycles and writes on even ones. the mask
  // marks the lanes after the one served last: the lowest of those that request wins, else the
  // lowest of all
  logic       even_cycle;
  logic [3:0] after_last;
  logic [3:0] request;
  logic [3:0] request_after;
  logic [1:0] grant_lane;
  logic       grant_any;

  assign request = result_waiting & {4{even_cycle}};
  assign request_after = request & after_last;
  assign grant_any = request != 4'd0;

  always_comb begin
    grant_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if ((request_after != 4'd0) ? request_after[i] : request[i]) begin
        grant_lane = 2'(i);
      end
    end
  end

  always_comb begin
    result_grant = 4'd0;
    result_grant[grant_lane] = grant_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_cycle <= 1'b1;
      after_last <= 4'hF;
    end else begin
      even_cycle <= !even_cycle;
      if (grant_any) begin
        after_last <= 4'hE << grant_lane;
      end
    end
  end

  // read-modify-write pipeline
  logic        pick_valid;
  logic [7:0]  pick_base;
  logic [7:0]  pick_offset;
  logic [7:0]  pick_address;
  logic [47:0] pick_readings;
  logic        read_valid;
  logic [7:0]  read_address;
  logic [47:0] read_readings;
  logic        compare_valid;
  logic [7:0]  compare_address;
  logic [47:0] compare_readings;
  logic        held_valid;
  logic        held_write;
  logic [7:0]  held_address;
  logic [47:0] held_readings;

  logic [47:0] sram_rdata;
  logic [47:0] sram_data;
  logic        sram_read_done;
  logic        flag_data;

  logic        bypass;
  logic [47:0] previous;
  logic        previous_written;
  logic [47:0] merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      held_valid <= 1'b0;
      held_write <= 1'b0;
      merged_any <= 1'b0;
    end else begin
      pick_valid <= grant_any;
      read_valid <= pick_valid;
      compare_valid <= read_valid;
      held_write <= compare_valid;
      if (trace_start) begin
        held_valid <= 1'b0;
        merged_any <= 1'b0;
      end else begin
        if (compare_valid) begin
          held_valid <= 1'b1;
        end
        if (grant_any) begin
          merged_any <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      pick_base <= lane_base[grant_lane];
      pick_offset <= lane_offset[grant_lane];
      pick_readings <= result_readings[48*grant_lane +: 48];
    end
    if (pick_valid) begin
      read_address <= pick_address;
      read_readings <= pick_readings;
    end
    if (read_valid) begin
      compare_address <= read_address;
      compare_readings <= read_readings;
    end
    if (compare_valid) begin
      held_address <= compare_address;
      held_readings <= merged;
    end
  end

  // the entry is added up after the pick, away from the receiver heads and the round robin
  assign pick_address = pick_base + pick_offset;

  assign merge_busy = pick_valid || read_valid || compare_valid || held_write;

  // the previous result is written one cycle after this one reads its entry. the match is found a
  // cycle ahead from the next held and compared entries, so the compare starts from a register
  logic [7:0] held_address_next;
  logic [7:0] compare_address_next;
  logic       held_valid_next;

  assign held_address_next = compare_valid ? compare_address : held_address;
  assign compare_address_next = read_valid ? read_address : compare_address;
  assign held_valid_next = !trace_start && (compare_valid || held_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= held_valid_next && (held_address_next == compare_address_next);
    end
  end
  assign previous = bypass ? held_readings : sram_data;
  assign previous_written = bypass || flag_data;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (previous_written && (previous[16*j +: 16] >= compare_readings[16*j +: 16])) begin
        merged[16*j +: 16] = previous[16*j +: 16];
      end else begin
        merged[16*j +: 16] = compare_readings[16*j +: 16];
      end
    end
  end

  // written flags
  logic [255:0] written;
  logic         copy_read_valid;
  logic [7:0]   copy_read_point;
  logic [7:0]   flag_address;

  assign flag_address = copy_read_valid ? copy_read_point : read_address;

  always_ff @(posedge clk) begin
    if (trace_start) begin
      written <= 256'd0;
    end else if (held_write) begin
      written[held_address] <= 1'b1;
    end
    flag_data <= written[flag_address];
  end

  // trace transfer
  logic       copy_header;
  logic [7:0] copy_point;
  logic       copy_issued;
  logic       copy_issue;
  logic       copy_read_header;
  logic       copy_read_last;
  logic       copy_write_valid;
  logic       copy_write_header;
  logic [7:0] copy_write_point;
  logic       copy_write_last;

  assign copy_issue = copy_enable && !copy_issued && buffer_room;
  assign buffer_reserve = copy_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_issued <= 1'b0;
      copy_read_valid <= 1'b0;
      copy_write_valid <= 1'b0;
    end else begin
      if (trace_start) begin
        copy_issued <= 1'b0;
      end else if (copy_issue && !copy_header && (copy_point == last_point)) begin
        copy_issued <= 1'b1;
      end
      copy_read_valid <= copy_issue;
      copy_write_valid <= copy_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      copy_header <= 1'b1;
      copy_point <= 8'd0;
    end else if (copy_issue) begin
      if (copy_header) begin
        copy_header <= 1'b0;
      end else begin
        copy_point <= copy_point + 8'd1;
      end
    end
    if (copy_issue) begin
      copy_read_header <= copy_header;
      copy_read_point <= copy_point;
      copy_read_last <= !copy_header && (copy_point == last_point);
    end
    if (copy_read_valid) begin
      copy_write_header <= copy_read_header;
      copy_write_point <= copy_read_point;
      copy_write_last <= copy_read_last;
    end
  end

  assign copy_done = copy_write_valid && copy_write_last;
  assign buffer_write = copy_write_valid;

  logic [8:0]  points;
  logic [63:0] header_word;
  logic [63:0] point_word;

  assign points = {1'b0, last_point} + 9'd1;
  assign header_word = {1'b1, header_last, points, trace_overlap, header_mask, header_overrun,
                        7'd0, header_step, header_trace};
  assign point_word = {1'b0, flag_data, 6'd0, copy_write_point, sram_data & {48{flag_data}}};
  assign buffer_data = copy_write_header ? header_word : point_word;

  // merge memory, written on even cycles and read on odd ones, or read by the copy alone
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic       copy_sram_read;

  assign copy_sram_read = copy_issue && !copy_header;
  assign sram_enable = pick_valid || held_write || copy_sram_read;
  assign sram_write = held_write;
  assign sram_address = held_write ? held_address : (pick_valid ? pick_address : copy_point);

  sram_sp256x48 u_merge_memory (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (held_readings),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_done <= 1'b0;
    end else begin
      sram_read_done <= sram_enable && !sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read_done) begin
      sram_data <= sram_rdata;
    end
  end

endmodule
