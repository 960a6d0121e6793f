// ============================================================================
// cross_compare.sv
// Guide pass as designed against the cross-reset mutant
// ============================================================================

// The mutant differs from the design only in the guide window, and the rest
// of the block reads the guide pass through guide_new alone. cross_last and
// the lanes' valid_out have no load in launceston.v. With scan_en at 0 the
// window register file takes guide_new only on the edges of window_shift,
// its slot clock enable. So if both versions present the same guide_new on
// those edges, every register outside the guide pass, and every port, takes
// the same values in both. The two guide passes start from unrelated states.
module cross_compare #(
  parameter RESET_MIN = 4
) (
  input          pix_clk,
  input          rst_n,
  input          in_valid,
  input          in_sof,
  input          in_sol,
  input  [39:0]  in_data,
  input          evict_valid,
  input  [239:0] evict_raw,
  input  [239:0] evict_guide
);

  // ==========================================================================
  // Reset length
  // ==========================================================================

  // rst_n may rise only after RESET_MIN low samples. The count starts from
  // zero at power-up, so the first reset is held as long as the others.
  reg [2:0] low_samples;
  reg [2:0] long_samples;
  reg       reset_done;

  initial begin
    low_samples  = 3'd0;
    long_samples = 3'd0;
    reset_done   = 1'b0;
  end

  always @(posedge pix_clk) begin
    if (rst_n)
      low_samples <= 3'd0;
    else if (low_samples != 3'd7)
      low_samples <= low_samples + 3'd1;
  end

  always @(*)
    if (rst_n && low_samples != 3'd0)
      assume (low_samples >= RESET_MIN);

  // Flags are compared from the edge after four low samples of rst_n, by
  // which the guide window has taken reset on two edges. The reset tree holds
  // junk for three edges after power-up, which can make shorter pulses before.
  always @(posedge pix_clk) begin
    if (rst_n)
      long_samples <= 3'd0;
    else if (long_samples != 3'd4)
      long_samples <= long_samples + 3'd1;
    if (long_samples == 3'd4)
      reset_done <= 1'b1;
  end

  // ==========================================================================
  // Row engine and line buffer, shared by both versions
  // ==========================================================================

  wire        beat_valid;
  wire [39:0] beat_data;
  wire [3:0]  reset;
  wire        active_cfa_column;
  wire        stream_valid;
  wire        stream_first;
  wire        stream_last;
  wire        stream_phantom;
  wire [7:0]  stream_address;
  wire [3:0]  bank_phase;
  wire [2:0]  guide_fill;
  wire [1:0]  guide_row_phase;
  wire        reset_seen;

  row_engine_front front (
    .clk(pix_clk), .rst_n(rst_n), .in_valid(in_valid), .in_sof(in_sof), .in_sol(in_sol), .in_data(in_data),
    .beat_valid(beat_valid), .beat_data(beat_data), .reset(reset), .active_cfa_column(active_cfa_column),
    .stream_valid(stream_valid), .stream_first(stream_first), .stream_last(stream_last),
    .stream_phantom(stream_phantom), .stream_address(stream_address), .bank_phase(bank_phase),
    .guide_fill(guide_fill), .guide_row_phase(guide_row_phase), .reset_seen(reset_seen));

  wire         guide_shift;
  wire         guide_phantom;
  wire         guide_first;
  wire         guide_last;
  wire [199:0] guide_rows;
  wire         window_shift;
  wire         window_phantom;
  wire         window_first;
  wire         window_last;
  wire [239:0] window_raw;
  wire [191:0] window_guide;

  line_buffer line_memory (
    .clk(pix_clk), .reset(reset[1]), .test_enable(1'b0), .beat_valid(beat_valid), .beat_data(beat_data),
    .stream_valid(stream_valid), .stream_first(stream_first), .stream_last(stream_last),
    .stream_phantom(stream_phantom), .stream_address(stream_address), .bank_phase(bank_phase),
    .evict_valid(evict_valid), .evict_raw(evict_raw), .evict_guide(evict_guide), .guide_shift(guide_shift),
    .guide_phantom(guide_phantom), .guide_first(guide_first), .guide_last(guide_last), .guide_rows(guide_rows),
    .window_shift(window_shift), .window_phantom(window_phantom), .window_first(window_first),
    .window_last(window_last), .window_raw(window_raw), .window_guide(window_guide));

  // ==========================================================================
  // Guide pass as designed
  // ==========================================================================

  wire         cross_valid;
  wire [199:0] cross_h;
  wire [199:0] cross_v;
  wire [3:0]   cross_green;
  wire [3:0]   cross_p;
  wire [3:0]   cross_q;
  wire         cross_last;
  wire [3:0]   guide_valid;
  wire [411:0] guide_new;

  guide_window guide_cross (
    .clk(pix_clk), .reset(reset[2]), .test_enable(1'b0), .shift_in(guide_shift), .phantom_in(guide_phantom),
    .first_in(guide_first), .last_in(guide_last), .raw_rows(guide_rows), .row_fill(guide_fill),
    .row_phase(guide_row_phase), .cfa_col(active_cfa_column), .cross_valid(cross_valid), .cross_h(cross_h),
    .cross_v(cross_v), .cross_green(cross_green), .cross_p(cross_p), .cross_q(cross_q), .cross_last(cross_last));

  // ==========================================================================
  // Guide pass with the mutant
  // ==========================================================================

  wire         mutant_cross_valid;
  wire [199:0] mutant_cross_h;
  wire [199:0] mutant_cross_v;
  wire [3:0]   mutant_cross_green;
  wire [3:0]   mutant_cross_p;
  wire [3:0]   mutant_cross_q;
  wire         mutant_cross_last;
  wire [3:0]   mutant_guide_valid;
  wire [411:0] mutant_guide_new;

  guide_window_mutant mutant_cross (
    .clk(pix_clk), .reset(reset[2]), .test_enable(1'b0), .shift_in(guide_shift), .phantom_in(guide_phantom),
    .first_in(guide_first), .last_in(guide_last), .raw_rows(guide_rows), .row_fill(guide_fill),
    .row_phase(guide_row_phase), .cfa_col(active_cfa_column), .cross_valid(mutant_cross_valid),
    .cross_h(mutant_cross_h), .cross_v(mutant_cross_v), .cross_green(mutant_cross_green),
    .cross_p(mutant_cross_p), .cross_q(mutant_cross_q), .cross_last(mutant_cross_last));

  // ==========================================================================
  // Guide lanes of both versions
  // ==========================================================================

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      guide_lane_trace estimate (
        .clk(pix_clk), .reset(reset[2]), .test_enable(1'b0), .valid_in(cross_valid),
        .row_h(cross_h[50*lane +: 50]), .col_v(cross_v[50*lane +: 50]), .green(cross_green[lane]),
        .p(cross_p[lane]), .q(cross_q[lane]), .valid_out(guide_valid[lane]),
        .carried(guide_new[103*lane +: 103]));

      guide_lane_trace mutant_estimate (
        .clk(pix_clk), .reset(reset[2]), .test_enable(1'b0), .valid_in(mutant_cross_valid),
        .row_h(mutant_cross_h[50*lane +: 50]), .col_v(mutant_cross_v[50*lane +: 50]),
        .green(mutant_cross_green[lane]), .p(mutant_cross_p[lane]), .q(mutant_cross_q[lane]),
        .valid_out(mutant_guide_valid[lane]), .carried(mutant_guide_new[103*lane +: 103]));
    end
  endgenerate

  // ==========================================================================
  // Properties
  // ==========================================================================

  always @(*) begin
    if (reset_seen && window_shift)
      guides_equal: assert (guide_new == mutant_guide_new);

`ifndef GUIDES_ONLY
    // The mutant's cross_valid takes the centre flag of the first reset edge
    // and drops it on the next, so outside reset only cross_last may differ.
    // A reset of one edge lets that flag into the lanes.
    if (reset_done && !reset[2])
      flags_equal: assert (cross_valid == mutant_cross_valid && guide_valid == mutant_guide_valid);
`endif
  end

`ifndef NO_INVARIANTS
  // Invariants that close the induction
  always @(*) begin
    if (reset_done) begin
      // One trunk register drives every reset copy
      assert (reset == 4'h0 || reset == 4'hF);

      // Slot flags have the same logic and reset in both versions
      assert (guide_cross.newest_real == mutant_cross.newest_real);
      assert (guide_cross.centre_valid == mutant_cross.centre_valid);

      // cross_valid differs only after the first edge of a reset, still in it
      assert (cross_valid == mutant_cross_valid || (reset[2] && !guide_cross.centre_valid));

      // Lane valid chains are cleared on that same edge
      assert (lanes[0].estimate.stage_valid == lanes[0].mutant_estimate.stage_valid);
      assert (lanes[1].estimate.stage_valid == lanes[1].mutant_estimate.stage_valid);
      assert (lanes[2].estimate.stage_valid == lanes[2].mutant_estimate.stage_valid);
      assert (lanes[3].estimate.stage_valid == lanes[3].mutant_estimate.stage_valid);
      assert (guide_valid == mutant_guide_valid);
    end
  end
`endif

  // Reached cases
  always @(*) begin
    real_group_enters: cover (reset_done && window_shift && !window_phantom);
    last_differs: cover (reset_done && cross_last != mutant_cross_last);
    reset_in_row: cover (reset_done && reset[2] && guide_shift && !guide_phantom);
  end

endmodule
