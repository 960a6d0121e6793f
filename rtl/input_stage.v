// ============================================================================
// input_stage.v
// Pixel port registers and the pipelined reset tree
// ============================================================================

module input_stage (
  input             clk,
  input             rst_n,
  input             in_valid,
  input             in_sof,
  input             in_sol,
  input      [39:0] in_data,
  output reg        beat_valid,
  output reg        beat_sof,
  output reg        beat_sol,
  output reg [39:0] beat_data,
  output reg [3:0]  reset
);

  // Port registers
  reg reset_sample;

  always @(posedge clk) begin
    reset_sample <= rst_n;
    beat_valid   <= in_valid;
    beat_sof     <= in_sof;
    beat_sol     <= in_sol;
    beat_data    <= in_data;
  end

  // Reset tree
  // The last stage has four copies, one for each group of units, so that no
  // single register drives every reset in the block.
  reg reset_trunk;

  always @(posedge clk) begin
    reset_trunk <= ~reset_sample;
    reset       <= {4{reset_trunk}};
  end

endmodule
