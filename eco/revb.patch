--- a/rtl/ppc_coord.sv
+++ b/rtl/ppc_coord.sv
@@ -4,7 +4,9 @@
 // read from the table while the request is still in the input unit. From it
 // we form the two tile columns and rows of the quad, the corners that need a
 // lookup, and for each bank the corner it reads and its row bit. The result
-// goes to the stage T register.
+// goes to the stage T register. Revision B replicates the edge: a right column
+// at the level's width or a bottom row at its height gets a zero weight, and no
+// corner or bank is used towards a zero weight.
 
 module ppc_coord (
   input  logic        clk,
@@ -78,6 +80,21 @@
 
   assign outside = ({1'b0, x0} >= c_width) || ({1'b0, y0} >= c_height);
 
+  // Edge replicate
+  logic       x_edge;
+  logic       y_edge;
+  logic [7:0] weight_x;
+  logic [7:0] weight_y;
+  logic       right_used;
+  logic       bottom_used;
+
+  assign x_edge      = ({1'b0, x0} + 13'd1 == c_width);
+  assign y_edge      = ({1'b0, y0} + 13'd1 == c_height);
+  assign weight_x    = x_edge ? 8'd0 : fx;
+  assign weight_y    = y_edge ? 8'd0 : fy;
+  assign right_used  = |weight_x;
+  assign bottom_used = |weight_y;
+
   // Corner tiles
   logic       x_cross;
   logic       y_cross;
@@ -93,10 +110,12 @@
   assign tile_y0 = y0[11:2];
   assign tile_y1 = tile_y0 + {9'b0, y_cross};
 
-  // Corners needed, revision A
+  // Corners needed: a corner whose line differs from the lower corners' and
+  // whose weight is not zero
   logic [3:0] needed;
 
-  assign needed = outside ? 4'b0000 : {x_cross && y_cross, y_cross, x_cross, 1'b1};
+  assign needed = outside ? 4'b0000 : {x_cross && y_cross && right_used && bottom_used,
+                                       y_cross && bottom_used, x_cross && right_used, 1'b1};
 
   // Bank selects
   // Bank {r, w} reads the lowest corner whose line equals that of corner
@@ -113,14 +132,14 @@
 
     assign rsel   = y0[0] ^ BANK[1];
     assign csel   = x0[3] ^ BANK[0];
-    assign enable = !outside && !(csel && x0[2:0] != 3'd7);
+    assign enable = !outside && !(csel && (x0[2:0] != 3'd7 || !right_used)) && !(rsel && !bottom_used);
     assign row    = rsel ? (y0[1] ^ y0[0]) : y0[1];
 
     assign bank[4*b +: 4] = {enable, row, rsel && y_cross, csel && x_cross};
   end
 
   assign out_valid  = c_valid;
-  assign out_side   = {track, outside, fx, fy, x0[3:0], y0[0]};
+  assign out_side   = {track, outside, weight_x, weight_y, x0[3:0], y0[0]};
   assign out_tiles  = {image, level, tile_x0, tile_x1, tile_y0, tile_y1};
   assign out_needed = needed;
   assign out_bank   = bank;
--- a/rtl/ppc_datapath.sv
+++ b/rtl/ppc_datapath.sv
@@ -229,13 +229,19 @@
     .gated_clk   (r_clk)
   );
 
+  // Edge replicate, columns: with fx = 0 the right column takes the left
+  // column's select, so that X picks p10 = p00 and p11 = p01.
+  logic right_used_a;
+
+  assign right_used_a = |fx_a;
+
   always_ff @(posedge r_clk) begin
     track_r <= track_a;
     outside_r <= outside_a;
     fx_r <= fx_a;
     fy_r <= fy_a;
     left_select_r <= 16'd1 << x0_a;
-    right_select_r <= 16'd1 << (x0_a + 4'd1);
+    right_select_r <= right_used_a ? 16'd1 << (x0_a + 4'd1) : 16'd1 << x0_a;
     y0_r <= y0_a;
   end
 
@@ -275,11 +281,18 @@
     .gated_clk   (x_clk)
   );
 
+  // Edge replicate, rows: p01 = p00 and p11 = p10 when fy is 0, which zeroes
+  // the left and cross steps. The bottom row's banks were not read then, so
+  // their words are stale.
+  logic bottom_used_r;
+
+  assign bottom_used_r = |fy_r;
+
   always_ff @(posedge x_clk) begin
     p00_x <= p00_r;
     top_step_x <= top_step_r;
-    left_step_x <= left_step_r;
-    cross_step_x <= cross_step_r;
+    left_step_x <= bottom_used_r ? left_step_r : 9'd0;
+    cross_step_x <= bottom_used_r ? cross_step_r : 10'd0;
     track_x <= track_r;
     outside_x <= outside_r;
     fx_x <= fx_r;
