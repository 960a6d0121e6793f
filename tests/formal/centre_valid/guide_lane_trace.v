// ============================================================================
// guide_lane_trace.v
// Guide lane carrying its inputs through gated stages
// ============================================================================

// Every stage of guide_lane is a function of the stage before it alone, so
// equal inputs at stage 1 give an equal guide. This model keeps the valid
// chain and the four stage gates and carries the inputs in place of the
// arithmetic.
module guide_lane_trace (
  input              clk,
  input              reset,
  input              test_enable,
  input              valid_in,
  input      [49:0]  row_h,
  input      [49:0]  col_v,
  input              green,
  input              p,
  input              q,
  output reg         valid_out,
  output reg [102:0] carried
);

  localparam GUIDE_LATENCY = 4;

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

  // Carried inputs
  reg [102:0] stage1;
  reg [102:0] stage2;
  reg [102:0] stage3;

  always @(posedge stage1_clk)
    stage1 <= {row_h, col_v, green, p, q};

  always @(posedge stage2_clk)
    stage2 <= stage1;

  always @(posedge stage3_clk)
    stage3 <= stage2;

  always @(posedge stage4_clk)
    carried <= stage3;

endmodule
