// ============================================================================
// window_register_file_bench.sv
// Unit bench of the window register file
// ============================================================================

`timescale 1ns/1ps

module window_register_file_bench;

  localparam STIMULUS_WIDTH = 492;
  localparam EXPECT_WIDTH   = 1315;
  localparam DEPTH          = 16384;

  reg [STIMULUS_WIDTH-1:0] stimulus [0:DEPTH-1];
  reg [2*EXPECT_WIDTH-1:0] expected [0:DEPTH-1];
  reg [STIMULUS_WIDTH-1:0] drive;

  reg clk = 1'b0;

  always #1 clk = ~clk;

  // Inputs
  wire           reset      = drive[0];
  wire           shift_in   = drive[1];
  wire           phantom_in = drive[2];
  wire           first_in   = drive[3];
  wire           last_in    = drive[4];
  wire [2:0]     row_fill   = drive[7:5];
  wire [1:0]     row_phase  = drive[9:8];
  wire           cfa_col    = drive[10];
  wire [239:0]   raw_word   = drive[250:11];
  wire [191:0]   guide_word = drive[442:251];
  wire [47:0]    guide_new  = drive[490:443];

  // Outputs
  wire           lane_valid;
  wire           lane_last;
  wire [3:0]     lane_mode_pass;
  wire [3:0]     lane_mode_green;
  wire [39:0]    lane_centre_raw;
  wire [47:0]    lane_centre_guide;
  wire [319:0]   lane_sample_raw;
  wire [383:0]   lane_sample_guide;
  wire [31:0]    lane_sample_used;
  wire           evict_valid;
  wire [239:0]   evict_raw;
  wire [239:0]   evict_guide;

  wire [EXPECT_WIDTH-1:0] observed = {evict_guide, evict_raw, evict_valid, lane_sample_used, lane_sample_guide, lane_sample_raw, lane_centre_guide, lane_centre_raw, lane_mode_green, lane_mode_pass, lane_last, lane_valid};

  window_register_file dut (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .shift_in          (shift_in),
    .phantom_in        (phantom_in),
    .first_in          (first_in),
    .last_in           (last_in),
    .raw_word          (raw_word),
    .guide_word        (guide_word),
    .guide_new         (guide_new),
    .row_fill          (row_fill),
    .row_phase         (row_phase),
    .cfa_col           (cfa_col),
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

  // Replay and compare
  string  folder;
  integer edge_index;
  integer errors;

  reg [EXPECT_WIDTH-1:0] value;
  reg [EXPECT_WIDTH-1:0] mask;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    errors = 0;
    edge_index = 0;
    drive = stimulus[0];
    while (!stimulus[edge_index][STIMULUS_WIDTH-1]) begin
      @(negedge clk);
      {mask, value} = expected[edge_index];
      if (((observed ^ value) & mask) !== {EXPECT_WIDTH{1'b0}}) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("MISMATCH at edge %0d: observed %h expected %h mask %h", edge_index, observed, value, mask);
      end
      edge_index = edge_index + 1;
      drive = stimulus[edge_index];
    end
    if (errors == 0) begin
      $display("BENCH window_register_file PASS %0d edges", edge_index);
      $finish;
    end else begin
      $display("BENCH window_register_file FAIL %0d mismatches", errors);
      $fatal(1, "window_register_file mismatches");
    end
  end

endmodule
