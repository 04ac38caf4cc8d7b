module top_step_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_valid,
  input  logic [15:0] step_number,
  input  logic        step_last,

  input  logic        dwell_start,
  input  logic        configured,
  input  logic        dwell_open_full,
  output logic        start_accept,

  output logic        dwell_accept_valid,
  output logic [4:0]  dwell_accept_number,
  output logic [15:0] dwell_accept_step,
  output logic        dwell_accept_last,

  output logic [31:0] count_dwells,
  output logic [31:0] count_blocked,
  output logic [31:0] count_step_lost
);

  localparam int DEPTH = 4;

  logic [16:0] entry [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        waiting;
  logic        pop;
  logic        push;
  logic        lost;
  logic        blocked;

  // the start is judged first, then the step number of the same cycle is stored
  assign waiting = count != 3'd0;
  assign pop = dwell_start && waiting;
  assign start_accept = pop && configured && !dwell_open_full;
  assign blocked = dwell_start && !start_accept;
  assign push = step_valid && (count != 3'(DEPTH) || pop);
  assign lost = step_valid && !push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {step_last, step_number};
    end
  end

  // accept event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_accept_valid <= 1'b0;
    end else begin
      dwell_accept_valid <= start_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      dwell_accept_number <= count_dwells[4:0];
      dwell_accept_step <= entry[read_pointer][15:0];
      dwell_accept_last <= entry[read_pointer][16];
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_dwells <= 32'd0;
      count_blocked <= 32'd0;
      count_step_lost <= 32'd0;
    end else begin
      if (start_accept) begin
        count_dwells <= count_dwells + 32'd1;
      end
      if (blocked) begin
        count_blocked <= count_blocked + 32'd1;
      end
      if (lost) begin
        count_step_lost <= count_step_lost + 32'd1;
      end
    end
  end

endmodule
