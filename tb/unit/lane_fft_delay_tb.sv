module lane_fft_delay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 6;
  localparam int DEPTHS [LINES] = '{1, 2, 4, 8, 16, 32};
  localparam int CYCLES = 20000;
  localparam int SHOWN = 5;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [LINES-1:0]  shift = '0;
  logic [31:0]       din = '0;
  logic [31:0]       dout [LINES];

  always #5 clk = !clk;

  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction
  endclass

  Random stimulus;
  Random resets;
  event  finished;
  int    failures [LINES];
  int    reset_count = 0;
  int    longest_stream = 0;
  int    longest_idle = 0;

  // one line of each depth, each with its own reference queue
  for (genvar index = 0; index < LINES; index++) begin : g_line
    localparam int DEPTH = DEPTHS[index];

    lane_fft_delay_flops #(
      .DEPTH (DEPTH)
    ) u_delay (
      .clk   (clk),
      .rst_n (rst_n),
      .shift (shift[index]),
      .din   (din),
      .dout  (dout[index])
    );

    logic [31:0] held [$];
    longint      entered = 0;
    longint      shifts = 0;
    longint      compared = 0;
    longint      wrong = 0;
    int          busy_resets = 0;

    // a reset makes every held word unknown
    always @(negedge rst_n) begin
      if (entered >= DEPTH && shift[index]) begin
        busy_resets++;
      end
      entered = 0;
      held.delete();
    end

    always @(posedge clk) begin
      if (rst_n && shift[index]) begin
        held.push_back(din);
        if (held.size() > DEPTH) begin
          void'(held.pop_front());
        end
        entered++;
        shifts++;
      end
    end

    task automatic check(string moment);
      if (entered >= DEPTH) begin
        compared++;
        if (dout[index] !== held[0]) begin
          wrong++;
          if (wrong <= SHOWN) begin
            $error("depth %0d at %0t, %s: dout %h, expected %h", DEPTH, $time, moment, dout[index], held[0]);
          end
        end
      end
    endtask

    // summaries one nanosecond apart, in order of depth
    initial begin
      @(finished);
      #(index);
      $display("depth %0d: %0d shifts, %0d checks, %0d resets with the line full and shifting, %0d wrong", DEPTH,
               shifts, compared, busy_resets, wrong);
      failures[index] = int'(wrong != 0);
      if (compared < 1000 || busy_resets == 0) begin
        $error("depth %0d was not exercised enough", DEPTH);
        failures[index]++;
      end
    end

    // once after the clock edge, and once after the inputs change at mid-cycle
    always @(posedge clk) begin
      #1;
      check("after the edge");
    end

    always @(negedge clk) begin
      #1;
      check("after new inputs");
    end
  end

  // Reset edges are placed at a quarter or three quarters of a nanosecond past the grid, so that they never
  // meet a clock edge, an input change or a check in the same time step.
  task automatic reset_pulse();
    if (resets.below(4) == 0) begin
      #(0.25 + 0.5 * resets.below(9));
      rst_n = 1'b0;
      #(0.5 * (1 + resets.below(9)));
      rst_n = 1'b1;
    end else begin
      #(0.25 + 0.5 * resets.below(20));
      rst_n = 1'b0;
      repeat (1 + resets.below(6)) @(posedge clk);
      #(0.25 + 0.5 * resets.below(20));
      rst_n = 1'b1;
    end
    reset_count++;
  endtask

  task automatic reset_driver();
    repeat (2) @(posedge clk);
    #3.25;
    rst_n = 1'b1;
    forever begin
      repeat (50 + resets.below(1500)) @(posedge clk);
      reset_pulse();
    end
  endtask

  // stimulus: streams with a shift in every cycle, idle runs and random shifts, new inputs at the falling edge
  initial begin : stimulus_driver
    int unsigned seed;
    int          cycle;
    int          length;
    int          kind;
    int          percent;
    int          errors;

    $timeformat(-9, 2, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(32'h9E37_79B9 ^ (seed * 32'h0001_0003));
    resets = new(32'h85EB_CA6B ^ (seed * 32'h0003_0001));
    $display("seed %0d", seed);
    fork
      reset_driver();
    join_none

    cycle = 0;
    while (cycle < CYCLES) begin
      kind = stimulus.below(3);
      case (kind)
        0: length = 40 + stimulus.below(400);
        1: length = 1 + stimulus.below(60);
        default: length = 10 + stimulus.below(200);
      endcase
      percent = 10 + stimulus.below(81);
      if (kind == 0 && length > longest_stream) begin
        longest_stream = length;
      end
      if (kind == 1 && length > longest_idle) begin
        longest_idle = length;
      end

      repeat (length) begin
        @(negedge clk);
        din = stimulus.next();
        for (int line = 0; line < LINES; line++) begin
          case (kind)
            0: shift[line] = 1'b1;
            1: shift[line] = 1'b0;
            default: shift[line] = stimulus.below(100) < percent;
          endcase
        end
        cycle++;
      end
    end
    @(posedge clk);
    #2;

    // summary and coverage
    errors = 0;
    $display("%0d cycles, %0d resets, longest stream %0d cycles, longest idle run %0d cycles", cycle,
             reset_count, longest_stream, longest_idle);
    -> finished;
    #(LINES + 1);
    for (int line = 0; line < LINES; line++) begin
      errors += failures[line];
    end
    if (reset_count < 5 || longest_stream < 300 || longest_idle < 40) begin
      $error("too few resets or no long stream or idle run");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
