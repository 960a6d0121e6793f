// ============================================================================
// guide_lane_bench.sv
// Unit bench of the guide lane
// ============================================================================

`timescale 1ns/1ps

module guide_lane_bench;

  localparam STIMULUS_WIDTH = 106;
  localparam EXPECT_WIDTH   = 13;
  localparam DEPTH          = 16384;

  reg [STIMULUS_WIDTH-1:0] stimulus [0:DEPTH-1];
  reg [2*EXPECT_WIDTH-1:0] expected [0:DEPTH-1];
  reg [STIMULUS_WIDTH-1:0] drive;

  reg clk = 1'b0;

  always #1 clk = ~clk;

  // Inputs
  wire           reset    = drive[0];
  wire           valid_in = drive[1];
  wire           green    = drive[2];
  wire           p        = drive[3];
  wire           q        = drive[4];
  wire [49:0]    row_h    = drive[54:5];
  wire [49:0]    col_v    = drive[104:55];

  // Outputs
  wire           valid_out;
  wire [11:0]    guide;

  wire [EXPECT_WIDTH-1:0] observed = {guide, valid_out};

  guide_lane dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .valid_in    (valid_in),
    .row_h       (row_h),
    .col_v       (col_v),
    .green       (green),
    .p           (p),
    .q           (q),
    .valid_out   (valid_out),
    .guide       (guide)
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
      $display("BENCH guide_lane PASS %0d edges", edge_index);
      $finish;
    end else begin
      $display("BENCH guide_lane FAIL %0d mismatches", errors);
      $fatal(1, "guide_lane mismatches");
    end
  end

endmodule
