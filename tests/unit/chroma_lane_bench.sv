// ============================================================================
// chroma_lane_bench.sv
// Unit bench of the chroma lane
// ============================================================================

`timescale 1ns/1ps

module chroma_lane_bench;

  localparam STIMULUS_WIDTH = 275;
  localparam EXPECT_WIDTH   = 11;
  localparam DEPTH          = 16384;

  reg [STIMULUS_WIDTH-1:0] stimulus [0:DEPTH-1];
  reg [2*EXPECT_WIDTH-1:0] expected [0:DEPTH-1];
  reg [STIMULUS_WIDTH-1:0] drive;

  reg clk = 1'b0;

  always #1 clk = ~clk;

  // Inputs
  wire           reset        = drive[0];
  wire           valid_in     = drive[1];
  wire           mode_pass    = drive[2];
  wire           mode_green   = drive[3];
  wire [9:0]     centre_raw   = drive[13:4];
  wire [11:0]    centre_guide = drive[25:14];
  wire [79:0]    sample_raw   = drive[105:26];
  wire [95:0]    sample_guide = drive[201:106];
  wire [7:0]     sample_used  = drive[209:202];
  wire [63:0]    similarity   = drive[273:210];

  // Outputs
  wire           valid_out;
  wire [9:0]     pixel;

  wire [EXPECT_WIDTH-1:0] observed = {pixel, valid_out};

  chroma_lane dut (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .valid_in     (valid_in),
    .mode_pass    (mode_pass),
    .mode_green   (mode_green),
    .centre_raw   (centre_raw),
    .centre_guide (centre_guide),
    .sample_raw   (sample_raw),
    .sample_guide (sample_guide),
    .sample_used  (sample_used),
    .similarity   (similarity),
    .valid_out    (valid_out),
    .pixel        (pixel)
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
      $display("BENCH chroma_lane PASS %0d edges", edge_index);
      $finish;
    end else begin
      $display("BENCH chroma_lane FAIL %0d mismatches", errors);
      $fatal(1, "chroma_lane mismatches");
    end
  end

endmodule
