// ============================================================================
// phase_detect_pipe.v
// Three register stages of the phase-detect through bus
// ============================================================================

module phase_detect_pipe (
  input              clk,
  input      [319:0] pd_in,
  output reg [319:0] pd_out
);

  // The bus is neither reset nor gated, so it keeps passing data in reset
  reg [319:0] west_stage;
  reg [319:0] centre_stage;

  always @(posedge clk) begin
    west_stage   <= pd_in;
    centre_stage <= west_stage;
    pd_out       <= centre_stage;
  end

endmodule
