// ============================================================================
// white_compare.sv
// Output ports as designed against the WHITE reset mutant
// ============================================================================

// The mutant differs from the design only in active_white, whose one load is
// the clip of the output stage. Everything up to the output stage is shared,
// and each version has its own configuration registers and output stage,
// which start from unrelated states. The chroma lanes' pixels are a free
// input of both output stages, since they do not depend on active_white. The
// guide pass and chroma lanes 1 to 3 feed only pixel data and are left out,
// and the SRAM read data are free. The valid chain from the port to the clip
// is the design's own RTL, and the tool removes the data logic that no
// property reads. pd_out and scan_out do not depend on the configuration.
module white_compare (
  input          pix_clk,
  input          rst_n,
  input          in_valid,
  input          in_sof,
  input          in_sol,
  input  [39:0]  in_data,
  input          scan_en,
  input  [47:0]  guide_new,
  input  [39:0]  pixel_data
);

  // ==========================================================================
  // Input, reset tree and control
  // ==========================================================================

  wire        beat_valid;
  wire        beat_sof;
  wire        beat_sol;
  wire [39:0] beat_data;
  wire [3:0]  reset;

  input_stage input_port (
    .clk(pix_clk), .rst_n(rst_n), .in_valid(in_valid), .in_sof(in_sof), .in_sol(in_sol), .in_data(in_data),
    .beat_valid(beat_valid), .beat_sof(beat_sof), .beat_sol(beat_sol), .beat_data(beat_data), .reset(reset));

  wire        row_slot;
  wire        write_enable;
  wire [7:0]  write_address;
  wire [31:0] write_data;

  packet_decoder decoder (
    .clk(pix_clk), .reset(reset[0]), .beat_valid(beat_valid), .beat_sof(beat_sof), .beat_sol(beat_sol),
    .beat_data(beat_data), .row_slot(row_slot), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data));

  wire        frame_load;
  wire [11:0] shadow_width;
  wire [13:0] shadow_height;
  wire        shadow_cfa_row;
  wire [11:0] active_width;
  wire        active_cfa_column;
  wire [63:0] active_similarity;
  wire [9:0]  active_white;

  config_registers configuration (
    .clk(pix_clk), .reset(reset[0]), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data), .frame_load(frame_load), .shadow_width(shadow_width), .shadow_height(shadow_height),
    .shadow_cfa_row(shadow_cfa_row), .active_width(active_width), .active_cfa_column(active_cfa_column),
    .active_similarity(active_similarity), .active_white(active_white));

  wire [9:0] mutant_active_white;

  config_registers_mutant mutant_configuration (
    .clk(pix_clk), .reset(reset[0]), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data), .frame_load(frame_load), .shadow_width(), .shadow_height(), .shadow_cfa_row(),
    .active_width(), .active_cfa_column(), .active_similarity(), .active_white(mutant_active_white));

  wire        stream_valid;
  wire        stream_first;
  wire        stream_last;
  wire        stream_phantom;
  wire [7:0]  stream_address;
  wire [3:0]  bank_phase;
  wire [2:0]  guide_fill;
  wire [2:0]  window_fill;
  wire [1:0]  guide_row_phase;
  wire [1:0]  window_row_phase;
  wire        output_row;
  wire        output_first_row;

  position_counter row_engine (
    .clk(pix_clk), .reset(reset[0]), .beat_valid(beat_valid), .beat_sof(beat_sof), .beat_sol(beat_sol),
    .shadow_width(shadow_width), .shadow_height(shadow_height), .shadow_cfa_row(shadow_cfa_row),
    .active_width(active_width), .row_slot(row_slot), .frame_load(frame_load), .stream_valid(stream_valid),
    .stream_first(stream_first), .stream_last(stream_last), .stream_phantom(stream_phantom),
    .stream_address(stream_address), .bank_phase(bank_phase), .guide_fill(guide_fill), .window_fill(window_fill),
    .guide_row_phase(guide_row_phase), .window_row_phase(window_row_phase), .output_row(output_row),
    .output_first_row(output_first_row));

  // ==========================================================================
  // Line buffer, window register file and chroma lane 0
  // ==========================================================================

  wire         window_shift;
  wire         window_phantom;
  wire         window_first;
  wire         window_last;
  wire [239:0] window_raw;
  wire [191:0] window_guide;
  wire         evict_valid;
  wire [239:0] evict_raw;
  wire [239:0] evict_guide;

  line_buffer line_memory (
    .clk(pix_clk), .reset(reset[1]), .test_enable(scan_en), .beat_valid(beat_valid), .beat_data(beat_data),
    .stream_valid(stream_valid), .stream_first(stream_first), .stream_last(stream_last),
    .stream_phantom(stream_phantom), .stream_address(stream_address), .bank_phase(bank_phase),
    .evict_valid(evict_valid), .evict_raw(evict_raw), .evict_guide(evict_guide), .guide_shift(),
    .guide_phantom(), .guide_first(), .guide_last(), .guide_rows(), .window_shift(window_shift),
    .window_phantom(window_phantom), .window_first(window_first), .window_last(window_last),
    .window_raw(window_raw), .window_guide(window_guide));

  wire         lane_valid;
  wire [3:0]   lane_mode_pass;
  wire [3:0]   lane_mode_green;
  wire [39:0]  lane_centre_raw;
  wire [47:0]  lane_centre_guide;
  wire [319:0] lane_sample_raw;
  wire [383:0] lane_sample_guide;
  wire [31:0]  lane_sample_used;

  window_register_file window_file (
    .clk(pix_clk), .reset(reset[3]), .test_enable(scan_en), .shift_in(window_shift),
    .phantom_in(window_phantom), .first_in(window_first), .last_in(window_last), .raw_word(window_raw),
    .guide_word(window_guide), .guide_new(guide_new), .row_fill(window_fill), .row_phase(window_row_phase),
    .cfa_col(active_cfa_column), .lane_valid(lane_valid), .lane_last(), .lane_mode_pass(lane_mode_pass),
    .lane_mode_green(lane_mode_green), .lane_centre_raw(lane_centre_raw), .lane_centre_guide(lane_centre_guide),
    .lane_sample_raw(lane_sample_raw), .lane_sample_guide(lane_sample_guide),
    .lane_sample_used(lane_sample_used), .evict_valid(evict_valid), .evict_raw(evict_raw),
    .evict_guide(evict_guide));

  // Only lane 0 drives the output stage's valid
  wire pixel_valid;

  chroma_lane correction (
    .clk(pix_clk), .reset(reset[3]), .test_enable(scan_en), .valid_in(lane_valid),
    .mode_pass(lane_mode_pass[0]), .mode_green(lane_mode_green[0]), .centre_raw(lane_centre_raw[9:0]),
    .centre_guide(lane_centre_guide[11:0]), .sample_raw(lane_sample_raw[79:0]),
    .sample_guide(lane_sample_guide[95:0]), .sample_used(lane_sample_used[7:0]),
    .similarity(active_similarity), .valid_out(pixel_valid), .pixel());

  // ==========================================================================
  // Output stages of both versions
  // ==========================================================================

  wire        out_valid;
  wire        out_sof;
  wire        out_sol;
  wire [39:0] out_data;

  output_stage #(
    .DEPTH(4)
  ) output_port (
    .clk(pix_clk), .reset(reset[3]), .test_enable(scan_en), .pixel_valid(pixel_valid),
    .pixel_data(pixel_data), .output_row(output_row), .output_first_row(output_first_row),
    .white_level(active_white), .out_valid(out_valid), .out_sof(out_sof), .out_sol(out_sol),
    .out_data(out_data));

  wire        mutant_out_valid;
  wire        mutant_out_sof;
  wire        mutant_out_sol;
  wire [39:0] mutant_out_data;

  output_stage #(
    .DEPTH(4)
  ) mutant_output_port (
    .clk(pix_clk), .reset(reset[3]), .test_enable(scan_en), .pixel_valid(pixel_valid),
    .pixel_data(pixel_data), .output_row(output_row), .output_first_row(output_first_row),
    .white_level(mutant_active_white), .out_valid(mutant_out_valid), .out_sof(mutant_out_sof),
    .out_sol(mutant_out_sol), .out_data(mutant_out_data));

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Checks start after the first edge with every reset copy asserted. No
  // reset length is assumed, because the edge at which the two WHITE copies
  // part is itself a reset edge and clears every valid flag of the block.
  reg reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge pix_clk)
    if (&reset)
      reset_seen <= 1'b1;

  wire white_differs = active_white != mutant_active_white;

  // The Interface leaves out_data undefined at an edge without an output
  // beat, so it is compared only with out_valid.
  always @(*) begin
    if (reset_seen) begin
      ports_equal: assert (out_valid == mutant_out_valid && out_sof == mutant_out_sof
                           && out_sol == mutant_out_sol && (!out_valid || out_data == mutant_out_data));

      // The clip result is taken by the second delay stage only behind a
      // valid pixel, or in scan shift, whose load carries no beat.
      white_at_clip: assert (!output_port.delay[1].valid || !white_differs);
    end
  end

