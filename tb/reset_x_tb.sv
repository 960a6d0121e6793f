// ============================================================================
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES        = 4;
  localparam int PIXEL_BITS   = 10;
  localparam int BUS_BITS     = 320;
  localparam int RESET_MIN    = 4;
  localparam int RESET_EDGE   = 3;
  localparam int WIDTH        = 16;
  localparam int HEIGHT       = 8;
  localparam int ROW_PERIOD   = 56;
  localparam int FRAME_EDGE   = 40;
  localparam int REPORT_LIMIT = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg                            pix_clk;
  reg                            rst_n;
  reg                            in_valid;
  reg                            in_sof;
  reg                            in_sol;
  reg  [LANES*PIXEL_BITS-1:0]    in_data;
  reg                            scan_en;
  reg  [15:0]                    scan_in;
  wire [15:0]                    scan_out;
  wire                           out_valid;
  wire                           out_sof;
  wire                           out_sol;
  wire [LANES*PIXEL_BITS-1:0]    out_data;
  reg  [BUS_BITS-1:0]            pd_in;
  wire [BUS_BITS-1:0]            pd_out;

  launceston dut (
    .pix_clk   (pix_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_sol    (in_sol),
    .in_data   (in_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_sol   (out_sol),
    .out_data  (out_data),
    .pd_in     (pd_in),
    .pd_out    (pd_out)
  );

  // ==========================================================================
  // Schedule
  // ==========================================================================

  real         period_ns;
  realtime     half_period;
  realtime     quarter_period;
  int unsigned seed;
  int          reset_cycles;
  int          release_edge;
  int          frame_start;
  int          last_edge;
  int          errors;
  int          rows;
  int          frames;
  int          beats;

  task automatic report_error(input int edge_number, input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_number, message);
  endtask

  // Inputs other than the clock and the scan enable stay unknown until the
  // last edge at which the reset drops them. The scan enable is a mode pin
  // and is held in functional mode throughout.
  task automatic apply_inputs(input int edge_number);
    int offset;
    int row;
    int group;

    scan_en = 1'b0;
    scan_in = 'x;
    pd_in   = 'x;

    // Reset pin
    if (edge_number < RESET_EDGE)
      rst_n = 1'bx;
    else if (edge_number < release_edge)
      rst_n = 1'b0;
    else
      rst_n = 1'b1;

    // Beats
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_sol   = 1'b0;
    in_data  = 'x;
    if (edge_number < release_edge + 2) begin
      in_valid = 1'bx;
      in_sof   = 1'bx;
      in_sol   = 1'bx;
    end

    // Configuration packet
    offset = edge_number - (release_edge + 8);
    if (offset == 0) begin
      in_valid = 1'b1;
      in_sof   = 1'b1;
      in_data  = {8'hA5, 28'd0, 4'd3};
    end
    else if (offset == 1) begin
      in_valid = 1'b1;
      in_data  = {8'h01, 32'(WIDTH)};
    end
    else if (offset == 2) begin
      in_valid = 1'b1;
      in_data  = {8'h02, 32'(HEIGHT)};
    end
    else if (offset == 3) begin
      in_valid = 1'b1;
      in_data  = {8'h03, 32'd0};
    end

    // Frame
    offset = edge_number - frame_start;
    if (offset >= 0 && offset < HEIGHT * ROW_PERIOD) begin
      row   = offset / ROW_PERIOD;
      group = offset % ROW_PERIOD;
      if (group < WIDTH) begin
        in_valid = 1'b1;
        in_sof   = (row == 0 && group == 0);
        in_sol   = (group == 0);
        for (int lane = 0; lane < LANES; lane++)
          in_data[PIXEL_BITS*lane +: PIXEL_BITS] = PIXEL_BITS'($urandom);
      end
    end
  endtask

  task automatic check_outputs(input int edge_number);
    if (edge_number == 0 && !$isunknown(out_valid))
      report_error(edge_number, "out_valid known before reset, so the start is not unknown");
    if (edge_number >= RESET_EDGE + 4) begin
      if ($isunknown(out_valid))
        report_error(edge_number, "out_valid unknown");
      if ($isunknown(out_sof))
        report_error(edge_number, "out_sof unknown");
      if ($isunknown(out_sol))
        report_error(edge_number, "out_sol unknown");
      if ($isunknown(scan_out))
        report_error(edge_number, $sformatf("scan_out unknown (%b)", scan_out));
    end

    // Output rows
    if (out_valid === 1'b1) begin
      beats = beats + 1;
      if (out_sol === 1'b1)
        rows = rows + 1;
      if (out_sof === 1'b1)
        frames = frames + 1;
    end
  endtask

  // ==========================================================================
  // Clock and edge loop
  // ==========================================================================

  initial begin : main
    pix_clk = 1'b0;
    errors  = 0;
    rows    = 0;
    frames  = 0;
    beats   = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6666;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = RESET_MIN;
    half_period    = period_ns / 2.0;
    quarter_period = period_ns / 4.0;
    release_edge   = RESET_EDGE + reset_cycles;
    frame_start    = release_edge + FRAME_EDGE;
    last_edge      = frame_start + (HEIGHT + 4) * ROW_PERIOD + 64;
    void'($urandom(seed));
    $display("reset low for %0d edges from edge %0d", reset_cycles, RESET_EDGE);

    for (int edge_number = 0; edge_number < last_edge; edge_number++) begin
      apply_inputs(edge_number);
      #(quarter_period);
      check_outputs(edge_number);
      #(half_period - quarter_period);
      pix_clk = 1'b1;
      #(half_period);
      pix_clk = 1'b0;
    end

    // Traffic after reset
    if (frames != 1 || rows != HEIGHT || beats != HEIGHT * WIDTH)
      report_error(last_edge, $sformatf("%0d frames, %0d rows and %0d beats out, expected 1, %0d and %0d",
                                        frames, rows, beats, HEIGHT, HEIGHT * WIDTH));

    $display("%0d edges, %0d errors", last_edge, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
