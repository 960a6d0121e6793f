// ============================================================================
// guide_window_bench.sv
// Unit bench of the guide window
// ============================================================================

`timescale 1ns/1ps

module guide_window_bench;

  localparam STIMULUS_WIDTH = 212;
  localparam EXPECT_WIDTH   = 414;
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
  wire [199:0]   raw_rows   = drive[210:11];

  // Outputs
  wire           cross_valid;
  wire           cross_last;
  wire [3:0]     cross_green;
  wire [3:0]     cross_p;
  wire [3:0]     cross_q;
  wire [199:0]   cross_h;
  wire [199:0]   cross_v;

  wire [EXPECT_WIDTH-1:0] observed = {cross_v, cross_h, cross_q, cross_p, cross_green, cross_last, cross_valid};

  guide_window dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .shift_in    (shift_in),
    .phantom_in  (phantom_in),
    .first_in    (first_in),
    .last_in     (last_in),
    .raw_rows    (raw_rows),
    .row_fill    (row_fill),
    .row_phase   (row_phase),
    .cfa_col     (cfa_col),
    .cross_valid (cross_valid),
    .cross_h     (cross_h),
    .cross_v     (cross_v),
    .cross_green (cross_green),
    .cross_p     (cross_p),
    .cross_q     (cross_q),
    .cross_last  (cross_last)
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
      $display("BENCH guide_window PASS %0d edges", edge_index);
      $finish;
    end else begin
      $display("BENCH guide_window FAIL %0d mismatches", errors);
      $fatal(1, "guide_window mismatches");
    end
  end

endmodule
