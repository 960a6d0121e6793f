// ============================================================================
// launceston_tb.sv
// Self-checking top-level testbench of the remosaic engine
// ============================================================================

`timescale 1ns/1ps

module launceston_tb;

  localparam int LANES          = 4;
  localparam int PIXEL_BITS     = 10;
  localparam int BUS_BITS       = 320;
  localparam int CASE_DEPTH     = 1 << 18;
  localparam int BLANKING_MIN   = 32;
  localparam int WIDTH_MIN      = 16;
  localparam int WIDTH_MAX      = 2048;
  localparam int WIDTH_DEFAULT  = 2040;
  localparam int HEIGHT_MAX     = 16380;
  localparam int LATENCY        = 28;
  localparam int RESET_MIN      = 4;
  localparam int RESET_RECOVERY = 2;
  localparam int REPORT_LIMIT   = 10;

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
  // Run settings and case files
  // ==========================================================================

  real         period_ns;
  realtime     half_period;
  realtime     quarter_period;
  int unsigned seed;
  string       test_name;
  string       case_folder;
  string       stimulus_path;
  string       expected_path;
  bit          workload;

  reg [47:0]   stimulus [0:CASE_DEPTH-1];
  reg [47:0]   expected [0:CASE_DEPTH-1];
  int          case_edges;
  int          errors;
  bit          finished;

  // Error report and early stop
  task automatic report_error(input int edge_number, input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_number, message);
    if (errors >= REPORT_LIMIT)
      finish_run();
  endtask

  // Some simulators go on with the calling process after $finish, so every
  // ending parks its caller until the time step closes.
  task automatic fatal_setup(input string message);
    finished = 1'b1;
    $display("ERROR %s", message);
    $display("BENCH FAIL");
    $finish;
    forever
      #1;
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", case_edges);
    if (errors == 0) begin
      $display("test %s: %0d edges checked", test_name, case_edges);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever
      #1;
  endtask

  // Case loading
  task automatic load_case();
    int handle;
    int stimulus_edges;
    int expected_edges;

    stimulus_path = {case_folder, "/", test_name, ".stim.hex"};
    expected_path = {case_folder, "/", test_name, ".expect.hex"};

    handle = $fopen(stimulus_path, "r");
    if (handle == 0)
      fatal_setup({"missing stimulus file ", stimulus_path});
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0)
      fatal_setup({"missing expected file ", expected_path});
    $fclose(handle);

    for (int i = 0; i < CASE_DEPTH; i++) begin
      stimulus[i] = 48'd0;
      expected[i] = 48'd0;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    stimulus_edges = -1;
    expected_edges = -1;
    for (int i = CASE_DEPTH - 1; i >= 0; i--) begin
      if ($isunknown(stimulus[i]) || $isunknown(expected[i]))
        fatal_setup($sformatf("unreadable case line %0d", i));
      if (stimulus[i][47])
        stimulus_edges = i;
      if (expected[i][47])
        expected_edges = i;
    end
    if (stimulus_edges < 0)
      fatal_setup({"no end marker in ", stimulus_path});
    if (expected_edges < 0)
      fatal_setup({"no end marker in ", expected_path});
    if (stimulus_edges != expected_edges)
      fatal_setup($sformatf("stimulus has %0d edges, expected file %0d", stimulus_edges, expected_edges));
    if (stimulus_edges == 0)
      fatal_setup("empty case");
    case_edges = stimulus_edges;
  endtask

  // ==========================================================================
  // Phase-detect bus history
  // ==========================================================================

  reg [BUS_BITS-1:0] bus_history [0:3];

  task automatic drive_bus(input int edge_number);
    for (int i = 0; i < BUS_BITS / 32; i++)
      pd_in[32*i +: 32] = $urandom;
    bus_history[edge_number % 4] = pd_in;
  endtask

  task automatic check_bus(input int edge_number);
    reg [BUS_BITS-1:0] sent;
    if (edge_number >= 3) begin
      sent = bus_history[(edge_number - 3) % 4];
      if (pd_out !== sent)
        report_error(edge_number, $sformatf("pd_out expected 0x%080h actual 0x%080h", sent, pd_out));
    end
  endtask

  // ==========================================================================
  // Comparison against the expected stream
  // ==========================================================================

  task automatic check_expected(input int edge_number);
    reg [47:0] word;
    word = expected[edge_number];
    if (word[44]) begin
      if ($isunknown({out_valid, out_sof, out_sol}))
        report_error(edge_number, $sformatf("unknown flags out_valid %b out_sof %b out_sol %b",
                                            out_valid, out_sof, out_sol));
      if (out_valid !== word[43])
        report_error(edge_number, $sformatf("out_valid expected %b actual %b", word[43], out_valid));
      if (out_sof !== word[42])
        report_error(edge_number, $sformatf("out_sof expected %b actual %b", word[42], out_sof));
      if (out_sol !== word[41])
        report_error(edge_number, $sformatf("out_sol expected %b actual %b", word[41], out_sol));
      if (word[43] && out_data !== word[39:0])
        report_error(edge_number, $sformatf("out_data expected 0x%010h actual 0x%010h", word[39:0], out_data));
    end
  endtask

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // Output rows are judged from the first edge at which a reset has acted.
  // A row may end early only when the reset pin was sampled low four edges
  // before, and the first row after a reset must start a frame.
  bit  reset_seen;
  int  reset_first_edge;
  bit  row_open;
  int  row_beats;
  int  frame_width;
  int  frame_rows;
  int  idle_edges;
  bit  frame_needed;
  int  quiet_end;
  int  reset_low;

  // A frame started at the first edge after the release, m + 2, outputs no
  // earlier than four rows of the narrowest width and least blanking later.
  localparam int FRAME_AFTER_RELEASE = RESET_RECOVERY + 4 * (WIDTH_MIN + BLANKING_MIN) + LATENCY;

  // The stimulus may not hold a reset shorter than the specification's minimum
  task automatic check_reset_length(input int edge_number);
    if (!stimulus[edge_number][44]) begin
      reset_low = reset_low + 1;
    end
    else begin
      if (reset_low > 0 && reset_low < RESET_MIN)
        report_error(edge_number, $sformatf("reset of %0d samples, shorter than the minimum of %0d",
                                            reset_low, RESET_MIN));
      reset_low = 0;
    end
  endtask

  function automatic bit reset_sampled(input int edge_number);
    if (edge_number < 0)
      return 1'b0;
    return !stimulus[edge_number][44];
  endfunction

  task automatic check_protocol(input int edge_number);
    bit quiet;
    bit cut;

    if (!reset_seen && reset_sampled(edge_number)) begin
      reset_seen       = 1'b1;
      reset_first_edge = edge_number;
    end
    if (!reset_seen || edge_number < reset_first_edge + 4)
      return;

    if ($isunknown({out_valid, out_sof, out_sol})) begin
      report_error(edge_number, "unknown output flags after reset");
      return;
    end

    cut   = reset_sampled(edge_number - 4);
    quiet = cut || reset_sampled(edge_number - 5);

    if (out_sof && !(out_sol && out_valid))
      report_error(edge_number, "out_sof without out_sol and out_valid");
    if (out_sol && !out_valid)
      report_error(edge_number, "out_sol without out_valid");
    if (quiet && out_valid)
      report_error(edge_number, "out_valid during reset");
    else if (out_valid && edge_number < quiet_end)
      report_error(edge_number, $sformatf("out_valid %0d edges before a new frame can output after reset",
                                          quiet_end - edge_number));

    // A low sample at edge k puts the release at k + 1 or later
    if (cut) begin
      quiet_end    = edge_number - 4 + 1 + FRAME_AFTER_RELEASE;
      frame_needed = 1'b1;
      if (row_open && !out_valid) begin
        row_open   = 1'b0;
        idle_edges = 0;
      end
    end

    // Row in progress
    if (row_open) begin
      if (out_valid && out_sol) begin
        report_error(edge_number, $sformatf("row start after %0d beats of a row", row_beats));
        row_beats = 1;
      end
      else if (out_valid) begin
        row_beats = row_beats + 1;
        if (frame_width != 0 && row_beats == frame_width + 1)
          report_error(edge_number, $sformatf("row longer than the frame's %0d beats", frame_width));
        if (row_beats == WIDTH_MAX + 1)
          report_error(edge_number, "row longer than the largest width");
      end
      else begin
        row_open   = 1'b0;
        idle_edges = 1;
        if (row_beats < WIDTH_MIN)
          report_error(edge_number, $sformatf("row of %0d beats", row_beats));
        if (workload && row_beats != WIDTH_DEFAULT)
          report_error(edge_number, $sformatf("workload row of %0d beats, not %0d", row_beats, WIDTH_DEFAULT));
        if (frame_width == 0)
          frame_width = row_beats;
        else if (row_beats != frame_width)
          report_error(edge_number, $sformatf("row of %0d beats in a frame of %0d", row_beats, frame_width));
      end
    end

    // Between rows
    else begin
      if (out_valid && !out_sol)
        report_error(edge_number, "beat outside a row");
      if (out_valid && out_sol) begin
        if (idle_edges < BLANKING_MIN)
          report_error(edge_number, $sformatf("row start after %0d idle edges", idle_edges));
        if (out_sof) begin
          frame_needed = 1'b0;
          frame_width  = 0;
          frame_rows   = 0;
        end
        else if (frame_needed)
          report_error(edge_number, "row without a frame start after reset");
        frame_rows = frame_rows + 1;
        if (frame_rows == HEIGHT_MAX + 1)
          report_error(edge_number, "frame taller than the largest height");
        row_open  = 1'b1;
        row_beats = 1;
      end
      else if (idle_edges < CASE_DEPTH)
        idle_edges = idle_edges + 1;
    end
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  int input_row_edge [0:HEIGHT_MAX-1];
  int input_row;
  int output_row;
  int output_row_edge;
  int row_cycles;
  int latency_cycles;

  task automatic measure_figures(input int edge_number);
    reg [47:0] word;
    word = stimulus[edge_number];

    if (word[44] && word[43] && word[41]) begin
      if (word[42])
        input_row = 0;
      else if (input_row >= 0)
        input_row = input_row + 1;
      if (input_row >= 0 && input_row < HEIGHT_MAX)
        input_row_edge[input_row] = edge_number;
    end

    if (out_valid === 1'b1 && out_sol === 1'b1) begin
      if (out_sof === 1'b1)
        output_row = 0;
      else if (output_row >= 0) begin
        output_row = output_row + 1;
        if (edge_number - output_row_edge > row_cycles)
          row_cycles = edge_number - output_row_edge;
      end
      output_row_edge = edge_number;
      if (output_row >= 0 && output_row <= input_row && output_row < HEIGHT_MAX)
        if (edge_number - input_row_edge[output_row] > latency_cycles)
          latency_cycles = edge_number - input_row_edge[output_row];
    end
  endtask

  task automatic print_figures();
    if (row_cycles == 0 || latency_cycles == 0)
      report_error(case_edges, "no output rows to measure");
    $display("FIGURE lanes %0d", $bits(in_data) / PIXEL_BITS);
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
  endtask

  // ==========================================================================
  // Clock, stimulus and checks
  // ==========================================================================

  // Inputs change a quarter period before outputs are sampled, and outputs
  // are sampled a quarter period before the rising edge that captures them.
  task automatic apply_stimulus(input int edge_number);
    reg [47:0] word;
    word     = stimulus[edge_number];
    rst_n    = word[44];
    in_valid = word[43];
    in_sof   = word[42];
    in_sol   = word[41];
    in_data  = word[39:0];
    drive_bus(edge_number);
  endtask

  initial begin : main
    pix_clk          = 1'b0;
    rst_n            = 1'b0;
    in_valid         = 1'b0;
    in_sof           = 1'b0;
    in_sol           = 1'b0;
    in_data          = '0;
    scan_en          = 1'b0;
    scan_in          = '0;
    pd_in            = '0;
    errors           = 0;
    finished         = 1'b0;
    case_edges       = 0;
    reset_seen       = 1'b0;
    reset_first_edge = 0;
    row_open         = 1'b0;
    row_beats        = 0;
    frame_width      = 0;
    frame_rows       = 0;
    idle_edges       = CASE_DEPTH;
    frame_needed     = 1'b1;
    quiet_end        = 0;
    reset_low        = 0;
    input_row        = -1;
    output_row       = -1;
    output_row_edge  = 0;
    row_cycles       = 0;
    latency_cycles   = 0;
    for (int i = 0; i < 4; i++)
      bus_history[i] = '0;

    // Settings
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6666;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      fatal_setup("no +test given");
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (period_ns <= 0.0)
      fatal_setup("period_ns must be positive");
    workload       = (test_name == "workload") || $test$plusargs("workload");
    half_period    = period_ns / 2.0;
    quarter_period = period_ns / 4.0;
    void'($urandom(seed));
    $display("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);

    load_case();

    // Edge loop
    for (int edge_number = 0; edge_number < case_edges; edge_number++) begin
      apply_stimulus(edge_number);
      #(quarter_period);
      check_bus(edge_number);
      check_expected(edge_number);
      check_protocol(edge_number);
      check_reset_length(edge_number);
      if (workload)
        measure_figures(edge_number);
      #(half_period - quarter_period);
      pix_clk = 1'b1;
      #(half_period);
      pix_clk = 1'b0;
    end

    if (workload)
      print_figures();
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The edge loop ends by itself, so this fires only if the loop stalls.
  // A shorter limit (+watchdog_edges) shows that it fires.
  initial begin : watchdog
    int limit;
    #1;
    wait (case_edges > 0);
    if (!$value$plusargs("watchdog_edges=%d", limit))
      limit = case_edges + 64;
    #(limit * period_ns);
    if (!finished) begin
      $display("ERROR watchdog after %0d edges", limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
