module top_stream_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [13:0]  smp0_i,
  input  logic [13:0]  smp0_q,
  input  logic         smp0_valid,
  input  logic [1:0]   smp0_dwell,
  input  logic [13:0]  smp1_i,
  input  logic [13:0]  smp1_q,
  input  logic         smp1_valid,
  input  logic [1:0]   smp1_dwell,
  input  logic [13:0]  smp2_i,
  input  logic [13:0]  smp2_q,
  input  logic         smp2_valid,
  input  logic [1:0]   smp2_dwell,
  input  logic [13:0]  smp3_i,
  input  logic [13:0]  smp3_q,
  input  logic         smp3_valid,
  input  logic [1:0]   smp3_dwell,

  input  logic         dwl_valid,
  input  logic [15:0]  dwl_step,
  input  logic         dwl_last,

  output logic         dwell_start,
  input  logic         start_accept,
  output logic         step_valid,
  output logic [15:0]  step_number,
  output logic         step_last,

  output logic [123:0] lane0_smp_in
);

  localparam int STREAMS = 4;

  logic [2:0]  input_control [STREAMS];
  logic [27:0] input_sample [STREAMS];
  logic [2:0]  gated_control [STREAMS];
  logic        dwell_end;
  logic        force_outside;
  logic        blocking;

  // input register at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STREAMS; k++) begin
        input_control[k] <= 3'b000;
      end
      step_valid <= 1'b0;
    end else begin
      input_control[0] <= {smp0_valid, smp0_dwell};
      input_control[1] <= {smp1_valid, smp1_dwell};
      input_control[2] <= {smp2_valid, smp2_dwell};
      input_control[3] <= {smp3_valid, smp3_dwell};
      step_valid <= dwl_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_sample[0] <= {smp0_q, smp0_i};
    input_sample[1] <= {smp1_q, smp1_i};
    input_sample[2] <= {smp2_q, smp2_i};
    input_sample[3] <= {smp3_q, smp3_i};
    step_number <= dwl_step;
    step_last <= dwl_last;
  end

  // dwell gate, judged on stream 0 and applied to all four
  assign dwell_start = input_control[0] == 3'b101;
  assign dwell_end = input_control[0][2]
                     && ((input_control[0][1:0] == 2'd0) || (input_control[0][1:0] == 2'd3));
  assign force_outside = dwell_start ? !start_accept : blocking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocking <= 1'b0;
    end else if (dwell_start) begin
      blocking <= !start_accept;
    end else if (dwell_end) begin
      blocking <= 1'b0;
    end
  end

  for (genvar k = 0; k < STREAMS; k++) begin : g_gate
    assign gated_control[k] = {input_control[k][2], force_outside ? 2'b00 : input_control[k][1:0]};
  end

  // deskew: stream k waits 3 - k cycles, stream 3 goes straight to lane 0
  for (genvar k = 0; k < STREAMS - 1; k++) begin : g_deskew
    localparam int DEPTH = STREAMS - 1 - k;

    logic [2:0]  delay_control [DEPTH];
    logic [27:0] delay_sample [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < DEPTH; s++) begin
          delay_control[s] <= 3'b000;
        end
      end else begin
        delay_control[0] <= gated_control[k];
        for (int s = 1; s < DEPTH; s++) begin
          delay_control[s] <= delay_control[s-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      delay_sample[0] <= input_sample[k];
      for (int s = 1; s < DEPTH; s++) begin
        delay_sample[s] <= delay_sample[s-1];
      end
    end

    assign lane0_smp_in[31*k +: 31] = {delay_control[DEPTH-1], delay_sample[DEPTH-1]};
  end

  assign lane0_smp_in[93 +: 31] = {gated_control[3], input_sample[3]};

endmodule
