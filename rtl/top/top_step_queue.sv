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

  // dwell numbers as the lanes count them, modulo 32
  logic [4:0] dwell_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_number <= 5'd0;
    end else if (start_accept) begin
      dwell_number <= dwell_number + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      dwell_accept_number <= dwell_number;
      dwell_accept_step <= entry[read_pointer][15:0];
      dwell_accept_last <= entry[read_pointer][16];
    end
  end

  // counters of accepted starts, blocked starts and lost steps. they count each event a cycle
  // late, and in two halves whose upper one steps when the lower one is full, so that no
  // carry runs through 32 bits in one cycle
  logic [2:0]       counted;
  logic [2:0][15:0] counter_low;
  logic [2:0][15:0] counter_high;
  logic [2:0]       counter_low_full;
  logic [2:0]       counter_saturated;
  logic [2:0]       counting;

  // each counter saturates at 0xFFFFFFFF, so that a count read after hours of scanning is never a small
  // number that hides a fault: an event is counted only while some bit is 0, which the lower half's full
  // flag and the upper half's bits tell without a 32-bit compare
  for (genvar k = 0; k < 3; k++) begin : g_saturated
    assign counter_saturated[k] = counter_low_full[k] && (&counter_high[k]);
  end
  assign counting = counted & ~counter_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 3'd0;
      counter_low <= '0;
      counter_high <= '0;
      counter_low_full <= 3'd0;
    end else begin
      counted <= {lost, blocked, start_accept};
      for (int k = 0; k < 3; k++) begin
        if (counting[k]) begin
          counter_low[k] <= counter_low[k] + 16'd1;
        end
        if (counting[k] && counter_low_full[k]) begin
          counter_high[k] <= counter_high[k] + 16'd1;
        end
        counter_low_full[k] <= counting[k] ? (counter_low[k] == 16'hFFFE) : (counter_low[k] == 16'hFFFF);
      end
    end
  end

  assign count_dwells = {counter_high[0], counter_low[0]};
  assign count_blocked = {counter_high[1], counter_low[1]};
  assign count_step_lost = {counter_high[2], counter_low[2]};

endmodule