`ifndef NO_INVARIANTS
  // Invariants that close the induction
  always @(*) begin
    if (reset_seen) begin
      // One trunk register drives every reset copy
      assert (reset == 4'h0 || reset == 4'hF);

      // Both shadow copies are loaded by reset and by the same writes
      assert (configuration.shadow_white == mutant_configuration.shadow_white);

      // Until the first accepted frame start after a reset, the engine is
      // idle. The slot stream and an open frame appear with frame_load, whose
      // edge loads both active copies from equal shadows.
      if (white_differs) begin
        assert (!stream_valid || frame_load);
        assert (!row_engine.frame_open || frame_load);
        assert (!row_engine.flushing);
        assert (!row_engine.virtual_due);

        // Every valid flag downstream of the slot stream is still clear
        assert (line_memory.stage_valid == 0);
        assert (!window_file.centre_valid && !lane_valid);
        assert (correction.stage_valid == 0 && !pixel_valid);
        assert (!output_port.delay[1].valid && !output_port.delay[2].valid);
        assert (!output_port.delay[3].valid && !output_port.delay[4].valid);
      end

      // Output stage flags have the same inputs in both versions
      assert (output_port.pixel_seen == mutant_output_port.pixel_seen);
      assert (output_port.delay[1].valid == mutant_output_port.delay[1].valid);
      assert (output_port.delay[2].valid == mutant_output_port.delay[2].valid);
      assert (output_port.delay[3].valid == mutant_output_port.delay[3].valid);
      assert (output_port.delay[4].valid == mutant_output_port.delay[4].valid);
      assert (output_port.delay[1].first == mutant_output_port.delay[1].first);
      assert (output_port.delay[2].first == mutant_output_port.delay[2].first);
      assert (output_port.delay[3].first == mutant_output_port.delay[3].first);
      assert (output_port.delay[4].first == mutant_output_port.delay[4].first);

      // Data of a valid stage agree, since each was loaded behind a valid
      assert (!output_port.delay[1].valid || output_port.delay[1].data == mutant_output_port.delay[1].data);
      assert (!output_port.delay[2].valid || output_port.delay[2].data == mutant_output_port.delay[2].data);
      assert (!output_port.delay[3].valid || output_port.delay[3].data == mutant_output_port.delay[3].data);
      assert (!output_port.delay[4].valid || output_port.delay[4].data == mutant_output_port.delay[4].data);
    end
  end
`endif

  // Reached cases
  always @(*) begin
    white_kept: cover (reset_seen && reset[0] && white_differs);
    pixel_at_clip: cover (reset_seen && output_port.delay[1].valid && !reset[3]);
  end

endmodule
