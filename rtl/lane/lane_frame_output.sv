module lane_frame_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [4:0]  in_control,
  input  logic [15:0] in_magnitude,

  output logic        bin_valid,
  output logic [7:0]  bin_index,
  output logic [15:0] bin_magnitude,
  output logic        bin_first_frame,
  output logic        bin_last,
  output logic [4:0]  bin_dwell,
  output logic [1:0]  bin_n_code,

  output logic        dwell_end_valid,
  output logic [4:0]  dwell_end_number,
  output logic [1:0]  dwell_end_n_code,
  output logic        dwell_end_flushed,
  output logic [15:0] dwell_end_frames
);

  localparam int ENTRIES = 4;

  logic       frame_done;
  logic       dwell_end;
  logic       dwell_start;
  logic [1:0] code;

  assign frame_done = in_valid && in_control[4];
  assign dwell_end = in_valid && in_control[3];
  assign dwell_start = in_valid && in_control[2];
  assign code = in_control[1:0];

  // frame being sent
  logic       active;
  logic [7:0] active_index;
  logic [1:0] active_code;
  logic [4:0] active_dwell;
  logic       active_first;
  logic       active_open;

  // dwell open at the output
  logic [4:0]  open_number;
  logic [1:0]  open_code;
  logic [15:0] open_frames;
  logic        open_flushed;
  logic        fresh;
  logic [4:0]  start_count;
  logic [4:0]  release_number;

  // dwell-end queue, each entry a run of dwells of which only the first may have frames
  logic [8:0]  entry_count [ENTRIES];
  logic [1:0]  entry_code [ENTRIES];
  logic        entry_flushed [ENTRIES];
  logic [1:0]  first;
  logic [2:0]  size;
  logic [15:0] head_frames;
  logic        head_waiting;

  // next state
  logic        next_active;
  logic [7:0]  next_active_index;
  logic [1:0]  next_active_code;
  logic [4:0]  next_active_dwell;
  logic        next_active_first;
  logic        next_active_open;
  logic [4:0]  next_open_number;
  logic [1:0]  next_open_code;
  logic [15:0] next_open_frames;
  logic        next_open_flushed;
  logic        next_fresh;
  logic [4:0]  next_start_count;
  logic [4:0]  next_release_number;
  logic [8:0]  next_entry_count [ENTRIES];
  logic [1:0]  next_entry_code [ENTRIES];
  logic        next_entry_flushed [ENTRIES];
  logic [1:0]  next_first;
  logic [2:0]  next_size;
  logic [15:0] next_head_frames;
  logic        next_head_waiting;

  // this cycle's outputs
  logic        send;
  logic        complete;
  logic [7:0]  index;
  logic [1:0]  frame_code;
  logic [4:0]  frame_dwell;
  logic        frame_first;
  logic        release_event;
  logic [1:0]  release_code;
  logic        release_flushed;
  logic [15:0] release_frames;

  // working values
  logic        busy;
  logic        activate;
  logic        sending;
  logic        cut;
  logic        frame_open;
  logic [8:0]  frame_points;
  logic [8:0]  new_points;
  logic [7:0]  last_index;
  logic        still_active;
  logic        waiting;
  logic        plain;
  logic        merge;
  logic        create;
  logic        head_last;
  logic [1:0]  tail;
  logic [1:0]  write;

  always_comb begin
    next_active = active;
    next_active_index = active_index;
    next_active_code = active_code;
    next_active_dwell = active_dwell;
    next_active_first = active_first;
    next_active_open = active_open;
    next_open_number = open_number;
    next_open_code = open_code;
    next_open_frames = open_frames;
    next_open_flushed = open_flushed;
    next_fresh = fresh;
    next_start_count = start_count;
    next_release_number = release_number;
    next_entry_count = entry_count;
    next_entry_code = entry_code;
    next_entry_flushed = entry_flushed;
    next_first = first;
    next_size = size;
    next_head_frames = head_frames;
    next_head_waiting = head_waiting;

    // a frame starts when its last sample leaves the magnitude, unless dwell ends of earlier dwells
    // still wait, because they must all leave before its first bin
    busy = size != 3'd0;
    activate = frame_done && !busy;
    if (frame_done && busy) begin
      next_open_flushed = 1'b1;
    end

    sending = in_valid && (activate || active);
    index = activate ? 8'd0 : active_index;
    frame_code = activate ? code : active_code;
    frame_dwell = activate ? open_number : active_dwell;
    frame_first = activate ? fresh : active_first;
    frame_open = activate || active_open;
    frame_points = 9'd64 << frame_code;
    new_points = 9'd64 << code;
    last_index = 8'(frame_points - 9'd1);
    if (activate) begin
      next_fresh = 1'b0;
    end

    // a start that lowers N cuts the frame whose samples are still in the stages it bypasses
    cut = sending && dwell_start && (code < frame_code) && ({1'b0, index} <= frame_points - new_points);
    send = sending && !cut;
    complete = send && (index == last_index);
    still_active = (activate || active) && !complete && !cut;

    next_active = still_active;
    if (send) begin
      next_active_index = index + 8'd1;
    end
    next_active_code = frame_code;
    next_active_dwell = frame_dwell;
    next_active_first = frame_first;

    if (complete && frame_open) begin
      if (next_open_frames != 16'hFFFF) begin
        next_open_frames = next_open_frames + 16'd1;
      end
    end
    if (cut && frame_open) begin
      next_open_flushed = 1'b1;
    end
    if ((complete || cut) && !frame_open) begin
      next_head_waiting = 1'b0;
    end
    if (complete && !frame_open && (next_head_frames != 16'hFFFF)) begin
      next_head_frames = next_head_frames + 16'd1;
    end
    if (cut && !frame_open) begin
      next_entry_flushed[first] = 1'b1;
    end

    // dwell end: a new entry, or one more dwell on the last entry
    waiting = still_active && frame_open;
    plain = (open_frames == 16'd0) && !(complete && frame_open) && !next_open_flushed && !waiting;
    tail = first + 2'(size - 3'd1);
    write = first + 2'(size);
    merge = dwell_end && (size != 3'd0) && ((plain && (entry_code[tail] == open_code)) || (size == 3'(ENTRIES)));
    create = dwell_end && !merge;
    next_active_open = frame_open && !dwell_end;
    if (merge) begin
      next_entry_count[tail] = entry_count[tail] + 9'd1;
    end
    if (create) begin
      next_entry_count[write] = 9'd1;
      next_entry_code[write] = open_code;
      next_entry_flushed[write] = next_open_flushed;
      next_size = size + 3'd1;
    end
    if (create && (size == 3'd0)) begin
      next_head_frames = next_open_frames;
      next_head_waiting = waiting;
    end

    if (dwell_start) begin
      next_open_number = start_count;
      next_start_count = start_count + 5'd1;
      next_open_code = code;
      next_open_frames = 16'd0;
      next_open_flushed = 1'b0;
      next_fresh = 1'b1;
    end

    // one dwell end a cycle from the head entry, which leaves with its last dwell
    release_event = ((size != 3'd0) || dwell_end) && !next_head_waiting;
    release_code = next_entry_code[first];
    release_flushed = next_entry_flushed[first];
    release_frames = next_head_frames;
    head_last = (size == 3'd0) || ((entry_count[first] == 9'd1) && !(merge && (tail == first)));
    if (release_event) begin
      next_release_number = release_number + 5'd1;
      next_head_frames = 16'd0;
      next_entry_flushed[first] = 1'b0;
      next_entry_count[first] = next_entry_count[first] - 9'd1;
    end
    if (release_event && head_last) begin
      next_first = first + 2'd1;
      next_size = next_size - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_index <= 8'd0;
      active_code <= 2'd0;
      active_dwell <= 5'd0;
      active_first <= 1'b0;
      active_open <= 1'b0;
      open_number <= 5'd0;
      open_code <= 2'd0;
      open_frames <= 16'd0;
      open_flushed <= 1'b0;
      fresh <= 1'b0;
      start_count <= 5'd0;
      release_number <= 5'd0;
      for (int k = 0; k < ENTRIES; k++) begin
        entry_count[k] <= 9'd0;
        entry_code[k] <= 2'd0;
        entry_flushed[k] <= 1'b0;
      end
      first <= 2'd0;
      size <= 3'd0;
      head_frames <= 16'd0;
      head_waiting <= 1'b0;
    end else begin
      active <= next_active;
      active_index <= next_active_index;
      active_code <= next_active_code;
      active_dwell <= next_active_dwell;
      active_first <= next_active_first;
      active_open <= next_active_open;
      open_number <= next_open_number;
      open_code <= next_open_code;
      open_frames <= next_open_frames;
      open_flushed <= next_open_flushed;
      fresh <= next_fresh;
      start_count <= next_start_count;
      release_number <= next_release_number;
      entry_count <= next_entry_count;
      entry_code <= next_entry_code;
      entry_flushed <= next_entry_flushed;
      first <= next_first;
      size <= next_size;
      head_frames <= next_head_frames;
      head_waiting <= next_head_waiting;
    end
  end

  // outputs
  logic [7:0] reversed;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reversed[k] = index[7-k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      dwell_end_valid <= 1'b0;
    end else begin
      bin_valid <= send;
      dwell_end_valid <= release_event;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bin_index <= reversed >> (2'd2 - frame_code);
      bin_magnitude <= in_magnitude;
      bin_first_frame <= frame_first;
      bin_last <= complete;
      bin_dwell <= frame_dwell;
      bin_n_code <= frame_code;
    end
    if (release_event) begin
      dwell_end_number <= release_number;
      dwell_end_n_code <= release_code;
      dwell_end_flushed <= release_flushed;
      dwell_end_frames <= release_frames;
    end
  end

endmodule
