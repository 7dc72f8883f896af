diff -ruN a/rtl/aln_clock_gate.sv b/rtl/aln_clock_gate.sv
--- a/rtl/aln_clock_gate.sv
+++ b/rtl/aln_clock_gate.sv
@@ -1,15 +1,25 @@
-// Integrated clock gate for one register group, held open in reset and in scan shift.
-module aln_clock_gate (
+// Integrated clock gate for one register group, held open in scan shift and, for a group with a synchronous reset, in reset.
+module aln_clock_gate #(
+  parameter bit OPEN_IN_RESET = 1'b0  // a register behind the gate has a synchronous reset
+) (
   input  logic clk,
+  // verilator lint_off UNUSEDSIGNAL
   input  logic rst_n,        // synchronized core reset
+  // verilator lint_on UNUSEDSIGNAL
   input  logic enable,
   input  logic test_enable,  // scan_en
   output logic gated_clk
 );
 
-  // Reset opens the gate, so that a synchronous reset reaches every register behind it.
+  // Only a gate with a reset group opens in reset. Every other gate stands still
+  // in a held reset once its enable, which comes from reset control registers, is low.
   logic open;
-  assign open = enable | ~rst_n;
+
+  if (OPEN_IN_RESET) begin : g_reset_opens
+    assign open = enable | ~rst_n;
+  end else begin : g_enable_only
+    assign open = enable;
+  end
 
   ICGx1_ASAP7_75t_L u_icg (
     .CLK  (clk),
diff -ruN a/rtl/aln_config.sv b/rtl/aln_config.sv
--- a/rtl/aln_config.sv
+++ b/rtl/aln_config.sv
@@ -35,7 +35,7 @@
   // PENDING CONFIGURATION
   logic pending_clk;
 
-  aln_clock_gate u_pending_gate (
+  aln_clock_gate #(.OPEN_IN_RESET(1'b1)) u_pending_gate (
     .clk         (clk),
     .rst_n       (rst_n),
     .enable      (update),
diff -ruN a/rtl/aln_image_writer.sv b/rtl/aln_image_writer.sv
--- a/rtl/aln_image_writer.sv
+++ b/rtl/aln_image_writer.sv
@@ -63,7 +63,7 @@
   assign final_beat = (group == 3'(GROUPS - 1)) & (column == 7'(COLUMNS - 1));
   assign realign = beat_valid & beat_last & ~final_beat;
 
-  aln_clock_gate u_position_gate (
+  aln_clock_gate #(.OPEN_IN_RESET(1'b1)) u_position_gate (
     .clk         (clk),
     .rst_n       (rst_n),
     .enable      (beat_valid),
diff -ruN a/rtl/aln_rasterizer.sv b/rtl/aln_rasterizer.sv
--- a/rtl/aln_rasterizer.sv
+++ b/rtl/aln_rasterizer.sv
@@ -47,7 +47,7 @@
       clearing <= clearing_next;
   end
 
-  aln_clock_gate u_gate_clear (
+  aln_clock_gate #(.OPEN_IN_RESET(1'b1)) u_gate_clear (
     .clk         (clk),
     .rst_n       (rst_n),
     .enable      (clearing),
diff -ruN a/rtl/aln_ring.sv b/rtl/aln_ring.sv
--- a/rtl/aln_ring.sv
+++ b/rtl/aln_ring.sv
@@ -17,7 +17,7 @@
   ring_cfg_t shift;
   logic      shift_clk;
 
-  aln_clock_gate u_shift_gate (
+  aln_clock_gate #(.OPEN_IN_RESET(1'b1)) u_shift_gate (
     .clk         (ring_clk),
     .rst_n       (ring_rst_n),
     .enable      (~cfg_load),
@@ -37,7 +37,7 @@
   // HOLDING REGISTER
   logic holding_clk;
 
-  aln_clock_gate u_holding_gate (
+  aln_clock_gate #(.OPEN_IN_RESET(1'b1)) u_holding_gate (
     .clk         (ring_clk),
     .rst_n       (ring_rst_n),
     .enable      (cfg_load),
diff -ruN a/rtl/aln_top.sv b/rtl/aln_top.sv
--- a/rtl/aln_top.sv
+++ b/rtl/aln_top.sv
@@ -187,6 +187,12 @@
   logic [1:0]         blur_owns;
   logic [1:0][127:0]  cov_rd_data;
 
+  // The clear writes the coverage pair only once the reset has ended, so no access
+  // starts while the rasterizer clears in reset.
+  logic cov_access;
+
+  assign cov_access = core_rst_sync | ~rast_clear;
+
   assign rast_owns[0] = rast_clear | (rast_own & ~cov_wr_sel);
   assign rast_owns[1] = rast_clear | (rast_own & cov_wr_sel);
   assign blur_owns[0] = ~cov_rd_sel;
@@ -196,8 +202,8 @@
     .clk     (core_clk),
     .rst_n   (core_rst_sync),
     .scan_en (scan_en),
-    .rd_en   (rast_owns[0] ? rast_rd_en : blur_owns[0] & blur_cov_rd_en),
-    .wr_en   (rast_owns[0] ? rast_wr_en : blur_owns[0] & blur_cov_wr_en),
+    .rd_en   (cov_access & (rast_owns[0] ? rast_rd_en : blur_owns[0] & blur_cov_rd_en)),
+    .wr_en   (cov_access & (rast_owns[0] ? rast_wr_en : blur_owns[0] & blur_cov_wr_en)),
     .addr    (rast_owns[0] ? rast_addr : blur_cov_addr),
     .wr_data (rast_owns[0] ? rast_wr_data : blur_cov_wr_data),
     .rd_data (cov_rd_data[0])
@@ -207,8 +213,8 @@
     .clk     (core_clk),
     .rst_n   (core_rst_sync),
     .scan_en (scan_en),
-    .rd_en   (rast_owns[1] ? rast_rd_en : blur_owns[1] & blur_cov_rd_en),
-    .wr_en   (rast_owns[1] ? rast_wr_en : blur_owns[1] & blur_cov_wr_en),
+    .rd_en   (cov_access & (rast_owns[1] ? rast_rd_en : blur_owns[1] & blur_cov_rd_en)),
+    .wr_en   (cov_access & (rast_owns[1] ? rast_wr_en : blur_owns[1] & blur_cov_wr_en)),
     .addr    (rast_owns[1] ? rast_addr : blur_cov_addr),
     .wr_data (rast_owns[1] ? rast_wr_data : blur_cov_wr_data),
     .rd_data (cov_rd_data[1])
