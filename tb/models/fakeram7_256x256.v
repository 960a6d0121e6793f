// ============================================================================
// fakeram7_256x256.v
// Simulation model of the 256-word by 256-bit SRAM macro
// ============================================================================

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:255];

  wire read_known   = ce_in === 1'b1 && we_in === 1'b0;
  wire write_known  = ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx;
  wire write_doubt  = ce_in !== 1'b0 && we_in !== 1'b0 && !write_known;
  wire address_lost = ^addr_in === 1'bx;

  integer word;

  // Read data holds the word only in the cycle after a read. A write
  // replaces the word, where the kit's own model ORs it in.
  //
  // A two-state simulator never sees an unknown control. A four-state one
  // loses the addressed word, or every word for an unknown address, where a
  // write cannot be ruled out.
  always @(posedge clk) begin
    rd_out <= {256{1'bx}};
    if (read_known)
      rd_out <= memory[addr_in];
    if (write_known)
      memory[addr_in] <= wd_in;
    if (write_doubt && address_lost) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {256{1'bx}};
    end
    if (write_doubt && !address_lost)
      memory[addr_in] <= {256{1'bx}};
  end

endmodule
