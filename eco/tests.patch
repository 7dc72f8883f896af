diff -ruN a/model/aln_tile_model.py b/model/aln_tile_model.py
--- a/model/aln_tile_model.py
+++ b/model/aln_tile_model.py
@@ -74,8 +74,10 @@
     return value - (1 << SCORE_BITS) if value >> (SCORE_BITS - 1) else value
 
 
-# Every register loads only where its clock gate opens or in a reset cycle. A value never loaded is None,
-# and so is every value computed from one, so that the testbench skips the cycles in which sc_score is unknown.
+# A register behind a clock gate loads only where the gate's enable is high, in reset as well. The enables come
+# from the control registers, so the first reset cycle still takes the loads decided before it, and from the
+# second on nothing loads. A value never loaded is None, and so is every value computed from one, so that the
+# testbench skips the cycles in which sc_score is unknown.
 class Tile:
     CONTROLS = ("enable_edge", "compute_edge", "first_edge", "last_edge", "shift_request",
                 "shift_load", "operand_load", "operand_first", "operand_last",
@@ -102,18 +104,16 @@
 
     def step(self, pins):
         """Advance one clock edge with the pins as they stand in the cycle before it."""
-        reset = 1 - pins.rst_n
         h = self.h
 
         # GATES
-        shadow_load = _or(self.capture, self.shift_request)
-        edge_pixel_open = _or(self.enable_edge, reset)
-        edge_operand_open = _or(_and(self.enable_edge, self.compute_edge), reset)
-        shift_open = _or(self.shift_load, reset)
-        operand_open = _or(self.operand_load, reset)
-        product_open = _or(self.product_load, reset)
-        accumulator_open = _or(self.accumulate_load, reset)
-        shadow_open = _or(shadow_load, reset)
+        edge_pixel_open = self.enable_edge
+        edge_operand_open = _and(self.enable_edge, self.compute_edge)
+        shift_open = self.shift_load
+        operand_open = self.operand_load
+        product_open = self.product_load
+        accumulator_open = self.accumulate_load
+        shadow_open = _or(self.capture, self.shift_request)
 
         # LAG ARRAY
         old_accumulator = list(self.accumulator)
@@ -155,7 +155,7 @@
         self.operand_edge = _load(edge_operand_open, pins.operand, self.operand_edge)
 
         # STAGE CONTROLS
-        if reset:
+        if not pins.rst_n:
             for name in self.CONTROLS:
                 setattr(self, name, 0)
             return
diff -ruN a/model/gen_tile_cases.py b/model/gen_tile_cases.py
--- a/model/gen_tile_cases.py
+++ b/model/gen_tile_cases.py
@@ -69,6 +69,15 @@
             self.captures[last + 6] = [int(scores[2 * tile + k // h][k % h]) for k in range(2 * h)]
         return last
 
+    def prime(self, start):
+        """Fill slots and one compute slot that is both first and last, so that the chain captures known values."""
+        h = self.h
+        for x in range(h + 1):
+            compute = int(x == h)
+            self.slot(start + x, 1, compute, compute, compute, self.rng.integer(0, 511), self.rng.integer(0, 65535))
+        self.lasts.append(start + h)
+        return start + h
+
     def stray_flags(self, start, length):
         """Compute, first and last flags with no enable, as a disabled tile sees them."""
         for f in range(start, start + length):
@@ -223,7 +232,7 @@
     schedule.reset(last + 5, 5)
     schedule.read_out(last + 15)
 
-    # full chain cleared
+    # a long reset on a full chain
     last = schedule.clip(last + 2 * h + 25, *random_clip(rng), tile=7)
     schedule.reset(last + 10, 2 * h + 2)
     schedule.read_out(last + 2 * h + 20, 6)
@@ -258,9 +267,10 @@
     schedule = Schedule("reset_stages", lags_h, rng)
     start = FIRST_RESET + 4
 
-    # One-cycle resets as a clip's first or last slot passes each control stage. A first flag kept through
-    # a reset shows only when the accumulators next load in reset, hence the second reset in cycle f + 4,
-    # and only in a clip that still captures, hence a last slot left alone or reset from f + 5 on.
+    # One-cycle resets as a clip's first or last slot passes each control stage, and after an early one a
+    # second in cycle f + 4, where no accumulator load is pending. The first reset cycle still takes the loads
+    # decided before it, so a reset in cycle f + 5 of the last slot keeps the capture, and a clip whose first
+    # slot was lost goes on adding to the accumulators it held.
     # A reset just before the last slot leaves that slot alone in the pipeline, with no other group's load
     # to open the tile gate in its product and accumulate cycles.
     pairs = [(None, None), (1, 5), (2, 6), (3, 5), (4, 6), (5, 5), (6, 6),
@@ -280,8 +290,64 @@
     return schedule
 
 
+def run_reset_hold(lags_h):
+    rng = gen_cases.Random(508)
+    schedule = Schedule("reset_hold", lags_h, rng)
+    h = lags_h
+    row = CLIP + h
+    start = schedule.prime(FIRST_RESET + 3) + 1
+
+    # Resets of one, two and many cycles in fill slots, then in compute slots. The clip goes on after each,
+    # adding to accumulators and multiplying image columns that were held through the reset, while the
+    # chain holds the primed values.
+    last = schedule.clip(start, *random_clip(rng), tile=4, check=False)
+    resets = [(3, 0, 1), (7, 5, 2), (12, 1, h - 2), (20, h + 9, 1), (26, h + 30, 2), (33, h + 4, 2 * h + 8),
+              (50, h + 20, 300)]
+    for y, slot, length in resets:
+        schedule.reset(start + y * row + slot, length)
+    schedule.read_out(last + 6)
+
+    # a clean clip after them
+    last = schedule.clip(last + 1, *random_clip(rng), tile=1)
+    schedule.read_out(last + 6)
+    schedule.idle(last + 2 * h + 20)
+    return schedule
+
+
+def run_reset_chain(lags_h):
+    rng = gen_cases.Random(509)
+    schedule = Schedule("reset_chain", lags_h, rng)
+    h = lags_h
+    start = FIRST_RESET + 2
+
+    # capture pending in the first reset cycle
+    for tile, length in ((3, 1), (6, 2), (2, 2 * h + 8)):
+        last = schedule.clip(start, *random_clip(rng), tile=tile)
+        schedule.reset(last + 5, length)
+        schedule.read_out(last + length + 12)
+        start = last + length + 2 * h + 20
+
+    # Mid-read-out, with sc_shift high before and through the reset: the shift decided before the reset
+    # still happens in its first cycle, and the rest of the chain is read out afterwards.
+    for tile, length in ((5, 1), (0, 2), (7, 2 * h + 8)):
+        last = schedule.clip(start, *random_clip(rng), tile=tile)
+        schedule.read_out(last + 6)
+        schedule.reset(last + 15, length)
+        schedule.read_out(last + length + 19)
+        start = last + length + 2 * h + 30
+
+    # mid-read-out with no shift pending, and a shift in the last reset cycle
+    last = schedule.clip(start, *random_clip(rng), tile=4)
+    schedule.read_out(last + 6, 5)
+    schedule.reset(last + 13, 2)
+    schedule.read_out(last + 14, 3)
+    schedule.read_out(last + 20)
+    schedule.idle(last + 2 * h + 30)
+    return schedule
+
+
 RUNS = [run_workload, run_disabled, run_reset_compute, run_reset_fill, run_reset_read_out, run_back_to_back,
-        run_reset_stages]
+        run_reset_stages, run_reset_hold, run_reset_chain]
 
 
 def main():
diff -ruN a/tb/aln_gate_check.sv b/tb/aln_gate_check.sv
--- a/tb/aln_gate_check.sv
+++ b/tb/aln_gate_check.sv
@@ -1,8 +1,9 @@
 // Clock-gate and SRAM-access checks of the top, bound into the design for the gate-check testbench.
 
 package aln_gate_check_settings;
-  // Release 1.0: every gate opens in each reset cycle of its unit.
-  localparam bit HELD_RESET_QUIET = 1'b0;
+  // Release 1.1: only the gates of registers with a reset open in reset, and the coverage pair stands still
+  // from the second reset cycle on.
+  localparam bit HELD_RESET_QUIET = 1'b1;
 endpackage
 
 package aln_gate_pkg;
diff -ruN a/tb/aln_tb.sv b/tb/aln_tb.sv
--- a/tb/aln_tb.sv
+++ b/tb/aln_tb.sv
@@ -26,6 +26,8 @@
   localparam int IDLE_CYCLES = 6000;
   localparam int SETTLE_RING_CYCLES = 5;
   localparam int RESET_CORE_CYCLES = 12;
+  localparam int RESET_SHORT_CYCLES = 1;
+  localparam int RESET_LONG_CYCLES = 700;
   localparam int BLOCKED_CYCLES = 16;
 
   // RUN SETTINGS
@@ -57,11 +59,20 @@
                      $signed(word[55:47]), word[56], word[57], word[63:58]);
   endfunction
 
-  // STREAM STATE
-  int  reset_edges = 0;                // edges seen with core_rst_n low
-  int  release_edges = CLEAR_CYCLES + 1;
+  // CORE RESET STATE
+  // The bench mirrors the core's reset synchronizer, so it knows the edges on which the core is in reset: every
+  // edge with core_rst_n low and the two after it rises.
+  logic [1:0] core_sync = 2'b00;
   bit  reset_seen = 1'b0;
+  bit  reset_before = 1'b0;            // the core was in reset on the last edge
+  bit  reset_first_before = 1'b0;      // the last edge was the first of a core reset
+  int  clocks_after_reset = CLEAR_CYCLES + 1;  // clocks since the core left reset, up to the clear's end
+  logic [63:0] res_data_before = '0;   // res_data as read on the last edge
+  bit  res_data_known = 1'b0;          // what res_data holds through the reset is known
+  bit  result_load_open = 1'b0;        // a result may load on the first edge of the reset
+  logic [63:0] result_load_next = '0;  // and would be this one
 
+  // STREAM STATE
   int  rect_next = 0;                  // next rectangle word to offer
   int  rect_stop = 0;                  // words from here on are held back
   int  rect_restart = -1;
@@ -117,16 +128,50 @@
   endfunction
 
   // PORT CHECKS
-  // Outputs are read before the edge, so an output may still be high on the first edge of a reset.
+  // Outputs are read before the edge, so they show what the last edge left. An output may still be high on
+  // the first edge of a reset, and the n-th clock after a reset reads what clock n - 1 left.
   function automatic void port_checks();
-    if (reset_seen && core_rst_n && $isunknown({rect_ready, img_ready, res_valid}))
+    if (reset_seen && !reset_before && $isunknown({rect_ready, img_ready, res_valid}))
       fail($sformatf("unknown handshake output: rect_ready %b img_ready %b res_valid %b",
                      rect_ready, img_ready, res_valid));
-    if (!core_rst_n && reset_edges >= 1 && (rect_ready !== 1'b0 || img_ready !== 1'b0 || res_valid !== 1'b0))
-      fail("ready or valid high in core reset");
-    if (core_rst_n && release_edges <= CLEAR_CYCLES && rect_ready !== 1'b0)
-      fail($sformatf("rect_ready high %0d cycles after core reset, before the coverage clear ends",
-                     release_edges));
+    if (reset_before && (rect_ready !== 1'b0 || img_ready !== 1'b0 || res_valid !== 1'b0))
+      fail($sformatf("ready or valid high in core reset: rect_ready %b img_ready %b res_valid %b",
+                     rect_ready, img_ready, res_valid));
+    if (!reset_before && clocks_after_reset < CLEAR_CYCLES && rect_ready !== 1'b0)
+      fail($sformatf("rect_ready high after clock %0d after core reset, before the coverage clear ends",
+                     clocks_after_reset));
+    if (!reset_before && clocks_after_reset == CLEAR_CYCLES && rect_ready !== 1'b1)
+      fail($sformatf("rect_ready %b after clock %0d after core reset, the end of the coverage clear",
+                     rect_ready, clocks_after_reset));
+    if (!reset_before && clocks_after_reset == 1 && img_ready !== 1'b1)
+      fail($sformatf("img_ready %b after the first clock after core reset", img_ready));
+  endfunction
+
+  // RESULT REGISTER
+  // res_data loads only with a result. It holds through a reset what it held after the first reset edge: the
+  // last result, or the next one if its load was due on that edge. The value after a reset at power-up is
+  // not known, only held.
+  function automatic void result_data_checks();
+    if (res_valid === 1'b1 || cycle == 0)
+      return;
+    if (reset_first_before) begin
+      if (res_data_known && res_data !== res_data_before && !(result_load_open && res_data === result_load_next))
+        fail($sformatf("res_data %h (%s) after the first edge of core reset, held %h (%s) before it",
+                       res_data, fields(res_data), res_data_before, fields(res_data_before)));
+    end else if (res_data !== res_data_before) begin
+      fail($sformatf("res_data changed to %h (%s) with res_valid low, held %h (%s) before", res_data,
+                     fields(res_data), res_data_before, fields(res_data_before)));
+    end
+  endfunction
+
+  // On the first reset edge a result loads if one waits in the peak fit and the register is free or being
+  // taken. A result offered and not taken keeps it, so none can load.
+  function automatic void result_load_at_reset();
+    int next;
+    next = result_next + (res_valid === 1'b1 ? 1 : 0);
+    res_data_known = cycle > 0;
+    result_load_open = (res_valid !== 1'b1 || res_ready) && next < result_limit;
+    result_load_next = result_load_open ? expected[next] : '0;
   endfunction
 
   // RECTANGLE SENDER
@@ -225,21 +270,28 @@
 
   // Every port is sampled and driven on the rising edge, as a registered neighbour would.
   always @(posedge core_clk) begin
+    bit in_reset;
+    in_reset = !core_rst_n || !core_sync[1];
+
     port_checks();
+    result_data_checks();
+    if (in_reset && !reset_before)
+      result_load_at_reset();
     rect_step();
     image_step();
     result_step();
 
     cycle++;
-    if (!core_rst_n) begin
-      reset_edges++;
-      release_edges = 0;
+    reset_first_before = in_reset && !reset_before;
+    if (in_reset) begin
       reset_seen = 1'b1;
-    end else begin
-      reset_edges = 0;
-      if (release_edges <= CLEAR_CYCLES)
-        release_edges++;
-    end
+      clocks_after_reset = 0;
+    end else if (clocks_after_reset <= CLEAR_CYCLES) begin
+      clocks_after_reset++;
+    end
+    reset_before = in_reset;
+    res_data_before = res_data;
+    core_sync = core_rst_n ? {core_sync[0], 1'b1} : 2'b00;
   end
 
   // RING MODEL
@@ -352,9 +404,9 @@
     image_stop = windows * BEATS;
   endtask
 
-  task automatic core_reset_pulse(int restart_clip, bit restart_image);
+  task automatic core_reset_pulse(int restart_clip, bit restart_image, int length);
     core_reset_assert(restart_clip, restart_image, int'(plan[6]));
-    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
+    repeat (length) @(posedge core_clk);
     #(period_ns / 4.0);
     core_rst_n = 1'b1;
   endtask
@@ -475,23 +527,23 @@
     while (rect_next != rect_stop || image_next != image_stop)
       @(posedge core_clk);
     $display("core reset after %0d results, at rectangle %0d and beat %0d", result_next, rect_next, image_next);
-    core_reset_pulse(int'(plan[5]), 1'b1);
+    core_reset_pulse(int'(plan[5]), 1'b1, RESET_CORE_CYCLES);
     wait_results();
   endtask
 
-  // The image sender stops in mid-window and goes on with the same window after the reset.
+  // The image sender stops in mid-window and goes on with the same window after the shortest reset.
   task automatic run_realign();
     rect_stop = clip_start(int'(plan[5]));
     image_stop = int'(plan[7]) * BEATS + int'(plan[8]);
     while (image_next != image_stop)
       @(posedge core_clk);
     $display("core reset after %0d results, at beat %0d", result_next, image_next);
-    core_reset_pulse(int'(plan[5]), 1'b0);
+    core_reset_pulse(int'(plan[5]), 1'b0, RESET_SHORT_CYCLES);
     wait_results();
   endtask
 
   // The rectangle sender stops in mid-clip, clips ahead of the image sender, which waits on img_ready at the
-  // start of a window. After the reset both restart with the oldest clip that has no result.
+  // start of a window. After a long reset both restart with the oldest clip that has no result.
   task automatic run_reset_ahead();
     int reset_beat;
     rect_stop = clip_start(int'(plan[9])) + int'(plan[10]);
@@ -501,7 +553,7 @@
            || image_blocked < BLOCKED_CYCLES)
       @(posedge core_clk);
     $display("core reset at cycle %0d after %s, refused for %0d cycles", cycle, stream_state(), image_blocked);
-    core_reset_pulse(int'(plan[5]), 1'b1);
+    core_reset_pulse(int'(plan[5]), 1'b1, RESET_LONG_CYCLES);
     wait_results();
   endtask
 
@@ -538,7 +590,7 @@
   // MAIN
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", test, "/"};
+    folder = {"build/eco1/src/tests/cases/", test, "/"};
     $readmemh({folder, "plan.hex"}, plan);
     clips = int'(plan[0]);
     windows = int'(plan[1]);
diff -ruN a/tb/aln_tile_tb.sv b/tb/aln_tile_tb.sv
--- a/tb/aln_tile_tb.sv
+++ b/tb/aln_tile_tb.sv
@@ -108,7 +108,7 @@
 
     if (!$value$plusargs("test=%s", test))
       fail("no +test given");
-    path = {"tests/cases/tile_", test, "/cycles.hex"};
+    path = {"build/eco1/src/tests/cases/tile_", test, "/cycles.hex"};
     $readmemh(path, words);
     if ($isunknown(words[0]) || words[0] == 0 || words[0] > MAX_CYCLES)
       fail({"no cycle count in ", path});
