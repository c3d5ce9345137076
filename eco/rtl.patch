# =============================================================================
# rtl.patch
# Release 1.1 RTL: no transferred quad lost at a run-enable clear
# =============================================================================
diff -ru a/rtl/input_packer.sv b/rtl/input_packer.sv
--- a/rtl/input_packer.sv	2026-12-24 02:52:51.016947777 +0000
+++ b/rtl/input_packer.sv	2026-12-24 02:52:51.240467453 +0000
@@ -14,6 +14,7 @@
 
   // Registers
   input  logic         run_enable,
+  input  logic         run_enable_next,
   input  logic [9:0]   black_level_r,
   input  logic [9:0]   black_level_gr,
   input  logic [9:0]   black_level_gb,
@@ -25,7 +26,8 @@
   output logic [1:0]   fill_bank,
   output logic [7:0]   fill_address,
   output logic [39:0]  fill_data,
-  output logic         fill_complete
+  output logic         fill_complete,
+  output logic         fill_busy
 );
 
   localparam int COLUMNS    = 40;
@@ -46,7 +48,10 @@
 
   assign accept = quad_valid & quad_ready & run_enable;
 
+  // quad_ready falls on the edge that takes the clearing write, so no quad
+  // is transferred while the run enable is low.
   assign ready_next = run_enable
+                    & run_enable_next
                     & fill_open
                     & ~closed
                     & ~(last_pending & quad_valid & quad_ready);
@@ -143,8 +148,10 @@
 
   logic write_last;
 
+  // A quad transferred on the edge that clears the run enable is still
+  // written, and the sequencer keeps the filling buffer until it is.
   always_ff @(posedge clk) begin
-    if (core_reset | ~run_enable) begin
+    if (core_reset) begin
       fill_write <= 1'b0;
     end else begin
       fill_write <= quad_taken;
@@ -161,5 +168,6 @@
   end
 
   assign fill_complete = fill_write & write_last;
+  assign fill_busy     = quad_taken | fill_write;
 
 endmodule
diff -ru a/rtl/jdd_top.sv b/rtl/jdd_top.sv
--- a/rtl/jdd_top.sv	2026-12-24 02:52:51.017235345 +0000
+++ b/rtl/jdd_top.sv	2026-12-24 02:52:54.442921497 +0000
@@ -92,6 +92,7 @@
   logic         response_error;
 
   logic         run_enable;
+  logic         run_enable_next;
   logic [9:0]   black_level_r;
   logic [9:0]   black_level_gr;
   logic [9:0]   black_level_gb;
@@ -139,6 +140,7 @@
     .response_read_data (response_read_data),
     .response_error     (response_error),
     .run_enable         (run_enable),
+    .run_enable_next    (run_enable_next),
     .black_level_r      (black_level_r),
     .black_level_gr     (black_level_gr),
     .black_level_gb     (black_level_gb),
@@ -177,6 +179,7 @@
   logic [7:0]   fill_address;
   logic [39:0]  fill_data;
   logic         fill_complete;
+  logic         fill_busy;
 
   input_packer u_input_packer (
     .clk            (clk),
@@ -185,6 +188,7 @@
     .quad_ready     (quad_ready),
     .quad_data      (quad_data),
     .run_enable     (run_enable),
+    .run_enable_next(run_enable_next),
     .black_level_r  (black_level_r),
     .black_level_gr (black_level_gr),
     .black_level_gb (black_level_gb),
@@ -194,7 +198,8 @@
     .fill_bank      (fill_bank),
     .fill_address   (fill_address),
     .fill_data      (fill_data),
-    .fill_complete  (fill_complete)
+    .fill_complete  (fill_complete),
+    .fill_busy      (fill_busy)
   );
 
   // ===========================================================================
@@ -248,6 +253,7 @@
     .core_reset              (core_reset),
     .run_enable              (run_enable),
     .fill_complete           (fill_complete),
+    .fill_busy               (fill_busy),
     .tile_drained            (tile_drained),
     .result_write            (result_write),
     .result_last             (result_last),
diff -ru a/rtl/layer_sequencer.sv b/rtl/layer_sequencer.sv
--- a/rtl/layer_sequencer.sv	2026-12-24 02:52:51.017362423 +0000
+++ b/rtl/layer_sequencer.sv	2026-12-24 02:52:51.240773967 +0000
@@ -10,6 +10,7 @@
 
   // Buffer events
   input  logic             fill_complete,
+  input  logic             fill_busy,
   input  logic             tile_drained,
   input  logic             result_write,
   input  logic             result_last,
@@ -158,7 +159,15 @@
   assign full_waiting     = count_of(is_full) > (tile_start ? 2'd1 : 2'd0);
 
   // The last free buffer stays free while a full one waits for its partner
-  assign allocate = run_enable
+  // The run enable is held while a transferred quad is still in the packer,
+  // so a tile whose last quad came with the clearing write is kept and a
+  // partial one is dropped only once its quads are written. A busy packer
+  // always has a filling buffer, which blocks allocation anyway.
+  logic run_held;
+
+  assign run_held = run_enable | fill_busy;
+
+  assign allocate = run_held
                   & ~|is_filling
                   & |free_after_start
                   & ~((count_of(free_after_start) == 2'd1) & full_waiting);
@@ -234,7 +243,7 @@
       if (is_filling[index]) begin
         if (fill_complete) begin
           state_next[index] = BUFFER_FULL;
-        end else if (~run_enable) begin
+        end else if (~run_held) begin
           state_next[index] = BUFFER_FREE;
         end
       end
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-24 02:52:51.017758986 +0000
+++ b/rtl/register_file.sv	2026-12-24 02:52:51.240181458 +0000
@@ -14,6 +14,7 @@
   output logic [31:0]  response_read_data,
   output logic         response_error,
   output logic         run_enable,
+  output logic         run_enable_next,
   output logic [9:0]   black_level_r,
   output logic [9:0]   black_level_gr,
   output logic [9:0]   black_level_gb,
@@ -210,6 +211,10 @@
   end
 
   assign run_enable     = run_enable_reg;
+
+  // Value of the run enable after this edge, so that the packer can drop
+  // quad_ready on the edge that takes the clearing write
+  assign run_enable_next = (register_write & select_control) ? command_data[0] : run_enable_reg;
   assign black_level_r  = black_r_reg;
   assign black_level_gr = black_gr_reg;
   assign black_level_gb = black_gb_reg;
