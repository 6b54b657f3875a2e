diff --git a/rtl/vsq_apb_regs.sv b/rtl/vsq_apb_regs.sv
index 7a43f51..ca07238 100644
--- a/rtl/vsq_apb_regs.sv
+++ b/rtl/vsq_apb_regs.sv
@@ -50,7 +50,7 @@ module vsq_apb_regs (
   localparam logic [3:0] WORD_GUARD    = 4'd8;
 
   localparam logic       GATE_OPEN_DEFAULT = 1'b0;
-  localparam logic [7:0] STARVE_DEFAULT    = 8'd16;
+  localparam logic [7:0] STARVE_DEFAULT    = 8'd32;
 
   // ==========================================================================
   // APB domain
diff --git a/tb/bench.mk b/tb/bench.mk
index 53455bb..9d4fbb7 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -18,8 +18,11 @@ RTL_FILES     ?= rtl/vsq_pkg.sv $(filter-out rtl/vsq_pkg.sv,$(sort $(wildcard rt
 MODEL_FILES   := macros/fakeregfile_64x64.sv $(sort $(wildcard sim/cells/*.sv))
 # The entry clock gate check binds to the gate cell, which the sign-off bench
 # must not do, so design.json leaves it out and only these builds hold it.
-# The virus run asks for it with +gate_check.
-BENCH_FILES   := tb/vsq_ref.sv tb/vsq_tb_pkg.sv tb/vsq_gate_check.sv tb/vsq_tb.sv
+# The virus run asks for it with +gate_check. The core copy check of STARVE
+# binds to the register block, which no netlist keeps, so design.json leaves
+# it out as well. It judges every run here, and with +starve_check the
+# starve_reset run fails unless it judged the window of each core reset.
+BENCH_FILES   := tb/vsq_ref.sv tb/vsq_tb_pkg.sv tb/vsq_gate_check.sv tb/vsq_starve_check.sv tb/vsq_tb.sv
 ALL_FILES     := $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
 
 # Run names, with commas between plusargs
@@ -30,6 +33,7 @@ BENCH_RUNS    := test=directed \
                  test=flush,seed=4 \
                  test=reset_core,seed=5 \
                  test=reset_apb,seed=6 \
+                 test=starve_reset,seed=8,starve_check \
                  test=apb,seed=7 \
                  test=mbist \
                  test=mbist,mbist_stuck=5:45:33:1 \
diff --git a/tb/vsq_starve_check.sv b/tb/vsq_starve_check.sv
new file mode 100644
index 0000000..b9bfb0b
--- /dev/null
+++ b/tb/vsq_starve_check.sv
@@ -0,0 +1,83 @@
+// ============================================================================
+// vsq_starve_check.sv
+// Core copy of STARVE before the control values arrive
+// ============================================================================
+
+// Bound to the register block, which only the RTL keeps, so the sign-off
+// bench leaves this file out. The copy is not seen at the ports in its window,
+// because the store and lookup readies stay low until it is replaced.
+
+module vsq_starve_check (
+  input logic       clk,
+  input logic       reset,
+  input logic [7:0] cfg_starve,
+  input logic       cfg_loaded
+);
+
+  import vsq_tb_pkg::*;
+
+  int reset_run;
+  bit window;
+  bit loaded;
+  bit reload;
+  bit counted;
+  bit failed;
+
+  // Set here so that a random start leaves them alone
+  initial begin
+    reset_run = 0;
+    window    = 1'b0;
+    loaded    = 1'b0;
+    reload    = 1'b0;
+    counted   = 1'b0;
+    failed    = 1'b0;
+  end
+
+  // Judged in the low phase, after the edge has loaded the copy. A random
+  // start can set the reset register for an edge or two while rst_n is low,
+  // so a window opens only after a reset held for three edges.
+  always @(negedge clk) begin
+    if (reset === 1'b1) begin
+      if (reset_run == 0) begin
+        reload = loaded;
+        loaded = 1'b0;
+      end
+      if (reset_run < 3)
+        reset_run++;
+      if (reset_run == 3) begin
+        window  = 1'b1;
+        counted = 1'b0;
+        failed  = 1'b0;
+      end
+    end else begin
+      reset_run = 0;
+      if (window && cfg_loaded === 1'b1) begin
+        window = 1'b0;
+        loaded = 1'b1;
+      end else if (window) begin
+        if (!counted) begin
+          counted = 1'b1;
+          vsq_starve::seen++;
+          if (reload)
+            vsq_starve::reloads++;
+        end
+        if (!failed) begin
+          starve_default: assert (cfg_starve === 8'(STARVE_DEFAULT))
+          else begin
+            failed = 1'b1;
+            vsq_report::error($sformatf("core copy of STARVE is %h after a core reset, before the control values arrive, expected %h: %m",
+                                        cfg_starve, 8'(STARVE_DEFAULT)));
+          end
+        end
+      end
+    end
+  end
+
+endmodule
+
+bind vsq_apb_regs vsq_starve_check u_starve_check (
+  .clk        (clk),
+  .reset      (reset),
+  .cfg_starve (cfg_starve),
+  .cfg_loaded (cfg_loaded)
+);
diff --git a/tb/vsq_tb.sv b/tb/vsq_tb.sv
index 25e7980..477d6f3 100644
--- a/tb/vsq_tb.sv
+++ b/tb/vsq_tb.sv
@@ -293,6 +293,7 @@ module vsq_tb;
   bit     mbist_used;
   longint latency_max;
   longint guard_edges[$];
+  int     guard_waits;
   bit     drain_fired;
   bit     lookup_fired;
   longint last_data_edge;
@@ -1193,8 +1194,13 @@ module vsq_tb;
 
   // Interval between starvation guard events, with forwarding lookups every
   // cycle and a drainable head. Returns 0 when no event is seen.
+  // Each lookup here takes the read slot two edges after it is accepted, so
+  // the head waits at every edge of an interval that follows an accepted
+  // lookup by two edges. guard_waits holds that count.
   task automatic measure_guard(output int period);
     int  intervals[$];
+    int  waits[$];
+    int  waiting;
     int  waited;
     traffic_off();
     drain_all();
@@ -1216,20 +1222,28 @@ module vsq_tb;
       step(1);
       waited++;
     end
-    period = 0;
+    period      = 0;
+    guard_waits = 0;
     if (guard_edges.size() >= 7) begin
-      for (int index = 2; index < 7; index++)
+      for (int index = 2; index < 7; index++) begin
         intervals.push_back(int'(guard_edges[index] - guard_edges[index - 1]));
-      period = intervals[0];
+        waiting = 0;
+        for (longint edge_number = guard_edges[index - 1] + 1; edge_number <= guard_edges[index]; edge_number++)
+          if (lookup_seen.exists(edge_number - 2))
+            waiting++;
+        waits.push_back(waiting);
+      end
+      period      = intervals[0];
+      guard_waits = waits[0];
       foreach (intervals[index])
-        if (intervals[index] != period)
-          fail($sformatf("starvation guard intervals differ: %p", intervals));
+        if (intervals[index] != period || waits[index] != guard_waits)
+          fail($sformatf("starvation guard intervals differ: %p with waiting edges %p", intervals, waits));
     end
     lookup_auto = 0;
     wait_lookups_done();
     drain_all();
     traffic = TRAFFIC_RANDOM;
-    $display("INFO guard interval %0d cycles", period);
+    $display("INFO guard interval %0d cycles, %0d waiting edges", period, guard_waits);
   endtask
 
   task automatic finish_run();
@@ -1953,13 +1967,13 @@ module vsq_tb;
         config_hold = 0;
       end
     join
-    starve_setting = 16;
+    starve_setting = STARVE_DEFAULT;
     wait_core_ready();
     step(300);
     traffic_off();
     wait_lookups_done();
     drain_all();
-    apb_expect(REG_STARVE, 32'hff, 16);
+    apb_expect(REG_STARVE, 32'hff, STARVE_DEFAULT);
     check_counters();
   endtask
 
@@ -1992,8 +2006,9 @@ module vsq_tb;
     if (apb_pready !== 1'b1)
       fail("apb_pready not within bound after an APB reset");
     value = apb_prdata;
-    if (apb_pslverr !== 1'b0 || value[7:0] !== 8'd16)
-      fail($sformatf("STARVE after an APB reset reads %h with pslverr %b, expected default 16", value, apb_pslverr));
+    if (apb_pslverr !== 1'b0 || value !== 32'(STARVE_DEFAULT))
+      fail($sformatf("STARVE after an APB reset reads %h with pslverr %b, expected default %h", value, apb_pslverr,
+                     32'(STARVE_DEFAULT)));
     apb_psel    <= 1'b0;
     apb_penable <= 1'b0;
   endtask
@@ -2013,19 +2028,94 @@ module vsq_tb;
       apb_write(REG_STARVE, 7 + pulse);
       apb_write(REG_CTRL, 1);
       apb_reset_case(3 + pulse, 0.15 + 0.2 * pulse, 0.85 - 0.2 * pulse);
-      starve_setting = 16;
+      starve_setting = STARVE_DEFAULT;
       apb_expect(REG_CTRL, 32'h1, 0);
     end
     step(200);
     traffic_off();
     wait_lookups_done();
     drain_all();
-    apb_expect(REG_STARVE, 32'hff, 16);
+    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
     check_counters();
     measure_guard(interval_after);
-    if (interval_after - interval_before != 16 - 5)
-      fail($sformatf("guard interval %0d after the APB reset against %0d at STARVE 5: threshold in use is not 16",
-                     interval_after, interval_before));
+    if (interval_after - interval_before != STARVE_DEFAULT - 5)
+      fail($sformatf("guard interval %0d after the APB reset against %0d at STARVE 5: threshold in use is not %0d",
+                     interval_after, interval_before, STARVE_DEFAULT));
+  endtask
+
+  // ==========================================================================
+  // STARVE reset value
+  // ==========================================================================
+
+  // A new STARVE value reaches the core domain within 16 APB cycles, so each
+  // measurement starts after that bound.
+  task automatic expect_guard_waits(string name, int expected);
+    int interval;
+    repeat (16) @(posedge apb_clk);
+    measure_guard(interval);
+    if (interval == 0 || guard_waits != expected)
+      fail($sformatf("%s: starvation guard fires after %0d waiting edges (interval %0d), expected %0d",
+                     name, guard_waits, interval, expected));
+  endtask
+
+  // Core reset alone in random traffic. The core copy of STARVE is not seen
+  // at the ports until the control values have replaced it, so the build
+  // with the core copy checker requires one more window judged after it.
+  task automatic starve_core_reset(string name, bit starve_check);
+    int reloads;
+    traffic_random();
+    step(300);
+    reloads = vsq_starve::reloads;
+    core_reset(10, 0.3, 0.6);
+    wait_core_ready();
+    if (starve_check && vsq_starve::reloads == reloads)
+      fail($sformatf("%s: core copy of STARVE not judged between the core reset and the control values", name));
+    step(300);
+    traffic_off();
+    wait_lookups_done();
+    drain_all();
+  endtask
+
+  task automatic test_starve_reset();
+    bit starve_check;
+
+    starve_check = $test$plusargs("starve_check");
+    power_on();
+    wait_core_ready();
+
+    // After both resets
+    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
+    expect_guard_waits("STARVE at its reset value", STARVE_DEFAULT);
+
+    // Core reset alone, STARVE left at its reset value
+    starve_core_reset("core reset with STARVE at its reset value", starve_check);
+    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
+    apb_expect(REG_STATUS, 32'hc, 32'h8);
+    expect_guard_waits("STARVE at its reset value after a core reset", STARVE_DEFAULT);
+
+    // Written value, then a core reset that must not keep the core copy
+    apb_write(REG_STARVE, 16);
+    apb_expect(REG_STARVE, '1, 16);
+    expect_guard_waits("STARVE written to 16", 16);
+    starve_core_reset("core reset with STARVE written to 16", starve_check);
+    apb_expect(REG_STARVE, '1, 16);
+    expect_guard_waits("STARVE written to 16 after a core reset", 16);
+
+    // APB reset alone
+    @(posedge apb_clk);
+    #(APB_PERIOD_NS * 0.3);
+    apb_rst_n = 1'b0;
+    repeat (6) @(posedge apb_clk);
+    #(APB_PERIOD_NS * 0.6);
+    apb_rst_n = 1'b1;
+    starve_setting = STARVE_DEFAULT;
+    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
+    expect_guard_waits("STARVE at its reset value after an APB reset", STARVE_DEFAULT);
+
+    $display("INFO core copy of STARVE judged in %0d windows, %0d after a core reset in traffic",
+             vsq_starve::seen, vsq_starve::reloads);
+    if (starve_check && vsq_starve::reloads < 2)
+      fail($sformatf("core copy of STARVE judged after %0d core resets in traffic, expected 2", vsq_starve::reloads));
   endtask
 
   // ==========================================================================
@@ -2047,7 +2137,7 @@ module vsq_tb;
 
     // Defaults, reserved bits included
     apb_expect(REG_CTRL,     '1,     0);
-    apb_expect(REG_STARVE,   '1,     16);
+    apb_expect(REG_STARVE,   '1,     STARVE_DEFAULT);
     apb_expect(REG_STATUS,   '1,     32'h8);
     apb_expect(REG_ERROR,    '1,     0);
     apb_expect(REG_STORES,   '1,     0);
@@ -2073,7 +2163,7 @@ module vsq_tb;
     apb_expect(REG_CTRL, '1, 0);
     apb_write(REG_STARVE, 32'hffff_ffa5);
     apb_expect(REG_STARVE, '1, 32'ha5);
-    apb_write(REG_STARVE, 16);
+    apb_write(REG_STARVE, STARVE_DEFAULT);
     apb_write(REG_STATUS, '1);
     apb_write(REG_STORES, '1);
     apb_expect(REG_STATUS, '1, 32'h8);
@@ -2101,7 +2191,7 @@ module vsq_tb;
     measure_guard(disabled);
     if (disabled != 0)
       fail("starvation guard acts with STARVE 0");
-    apb_write(REG_STARVE, 16);
+    apb_write(REG_STARVE, STARVE_DEFAULT);
 
     // Error flags
     drain_all();
@@ -2307,8 +2397,8 @@ module vsq_tb;
     rst_low_run        = 0;
     core_reset_acted    = 0;
     config_hold         = 0;
-    starve_setting      = 16;
-    starve_limit        = 16;
+    starve_setting      = STARVE_DEFAULT;
+    starve_limit        = STARVE_DEFAULT;
     readies_up          = 0;
     address_wait        = 0;
     address_wait_number = -1;
@@ -2387,16 +2477,22 @@ module vsq_tb;
 
     $display("INFO test %s seed %0d period %0.3f ns entries %0d", test_name, seed, period_ns, ENTRIES);
     case (test_name)
-      "directed":   test_directed();
-      "random":     test_random();
-      "drain":      test_drain();
-      "flush":      test_flush();
-      "reset_core": test_reset_core();
-      "reset_apb":  test_reset_apb();
-      "apb":        test_apb();
-      "mbist":      test_mbist();
-      "stream":     test_stream();
-      "virus":      test_virus();
+      // The STARVE reset cases join the directed run, so that the sign-off
+      // bench holds them without another run.
+      "directed": begin
+        test_directed();
+        test_starve_reset();
+      end
+      "random":       test_random();
+      "drain":        test_drain();
+      "flush":        test_flush();
+      "reset_core":   test_reset_core();
+      "reset_apb":    test_reset_apb();
+      "starve_reset": test_starve_reset();
+      "apb":          test_apb();
+      "mbist":        test_mbist();
+      "stream":       test_stream();
+      "virus":        test_virus();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff --git a/tb/vsq_tb_pkg.sv b/tb/vsq_tb_pkg.sv
index db11cd6..f02ecce 100644
--- a/tb/vsq_tb_pkg.sv
+++ b/tb/vsq_tb_pkg.sv
@@ -12,6 +12,9 @@ package vsq_tb_pkg;
   // that only a full compare tells them apart.
   localparam line_addr_t LINE_BASE = 46'h1234_5678_9ab;
 
+  // Reset value of STARVE, in the APB register and in its core copy
+  localparam int STARVE_DEFAULT = 32;
+
   // ==========================================================================
   // Error report
   // ==========================================================================
@@ -49,6 +52,19 @@ package vsq_tb_pkg;
 
   endclass
 
+  // ==========================================================================
+  // Core copy of STARVE
+  // ==========================================================================
+
+  // Counted by the core copy checker once per window that it judges. A reload
+  // is a window after a core reset that came once the values had arrived.
+  class vsq_starve;
+
+    static int seen    = 0;
+    static int reloads = 0;
+
+  endclass
+
   // ==========================================================================
   // Random source
   // ==========================================================================
