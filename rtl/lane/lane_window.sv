module lane_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_frame_start,
  input  logic [2:0]  in_tags,
  input  logic [1:0]  in_n_code,
  input  logic [7:0]  in_position,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic [15:0] dwell_a0,
  input  logic [15:0] dwell_a1,
  input  logic [15:0] dwell_a2,

  output logic        out_valid,
  output logic        out_frame_start,
  output logic [2:0]  out_tags,
  output logic [1:0]  out_n_code,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // token bundle of each stage: frame start, tags, N code
  logic        lookup_valid;
  logic [5:0]  lookup_bundle;
  logic        product_valid;
  logic [5:0]  product_bundle;
  logic        weight_valid;
  logic [5:0]  weight_bundle;
  logic        scale_valid;
  logic [5:0]  scale_bundle;

  // coefficients that follow the dwell's first sample down the pipeline
  logic [15:0] product_a1;
  logic [15:0] product_a2;
  logic [15:0] product_a0;
  logic [15:0] weight_a0;

  // cosine lookup
  logic [7:0]  angle;
  logic [15:0] cosine1;
  logic [15:0] cosine2;
  logic        negative1;
  logic        negative2;
  logic [15:0] lookup_cosine1;
  logic [15:0] lookup_cosine2;
  logic        lookup_negative1;
  logic        lookup_negative2;
  logic [13:0] lookup_i;
  logic [13:0] lookup_q;

  always_comb begin
    case (in_n_code)
      2'd0: angle = {in_position[5:0], 2'b00};
      2'd1: angle = {in_position[6:0], 1'b0};
      default: angle = in_position;
    endcase
  end

  lane_cosine u_cosine1 (
    .angle     (angle),
    .magnitude (cosine1),
    .negative  (negative1)
  );

  lane_cosine u_cosine2 (
    .angle     ({angle[6:0], 1'b0}),
    .magnitude (cosine2),
    .negative  (negative2)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lookup_bundle <= {in_frame_start, in_tags, in_n_code};
      lookup_cosine1 <= cosine1;
      lookup_cosine2 <= cosine2;
      lookup_negative1 <= negative1;
      lookup_negative2 <= negative2;
      lookup_i <= in_i;
      lookup_q <= in_q;
    end
  end

  // the dwell's coefficients reach each stage together with its first sample
  always_ff @(posedge clk) begin
    if (in_valid && in_tags[0]) begin
      product_a0 <= dwell_a0;
      product_a1 <= dwell_a1;
      product_a2 <= dwell_a2;
    end
    if (lookup_valid && lookup_bundle[2]) begin
      weight_a0 <= product_a0;
    end
  end

  // cosine terms
  logic [31:0] product1;
  logic [31:0] product2;
  logic        product_negative1;
  logic        product_negative2;
  logic [13:0] product_i;
  logic [13:0] product_q;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      product_bundle <= lookup_bundle;
      product1 <= product_a1 * lookup_cosine1;
      product2 <= product_a2 * lookup_cosine2;
      product_negative1 <= lookup_negative1;
      product_negative2 <= lookup_negative2;
      product_i <= lookup_i;
      product_q <= lookup_q;
    end
  end

  // w = a0 - a1 cos + a2 cos2, rounded to 2^-16
  logic signed [33:0] term0;
  logic signed [33:0] term1;
  logic signed [33:0] term2;
  logic signed [33:0] total;
  logic signed [18:0] weight;
  logic [13:0]        weight_i;
  logic [13:0]        weight_q;

  assign term0 = $signed({3'b000, weight_a0, 15'd0});
  assign term1 = product_negative1 ? $signed({2'b00, product1}) : -$signed({2'b00, product1});
  assign term2 = product_negative2 ? -$signed({2'b00, product2}) : $signed({2'b00, product2});
  assign total = term0 + term1 + term2 + 34'sd16384;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      weight_bundle <= product_bundle;
      weight <= total[33:15];
      weight_i <= product_i;
      weight_q <= product_q;
    end
  end

  // weighted samples
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      scale_bundle <= weight_bundle;
      scaled_i <= $signed(weight_i) * weight;
      scaled_q <= $signed(weight_q) * weight;
    end
  end

  // round to 16 bits and saturate
  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;

  assign rounded_i = (scaled_i + 33'sd8192) >>> 14;
  assign rounded_q = (scaled_q + 33'sd8192) >>> 14;

  always_comb begin
    if (rounded_i > 33'sd32767) begin
      saturated_i = 16'h7FFF;
    end else if (rounded_i < -33'sd32768) begin
      saturated_i = 16'h8000;
    end else begin
      saturated_i = rounded_i[15:0];
    end
    if (rounded_q > 33'sd32767) begin
      saturated_q = 16'h7FFF;
    end else if (rounded_q < -33'sd32768) begin
      saturated_q = 16'h8000;
    end else begin
      saturated_q = rounded_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      {out_frame_start, out_tags, out_n_code} <= scale_bundle;
      out_re <= saturated_i;
      out_im <= saturated_q;
    end
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      weight_valid <= 1'b0;
      scale_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      product_valid <= lookup_valid;
      weight_valid <= product_valid;
      scale_valid <= weight_valid;
      out_valid <= scale_valid;
    end
  end

endmodule
