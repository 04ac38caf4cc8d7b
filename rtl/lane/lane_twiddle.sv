module lane_twiddle #(
  parameter int         POSITION_BITS = 8,
  parameter logic [1:0] LOWEST_CODE = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic                     in_frame_start,
  input  logic [2:0]               in_tags,
  input  logic [1:0]               in_n_code,
  input  logic [15:0]              in_re,
  input  logic [15:0]              in_im,
  input  logic [POSITION_BITS-1:0] in_position,

  output logic                     out_valid,
  output logic                     out_frame_start,
  output logic [2:0]               out_tags,
  output logic [1:0]               out_n_code,
  output logic [15:0]              out_re,
  output logic [15:0]              out_im
);

  // factor of each quarter of the block in output order
  logic [1:0]               quarter;
  logic [POSITION_BITS-3:0] offset;
  logic [1:0]               factor;
  logic [POSITION_BITS-1:0] exponent;
  logic [7:0]               angle;

  assign quarter = in_position[POSITION_BITS-1:POSITION_BITS-2];
  assign offset = in_position[POSITION_BITS-3:0];

  always_comb begin
    case (quarter)
      2'd1: factor = 2'd2;
      2'd2: factor = 2'd1;
      2'd3: factor = 2'd3;
      default: factor = 2'd0;
    endcase
  end

  assign exponent = (factor[0] ? POSITION_BITS'(offset) : '0) + (factor[1] ? POSITION_BITS'({offset, 1'b0}) : '0);

  // a token whose N leaves out the stage in front passes with the angle 0, which is exact
  assign angle = (in_n_code >= LOWEST_CODE) ? 8'(exponent) << (8 - POSITION_BITS) : 8'd0;

  // coefficient lookup
  logic [15:0] cosine;
  logic [15:0] sine;
  logic        cosine_negative;
  logic        sine_negative;

  lane_cosine u_cosine (
    .angle     (angle),
    .magnitude (cosine),
    .negative  (cosine_negative)
  );

  lane_cosine u_sine (
    .angle     (angle + 8'd192),
    .magnitude (sine),
    .negative  (sine_negative)
  );

  logic        lookup_valid;
  logic [5:0]  lookup_bundle;
  logic [15:0] lookup_re;
  logic [15:0] lookup_im;
  logic [15:0] lookup_cosine;
  logic [15:0] lookup_sine;
  logic        lookup_cosine_negative;
  logic        lookup_sine_negative;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lookup_bundle <= {in_frame_start, in_tags, in_n_code};
      lookup_re <= in_re;
      lookup_im <= in_im;
      lookup_cosine <= cosine;
      lookup_sine <= sine;
      lookup_cosine_negative <= cosine_negative;
      lookup_sine_negative <= sine_negative;
    end
  end

  // products, at most 2^30 in size
  logic               product_valid;
  logic [5:0]         product_bundle;
  logic signed [31:0] re_cosine;
  logic signed [31:0] im_sine;
  logic signed [31:0] im_cosine;
  logic signed [31:0] re_sine;
  logic               product_cosine_negative;
  logic               product_sine_negative;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      product_bundle <= lookup_bundle;
      re_cosine <= $signed(lookup_re) * $signed({1'b0, lookup_cosine});
      im_sine <= $signed(lookup_im) * $signed({1'b0, lookup_sine});
      im_cosine <= $signed(lookup_im) * $signed({1'b0, lookup_cosine});
      re_sine <= $signed(lookup_re) * $signed({1'b0, lookup_sine});
      product_cosine_negative <= lookup_cosine_negative;
      product_sine_negative <= lookup_sine_negative;
    end
  end

  // re cos + im sin and im cos - re sin, rounded and saturated
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic [15:0]        saturated_re;
  logic [15:0]        saturated_im;

  assign sum_re = (product_cosine_negative ? -34'(re_cosine) : 34'(re_cosine))
                + (product_sine_negative ? -34'(im_sine) : 34'(im_sine))
                + 34'sd16384;
  assign sum_im = (product_cosine_negative ? -34'(im_cosine) : 34'(im_cosine))
                - (product_sine_negative ? -34'(re_sine) : 34'(re_sine))
                + 34'sd16384;
  assign rounded_re = sum_re >>> 15;
  assign rounded_im = sum_im >>> 15;

  always_comb begin
    if (rounded_re > 34'sd32767) begin
      saturated_re = 16'h7FFF;
    end else if (rounded_re < -34'sd32768) begin
      saturated_re = 16'h8000;
    end else begin
      saturated_re = rounded_re[15:0];
    end
    if (rounded_im > 34'sd32767) begin
      saturated_im = 16'h7FFF;
    end else if (rounded_im < -34'sd32768) begin
      saturated_im = 16'h8000;
    end else begin
      saturated_im = rounded_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      {out_frame_start, out_tags, out_n_code} <= product_bundle;
      out_re <= saturated_re;
      out_im <= saturated_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      product_valid <= lookup_valid;
      out_valid <= product_valid;
    end
  end

endmodule
