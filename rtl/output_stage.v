// ============================================================================
// output_stage.v
// Output pipeline, row flags and Bayer port registers
// ============================================================================

module output_stage #(
  parameter DEPTH = 4
) (
  input             clk,
  input             reset,
  input             test_enable,
  input             pixel_valid,
  input      [39:0] pixel_data,
  input             output_row,
  input             output_first_row,
  input      [9:0]  white_level,
  output reg        out_valid,
  output reg        out_sof,
  output reg        out_sol,
  output reg [39:0] out_data
);

  // Rows are at least HB_MIN idle edges apart, so the first beat of a row
  // is the one that follows an idle edge.
  wire [DEPTH:0]       stage_valid;
  wire [DEPTH:0]       stage_first;
  wire [40*DEPTH+39:0] stage_data;
  reg                  pixel_seen;

  always @(posedge clk) begin
    if (reset)
      pixel_seen <= 1'b0;
    else
      pixel_seen <= pixel_valid;
  end

  assign stage_valid[0]   = pixel_valid;
  assign stage_first[0]   = pixel_valid & ~pixel_seen;
  assign stage_data[39:0] = pixel_data;

  // White-level clip
  // It sits before the second delay stage, whose input had no logic, so no
  // edge is added and the port registers still drive their pins directly.
  localparam CLIP_STAGE = 2;

  wire [39:0] clipped_data;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : clip
      wire [9:0] value = stage_data[40*(CLIP_STAGE-1) + 10*pixel +: 10];
      assign clipped_data[10*pixel +: 10] = (value > white_level) ? white_level : value;
    end
  endgenerate

  // Delay stages towards the south edge
  genvar stage;
  generate
    for (stage = 1; stage <= DEPTH; stage = stage + 1) begin : delay
      reg         valid;
      reg         first;
      reg  [39:0] data;
      wire [39:0] data_next;
      wire        data_clk;

      always @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
          first <= 1'b0;
        end else begin
          valid <= stage_valid[stage-1];
          first <= stage_first[stage-1];
        end
      end

      if (stage == CLIP_STAGE) begin : clipped
        assign data_next = clipped_data;
      end else begin : passed
        assign data_next = stage_data[40*(stage-1) +: 40];
      end

      clock_gate gate (.clk(clk), .enable(stage_valid[stage-1]), .test_enable(test_enable), .gated_clk(data_clk));

      always @(posedge data_clk)
        data <= data_next;

      assign stage_valid[stage]         = valid;
      assign stage_first[stage]         = first;
      assign stage_data[40*stage +: 40] = data;
    end
  endgenerate

  // Port registers
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_sol   <= 1'b0;
    end else begin
      out_valid <= stage_valid[DEPTH] & output_row;
      out_sof   <= stage_first[DEPTH] & output_row & output_first_row;
      out_sol   <= stage_first[DEPTH] & output_row;
    end
  end

  always @(posedge clk)
    out_data <= stage_data[40*DEPTH +: 40];

endmodule
