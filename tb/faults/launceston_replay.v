// ============================================================================
// launceston_replay.v
// Stand-in top that replays a recorded output stream
// ============================================================================

module launceston (
  input              pix_clk,
  input              rst_n,
  input              in_valid,
  input              in_sof,
  input              in_sol,
  input      [39:0]  in_data,
  input              scan_en,
  input      [15:0]  scan_in,
  output     [15:0]  scan_out,
  output             out_valid,
  output             out_sof,
  output             out_sol,
  output     [39:0]  out_data,
  input      [319:0] pd_in,
  output     [319:0] pd_out
);

  localparam DEPTH = 1 << 18;

  reg [47:0]  stream [0:DEPTH-1];
  reg [319:0] bus_stage [0:4];
  integer     edge_count;
  integer     bus_stages;
  integer     i;
  reg [1023:0] path;

  // Stream and bus depth
  initial begin
    edge_count = 0;
    if (!$value$plusargs("replay=%s", path))
      $display("ERROR no +replay stream");
    else
      $readmemh(path, stream);
    if (!$value$plusargs("bus_stages=%d", bus_stages))
      bus_stages = 3;
  end

  // Outputs
  assign out_valid = stream[edge_count][43];
  assign out_sof   = stream[edge_count][42];
  assign out_sol   = stream[edge_count][41];
  assign out_data  = stream[edge_count][39:0];
  assign scan_out  = 16'd0;
  assign pd_out    = bus_stage[bus_stages - 1];

  always @(posedge pix_clk) begin
    edge_count <= edge_count + 1;
    bus_stage[0] <= pd_in;
    for (i = 1; i < 5; i = i + 1)
      bus_stage[i] <= bus_stage[i - 1];
  end

endmodule
