// ============================================================================
// packet_decoder.v
// In-band configuration packets to register writes
// ============================================================================

module packet_decoder (
  input         clk,
  input         reset,
  input         beat_valid,
  input         beat_sof,
  input         beat_sol,
  input  [39:0] beat_data,
  input         row_slot,
  output        write_enable,
  output [7:0]  write_address,
  output [31:0] write_data
);

  localparam HEADER_CODE = 8'hA5;

  reg       packet_open;
  reg [3:0] payload_left;

  // Beat classes
  // No packet is open inside row slots, since the row start beat cut it.
  wire payload = packet_open & beat_valid & ~beat_sof & ~beat_sol;
  wire header  = beat_valid & beat_sof & ~beat_sol & ~row_slot & (beat_data[39:32] == HEADER_CODE);

  // Packet state
  always @(posedge clk) begin
    if (reset) begin
      packet_open  <= 1'b0;
      payload_left <= 4'd0;
    end else if (payload) begin
      packet_open  <= payload_left != 4'd1;
      payload_left <= payload_left - 4'd1;
    end else begin
      packet_open  <= header & (beat_data[3:0] != 4'd0);
      payload_left <= beat_data[3:0];
    end
  end

  // Register write
  assign write_enable  = payload;
  assign write_address = beat_data[39:32];
  assign write_data    = beat_data[31:0];

endmodule
