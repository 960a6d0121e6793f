// ============================================================================
// position_counter.v
// Row engine with row, column, bank and colour phases
// ============================================================================

module position_counter (
  input             clk,
  input             reset,
  input             beat_valid,
  input             beat_sof,
  input             beat_sol,
  input      [11:0] shadow_width,
  input      [13:0] shadow_height,
  input             shadow_cfa_row,
  input      [11:0] active_width,
  output            row_slot,
  output reg        frame_load,
  output reg        stream_valid,
  output reg        stream_first,
  output reg        stream_last,
  output reg        stream_phantom,
  output reg [7:0]  stream_address,
  output reg [3:0]  bank_phase,
  output reg [2:0]  guide_fill,
  output reg [2:0]  window_fill,
  output     [1:0]  guide_row_phase,
  output     [1:0]  window_row_phase,
  output reg        output_row,
  output reg        output_first_row
);

  localparam FILL_NONE      = 3'd0;
  localparam FILL_FIRST_ROW = 3'd1;
  localparam FILL_ROW_ONE   = 3'd2;
  localparam FILL_ROW_H2    = 3'd3;
  localparam FILL_LAST_ROW  = 3'd4;

  // The guard counter is loaded with the row width and counts down. It reads
  // -30 on the edge before the first row start that may pass, HB_MIN edges
  // after the row's last slot.
  localparam [12:0] GUARD_OPENING = 13'h1FE2;

  reg        frame_open;
  reg        flushing;
  reg        guard_open;
  reg [12:0] guard_count;
  reg [15:0] since_start;
  reg [15:0] row_period;
  reg [15:0] flush_count;
  reg        virtual_due;
  reg [11:0] slots_left;
  reg        row_virtual;
  reg [13:0] row_index;
  reg [14:0] rows_left;
  reg [1:0]  row_phase;

  // ==========================================================================
  // Row starts
  // ==========================================================================

  // A virtual row of the flush takes its edge first, so a row start beat on
  // that same edge fails the guard.
  wire row_start     = beat_valid & beat_sol & guard_open & ~virtual_due;
  wire frame_start   = row_start & beat_sof;
  wire next_row      = row_start & ~beat_sof & frame_open;
  wire virtual_start = virtual_due;
  wire row_accept    = frame_start | next_row | virtual_start;

  wire [11:0] row_width = frame_start ? shadow_width : active_width;

  // Next row flags
  reg [2:0] next_guide_fill;
  reg [2:0] next_window_fill;
  reg       next_output_row;
  reg       next_first_row;
  reg       next_last_real;
  reg       next_last_virtual;

  always @(posedge clk) begin
    next_guide_fill   <= FILL_NONE;
    next_window_fill  <= FILL_NONE;
    if (row_index == 14'd1)
      next_guide_fill <= FILL_FIRST_ROW;
    if (row_index == 14'd2)
      next_guide_fill <= FILL_ROW_ONE;
    if (rows_left == 15'd1)
      next_guide_fill <= FILL_ROW_H2;
    if (rows_left == 15'd0)
      next_guide_fill <= FILL_LAST_ROW;
    if (row_index == 14'd3)
      next_window_fill <= FILL_FIRST_ROW;
    if (row_index == 14'd4)
      next_window_fill <= FILL_ROW_ONE;
    if (rows_left == 15'h7FFF)
      next_window_fill <= FILL_ROW_H2;
    if (rows_left == 15'h7FFE)
      next_window_fill <= FILL_LAST_ROW;
    next_output_row   <= row_index >= 14'd3;
    next_first_row    <= row_index == 14'd3;
    next_last_real    <= rows_left == 15'd2;
    next_last_virtual <= rows_left == 15'h7FFE;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      flushing   <= 1'b0;
      frame_load <= 1'b0;
    end else begin
      frame_open <= frame_start | (frame_open & ~(next_row & next_last_real));
      flushing   <= ~frame_start & ((next_row & next_last_real) | (flushing & ~(virtual_start & next_last_virtual)));
      frame_load <= frame_start;
    end
  end

  // Guard
  always @(posedge clk) begin
    if (reset) begin
      guard_open  <= 1'b1;
      guard_count <= GUARD_OPENING;
    end else if (row_accept) begin
      guard_open  <= 1'b0;
      guard_count <= {1'b0, row_width};
    end else begin
      guard_open  <= guard_open | (guard_count == GUARD_OPENING);
      guard_count <= guard_count - 13'd1;
    end
  end

  // Row period and flush timing
  always @(posedge clk) begin
    if (reset)
      since_start <= 16'hFFFF;
    else if (row_accept)
      since_start <= 16'd1;
    else if (since_start != 16'hFFFF)
      since_start <= since_start + 16'd1;
  end

  always @(posedge clk) begin
    if (next_row & next_last_real)
      row_period <= since_start;
  end

  always @(posedge clk) begin
    if (next_row)
      flush_count <= since_start;
    else if (virtual_start)
      flush_count <= row_period;
    else
      flush_count <= flush_count - 16'd1;
  end

  always @(posedge clk) begin
    if (reset)
      virtual_due <= 1'b0;
    else
      virtual_due <= flushing & ~row_accept & (flush_count == 16'd2);
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      row_virtual      <= 1'b0;
      output_row       <= 1'b0;
      output_first_row <= 1'b0;
      guide_fill       <= FILL_NONE;
      window_fill      <= FILL_NONE;
    end else if (frame_start) begin
      row_virtual      <= 1'b0;
      output_row       <= 1'b0;
      output_first_row <= 1'b0;
      guide_fill       <= FILL_NONE;
      window_fill      <= FILL_NONE;
    end else if (row_accept) begin
      row_virtual      <= virtual_start;
      output_row       <= next_output_row;
      output_first_row <= next_first_row;
      guide_fill       <= next_guide_fill;
      window_fill      <= next_window_fill;
    end
  end

  always @(posedge clk) begin
    if (frame_start) begin
      row_index <= 14'd0;
      rows_left <= {1'b0, shadow_height};
      row_phase <= {shadow_cfa_row, shadow_cfa_row};
    end else if (row_accept) begin
      row_index <= row_index + 14'd1;
      rows_left <= rows_left - 15'd1;
      row_phase <= {row_phase[0], ~row_phase[1]};
    end
  end

  // Colour row phases of the centre rows r - 2 and r - 4
  // The row phase is a two-stage twisted ring, which has no state outside
  // its loop of four.
  assign window_row_phase = {row_phase[1], row_phase[1] ^ row_phase[0]};
  assign guide_row_phase  = {~row_phase[1], row_phase[1] ^ row_phase[0]};

  // ==========================================================================
  // Slot stream
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      stream_valid   <= 1'b0;
      stream_first   <= 1'b0;
      stream_last    <= 1'b0;
      stream_phantom <= 1'b0;
    end else begin
      stream_valid   <= row_accept | (stream_valid & ~stream_phantom);
      stream_first   <= row_accept;
      stream_last    <= ~row_accept & stream_valid & (slots_left == 12'd2);
      stream_phantom <= ~row_accept & stream_last;
    end
  end

  // Word address of the group, eight groups to a word
  wire last_bank = ~bank_phase[2] & bank_phase[3];

  always @(posedge clk) begin
    if (row_accept) begin
      slots_left     <= row_width;
      stream_address <= 8'd0;
    end else if (stream_valid) begin
      slots_left     <= slots_left - 12'd1;
      stream_address <= stream_address + {7'd0, last_bank};
    end
  end

  // Beats in the slots of a real row are never decoded as packets
  assign row_slot = stream_valid & ~stream_last & ~stream_phantom & ~row_virtual;

  // Bank phase
  // The phase keeps running past the row, since reads B and writes W of the
  // row's last groups come later than its slots. A state outside the loop of
  // eight has two or more changes between adjacent stages and is reloaded.
  wire bank_phase_lost = ((bank_phase[0] ^ bank_phase[1]) & (bank_phase[1] ^ bank_phase[2]))
                       | ((bank_phase[1] ^ bank_phase[2]) & (bank_phase[2] ^ bank_phase[3]))
                       | ((bank_phase[0] ^ bank_phase[1]) & (bank_phase[2] ^ bank_phase[3]));

  always @(posedge clk) begin
    if (reset | row_accept | bank_phase_lost)
      bank_phase <= 4'b0000;
    else
      bank_phase <= {bank_phase[2:0], ~bank_phase[3]};
  end

endmodule
