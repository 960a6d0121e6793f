diff --git a/rtl/config_registers.v b/rtl/config_registers.v
index 67b8305..fe16307 100644
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -15,7 +15,8 @@ module config_registers (
   output            shadow_cfa_row,
   output reg [11:0] active_width,
   output reg        active_cfa_column,
-  output reg [63:0] active_similarity
+  output reg [63:0] active_similarity,
+  output reg [9:0]  active_white
 );
 
   localparam ADDRESS_WIDTH  = 8'h01;
@@ -23,14 +24,17 @@ module config_registers (
   localparam ADDRESS_CFA    = 8'h03;
   localparam ADDRESS_SIM_LO = 8'h04;
   localparam ADDRESS_SIM_HI = 8'h05;
+  localparam ADDRESS_WHITE  = 8'h06;
 
   localparam DEFAULT_WIDTH      = 12'd2040;
   localparam DEFAULT_HEIGHT     = 14'd6144;
   localparam DEFAULT_CFA        = 2'd0;
   localparam DEFAULT_SIMILARITY = 64'h0011_2234_568A_CDEF;
+  localparam DEFAULT_WHITE      = 10'd1023;
 
   reg [1:0]  shadow_cfa;
   reg [63:0] shadow_similarity;
+  reg [9:0]  shadow_white;
 
   assign shadow_cfa_row = shadow_cfa[1];
 
@@ -52,6 +56,7 @@ module config_registers (
       shadow_height     <= DEFAULT_HEIGHT;
       shadow_cfa        <= DEFAULT_CFA;
       shadow_similarity <= DEFAULT_SIMILARITY;
+      shadow_white      <= DEFAULT_WHITE;
     end else if (write_enable) begin
       if (write_address == ADDRESS_WIDTH)
         shadow_width <= width_clamped;
@@ -63,21 +68,25 @@ module config_registers (
         shadow_similarity[31:0] <= write_data;
       if (write_address == ADDRESS_SIM_HI)
         shadow_similarity[63:32] <= write_data;
+      if (write_address == ADDRESS_WHITE)
+        shadow_white <= write_data[9:0];
     end
   end
 
   // Active registers
   // The row engine takes the height and the CFA row origin straight from the
-  // shadow registers at the frame start, so only these three are kept here.
+  // shadow registers at the frame start, so only these four are kept here.
   always @(posedge clk) begin
     if (reset) begin
       active_width      <= DEFAULT_WIDTH;
       active_cfa_column <= DEFAULT_CFA[0];
       active_similarity <= DEFAULT_SIMILARITY;
+      active_white      <= DEFAULT_WHITE;
     end else if (frame_load) begin
       active_width      <= shadow_width;
       active_cfa_column <= shadow_cfa[0];
       active_similarity <= shadow_similarity;
+      active_white      <= shadow_white;
     end
   end
 
diff --git a/rtl/launceston.v b/rtl/launceston.v
index 3934ff1..4b3accf 100644
--- a/rtl/launceston.v
+++ b/rtl/launceston.v
@@ -101,6 +101,7 @@ module launceston (
   wire [11:0] active_width;
   wire        active_cfa_column;
   wire [63:0] active_similarity;
+  wire [9:0]  active_white;
 
   config_registers configuration (
     .clk               (pix_clk),
@@ -114,7 +115,8 @@ module launceston (
     .shadow_cfa_row    (shadow_cfa_row),
     .active_width      (active_width),
     .active_cfa_column (active_cfa_column),
-    .active_similarity (active_similarity)
+    .active_similarity (active_similarity),
+    .active_white      (active_white)
   );
 
   wire        stream_valid;
@@ -338,6 +340,7 @@ module launceston (
     .pixel_data       (pixel_data),
     .output_row       (output_row),
     .output_first_row (output_first_row),
+    .white_level      (active_white),
     .out_valid        (out_valid),
     .out_sof          (out_sof),
     .out_sol          (out_sol),
diff --git a/rtl/output_stage.v b/rtl/output_stage.v
index d7851b8..2e7db58 100644
--- a/rtl/output_stage.v
+++ b/rtl/output_stage.v
@@ -13,6 +13,7 @@ module output_stage #(
   input      [39:0] pixel_data,
   input             output_row,
   input             output_first_row,
+  input      [9:0]  white_level,
   output reg        out_valid,
   output reg        out_sof,
   output reg        out_sol,
@@ -37,14 +38,30 @@ module output_stage #(
   assign stage_first[0]   = pixel_valid & ~pixel_seen;
   assign stage_data[39:0] = pixel_data;
 
+  // White-level clip
+  // It sits before the second delay stage, whose input had no logic, so no
+  // edge is added and the port registers still drive their pins directly.
+  localparam CLIP_STAGE = 2;
+
+  wire [39:0] clipped_data;
+
+  genvar pixel;
+  generate
+    for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : clip
+      wire [9:0] value = stage_data[40*(CLIP_STAGE-1) + 10*pixel +: 10];
+      assign clipped_data[10*pixel +: 10] = (value > white_level) ? white_level : value;
+    end
+  endgenerate
+
   // Delay stages towards the south edge
   genvar stage;
   generate
     for (stage = 1; stage <= DEPTH; stage = stage + 1) begin : delay
-      reg        valid;
-      reg        first;
-      reg [39:0] data;
-      wire       data_clk;
+      reg         valid;
+      reg         first;
+      reg  [39:0] data;
+      wire [39:0] data_next;
+      wire        data_clk;
 
       always @(posedge clk) begin
         if (reset) begin
@@ -56,10 +73,16 @@ module output_stage #(
         end
       end
 
+      if (stage == CLIP_STAGE) begin : clipped
+        assign data_next = clipped_data;
+      end else begin : passed
+        assign data_next = stage_data[40*(stage-1) +: 40];
+      end
+
       clock_gate gate (.clk(clk), .enable(stage_valid[stage-1]), .test_enable(test_enable), .gated_clk(data_clk));
 
       always @(posedge data_clk)
-        data <= stage_data[40*(stage-1) +: 40];
+        data <= data_next;
 
       assign stage_valid[stage]         = valid;
       assign stage_first[stage]         = first;
