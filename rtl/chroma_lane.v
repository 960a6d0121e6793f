// ============================================================================
// chroma_lane.v
// Similarity-weighted chroma correction of one lane
// ============================================================================

module chroma_lane (
  input             clk,
  input             reset,
  input             test_enable,
  input             valid_in,
  input             mode_pass,
  input             mode_green,
  input      [9:0]  centre_raw,
  input      [11:0] centre_guide,
  input      [79:0] sample_raw,
  input      [95:0] sample_guide,
  input      [7:0]  sample_used,
  input      [63:0] similarity,
  output reg        valid_out,
  output reg [9:0]  pixel
);

  localparam CHROMA_LATENCY = 7;

  // Round half up of 2^15/s
  function [15:0] reciprocal;
    input integer sum;
    begin
      if (sum == 0)
        reciprocal = 16'd0;
      else
        reciprocal = (32768 + sum / 2) / sum;
    end
  endfunction

  // Stage valids
  reg [CHROMA_LATENCY-2:0] stage_valid;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= {(CHROMA_LATENCY-1){1'b0}};
      valid_out   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[CHROMA_LATENCY-3:0], valid_in};
      valid_out   <= stage_valid[CHROMA_LATENCY-2];
    end
  end

  // Stage clocks
  wire [CHROMA_LATENCY:1] stage_clk;
  wire [CHROMA_LATENCY:1] stage_enable = {stage_valid, valid_in};

  genvar s;
  generate
    for (s = 1; s <= CHROMA_LATENCY; s = s + 1) begin : stage_gates
      clock_gate gate (.clk(clk), .enable(stage_enable[s]), .test_enable(test_enable), .gated_clk(stage_clk[s]));
    end
  endgenerate

  genvar i;

  // ==========================================================================
  // Stage 1: differences and similarity buckets
  // ==========================================================================

  wire [13:0] difference [0:7];
  wire [3:0]  bucket     [0:7];
  wire [7:0]  sample_enable;

  generate
    for (i = 0; i < 8; i = i + 1) begin : differences
      wire [9:0]  raw   = sample_raw[10 * i +: 10];
      wire [11:0] guide = sample_guide[12 * i +: 12];

      assign difference[i] = {2'b00, raw, 2'b00} - {2'b00, guide};

      // Distance to the centre guide
      wire [12:0] forward  = {1'b0, guide} - {1'b0, centre_guide};
      wire [12:0] backward = {1'b0, centre_guide} - {1'b0, guide};
      wire [11:0] distance = forward[12] ? backward[11:0] : forward[11:0];

      assign bucket[i] = (distance[11:9] != 3'd0) ? 4'd15 : distance[8:5];
    end
  endgenerate

  assign sample_enable = sample_used & {8{~mode_pass & ~mode_green}};

  // A pass site runs the weighted path with no weights and 4*raw as its
  // base, which returns the raw value exactly, so no output mux is needed.
  wire [11:0] base = mode_pass ? {centre_raw, 2'b00} : centre_guide;

  reg [13:0] stage1_difference [0:7];
  reg [3:0]  stage1_bucket     [0:7];
  reg [7:0]  stage1_enable;
  reg [11:0] stage1_base;

  integer n;

  always @(posedge stage_clk[1]) begin
    for (n = 0; n < 8; n = n + 1) begin
      stage1_difference[n] <= difference[n];
      stage1_bucket[n]     <= bucket[n];
    end
    stage1_enable <= sample_enable;
    stage1_base   <= base;
  end

  // ==========================================================================
  // Stage 2: similarity weights
  // ==========================================================================

  wire [3:0] weight [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : weights
      assign weight[i] = stage1_enable[i] ? similarity[4 * stage1_bucket[i] +: 4] : 4'd0;
    end
  endgenerate

  reg [13:0] stage2_difference [0:7];
  reg [3:0]  stage2_weight     [0:7];
  reg [11:0] stage2_base;

  always @(posedge stage_clk[2]) begin
    for (n = 0; n < 8; n = n + 1) begin
      stage2_difference[n] <= stage1_difference[n];
      stage2_weight[n]     <= weight[n];
    end
    stage2_base <= stage1_base;
  end

  // ==========================================================================
  // Stage 3: weighted differences and weight sum
  // ==========================================================================

  wire signed [17:0] product [0:7];

  generate
    for (i = 0; i < 8; i = i + 1) begin : products
      assign product[i] = $signed({1'b0, stage2_weight[i]}) * $signed(stage2_difference[i]);
    end
  endgenerate

  wire [6:0] weight_sum = stage2_weight[0] + stage2_weight[1] + stage2_weight[2] + stage2_weight[3]
                        + stage2_weight[4] + stage2_weight[5] + stage2_weight[6] + stage2_weight[7];

  reg signed [17:0] stage3_product [0:7];
  reg        [6:0]  stage3_weight_sum;
  reg        [11:0] stage3_base;

  always @(posedge stage_clk[3]) begin
    for (n = 0; n < 8; n = n + 1)
      stage3_product[n] <= product[n];
    stage3_weight_sum <= weight_sum;
    stage3_base       <= stage2_base;
  end

  // ==========================================================================
  // Stage 4: numerator and reciprocal
  // ==========================================================================

  wire signed [19:0] numerator = stage3_product[0] + stage3_product[1] + stage3_product[2] + stage3_product[3]
                               + stage3_product[4] + stage3_product[5] + stage3_product[6] + stage3_product[7];

  // Sums above 120 cannot occur
  wire [15:0] reciprocal_table [0:127];

  generate
    for (i = 0; i < 128; i = i + 1) begin : reciprocals
      assign reciprocal_table[i] = reciprocal(i);
    end
  endgenerate

  reg signed [19:0] stage4_numerator;
  reg        [15:0] stage4_reciprocal;
  reg        [11:0] stage4_base;

  always @(posedge stage_clk[4]) begin
    stage4_numerator  <= numerator;
    stage4_reciprocal <= reciprocal_table[stage3_weight_sum];
    stage4_base       <= stage3_base;
  end

  // ==========================================================================
  // Stage 5: partial products of numerator and reciprocal
  // ==========================================================================

  // The numerator is at most 4095*S and the reciprocal at most (2^15+S/2)/S,
  // so the product stays below 2^28 in magnitude and its high part below 2^20.
  wire signed [27:0] product_low  = stage4_numerator * $signed({1'b0, stage4_reciprocal[7:0]});
  wire signed [20:0] product_high = stage4_numerator * $signed({1'b0, stage4_reciprocal[15:8]});

  reg signed [27:0] stage5_product_low;
  reg signed [20:0] stage5_product_high;
  reg        [11:0] stage5_base;

  always @(posedge stage_clk[5]) begin
    stage5_product_low  <= product_low;
    stage5_product_high <= product_high;
    stage5_base         <= stage4_base;
  end

  // ==========================================================================
  // Stage 6: accumulate and round
  // ==========================================================================

  wire signed [29:0] high_shifted = $signed({stage5_product_high, 8'd0});
  wire signed [29:0] low_extended = stage5_product_low;
  wire signed [29:0] base_shifted = {3'b000, stage5_base, 15'd0};
  wire signed [29:0] rounding     = 30'sd65536;

  wire signed [29:0] accumulator = high_shifted + low_extended + base_shifted + rounding;

  reg signed [12:0] stage6_quotient;

  always @(posedge stage_clk[6])
    stage6_quotient <= accumulator[29:17];

  // ==========================================================================
  // Stage 7: clamp
  // ==========================================================================

  wire [9:0] clamped = stage6_quotient[12]              ? 10'd0
                     : (stage6_quotient[11:10] != 2'd0) ? 10'd1023
                     : stage6_quotient[9:0];

  always @(posedge stage_clk[7])
    pixel <= clamped;

endmodule
