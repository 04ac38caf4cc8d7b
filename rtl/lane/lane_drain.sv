module lane_drain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic        bin_first_frame,

  input  logic        dwell_end_valid,
  input  logic [4:0]  dwell_end_number,
  input  logic [1:0]  dwell_end_n_code,
  input  logic        dwell_end_flushed,
  input  logic [15:0] dwell_end_frames,

  input  logic        detector_busy,
  output logic        drain_read,
  output logic [7:0]  drain_address,
  input  logic [63:0] read_data,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  function automatic logic [15:0] reading(input logic [9:0] code);
    logic [20:0] value;
    if (code[9:6] == 4'd0) begin
      value = {15'd0, code[5:0]};
    end else begin
      value = {14'd0, 1'b1, code[5:0]} << (code[9:6] - 4'd1);
    end
    return (value > 21'hFFFF) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [7:0] merge_skipped(input logic [7:0] later, input logic [7:0] earlier);
    logic [9:0] sum;
    sum = {2'd0, later} + {2'd0, earlier} + 10'd1;
    return (sum > 10'd255) ? 8'd255 : sum[7:0];
  endfunction

  // drain of the dwell held in the detector SRAMs
  logic       drain_active;
  logic [4:0] drain_dwell;
  logic [1:0] drain_n_code;
  logic       drain_overrun;
  logic       drain_stop;
  logic [8:0] drain_issue;
  logic [8:0] drain_sent;
  logic       drain_sent_all;
  logic       drain_sent_one_short;
  logic [8:0] drain_points;

  assign drain_points = 9'd64 << drain_n_code;

  // words read one and two cycles ago
  logic       read_last_valid;
  logic [7:0] read_last_frequency;
  logic       read_word_valid;
  logic [7:0] read_word_frequency;

  // status words, ahead goes out next and behind waits for the drain and for ahead
  logic       ahead_valid;
  logic [1:0] ahead_n_code;
  logic [4:0] ahead_dwell;
  logic [8:0] ahead_bins;
  logic       ahead_overrun;
  logic [7:0] ahead_skipped;
  logic       behind_valid;
  logic [1:0] behind_n_code;
  logic [4:0] behind_dwell;
  logic       behind_overrun;
  logic [7:0] behind_skipped;

  logic stop_now;
  logic stopping;
  logic accept;
  logic reject;
  logic ahead_sent;
  logic ahead_free;
  logic issue;
  logic sent_one;
  logic [8:0] sent_next;
  logic complete;
  logic idle_next;
  logic closing;
  logic end_plain;
  logic end_drain;

  assign stop_now = drain_active && bin_valid && bin_first_frame;
  assign stopping = drain_stop || stop_now;

  // sender input, a word read two cycles ago or else the waiting status word
  assign word_valid = read_word_valid || ahead_valid;
  assign accept = word_valid && word_ready;
  assign reject = read_word_valid && !word_ready;
  assign ahead_sent = accept && !read_word_valid;
  assign ahead_free = !ahead_valid || ahead_sent;

  always_comb begin
    if (read_word_valid) begin
      word_data = {1'b0, drain_n_code, drain_dwell, read_word_frequency,
                   reading(read_data[9:0]), reading(read_data[41:32]), reading(read_data[51:42])};
    end else begin
      word_data = {1'b1, ahead_n_code, ahead_dwell, ahead_bins, ahead_overrun, ahead_skipped, 38'd0};
    end
  end

  // the detector has the read port first, and a read waits for its last write.
  // a word that the sender refuses is read again, so the two reads in flight need no buffer
  assign issue = drain_active && !stopping && !bin_valid && !detector_busy && !ahead_valid
              && (drain_issue != drain_points);
  assign drain_read = issue;
  assign drain_address = drain_issue[7:0] ^ drain_points[8:1];

  // the count of words sent is compared a cycle ahead, so that the close does not wait for its adder
  assign sent_one = accept && read_word_valid;
  assign sent_next = drain_sent + {8'd0, sent_one};
  assign complete = drain_sent_all || (drain_sent_one_short && sent_one);
  assign idle_next = reject || (!read_last_valid && !issue);
  assign closing = drain_active && (complete || (stopping && idle_next));
  assign end_plain = dwell_end_valid && (dwell_end_frames == 16'd0);
  assign end_drain = dwell_end_valid && (dwell_end_frames != 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last_valid <= 1'b0;
      read_word_valid <= 1'b0;
    end else begin
      read_last_valid <= issue && !reject;
      read_word_valid <= read_last_valid && !reject;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_last_frequency <= drain_issue[7:0];
    end
    if (read_last_valid) begin
      read_word_frequency <= read_last_frequency;
    end
  end

  // drain state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_stop <= 1'b0;
      drain_issue <= 9'd0;
      drain_sent <= 9'd0;
      drain_sent_all <= 1'b0;
      drain_sent_one_short <= 1'b0;
    end else if (end_drain) begin
      drain_active <= 1'b1;
      drain_stop <= 1'b0;
      drain_issue <= 9'd0;
      drain_sent <= 9'd0;
      drain_sent_all <= 1'b0;
      drain_sent_one_short <= 1'b0;
    end else if (closing) begin
      drain_active <= 1'b0;
      drain_stop <= 1'b0;
    end else if (drain_active) begin
      drain_stop <= stopping;
      drain_sent <= sent_next;
      drain_sent_all <= complete;
      drain_sent_one_short <= sent_next == drain_points - 9'd1;
      if (reject) begin
        drain_issue <= drain_sent;
      end else if (issue) begin
        drain_issue <= drain_issue + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_drain) begin
      drain_dwell <= dwell_end_number;
      drain_n_code <= dwell_end_n_code;
      drain_overrun <= dwell_end_flushed;
    end
  end

  // status words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      behind_valid <= 1'b0;
    end else begin
      if (closing) begin
        ahead_valid <= 1'b1;
        ahead_n_code <= drain_n_code;
        ahead_dwell <= drain_dwell;
        ahead_bins <= sent_next;
        ahead_overrun <= drain_overrun || !complete;
        ahead_skipped <= ahead_free ? 8'd0 : merge_skipped(8'd0, ahead_skipped);
      end else if (end_plain && !drain_active && !behind_valid) begin
        ahead_valid <= 1'b1;
        ahead_n_code <= dwell_end_n_code;
        ahead_dwell <= dwell_end_number;
        ahead_bins <= 9'd0;
        ahead_overrun <= dwell_end_flushed;
        ahead_skipped <= ahead_free ? 8'd0 : merge_skipped(8'd0, ahead_skipped);
      end else if (behind_valid && !drain_active && (ahead_free || end_drain)) begin
        // a drain that starts pushes the waiting status ahead, over the one still unsent
        ahead_valid <= 1'b1;
        ahead_n_code <= behind_n_code;
        ahead_dwell <= behind_dwell;
        ahead_bins <= 9'd0;
        ahead_overrun <= behind_overrun;
        ahead_skipped <= ahead_free ? behind_skipped : merge_skipped(behind_skipped, ahead_skipped);
      end else if (ahead_sent) begin
        ahead_valid <= 1'b0;
      end

      if (end_plain && (drain_active || behind_valid)) begin
        behind_valid <= 1'b1;
        behind_n_code <= dwell_end_n_code;
        behind_dwell <= dwell_end_number;
        behind_overrun <= dwell_end_flushed;
        // the later dwell replaces a waiting one unless that one moves ahead now
        if (behind_valid && (drain_active || !ahead_free)) begin
          behind_skipped <= merge_skipped(8'd0, behind_skipped);
        end else begin
          behind_skipped <= 8'd0;
        end
      end else if (behind_valid && !drain_active && (ahead_free || end_drain)) begin
        behind_valid <= 1'b0;
      end
    end
  end

endmodule
