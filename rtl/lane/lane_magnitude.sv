module lane_magnitude (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [4:0]  in_control,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  output logic        out_valid,
  output logic [4:0]  out_control,
  output logic [15:0] out_magnitude
);

  // squares
  logic        square_valid;
  logic [4:0]  square_control;
  logic [30:0] square_re;
  logic [30:0] square_im;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      square_control <= in_control;
      square_re <= $signed(in_re) * $signed(in_re);
      square_im <= $signed(in_im) * $signed(in_im);
    end
  end

  // sum, at most 2^31
  logic        sum_valid;
  logic [4:0]  sum_control;
  logic [31:0] sum;

  always_ff @(posedge clk) begin
    if (square_valid) begin
      sum_control <= square_control;
      sum <= {1'b0, square_re} + {1'b0, square_im};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      sum_valid <= square_valid;
    end
  end

  // square root, two result bits a stage
  logic        root_valid [9];
  logic [4:0]  root_control [9];
  logic [15:0] root_value [9];
  logic [16:0] root_remainder [9];
  logic [31:0] root_rest [9];

  assign root_valid[0] = sum_valid;
  assign root_control[0] = sum_control;
  assign root_value[0] = '0;
  assign root_remainder[0] = '0;
  assign root_rest[0] = sum;

  for (genvar k = 1; k <= 8; k++) begin : g_root
    localparam int ROOT_IN = (k > 1) ? 2 * k - 2 : 1;
    localparam int REST_OUT = (k < 8) ? 32 - 4 * k : 1;

    logic [2*k-1:0]    root;
    logic [2*k:0]      remainder;
    logic [REST_OUT-1:0] rest;

    lane_magnitude_root #(
      .STAGE (k)
    ) u_root (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (root_valid[k-1]),
      .in_control    (root_control[k-1]),
      .in_root       (root_value[k-1][ROOT_IN-1:0]),
      .in_remainder  (root_remainder[k-1][2*k-2:0]),
      .in_rest       (root_rest[k-1][35-4*k:0]),
      .out_valid     (root_valid[k]),
      .out_control   (root_control[k]),
      .out_root      (root),
      .out_remainder (remainder),
      .out_rest      (rest)
    );

    assign root_value[k] = 16'(root);
    assign root_remainder[k] = 17'(remainder);
    assign root_rest[k] = 32'(rest);
  end

  assign out_valid = root_valid[8];
  assign out_control = root_control[8];
  assign out_magnitude = root_value[8];

endmodule
