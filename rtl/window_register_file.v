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

  // Sites that each port can address over every colour phase, row fill and
  // column fill. One byte per row, rows r-2 down to r-6, and bit n of a byte
  // is column n-2 of the centre group.
  localparam [1279:0] REACHABLE_SITES = {
    40'h48_00_00_00_48,  // lane 3 port 7
    40'h08_00_00_00_08,  // lane 3 port 6
    40'h20_88_88_00_a8,  // lane 3 port 5
    40'h10_48_48_00_58,  // lane 3 port 4
    40'h00_28_08_00_28,  // lane 3 port 3
    40'h00_98_00_88_98,  // lane 3 port 2
    40'h00_68_00_48_68,  // lane 3 port 1
    40'h00_18_00_08_18,  // lane 3 port 0
    40'h08_00_00_08_00,  // lane 2 port 7
    40'h04_00_00_04_00,  // lane 2 port 6
    40'h68_48_00_68_00,  // lane 2 port 5
    40'h18_08_00_18_00,  // lane 2 port 4
    40'h24_04_00_24_00,  // lane 2 port 3
    40'h58_00_48_10_48,  // lane 2 port 2
    40'h28_00_08_00_28,  // lane 2 port 1
    40'h14_00_04_00_14,  // lane 2 port 0
    40'h10_00_00_00_10,  // lane 1 port 7
    40'h12_00_00_00_12,  // lane 1 port 6
    40'h08_20_20_00_28,  // lane 1 port 5
    40'h04_10_10_00_14,  // lane 1 port 4
    40'h00_1a_12_00_1a,  // lane 1 port 3
    40'h00_24_00_20_24,  // lane 1 port 2
    40'h00_18_00_10_18,  // lane 1 port 1
    40'h00_16_00_12_16,  // lane 1 port 0
    40'h12_00_00_12_00,  // lane 0 port 7
    40'h11_00_00_11_00,  // lane 0 port 6
    40'h18_10_00_18_00,  // lane 0 port 5
    40'h16_12_00_16_00,  // lane 0 port 4
    40'h19_11_00_19_00,  // lane 0 port 3
    40'h14_00_10_04_10,  // lane 0 port 2
    40'h1a_00_12_00_1a,  // lane 0 port 1
    40'h15_00_11_00_15   // lane 0 port 0
  };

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

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      for (port = 0; port < 8; port = port + 1) begin : ports
        localparam [39:0] REACHABLE = REACHABLE_SITES[40 * (8 * lane + port) +: 40];

        wire [6:0]   address = sample_site(lane, port, newest_phase, newest_cfa_col, newest_fill, newest_first, newest_last);
        wire [879:0] terms;

        for (site = 0; site < 40; site = site + 1) begin : sites
          if (REACHABLE[site]) begin : reachable
            reg select;

            always @(posedge slot_clk)
              select <= address[6] & (address[5:0] == site);

            assign terms[22 * site +: 22] = {22{select}} & site_value[site];
          end else begin : unreachable
            assign terms[22 * site +: 22] = 22'd0;
          end
        end

        reg [21:0] value;
        integer    term;

        always @* begin
          value = 22'd0;
          for (term = 0; term < 40; term = term + 1)
            value = value | terms[22 * term +: 22];
        end

        assign port_values[22 * (8 * lane + port) +: 22] = value;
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
