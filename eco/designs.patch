diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "aln_top",
   "files": [
-    "rtl/aln_pkg.sv",
-    "rtl/aln_blur.sv",
-    "rtl/aln_broadcast_stage.sv",
-    "rtl/aln_clock_gate.sv",
-    "rtl/aln_config.sv",
-    "rtl/aln_divider.sv",
-    "rtl/aln_feeder.sv",
-    "rtl/aln_image_writer.sv",
-    "rtl/aln_lag.sv",
-    "rtl/aln_peak_fit.sv",
-    "rtl/aln_pingpong.sv",
-    "rtl/aln_rasterizer.sv",
-    "rtl/aln_reset_sync.sv",
-    "rtl/aln_ring.sv",
-    "rtl/aln_sram.sv",
-    "rtl/aln_sync.sv",
-    "rtl/aln_tile.sv",
-    "rtl/aln_top.sv",
-    "rtl/aln_unload.sv"
+    "build/eco1/src/rtl/aln_pkg.sv",
+    "build/eco1/src/rtl/aln_blur.sv",
+    "build/eco1/src/rtl/aln_broadcast_stage.sv",
+    "build/eco1/src/rtl/aln_clock_gate.sv",
+    "build/eco1/src/rtl/aln_config.sv",
+    "build/eco1/src/rtl/aln_divider.sv",
+    "build/eco1/src/rtl/aln_feeder.sv",
+    "build/eco1/src/rtl/aln_image_writer.sv",
+    "build/eco1/src/rtl/aln_lag.sv",
+    "build/eco1/src/rtl/aln_peak_fit.sv",
+    "build/eco1/src/rtl/aln_pingpong.sv",
+    "build/eco1/src/rtl/aln_rasterizer.sv",
+    "build/eco1/src/rtl/aln_reset_sync.sv",
+    "build/eco1/src/rtl/aln_ring.sv",
+    "build/eco1/src/rtl/aln_sram.sv",
+    "build/eco1/src/rtl/aln_sync.sv",
+    "build/eco1/src/rtl/aln_tile.sv",
+    "build/eco1/src/rtl/aln_top.sv",
+    "build/eco1/src/rtl/aln_unload.sv"
   ],
   "inc": [],
   "clocks": [
@@ -49,13 +49,13 @@
   "bench": {
     "top": "aln_tb",
     "files": [
-      "tb/aln_tb.sv"
+      "build/eco1/src/tb/aln_tb.sv"
     ],
     "inc": [
-      "tb"
+      "build/eco1/src/tb"
     ],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -75,7 +75,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/aln_model.py",
+  "model": "build/eco1/src/model/aln_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram7_256x32",
diff -ruN a/designs/aln_tile.json b/designs/aln_tile.json
--- a/designs/aln_tile.json
+++ b/designs/aln_tile.json
@@ -1,10 +1,10 @@
 {
   "top": "aln_tile",
   "files": [
-    "rtl/aln_pkg.sv",
-    "rtl/aln_clock_gate.sv",
-    "rtl/aln_lag.sv",
-    "rtl/aln_tile.sv"
+    "build/eco1/src/rtl/aln_pkg.sv",
+    "build/eco1/src/rtl/aln_clock_gate.sv",
+    "build/eco1/src/rtl/aln_lag.sv",
+    "build/eco1/src/rtl/aln_tile.sv"
   ],
   "inc": [],
   "clocks": [
@@ -22,11 +22,11 @@
   "bench": {
     "top": "aln_tile_tb",
     "files": [
-      "tb/aln_tile_tb.sv"
+      "build/eco1/src/tb/aln_tile_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -37,11 +37,13 @@
       "+test=reset_fill",
       "+test=reset_read_out",
       "+test=back_to_back",
-      "+test=reset_stages"
+      "+test=reset_stages",
+      "+test=reset_hold",
+      "+test=reset_chain"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/aln_model.py",
+  "model": "build/eco1/src/model/aln_model.py",
   "macros": [],
   "platform": "asap7",
   "flow": {
