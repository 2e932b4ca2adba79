# ----------------------------------------------------------------------
# ddu_revb_tb.patch    testbench changes for revision B
# ----------------------------------------------------------------------

--- a/tb/ddu_tb.sv
+++ b/tb/ddu_tb.sv
@@ -29,7 +29,12 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [4:0] FLAG_INEXACT = 5'b10000;
+  localparam logic [5:0] FLAG_UNDERFLOW = 6'b001000;
+  localparam logic [5:0] FLAG_INEXACT   = 6'b010000;
+  localparam logic [5:0] FLAG_CLAMPED   = 6'b100000;
+
+  // Case files with revision B's results, tables shared with revision A
+  localparam string CASE_FOLDER = "tests/cases/revb/";
 
   // ----------------------------------------------------------------------
   // Timing and limits
@@ -67,6 +72,15 @@
   localparam logic [63:0] DEC_SIX   = 64'h31C0_0000_0000_0006;
   localparam logic [63:0] DEC_THIRD = 64'h2FCB_D7A6_2540_5555;
 
+  // Operands typed in for the clamped runs (decimal64 BID)
+  localparam logic [63:0] DEC_ZERO_MIN  = 64'h0000_0000_0000_0000;
+  localparam logic [63:0] DEC_ONE_MIN   = 64'h0000_0000_0000_0001;
+  localparam logic [63:0] DEC_ONE_E2    = 64'h3200_0000_0000_0001;
+  localparam logic [63:0] DEC_ONE_EM10  = 64'h3080_0000_0000_0001;
+  localparam logic [63:0] DEC_ONE_MAX   = 64'h5FE0_0000_0000_0001;
+  localparam logic [63:0] DEC_ONE_E379  = 64'h5FE0_0002_540B_E400;
+  localparam logic [63:0] DEC_INFINITY  = 64'h7800_0000_0000_0000;
+
   // ----------------------------------------------------------------------
   // Types
   // ----------------------------------------------------------------------
@@ -76,7 +90,7 @@
     logic [63:0] divisor;
     logic [2:0]  mode;
     logic [63:0] result;
-    logic [4:0]  flags;
+    logic [5:0]  flags;
     logic [3:0]  source;
     logic [15:0] index;
   } case_t;
@@ -210,7 +224,7 @@
   int          last_drain_edge;
   int          last_fill_edge;
   int          last_progress_edge;
-  logic [4:0]  expected_flags;
+  logic [5:0]  expected_flags;
   bit          latency_run;
   int          latency_max;
   bit          drain_stalled;
@@ -362,7 +376,7 @@
     int    line;
     int    seen;
     string text;
-    handle = $fopen({"tests/cases/", name}, "r");
+    handle = $fopen({CASE_FOLDER, name}, "r");
     line   = 0;
     seen   = 0;
     while (handle != 0 && !$feof(handle) && seen < index) begin
@@ -726,7 +740,7 @@
     fill_queue.delete();
     pending.delete();
     fill_flush     = 1;
-    expected_flags = 5'd0;
+    expected_flags = 6'd0;
   endfunction
 
   // ----------------------------------------------------------------------
@@ -756,7 +770,7 @@
   // ----------------------------------------------------------------------
 
   function automatic case_t typed_case(input logic [63:0] dividend, input logic [63:0] divisor,
-                                       input logic [63:0] result, input logic [4:0] flags);
+                                       input logic [63:0] result, input logic [5:0] flags);
     case_t item;
     item.dividend = dividend;
     item.divisor  = divisor;
@@ -804,29 +818,29 @@
       int handle;
       int first;
       case_t item;
-      handle = $fopen({"tests/cases/", name}, "r");
-      if (handle == 0) fail({"cannot open tests/cases/", name});
+      handle = $fopen({CASE_FOLDER, name}, "r");
+      if (handle == 0) fail({"cannot open ", CASE_FOLDER, name});
       $fclose(handle);
       for (int i = 0; i < CASE_LIMIT; i++) case_image[i] = '1;
