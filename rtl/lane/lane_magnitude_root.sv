module lane_magnitude_root #(
  parameter int  STAGE = 1,
  localparam int ROOT_IN = (STAGE > 1) ? 2 * STAGE - 2 : 1,
  localparam int ROOT_OUT = 2 * STAGE,
  localparam int REST_IN = 36 - 4 * STAGE,
  localparam int REST_OUT = (STAGE < 8) ? 32 - 4 * STAGE : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [4:0]          in_control,
  input  logic [ROOT_IN-1:0]  in_root,
  input  logic [ROOT_OUT-2:0] in_remainder,
  input  logic [REST_IN-1:0]  in_rest,

  output logic                out_valid,
  output logic [4:0]          out_control,
  output logic [ROOT_OUT-1:0] out_root,
  output logic [ROOT_OUT:0]   out_remainder,
  output logic [REST_OUT-1:0] out_rest
);

  // two steps of the digit-by-digit square root, in a width that holds every operand
  localparam int WIDTH = ROOT_OUT + 2;

  logic [WIDTH-1:0] root_in;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] first_trial;
  logic             first_bit;
  logic [WIDTH-1:0] first_left;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] second_trial;
  logic             second_bit;
  logic [WIDTH-1:0] second_left;

  assign root_in = WIDTH'(in_root);

  assign first = WIDTH'({in_remainder, in_rest[REST_IN-1:REST_IN-2]});
  assign first_trial = (root_in << 2) | WIDTH'(1);
  assign first_bit = first >= first_trial;
  assign first_left = first_bit ? first - first_trial : first;

  assign second = (first_left << 2) | WIDTH'(in_rest[REST_IN-3:REST_IN-4]);
  assign second_trial = (((root_in << 1) | WIDTH'(first_bit)) << 2) | WIDTH'(1);
  assign second_bit = second >= second_trial;
  assign second_left = second_bit ? second - second_trial : second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_control <= in_control;
      out_root <= ROOT_OUT'({root_in, first_bit, second_bit});
      out_remainder <= second_left[ROOT_OUT:0];
    end
  end

  // radicand bits still to come
  if (STAGE < 8) begin : g_rest
    always_ff @(posedge clk) begin
      if (in_valid) begin
        out_rest <= in_rest[REST_OUT-1:0];
      end
    end
  end else begin : g_no_rest
    assign out_rest = 1'b0;
  end

endmodule
