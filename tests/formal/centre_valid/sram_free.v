// ============================================================================
// sram_free.v
// SRAM macro whose read data are left free
// ============================================================================

// The proof gives the read data a free value in every cycle, which covers
// whatever the macro may hold.
module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

endmodule