-      $readmemh({"tests/cases/", name}, case_image);
+      $readmemh({CASE_FOLDER, name}, case_image);
       source_names.push_back(name);
       first = cases.size();
       for (int i = 0; i < CASE_LIMIT; i++) begin
         if (case_image[i][7:0] == 8'hFF) break;
-        if (case_image[i][79:75] != 0 || case_image[i][7:5] != 0)
+        if (case_image[i][79:75] != 0 || case_image[i][7:6] != 0)
           fail($sformatf("%s case %0d has bits set outside the mode and flag fields", name, i + 1));
         item.dividend = case_image[i][207:144];
         item.divisor  = case_image[i][143:80];
         item.mode     = case_image[i][74:72];
         item.result   = case_image[i][71:8];
-        item.flags    = case_image[i][4:0];
+        item.flags    = case_image[i][5:0];
         item.source   = 4'(source_names.size() - 1);
         item.index    = 16'(i + 1);
         cases.push_back(item);
       end
-      if (cases.size() == first) fail({"no cases in tests/cases/", name});
-      if (cases.size() - first == CASE_LIMIT) fail({"tests/cases/", name, " is longer than the bench buffer"});
-      $display("loaded %0d cases from tests/cases/%s", cases.size() - first, name);
+      if (cases.size() == first) fail({"no cases in ", CASE_FOLDER, name});
+      if (cases.size() - first == CASE_LIMIT) fail({CASE_FOLDER, name, " is longer than the bench buffer"});
+      $display("loaded %0d cases from %s%s", cases.size() - first, CASE_FOLDER, name);
     endtask
 
     // Tables as the specification defines them, checked against the image files
@@ -1127,7 +1141,7 @@
     endtask
 
     static task pick_cases(output case_t batch [$], input logic [2:0] mode, input int count,
-                           input logic [4:0] flags_needed = 5'd0);
+                           input logic [5:0] flags_needed = 6'd0);
       int scanned;
       case_t item;
       batch.delete();
@@ -1145,10 +1159,10 @@
     static task check_flags_and_clear(input string detail = "");
       logic [31:0] value;
       read_value(FLAGS, value);
-      if (value !== {27'd0, expected_flags})
+      if (value !== {26'd0, expected_flags})
         fail($sformatf("FLAGS read %08h, expected %08h%s", value, expected_flags, detail));
       if (expected_flags != 0) write_check(FLAGS, 32'h3F);
-      expected_flags = 5'd0;
+      expected_flags = 6'd0;
     endtask
 
     static task check_done_and_clear();
@@ -1269,9 +1283,9 @@
         batch.push_back(cases[i]);
         start_batch(batch);
         wait_idle();
-        read_check(FLAGS, {27'd0, cases[i].flags});
+        read_check(FLAGS, {26'd0, cases[i].flags});
         if (cases[i].flags != 0) write_check(FLAGS, 32'h3F);
-        expected_flags = 5'd0;
+        expected_flags = 6'd0;
       end
       latency_run = 0;
       $display("FIGURE latency_cycles %0d", latency_max);
@@ -1315,8 +1329,8 @@
       case_t batch [$];
       case_t exact [2];
       case_t inexact;
-      exact[0] = typed_case(DEC_ONE, DEC_ONE, DEC_ONE, 5'd0);
-      exact[1] = typed_case(DEC_SIX, DEC_THREE, DEC_TWO, 5'd0);
+      exact[0] = typed_case(DEC_ONE, DEC_ONE, DEC_ONE, 6'd0);
+      exact[1] = typed_case(DEC_SIX, DEC_THREE, DEC_TWO, 6'd0);
       inexact  = typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT);
       if (mode_shadow != 0) write_check(ROUNDING_MODE, 32'd0);
       for (int length = 1; length <= 3; length++) begin
@@ -1331,10 +1345,10 @@
             repeat (offset) tick();
             foreach (batch[i]) fill_queue.push_back(batch[i]);
             wait_idle();
-            read_check(FLAGS, {27'd0, FLAG_INEXACT});
-            write_check(FLAGS, {27'd0, FLAG_INEXACT});
+            read_check(FLAGS, {26'd0, FLAG_INEXACT});
+            write_check(FLAGS, {26'd0, FLAG_INEXACT});
             read_check(FLAGS, 32'd0);
-            expected_flags = 5'd0;
+            expected_flags = 6'd0;
           end
         end
       end
@@ -1365,7 +1379,7 @@
         release_lite_reset();
       end
       wait_lite_edge();
-      expected_flags = 5'd0;
+      expected_flags = 6'd0;
     endtask
 
     static task run_phase();
@@ -1404,8 +1418,8 @@
       int          r_index;
       int          drained;
       logic [31:0] value;
-      logic [4:0]  flags_before;
-      logic [4:0]  allowed;
+      logic [5:0]  flags_before;
+      logic [5:0]  allowed;
 
       load_cases("random.hex");
       watchdog_limit = cycle + 60000;
@@ -1419,7 +1433,7 @@
       start_batch(batch);
       wait_idle();
       if (expected_flags == 0) fail("bench error: no flag raised before the core reset");
-      read_check(FLAGS, {27'd0, expected_flags});
+      read_check(FLAGS, {26'd0, expected_flags});
       read_check(IRQ_STATUS, 32'd1);
 
       pick_cases(batch, 3'd2, 24);
@@ -1500,7 +1514,7 @@
       for (int i = 0; i < 20; i++) fill_queue.push_back(batch[i]);
       while (fill_queue.size() > 0 || drain_count < drained + 45) tick();
       read_value(FLAGS, value);
-      flags_before = value[4:0];
+      flags_before = value[5:0];
       read_check(IRQ_STATUS, 32'd1);
       write_check(TABLE_HOLD, 32'h1234_5678);
       tick();
@@ -1531,7 +1545,7 @@
       foreach (pending[i]) allowed = allowed | pending[i].item.flags;
       foreach (fill_queue[i]) allowed = allowed | fill_queue[i].flags;
       read_value(FLAGS, value);
-      if ((value[4:0] & flags_before) != flags_before || (value[4:0] & ~allowed) != 0 || value[31:5] != 0)
+      if ((value[5:0] & flags_before) != flags_before || (value[5:0] & ~allowed) != 0 || value[31:6] != 0)
         fail($sformatf("FLAGS read %h after the lite reset, %h before", value, flags_before));
       spot_check_tables();
 
@@ -1990,8 +2004,7 @@
     // edge. The bit must therefore read set exactly when the result is written
     // after the commit edge. With irq enabled the pin must also rise one edge
     // after every set and fall one edge after every clear.
-    static task clear_sweep(input logic [11:0] address, input logic [31:0] bit_value);
-      case_t       inexact;
+    static task clear_sweep(input logic [11:0] address, input logic [31:0] bit_value, input case_t raising);
       logic [31:0] value;
       logic [31:0] expected;
       int          hits [SWEEP_FIRST:SWEEP_LAST];
@@ -2014,18 +2027,17 @@
       name    = address == FLAGS ? "FLAGS" : "IRQ_STATUS";
       on_pin  = address == IRQ_STATUS;
       step    = $sformatf("%s clear swept across its set", name);
-      inexact = typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT);
       if (mode_shadow != 0) write_check(ROUNDING_MODE, 32'd0);
       write_check(BATCH_LENGTH, 32'd1);
       write_check(IRQ_ENABLE, {31'd0, on_pin});
 
       // fill to result write
-      fill_queue.push_back(inexact);
+      fill_queue.push_back(raising);
       wait_idle();
       lag = last_drain_edge - WRITE_TO_DRAIN - last_fill_edge;
       write_check(FLAGS, 32'h3F);
       write_check(IRQ_STATUS, 32'd1);
-      expected_flags = 5'd0;
+      expected_flags = 6'd0;
 
       // Six fill phases cover both lite phases and all three context slots.
       foreach (hits[i]) hits[i] = 0;
@@ -2037,7 +2049,7 @@
           wait_lite_edge();
           repeat (phase) tick();
           rises = irq_rises;
-          fill_queue.push_back(inexact);
+          fill_queue.push_back(raising);
           wait_fill_empty();
           fill_edge = last_fill_edge;
           while (cycle < fill_edge + delay) tick();
@@ -2080,7 +2092,7 @@
 
           write_check(FLAGS, 32'h3F);
           write_check(IRQ_STATUS, 32'd1);
-          expected_flags = 5'd0;
+          expected_flags = 6'd0;
         end
       end
       write_check(IRQ_ENABLE, 32'd0);
@@ -2096,14 +2108,14 @@
 
     static task flag_rules();
       case_t       batch [$];
-      logic [4:0]  all_flags;
+      logic [5:0]  all_flags;
       logic [31:0] value;
       int          rises;
 
       step      = "every flag raised and cleared bit by bit";
-      all_flags = 5'd0;
+      all_flags = 6'd0;
       write_check(BATCH_LENGTH, 32'd1);
-      for (int b = 0; b < 5; b++) begin
+      for (int b = 0; b < 6; b++) begin
         int raising [$];
         raising = cases.find_first_index(item) with (item.flags[b]);
         if (raising.size() == 0) fail($sformatf("no vector raises flag %0d", b));
@@ -2113,15 +2125,15 @@
       end
       wait_idle();
       all_flags = expected_flags;
-      read_check(FLAGS, {27'd0, all_flags});
+      read_check(FLAGS, {26'd0, all_flags});
       write_check(FLAGS, 32'd0);
-      read_check(FLAGS, {27'd0, all_flags});
-      for (int b = 0; b < 5; b++) begin
+      read_check(FLAGS, {26'd0, all_flags});
+      for (int b = 0; b < 6; b++) begin
         write_check(FLAGS, 32'(1 << b));
         all_flags[b] = 1'b0;
-        read_check(FLAGS, {27'd0, all_flags});
+        read_check(FLAGS, {26'd0, all_flags});
       end
-      expected_flags = 5'd0;
+      expected_flags = 6'd0;
 
       step = "IRQ_STATUS, IRQ_ENABLE and irq";
       read_check(IRQ_STATUS, 32'd1);
@@ -2155,12 +2167,12 @@
       write_check(IRQ_STATUS, 32'd1);
       write_check(IRQ_ENABLE, 32'd0);
       read_value(FLAGS, value);
-      if (value !== {27'd0, expected_flags}) fail($sformatf("FLAGS read %08h, expected %08h", value, expected_flags));
+      if (value !== {26'd0, expected_flags}) fail($sformatf("FLAGS read %08h, expected %08h", value, expected_flags));
       write_check(FLAGS, 32'h3F);
-      expected_flags = 5'd0;
+      expected_flags = 6'd0;
 
-      clear_sweep(FLAGS, {27'd0, FLAG_INEXACT});
-      clear_sweep(IRQ_STATUS, 32'd1);
+      clear_sweep(FLAGS, {26'd0, FLAG_INEXACT}, typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT));
+      clear_sweep(IRQ_STATUS, 32'd1, typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT));
     endtask
 
     static task run_registers();
@@ -2235,6 +2247,8 @@
       check_tables();
     endtask
 
+`include "ddu_revb_runs.svh"
+
   endclass
 
   // ----------------------------------------------------------------------
@@ -2267,7 +2281,7 @@
     last_drain_edge     = 0;
     last_fill_edge      = 0;
     last_progress_edge  = 0;
-    expected_flags      = 5'd0;
+    expected_flags      = 6'd0;
     latency_run         = 0;
     latency_max         = 0;
     drain_stalled       = 0;
@@ -2308,7 +2322,7 @@
     prng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
     source_names.push_back("typed-in");
     if (!(test_name inside {"workload", "latency", "classes", "directed", "random", "resets", "reset_edges", "phase",
-                            "registers"}))
+                            "registers", "changes", "clamped"}))
       fail({"unknown test ", test_name});
 
     bench::power_up(0);
@@ -2326,6 +2340,8 @@
       "resets":      bench::run_resets();
       "reset_edges": bench::run_reset_edges();
       "phase":       bench::run_phase();
+      "changes":     bench::run_file("changes.hex", BATCH_SINGLE);
+      "clamped":     bench::run_clamped();
       default:       bench::run_registers();
     endcase
     bench::finish_run();
