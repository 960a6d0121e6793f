// ============================================================================
// row_engine_front.sv
// Input stage and row engine with their invariants
// ============================================================================

module row_engine_front (
  input         clk,
  input         rst_n,
  input         in_valid,
  input         in_sof,
  input         in_sol,
  input  [39:0] in_data,
  output        beat_valid,
  output [39:0] beat_data,
  output [3:0]  reset,
  output        active_cfa_column,
  output        stream_valid,
  output        stream_first,
  output        stream_last,
  output        stream_phantom,
  output [7:0]  stream_address,
  output [3:0]  bank_phase,
  output [2:0]  guide_fill,
  output [1:0]  guide_row_phase,
  output reg    reset_seen
);

  wire        beat_sof;
  wire        beat_sol;
  wire        row_slot;
  wire        write_enable;
  wire [7:0]  write_address;
  wire [31:0] write_data;
  wire        frame_load;
  wire [11:0] shadow_width;
  wire [11:0] active_width;
  wire [13:0] shadow_height;
  wire        shadow_cfa_row;
  wire [63:0] active_similarity;
  wire [2:0]  window_fill;
  wire [1:0]  window_row_phase;
  wire        output_row;
  wire        output_first_row;

  input_stage input_port (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_sof(in_sof), .in_sol(in_sol), .in_data(in_data),
    .beat_valid(beat_valid), .beat_sof(beat_sof), .beat_sol(beat_sol), .beat_data(beat_data), .reset(reset));

  packet_decoder decoder (
    .clk(clk), .reset(reset[0]), .beat_valid(beat_valid), .beat_sof(beat_sof), .beat_sol(beat_sol),
    .beat_data(beat_data), .row_slot(row_slot), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data));

  config_registers configuration (
    .clk(clk), .reset(reset[0]), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data), .frame_load(frame_load), .shadow_width(shadow_width), .shadow_height(shadow_height),
    .shadow_cfa_row(shadow_cfa_row), .active_width(active_width), .active_cfa_column(active_cfa_column),
    .active_similarity(active_similarity));

  position_counter row_engine (
    .clk(clk), .reset(reset[0]), .beat_valid(beat_valid), .beat_sof(beat_sof), .beat_sol(beat_sol),
    .shadow_width(shadow_width), .shadow_height(shadow_height), .shadow_cfa_row(shadow_cfa_row),
    .active_width(active_width), .row_slot(row_slot), .frame_load(frame_load), .stream_valid(stream_valid),
    .stream_first(stream_first), .stream_last(stream_last), .stream_phantom(stream_phantom),
    .stream_address(stream_address), .bank_phase(bank_phase), .guide_fill(guide_fill), .window_fill(window_fill),
    .guide_row_phase(guide_row_phase), .window_row_phase(window_row_phase), .output_row(output_row),
    .output_first_row(output_first_row));

  // The reset bits can differ only in the initial state, so the checks start
  // once all four have been asserted together.
  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (&reset)
      reset_seen <= 1'b1;

  // Row engine state
  wire        guard_open  = row_engine.guard_open;
  wire [12:0] guard_count = row_engine.guard_count;
  wire [15:0] since_start = row_engine.since_start;
  wire [15:0] row_period  = row_engine.row_period;
  wire [15:0] flush_count = row_engine.flush_count;
  wire        virtual_due = row_engine.virtual_due;
  wire [11:0] slots_left  = row_engine.slots_left;
  wire        flushing    = row_engine.flushing;
  wire        frame_open  = row_engine.frame_open;
  wire        row_accept  = row_engine.row_accept;

  wire        [11:0] last_width   = frame_load ? shadow_width : active_width;
  wire signed [13:0] guard_signed = {guard_count[12], guard_count};

  // Proved here, then taken as assumptions by the guide proof
  always @(*) begin
    if (reset_seen) begin
      // Width clamp
      assert (shadow_width >= 12'd16 && shadow_width <= 12'd2048);
      assert (active_width >= 12'd16 && active_width <= 12'd2048);

      // Slot stream
      assert (!stream_last || stream_valid);
      assert (!stream_phantom || stream_valid);
      assert (!stream_valid || slots_left <= 12'd2048);
      assert (!stream_valid || (stream_last == (slots_left == 12'd1)));
      assert (!stream_valid || (stream_phantom == (slots_left == 12'd0)));
      assert (!stream_valid || !guard_open);
      assert (!stream_valid || guard_count == {1'b0, slots_left});

      // Row guard against the time since the last row start
      assert (guard_open || (guard_signed >= -14'sd30 && guard_signed <= $signed({2'b00, last_width})));
      assert (guard_open || since_start == {4'd0, last_width} + 16'd1 - {{2{guard_signed[13]}}, guard_signed});
      assert (!guard_open || since_start >= {4'd0, active_width} + 16'd32);
      assert (!frame_load || !guard_open);
      assert (!frame_load || !flushing);

      // Flush
      assert (!(frame_open && flushing));
      assert (!flushing || row_period >= {4'd0, active_width} + 16'd32);
      assert (!(stream_valid && flushing) || flush_count >= {4'd0, slots_left} + 16'd3);

      // No row start on the edge of a phantom group
      assert (!stream_phantom || !virtual_due);
      assert (!stream_phantom || !row_accept);
    end
  end

endmodule
