// ============================================================================
// launceston.v
// Quad-Bayer to Bayer remosaic engine, top level
// ============================================================================

module launceston (
  input          pix_clk,
  input          rst_n,
  input          in_valid,
  input          in_sof,
  input          in_sol,
  input  [39:0]  in_data,
  output         out_valid,
  output         out_sof,
  output         out_sol,
  output [39:0]  out_data,
  input  [319:0] pd_in,
  output [319:0] pd_out,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam LANES = 4;

  // Output latency
  // Stages count edges from the port register of raw group b, and output
  // group b must reach its receiver at stage 28.
  //
  //   Stage  Register
  //   0      port register of raw group b
  //   2      port register of raw group b + 2
  //   7      raw group b + 2 presented to the guide window
  //   9      cross of guide group b + 1
  //   13     guide group b + 1 presented to the window register file
  //   15     lane registers of centre group b
  //   22     chroma pixels of group b
  //   23-26  output delay
  //   27     port register of output group b
  localparam OUTPUT_DEPTH = 4;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Phase-detect through bus
  // ==========================================================================

  phase_detect_pipe phase_detect (
    .clk    (pix_clk),
    .pd_in  (pd_in),
    .pd_out (pd_out)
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
    .clk        (pix_clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_sol     (in_sol),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_sof   (beat_sof),
    .beat_sol   (beat_sol),
    .beat_data  (beat_data),
    .reset      (reset)
  );

  wire        row_slot;
  wire        write_enable;
  wire [7:0]  write_address;
  wire [31:0] write_data;

  packet_decoder decoder (
    .clk           (pix_clk),
    .reset         (reset[0]),
    .beat_valid    (beat_valid),
    .beat_sof      (beat_sof),
    .beat_sol      (beat_sol),
    .beat_data     (beat_data),
    .row_slot      (row_slot),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  wire        frame_load;
  wire [11:0] shadow_width;
  wire [13:0] shadow_height;
  wire        shadow_cfa_row;
  wire [11:0] active_width;
  wire        active_cfa_column;
  wire [63:0] active_similarity;
  wire [9:0]  active_white;

  config_registers configuration (
    .clk               (pix_clk),
    .reset             (reset[0]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .frame_load        (frame_load),
    .shadow_width      (shadow_width),
    .shadow_height     (shadow_height),
    .shadow_cfa_row    (shadow_cfa_row),
    .active_width      (active_width),
    .active_cfa_column (active_cfa_column),
    .active_similarity (active_similarity),
    .active_white      (active_white)
  );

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
    .clk              (pix_clk),
    .reset            (reset[0]),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .beat_sol         (beat_sol),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .shadow_cfa_row   (shadow_cfa_row),
    .active_width     (active_width),
    .row_slot         (row_slot),
    .frame_load       (frame_load),
    .stream_valid     (stream_valid),
    .stream_first     (stream_first),
    .stream_last      (stream_last),
    .stream_phantom   (stream_phantom),
    .stream_address   (stream_address),
    .bank_phase       (bank_phase),
    .guide_fill       (guide_fill),
    .window_fill      (window_fill),
    .guide_row_phase  (guide_row_phase),
    .window_row_phase (window_row_phase),
    .output_row       (output_row),
    .output_first_row (output_first_row)
  );

  // ==========================================================================
  // Line buffer
  // ==========================================================================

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
  wire         evict_valid;
  wire [239:0] evict_raw;
  wire [239:0] evict_guide;

  line_buffer line_memory (
    .clk            (pix_clk),
    .reset          (reset[1]),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .stream_last    (stream_last),
    .stream_phantom (stream_phantom),
    .stream_address (stream_address),
    .bank_phase     (bank_phase),
    .evict_valid    (evict_valid),
    .evict_raw      (evict_raw),
    .evict_guide    (evict_guide),
    .guide_shift    (guide_shift),
    .guide_phantom  (guide_phantom),
    .guide_first    (guide_first),
    .guide_last     (guide_last),
    .guide_rows     (guide_rows),
    .window_shift   (window_shift),
    .window_phantom (window_phantom),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_raw     (window_raw),
    .window_guide   (window_guide)
  );

  // ==========================================================================
  // Guide pass
  // ==========================================================================

  wire         cross_valid;
  wire [199:0] cross_h;
  wire [199:0] cross_v;
  wire [3:0]   cross_green;
  wire [3:0]   cross_p;
  wire [3:0]   cross_q;
  wire         cross_last;

  guide_window guide_cross (
    .clk         (pix_clk),
    .reset       (reset[2]),
    .test_enable (scan_en),
    .shift_in    (guide_shift),
    .phantom_in  (guide_phantom),
    .first_in    (guide_first),
    .last_in     (guide_last),
    .raw_rows    (guide_rows),
    .row_fill    (guide_fill),
    .row_phase   (guide_row_phase),
    .cfa_col     (active_cfa_column),
    .cross_valid (cross_valid),
    .cross_h     (cross_h),
    .cross_v     (cross_v),
    .cross_green (cross_green),
    .cross_p     (cross_p),
    .cross_q     (cross_q),
    .cross_last  (cross_last)
  );

  wire [LANES-1:0]    guide_valid;
  wire [12*LANES-1:0] guide_new;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : guide_pass
      guide_lane estimate (
        .clk         (pix_clk),
        .reset       (reset[2]),
        .test_enable (scan_en),
        .valid_in    (cross_valid),
        .row_h       (cross_h[50*lane +: 50]),
        .col_v       (cross_v[50*lane +: 50]),
        .green       (cross_green[lane]),
        .p           (cross_p[lane]),
        .q           (cross_q[lane]),
        .valid_out   (guide_valid[lane]),
        .guide       (guide_new[12*lane +: 12])
      );
    end
  endgenerate

  // ==========================================================================
  // Window register file and chroma pass
  // ==========================================================================

  wire                lane_valid;
  wire                lane_last;
  wire [LANES-1:0]    lane_mode_pass;
  wire [LANES-1:0]    lane_mode_green;
  wire [10*LANES-1:0] lane_centre_raw;
  wire [12*LANES-1:0] lane_centre_guide;
  wire [80*LANES-1:0] lane_sample_raw;
  wire [96*LANES-1:0] lane_sample_guide;
  wire [8*LANES-1:0]  lane_sample_used;

  window_register_file window_file (
    .clk               (pix_clk),
    .reset             (reset[3]),
    .test_enable       (scan_en),
    .shift_in          (window_shift),
    .phantom_in        (window_phantom),
    .first_in          (window_first),
    .last_in           (window_last),
    .raw_word          (window_raw),
    .guide_word        (window_guide),
    .guide_new         (guide_new),
    .row_fill          (window_fill),
    .row_phase         (window_row_phase),
    .cfa_col           (active_cfa_column),
    .lane_valid        (lane_valid),
    .lane_last         (lane_last),
    .lane_mode_pass    (lane_mode_pass),
    .lane_mode_green   (lane_mode_green),
    .lane_centre_raw   (lane_centre_raw),
    .lane_centre_guide (lane_centre_guide),
    .lane_sample_raw   (lane_sample_raw),
    .lane_sample_guide (lane_sample_guide),
    .lane_sample_used  (lane_sample_used),
    .evict_valid       (evict_valid),
    .evict_raw         (evict_raw),
    .evict_guide       (evict_guide)
  );

  wire [LANES-1:0]    pixel_valid;
  wire [10*LANES-1:0] pixel_data;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : chroma_pass
      chroma_lane correction (
        .clk          (pix_clk),
        .reset        (reset[3]),
        .test_enable  (scan_en),
        .valid_in     (lane_valid),
        .mode_pass    (lane_mode_pass[lane]),
        .mode_green   (lane_mode_green[lane]),
        .centre_raw   (lane_centre_raw[10*lane +: 10]),
        .centre_guide (lane_centre_guide[12*lane +: 12]),
        .sample_raw   (lane_sample_raw[80*lane +: 80]),
        .sample_guide (lane_sample_guide[96*lane +: 96]),
        .sample_used  (lane_sample_used[8*lane +: 8]),
        .similarity   (active_similarity),
        .valid_out    (pixel_valid[lane]),
        .pixel        (pixel_data[10*lane +: 10])
      );
    end
  endgenerate

  // ==========================================================================
  // Output
  // ==========================================================================

  output_stage #(
    .DEPTH (OUTPUT_DEPTH)
  ) output_port (
    .clk              (pix_clk),
    .reset            (reset[3]),
    .test_enable      (scan_en),
    .pixel_valid      (pixel_valid[0]),
    .pixel_data       (pixel_data),
    .output_row       (output_row),
    .output_first_row (output_first_row),
    .white_level      (active_white),
    .out_valid        (out_valid),
    .out_sof          (out_sof),
    .out_sol          (out_sol),
    .out_data         (out_data)
  );

endmodule
