// ============================================================================
// window_register_file.v
// Three group slots and 32 phase-addressed read ports
// ============================================================================

module window_register_file (
  input              clk,
  input              reset,
  input              test_enable,
  input              shift_in,
  input              phantom_in,
  input              first_in,
  input              last_in,
  input      [239:0] raw_word,
  input      [191:0] guide_word,
  input      [47:0]  guide_new,
  input      [2:0]   row_fill,
  input      [1:0]   row_phase,
  input              cfa_col,
  output reg         lane_valid,
  output reg         lane_last,
  output     [3:0]   lane_mode_pass,
  output     [3:0]   lane_mode_green,
  output reg [39:0]  lane_centre_raw,
  output reg [47:0]  lane_centre_guide,
  output reg [319:0] lane_sample_raw,
  output reg [383:0] lane_sample_guide,
  output     [31:0]  lane_sample_used,
  output             evict_valid,
  output     [239:0] evict_raw,
  output     [239:0] evict_guide
);

  localparam FILL_NONE            = 3'd0;
  localparam FILL_FIRST_ROW       = 3'd1;
  localparam FILL_SECOND_ROW      = 3'd2;
  localparam FILL_SECOND_LAST_ROW = 3'd3;
  localparam FILL_LAST_ROW        = 3'd4;

  // ==========================================================================
  // Sample addressing
  // ==========================================================================

  // A site is row * 8 + column position. Rows 0 to 4 are r-6 to r-2 and
  // column positions 0 to 7 are columns -2 to 5 of the centre group.

  // Weighted phases
  function weighted_phase;
    input [1:0] y_phase;
    input [1:0] x_phase;
    begin
      weighted_phase = ~(y_phase[0] ^ x_phase[0]) & ((y_phase[1] ^ x_phase[1]) | (y_phase[1] ^ y_phase[0]));
    end
  endfunction

  function green_phase;
    input [1:0] y_phase;
    input [1:0] x_phase;
    begin
      green_phase = (y_phase[0] ^ x_phase[0]) & ~(y_phase[1] ^ x_phase[1]);
    end
  endfunction

  function pass_phase;
    input [1:0] y_phase;
    input [1:0] x_phase;
    begin
      pass_phase = ~weighted_phase(y_phase, x_phase) & ~green_phase(y_phase, x_phase);
    end
  endfunction

  // Same-colour offsets of one coordinate, as offset + 2
  function [2:0] offset_choice;
    input [1:0] phase;
    input [1:0] position;
    begin
      case (phase)
        2'd0:    offset_choice = (position == 2'd0) ? 3'd2 : 3'd3;
        2'd1:    offset_choice = (position == 2'd0) ? 3'd0 : (position == 2'd1) ? 3'd3 : 3'd4;
        2'd2:    offset_choice = (position == 2'd0) ? 3'd0 : (position == 2'd1) ? 3'd1 : 3'd4;
        default: offset_choice = (position == 2'd0) ? 3'd1 : 3'd2;
      endcase
    end
  endfunction

  function offset_triple;
    input [1:0] phase;
    begin
      offset_triple = phase[1] ^ phase[0];
    end
  endfunction

  // Row fill
  function [2:0] filled_row;
    input [2:0] row;
    input [2:0] fill;
    begin
      case (fill)
        FILL_FIRST_ROW:       filled_row = (row < 3'd2) ? 3'd4 : row;
        FILL_SECOND_ROW:      filled_row = (row == 3'd0) ? 3'd3 : row;
        FILL_SECOND_LAST_ROW: filled_row = (row == 3'd4) ? 3'd1 : row;
        FILL_LAST_ROW:        filled_row = (row > 3'd2) ? 3'd0 : row;
        default:              filled_row = row;
      endcase
    end
  endfunction

  // Column fill
  function [2:0] filled_column;
    input [2:0] position;
    input       first;
    input       last;
    begin
      if (first && position < 3'd2)
        filled_column = 3'd4;
      else if (last && position > 3'd5)
        filled_column = 3'd3;
      else
        filled_column = position;
    end
  endfunction

  // Sample used flag and site of one port
  function [6:0] sample_site;
    input [1:0] lane;
    input [2:0] port;
    input [1:0] y_phase;
    input       cfa_column;
    input [2:0] fill;
    input       first;
    input       last;
    reg   [1:0] x_phase;
    reg   [1:0] row_position;
    reg   [1:0] column_position;
    reg   [3:0] count;
    reg   [2:0] row;
    reg   [2:0] column;
    begin
      x_phase = lane ^ {cfa_column, 1'b0};
      if (offset_triple(x_phase)) begin
        row_position    = port / 3;
        column_position = port % 3;
      end else begin
        row_position    = port / 2;
        column_position = port % 2;
      end
      count  = (offset_triple(y_phase) ? 4'd3 : 4'd2) * (offset_triple(x_phase) ? 4'd3 : 4'd2);
      row    = filled_row(offset_choice(y_phase, row_position), fill);
      column = filled_column(lane + offset_choice(x_phase, column_position), first, last);
      sample_site = {weighted_phase(y_phase, x_phase) & (port < count), row, column};
    end
  endfunction

  // Row fill codes 1 and 3 centre an even row, 2 and 4 an odd one
  function fill_possible;
    input integer fill;
    input integer y_phase;
    begin
      if (fill == FILL_NONE)
        fill_possible = 1'b1;
      else if (fill == FILL_FIRST_ROW || fill == FILL_SECOND_LAST_ROW)
        fill_possible = (y_phase % 2) == 0;
      else
        fill_possible = (y_phase % 2) == 1;
    end
  endfunction

  // Sites that one port can address over every phase and border
  function site_reachable;
    input integer lane;
    input integer port;
    input integer site;
    integer       y_phase;
    integer       cfa_column;
    integer       fill;
    integer       border;
    reg   [6:0]   address;
    begin
      site_reachable = 1'b0;
      for (y_phase = 0; y_phase < 4; y_phase = y_phase + 1)
        for (cfa_column = 0; cfa_column < 2; cfa_column = cfa_column + 1)
          for (fill = 0; fill < 5; fill = fill + 1)
            for (border = 0; border < 3; border = border + 1) begin
              address = sample_site(lane, port, y_phase, cfa_column, fill, border == 1, border == 2);
              if (fill_possible(fill, y_phase) && address[6] && address[5:0] == site)
                site_reachable = 1'b1;
            end
    end
  endfunction

  // ==========================================================================
  // Group slots
  // ==========================================================================

  wire slot_clk;

  clock_gate slot_gate (.clk(clk), .enable(shift_in), .test_enable(test_enable), .gated_clk(slot_clk));

  // Only columns 2 and 3 of rows r-6 to r-2 of the oldest group are read.
  // Row constants travel with each group, so they need to hold only while
  // it is shifted in.
  reg [239:0] newest_raw;
  reg [239:0] newest_guide;
  reg [239:0] middle_raw;
  reg [239:0] middle_guide;
  reg [99:0]  oldest_raw;
  reg [119:0] oldest_guide;
  reg         newest_first;
  reg         newest_last;
  reg [2:0]   newest_fill;
  reg [1:0]   newest_phase;
  reg         newest_cfa_col;
  reg         middle_last;
  reg [1:0]   middle_phase;
  reg         middle_cfa_col;

  integer row_index;

  always @(posedge slot_clk) begin
    newest_raw   <= raw_word;
    newest_guide <= {guide_new, guide_word};
    middle_raw   <= newest_raw;
    middle_guide <= newest_guide;
    for (row_index = 0; row_index < 5; row_index = row_index + 1) begin
      oldest_raw[20 * row_index +: 20]   <= middle_raw[40 * row_index + 20 +: 20];
      oldest_guide[24 * row_index +: 24] <= middle_guide[48 * row_index + 24 +: 24];
    end
    newest_first   <= first_in;
    newest_last    <= last_in;
    newest_fill    <= row_fill;
    newest_phase   <= row_phase;
    newest_cfa_col <= cfa_col;
    middle_last    <= newest_last;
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

  // The centre group is written back as it leaves the middle slot
  assign evict_valid = centre_valid;
  assign evict_raw   = middle_raw;
  assign evict_guide = middle_guide;

  // Site values, guide above raw
  wire [21:0] site_value [0:39];

  genvar row;
  genvar position;

  generate
    for (row = 0; row < 5; row = row + 1) begin : site_rows
      for (position = 0; position < 8; position = position + 1) begin : site_columns
        if (position < 2) begin : oldest
          assign site_value[8 * row + position] = {oldest_guide[24 * row + 12 * position +: 12],
                                                   oldest_raw[20 * row + 10 * position +: 10]};
        end else if (position < 6) begin : middle
          assign site_value[8 * row + position] = {middle_guide[48 * row + 12 * (position - 2) +: 12],
                                                   middle_raw[40 * row + 10 * (position - 2) +: 10]};
        end else begin : newest
          assign site_value[8 * row + position] = {newest_guide[48 * row + 12 * (position - 6) +: 12],
                                                   newest_raw[40 * row + 10 * (position - 6) +: 10]};
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // Each port decodes its site one cycle ahead, while the centre group is
  // still the newest, into one select flop per reachable site.
  wire [703:0] port_values;

  genvar lane;
  genvar port;
  genvar site;
  genvar bit_index;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      for (port = 0; port < 8; port = port + 1) begin : ports
        wire [6:0]   address = sample_site(lane, port, newest_phase, newest_cfa_col, newest_fill, newest_first, newest_last);
        wire [879:0] terms;

        for (site = 0; site < 40; site = site + 1) begin : sites
          if (site_reachable(lane, port, site)) begin : reachable
            reg select;

            always @(posedge slot_clk)
              select <= address[6] & (address[5:0] == site);

            assign terms[22 * site +: 22] = {22{select}} & site_value[site];
          end else begin : unreachable
            assign terms[22 * site +: 22] = 22'd0;
          end
        end

        for (bit_index = 0; bit_index < 22; bit_index = bit_index + 1) begin : bits
          wire [39:0] column_bits;

          for (site = 0; site < 40; site = site + 1) begin : gather
            assign column_bits[site] = terms[22 * site + bit_index];
          end

          assign port_values[22 * (8 * lane + port) + bit_index] = |column_bits;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  wire lane_clk;

  clock_gate lane_gate (.clk(clk), .enable(centre_valid), .test_enable(test_enable), .gated_clk(lane_clk));

  reg [1:0] lane_phase;
  reg       lane_cfa_col;

  integer lane_index;
  integer port_index;

  always @(posedge lane_clk) begin
    lane_phase   <= middle_phase;
    lane_cfa_col <= middle_cfa_col;
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
      lane_centre_raw[10 * lane_index +: 10]   <= middle_raw[80 + 10 * lane_index +: 10];
      lane_centre_guide[12 * lane_index +: 12] <= middle_guide[96 + 12 * lane_index +: 12];
    end
    for (port_index = 0; port_index < 32; port_index = port_index + 1) begin
      lane_sample_raw[10 * port_index +: 10]   <= port_values[22 * port_index +: 10];
      lane_sample_guide[12 * port_index +: 12] <= port_values[22 * port_index + 10 +: 12];
    end
  end

  // Modes and used flags follow from the registered phase
  genvar decode_lane;
  genvar decode_port;

  generate
    for (decode_lane = 0; decode_lane < 4; decode_lane = decode_lane + 1) begin : lane_decode
      wire [1:0] x_phase = decode_lane ^ {lane_cfa_col, 1'b0};

      assign lane_mode_pass[decode_lane]  = pass_phase(lane_phase, x_phase);
      assign lane_mode_green[decode_lane] = green_phase(lane_phase, x_phase);

      for (decode_port = 0; decode_port < 8; decode_port = decode_port + 1) begin : port_decode
        wire [6:0] address = sample_site(decode_lane, decode_port, lane_phase, lane_cfa_col, FILL_NONE, 1'b0, 1'b0);

        assign lane_sample_used[8 * decode_lane + decode_port] = address[6];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_last  <= 1'b0;
    end else begin
      lane_valid <= centre_valid;
      if (centre_valid)
        lane_last <= middle_last;
    end
  end

endmodule
