// ============================================================================
// config_registers.v
// Shadow and active configuration registers
// ============================================================================

module config_registers (
  input             clk,
  input             reset,
  input             write_enable,
  input      [7:0]  write_address,
  input      [31:0] write_data,
  input             frame_load,
  output reg [11:0] shadow_width,
  output reg [13:0] shadow_height,
  output            shadow_cfa_row,
  output reg [11:0] active_width,
  output reg        active_cfa_column,
  output reg [63:0] active_similarity,
  output reg [9:0]  active_white
);

  localparam ADDRESS_WIDTH  = 8'h01;
  localparam ADDRESS_HEIGHT = 8'h02;
  localparam ADDRESS_CFA    = 8'h03;
  localparam ADDRESS_SIM_LO = 8'h04;
  localparam ADDRESS_SIM_HI = 8'h05;
  localparam ADDRESS_WHITE  = 8'h06;

  localparam DEFAULT_WIDTH      = 12'd2040;
  localparam DEFAULT_HEIGHT     = 14'd6144;
  localparam DEFAULT_CFA        = 2'd0;
  localparam DEFAULT_SIMILARITY = 64'h0011_2234_568A_CDEF;
  localparam DEFAULT_WHITE      = 10'd1023;

  reg [1:0]  shadow_cfa;
  reg [63:0] shadow_similarity;
  reg [9:0]  shadow_white;

  assign shadow_cfa_row = shadow_cfa[1];

  // Width clamp to 16 .. 2048 groups
  wire [11:0] width_value = write_data[11:0];
  wire        width_low   = width_value[11:4] == 8'd0;
  wire        width_high  = width_value[11] & (width_value[10:0] != 11'd0);
  wire [11:0] width_clamped = width_low ? 12'd16 : (width_high ? 12'd2048 : width_value);

  // Height clamp to 8 .. 16380 rows, a multiple of four
  // Clearing the two low bits already brings 16381 .. 16383 down to 16380.
  wire        height_low     = write_data[13:3] == 11'd0;
  wire [13:0] height_clamped = height_low ? 14'd8 : {write_data[13:2], 2'b00};

  // Shadow registers
  always @(posedge clk) begin
    if (reset) begin
      shadow_width      <= DEFAULT_WIDTH;
      shadow_height     <= DEFAULT_HEIGHT;
      shadow_cfa        <= DEFAULT_CFA;
      shadow_similarity <= DEFAULT_SIMILARITY;
      shadow_white      <= DEFAULT_WHITE;
    end else if (write_enable) begin
      if (write_address == ADDRESS_WIDTH)
        shadow_width <= width_clamped;
      if (write_address == ADDRESS_HEIGHT)
        shadow_height <= height_clamped;
      if (write_address == ADDRESS_CFA)
        shadow_cfa <= write_data[1:0];
      if (write_address == ADDRESS_SIM_LO)
        shadow_similarity[31:0] <= write_data;
      if (write_address == ADDRESS_SIM_HI)
        shadow_similarity[63:32] <= write_data;
      if (write_address == ADDRESS_WHITE)
        shadow_white <= write_data[9:0];
    end
  end

  // Active registers
  // The row engine takes the height and the CFA row origin straight from the
  // shadow registers at the frame start, so only these four are kept here.
  always @(posedge clk) begin
    if (reset) begin
      active_width      <= DEFAULT_WIDTH;
      active_cfa_column <= DEFAULT_CFA[0];
      active_similarity <= DEFAULT_SIMILARITY;
      active_white      <= DEFAULT_WHITE;
    end else if (frame_load) begin
      active_width      <= shadow_width;
      active_cfa_column <= shadow_cfa[0];
      active_similarity <= shadow_similarity;
      active_white      <= shadow_white;
    end
  end

endmodule
