// ============================================================================
// scan_shift_tb.sv
// Shift of known patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int LENGTH_LIMIT = 4096;
  localparam int MARGIN       = 64;
  localparam int CYCLE_LIMIT  = 2 * LENGTH_LIMIT + MARGIN;
  localparam int LANES        = 4;
  localparam int PIXEL_BITS   = 10;
  localparam int BUS_BITS     = 320;
  localparam int REPORT_LIMIT = 4;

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
  reg  [CHAINS-1:0]              scan_in;
  wire [CHAINS-1:0]              scan_out;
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
  // Chain table
  // ==========================================================================

  // One line of flop count and chain count, then one line a chain: index,
  // length, inversion from scan_in to scan_out, and the scan_out index that
  // the netlist's path reaches (-1 where it reaches none).
  int    flops;
  int    lengths  [CHAINS];
  int    parities [CHAINS];
  int    ends     [CHAINS];
  int    longest;
  int    shortest;
  int    failures;
  string table_path;

  task automatic read_table(output bit readable);
    int file;
    int chain_count;
    int index;
    readable = 0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("FAIL table: no +chains= given");
      return;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("FAIL table: %s unreadable", table_path);
      return;
    end
    if ($fscanf(file, "%d %d\n", flops, chain_count) != 2 || chain_count != CHAINS) begin
      $display("FAIL table: %s does not list %0d chains", table_path, CHAINS);
      $fclose(file);
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d %d\n", index, lengths[chain], parities[chain], ends[chain]) != 4
          || index != chain || lengths[chain] < 0 || lengths[chain] > LENGTH_LIMIT) begin
        $display("FAIL table: line of chain %0d unparsed", chain);
        $fclose(file);
        return;
      end
    end
    $fclose(file);
    readable = 1;
  endtask

  // ==========================================================================
  // Patterns and observations
  // ==========================================================================

  bit pattern  [CHAINS][CYCLE_LIMIT];
  bit observed [CHAINS][CYCLE_LIMIT];
  bit unknown  [CHAINS][CYCLE_LIMIT];
  int pattern_bits;
  int cycles;

  // Bits that match pattern bit b at observation b + delay - 1
  function automatic bit arrives(int chain, int output_index, int delay, int parity, int first, int last);
    for (int b = first; b <= last; b++) begin
      if (b + delay - 1 >= cycles)
        return 1;
      if (unknown[output_index][b + delay - 1] || observed[output_index][b + delay - 1] != (pattern[chain][b] ^ parity[0]))
        return 0;
    end
    return 1;
  endfunction

  // Where a chain's pattern appears instead, for the report
  task automatic locate(int chain);
    for (int output_index = 0; output_index < CHAINS; output_index++)
      for (int delay = 1; delay + MARGIN <= cycles; delay++)
        for (int parity = 0; parity < 2; parity++)
          if (arrives(chain, output_index, delay, parity, 0, pattern_bits - 1)) begin
            $display("  chain %0d: its pattern leaves scan_out[%0d] after %0d shifts, %s",
                     chain, output_index, delay, parity ? "inverted" : "not inverted");
            return;
          end
    $display("  chain %0d: its pattern leaves no scan output at any delay", chain);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  real         period_ns;
  int unsigned seed;

  initial begin : main
    bit readable;
    int total;
    int mismatches;
    string polarity;

    pix_clk  = 1'b0;
    failures = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    read_table(readable);
    if (!readable) begin
      $display("BENCH FAIL");
      $finish;
    end

    longest  = 0;
    shortest = LENGTH_LIMIT;
    total    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest  = (lengths[chain] > longest) ? lengths[chain] : longest;
      shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
      total    = total + lengths[chain];
    end
    pattern_bits = longest + MARGIN;
    cycles       = pattern_bits + longest;

    // Functional inputs are held, so only the scan path moves
    scan_en  = 1'b1;
    rst_n    = 1'b1;
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_sol   = 1'b0;
    in_data  = '0;
    pd_in    = '0;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom);

    // Inputs change while the clock is low, outputs are read after the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(period_ns / 2.0);
      pix_clk = 1'b1;
      #(period_ns / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain] === 1'b1;
        unknown[chain][cycle]  = $isunknown(scan_out[chain]);
      end
      #(period_ns / 4.0);
      pix_clk = 1'b0;
    end

    // ========================================================================
    // Verdicts
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      if (lengths[chain] == 0) begin
        $display("FAIL chain %0d: the netlist gives no path from scan_in[%0d] to a scan output", chain, chain);
        failures = failures + 1;
        locate(chain);
        continue;
      end
      for (int b = 0; b < pattern_bits; b++) begin
        int cycle;
        cycle = b + lengths[chain] - 1;
        if (unknown[chain][cycle] || observed[chain][cycle] != (pattern[chain][b] ^ parities[chain][0])) begin
          mismatches = mismatches + 1;
          if (mismatches <= REPORT_LIMIT)
            $display("  chain %0d: bit %0d leaves scan_out[%0d] as %s after %0d shifts, expected %0d",
                     chain, b, chain, unknown[chain][cycle] ? "x" : (observed[chain][cycle] ? "1" : "0"),
                     lengths[chain], pattern[chain][b] ^ parities[chain][0]);
        end
      end
      if (mismatches == 0 && ends[chain] == chain) begin
        polarity = parities[chain] ? "inverted" : "true";
        $display("PASS chain %0d: %0d bits leave scan_out[%0d] after exactly %0d shifts, %s", chain,
                 pattern_bits, chain, lengths[chain], polarity);
      end
      else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, netlist path ends at scan_out[%0d]",
                 chain, mismatches, pattern_bits, lengths[chain], ends[chain]);
        failures = failures + 1;
        locate(chain);
      end
    end

    // Lengths against the flop count
    if (total == flops) begin
      $display("PASS flop count: the chains hold %0d flops, every scan flop of the netlist", total);
    end
    else begin
      $display("FAIL flop count: the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures = failures + 1;
    end
    if (longest - shortest <= 1) begin
      $display("PASS balance: chains of %0d to %0d flops", shortest, longest);
    end
    else begin
      $display("FAIL balance: chains of %0d to %0d flops", shortest, longest);
      failures = failures + 1;
    end

    $display("%0d shifts at %.1f ns, %0d failures", cycles, period_ns, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
