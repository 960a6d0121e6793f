// ============================================================================
// guide_lane.v
// Green estimate of one lane
// ============================================================================

module guide_lane (
  input             clk,
  input             reset,
  input             test_enable,
  input             valid_in,
  input      [49:0] row_h,
  input      [49:0] col_v,
  input             green,
  input             p,
  input             q,
  output reg        valid_out,
  output reg [11:0] guide
);

  localparam GUIDE_LATENCY = 4;

  // Stage valids
  reg [GUIDE_LATENCY-2:0] stage_valid;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= {(GUIDE_LATENCY-1){1'b0}};
      valid_out   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[GUIDE_LATENCY-3:0], valid_in};
      valid_out   <= stage_valid[GUIDE_LATENCY-2];
    end
  end

  // Stage clocks
  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;
  wire stage4_clk;

  clock_gate stage1_gate (.clk(clk), .enable(valid_in),       .test_enable(test_enable), .gated_clk(stage1_clk));
  clock_gate stage2_gate (.clk(clk), .enable(stage_valid[0]), .test_enable(test_enable), .gated_clk(stage2_clk));
  clock_gate stage3_gate (.clk(clk), .enable(stage_valid[1]), .test_enable(test_enable), .gated_clk(stage3_clk));
  clock_gate stage4_gate (.clk(clk), .enable(stage_valid[2]), .test_enable(test_enable), .gated_clk(stage4_clk));

  // ==========================================================================
  // Stage 1: neighbours, estimates and gradients
  // ==========================================================================

  // A green site takes its own value as all four neighbours. Both estimates
  // are then 4*P and both gradients zero, so the blend returns 4*P.
  wire [9:0] centre = row_h[29:20];

  wire [9:0] horizontal_near = green ? centre : (p ? row_h[39:30] : row_h[19:10]);
  wire [9:0] horizontal_far  = green ? centre : (p ? row_h[9:0]   : row_h[49:40]);
  wire [9:0] vertical_near   = green ? centre : (q ? col_v[39:30] : col_v[19:10]);
  wire [9:0] vertical_far    = green ? centre : (q ? col_v[9:0]   : col_v[49:40]);

  // Absolute differences
  wire [10:0] horizontal_forward  = {1'b0, horizontal_near} - {1'b0, horizontal_far};
  wire [10:0] horizontal_backward = {1'b0, horizontal_far} - {1'b0, horizontal_near};
  wire [10:0] vertical_forward    = {1'b0, vertical_near} - {1'b0, vertical_far};
  wire [10:0] vertical_backward   = {1'b0, vertical_far} - {1'b0, vertical_near};

  wire [9:0] horizontal_gradient = horizontal_forward[10] ? horizontal_backward[9:0] : horizontal_forward[9:0];
  wire [9:0] vertical_gradient   = vertical_forward[10] ? vertical_backward[9:0] : vertical_forward[9:0];

  // Estimates in quarter units
  wire [11:0] horizontal_estimate = {1'b0, horizontal_near, 1'b0} + {2'b00, horizontal_near} + {2'b00, horizontal_far};
  wire [11:0] vertical_estimate   = {1'b0, vertical_near, 1'b0} + {2'b00, vertical_near} + {2'b00, vertical_far};

  reg [9:0]  stage1_horizontal_gradient;
  reg [9:0]  stage1_vertical_gradient;
  reg [11:0] stage1_horizontal_estimate;
  reg [11:0] stage1_vertical_estimate;

  always @(posedge stage1_clk) begin
    stage1_horizontal_gradient <= horizontal_gradient;
    stage1_vertical_gradient   <= vertical_gradient;
    stage1_horizontal_estimate <= horizontal_estimate;
    stage1_vertical_estimate   <= vertical_estimate;
  end

  // ==========================================================================
  // Stage 2: weight thresholds
  // ==========================================================================

  // Threshold k holds when 16*dv >= (2k-1)*(dh+dv), written here as
  // (17-2k)*dv >= (2k-1)*dh so that no sum is needed first.
  wire [13:0] vertical_scaled   [1:8];
  wire [13:0] horizontal_scaled [1:8];
  wire [8:1]  threshold;

  genvar k;
  generate
    for (k = 1; k <= 8; k = k + 1) begin : thresholds
      assign vertical_scaled[k]   = stage1_vertical_gradient * (17 - 2 * k);
      assign horizontal_scaled[k] = stage1_horizontal_gradient * (2 * k - 1);
      assign threshold[k]         = vertical_scaled[k] >= horizontal_scaled[k];
    end
  endgenerate

  wire flat = (stage1_horizontal_gradient == 10'd0) & (stage1_vertical_gradient == 10'd0);

  // Estimate difference
  wire [12:0] estimate_difference = {1'b0, stage1_horizontal_estimate} - {1'b0, stage1_vertical_estimate};

  reg [8:1]  stage2_threshold;
  reg        stage2_flat;
  reg [12:0] stage2_difference;
  reg [11:0] stage2_vertical_estimate;

  always @(posedge stage2_clk) begin
    stage2_threshold         <= threshold;
    stage2_flat              <= flat;
    stage2_difference        <= estimate_difference;
    stage2_vertical_estimate <= stage1_vertical_estimate;
  end

  // ==========================================================================
  // Stage 3: weighted difference
  // ==========================================================================

  // Thresholds form a thermometer code
  wire [3:0] count_weight;

  assign count_weight[3] = stage2_threshold[8];
  assign count_weight[2] = stage2_threshold[4] & ~stage2_threshold[8];
  assign count_weight[1] = (stage2_threshold[2] & ~stage2_threshold[4]) | (stage2_threshold[6] & ~stage2_threshold[8]);
  assign count_weight[0] = (stage2_threshold[1] & ~stage2_threshold[2]) | (stage2_threshold[3] & ~stage2_threshold[4])
                         | (stage2_threshold[5] & ~stage2_threshold[6]) | (stage2_threshold[7] & ~stage2_threshold[8]);

  wire [3:0] horizontal_weight = stage2_flat ? 4'd4 : count_weight;

  wire signed [16:0] weighted_difference = $signed({1'b0, horizontal_weight}) * $signed(stage2_difference);

  reg signed [16:0] stage3_weighted_difference;
  reg        [11:0] stage3_vertical_estimate;

  always @(posedge stage3_clk) begin
    stage3_weighted_difference <= weighted_difference;
    stage3_vertical_estimate   <= stage2_vertical_estimate;
  end

  // ==========================================================================
  // Stage 4: blend and round
  // ==========================================================================

  wire [16:0] blend = {2'b00, stage3_vertical_estimate, 3'b100} + stage3_weighted_difference;

  always @(posedge stage4_clk)
    guide <= blend[14:3];

endmodule
