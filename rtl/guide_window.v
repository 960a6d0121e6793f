// ============================================================================
// guide_window.v
// Raw crosses of four lanes for the guide pass
// ============================================================================

module guide_window (
  input              clk,
  input              reset,
  input              test_enable,
  input              shift_in,
  input              phantom_in,
  input              first_in,
  input              last_in,
  input      [199:0] raw_rows,
  input      [2:0]   row_fill,
  input      [1:0]   row_phase,
  input              cfa_col,
  output reg         cross_valid,
  output reg [199:0] cross_h,
  output reg [199:0] cross_v,
  output     [3:0]   cross_green,
  output     [3:0]   cross_p,
  output     [3:0]   cross_q,
  output reg         cross_last
);

  localparam FILL_FIRST_ROW       = 3'd1;
  localparam FILL_SECOND_ROW      = 3'd2;
  localparam FILL_SECOND_LAST_ROW = 3'd3;
  localparam FILL_LAST_ROW        = 3'd4;

  // ==========================================================================
  // Group slots
  // ==========================================================================

  wire slot_clk;

  clock_gate slot_gate (.clk(clk), .enable(shift_in), .test_enable(test_enable), .gated_clk(slot_clk));

  // Only the centre row of the oldest group is ever read. Row constants
  // travel with each group, so they need to hold only while it is shifted in.
  reg [199:0] newest_rows;
  reg [199:0] middle_rows;
  reg [19:0]  oldest_centre;
  reg         newest_first;
  reg         newest_last;
  reg [2:0]   newest_fill;
  reg [1:0]   newest_phase;
  reg         newest_cfa_col;
  reg         middle_first;
  reg         middle_last;
  reg [2:0]   middle_fill;
  reg [1:0]   middle_phase;
  reg         middle_cfa_col;

  always @(posedge slot_clk) begin
    newest_rows    <= raw_rows;
    middle_rows    <= newest_rows;
    oldest_centre  <= middle_rows[119:100];
    newest_first   <= first_in;
    newest_last    <= last_in;
    newest_fill    <= row_fill;
    newest_phase   <= row_phase;
    newest_cfa_col <= cfa_col;
    middle_first   <= newest_first;
    middle_last    <= newest_last;
    middle_fill    <= newest_fill;
    middle_phase   <= newest_phase;
    middle_cfa_col <= newest_cfa_col;
  end

  // Slot flags
  reg newest_real;
  reg centre_valid;

  always @(posedge clk) begin
    if (reset) begin
      newest_real  <= 1'b0;
      centre_valid <= 1'b0;
    end else begin
      if (shift_in)
        newest_real <= ~phantom_in;
      centre_valid <= shift_in & newest_real;
    end
  end

  // ==========================================================================
  // Centre row, columns -2 to 5 of the middle group
  // ==========================================================================

  wire [9:0] centre_row [0:7];

  assign centre_row[0] = middle_first ? middle_rows[109:100] : oldest_centre[9:0];
  assign centre_row[1] = middle_first ? middle_rows[109:100] : oldest_centre[19:10];
  assign centre_row[2] = middle_rows[89:80];
  assign centre_row[3] = middle_rows[99:90];
  assign centre_row[4] = middle_rows[109:100];
  assign centre_row[5] = middle_rows[119:110];
  assign centre_row[6] = middle_last  ? middle_rows[99:90]   : newest_rows[89:80];
  assign centre_row[7] = middle_last  ? middle_rows[99:90]   : newest_rows[99:90];

  // ==========================================================================
  // Crosses
  // ==========================================================================

  reg [199:0] horizontal;
  reg [199:0] vertical;
  reg [9:0]   row_above_far;
  reg [9:0]   row_above_near;
  reg [9:0]   row_below_near;
  reg [9:0]   row_below_far;

  integer lane;
  integer j;

  always @* begin
    horizontal = 200'd0;
    vertical   = 200'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (j = 0; j < 5; j = j + 1)
        horizontal[50 * lane + 10 * j +: 10] = centre_row[lane + j];

      // Row fill
      row_above_far  = middle_rows[10 * lane +: 10];
      row_above_near = middle_rows[40 + 10 * lane +: 10];
      row_below_near = middle_rows[120 + 10 * lane +: 10];
      row_below_far  = middle_rows[160 + 10 * lane +: 10];
      case (middle_fill)
        FILL_FIRST_ROW: begin
          row_above_far  = middle_rows[160 + 10 * lane +: 10];
          row_above_near = middle_rows[160 + 10 * lane +: 10];
        end
        FILL_SECOND_ROW:
          row_above_far  = middle_rows[120 + 10 * lane +: 10];
        FILL_SECOND_LAST_ROW:
          row_below_far  = middle_rows[40 + 10 * lane +: 10];
        FILL_LAST_ROW: begin
          row_below_near = middle_rows[10 * lane +: 10];
          row_below_far  = middle_rows[10 * lane +: 10];
        end
        default: ;
      endcase

      vertical[50 * lane +: 10]      = row_above_far;
      vertical[50 * lane + 10 +: 10] = row_above_near;
      vertical[50 * lane + 20 +: 10] = middle_rows[80 + 10 * lane +: 10];
      vertical[50 * lane + 30 +: 10] = row_below_near;
      vertical[50 * lane + 40 +: 10] = row_below_far;
    end
  end


  // ==========================================================================
  // Cross registers
  // ==========================================================================

  wire cross_clk;

  clock_gate cross_gate (.clk(clk), .enable(centre_valid), .test_enable(test_enable), .gated_clk(cross_clk));

  reg lower_lanes_green;
  reg odd_row;

  always @(posedge cross_clk) begin
    cross_h           <= horizontal;
    cross_v           <= vertical;
    lower_lanes_green <= middle_phase[1] ^ middle_cfa_col;
    odd_row           <= middle_phase[0];
  end

  // Lanes 0 and 1 share a colour, lanes 2 and 3 the other
  assign cross_green = {~lower_lanes_green, ~lower_lanes_green, lower_lanes_green, lower_lanes_green};
  assign cross_q     = {4{odd_row}};

  // Lanes 1 and 3 stand on odd columns
  assign cross_p = 4'b1010;

  always @(posedge clk) begin
    if (reset) begin
      cross_valid <= 1'b0;
      cross_last  <= 1'b0;
    end else begin
      cross_valid <= centre_valid;
      if (centre_valid)
        cross_last <= middle_last;
    end
  end

endmodule
