# =============================================================================
# ready_gate_only.patch
# Release 1.0 RTL with only the quad_ready gate of 1.1
# =============================================================================
diff -ru a/rtl/input_packer.sv b/rtl/input_packer.sv
--- a/rtl/input_packer.sv
+++ b/rtl/input_packer.sv
@@ -14,6 +14,7 @@
 
   // Registers
   input  logic         run_enable,
+  input  logic         run_enable_next,
   input  logic [9:0]   black_level_r,
   input  logic [9:0]   black_level_gr,
   input  logic [9:0]   black_level_gb,
@@ -47,6 +48,7 @@
   assign accept = quad_valid & quad_ready & run_enable;
 
   assign ready_next = run_enable
+                    & run_enable_next
                     & fill_open
                     & ~closed
                     & ~(last_pending & quad_valid & quad_ready);
diff -ru a/rtl/jdd_top.sv b/rtl/jdd_top.sv
--- a/rtl/jdd_top.sv
+++ b/rtl/jdd_top.sv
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
@@ -185,6 +187,7 @@
     .quad_ready     (quad_ready),
     .quad_data      (quad_data),
     .run_enable     (run_enable),
+    .run_enable_next(run_enable_next),
     .black_level_r  (black_level_r),
     .black_level_gr (black_level_gr),
     .black_level_gb (black_level_gb),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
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
