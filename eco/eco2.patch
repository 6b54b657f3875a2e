diff --git a/doc/interface.rst b/doc/interface.rst
index ee7b61a..7a92773 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -317,15 +317,39 @@ at every edge and no lookup reading the macros, one line drains at every edge.
 A lookup takes the macro read slot of its edge e+2 when at least one column
 has a winner whose data half was accepted by edge e (section 6).
 The starvation guard counts the edges at which an eligible store waits for a
-read slot. When the count reaches ``STARVE`` at a waiting edge g, ``ld_ready``
-is low at edge g+1, ``GUARD`` counts one event and the count restarts. The
-count is 0 after a core reset, and ``STARVE`` = 0 turns the guard off.
-
-Up to release 2.1, and in the base layout of release 2.2, the count restarts
-only when the guard fires. A read slot given to the drain leaves the count as
-it stands, so the edges that earlier stores waited are counted against the
+read slot. When every earlier store has drained, a store whose commit or last
+half is accepted at edge c can be read from edge c+2, and its waits are
+counted from that edge. When the count reaches ``STARVE`` at a waiting edge g,
+``ld_ready`` is low at edge g+1, ``GUARD`` counts one event and the count
+restarts. The count is 0 after a core reset, and ``STARVE`` = 0 turns the
+guard off.
+
+The events that restart the count depend on the release, as given below.
+
+==================  ==========================================================
+Release             Count restarts
+==================  ==========================================================
+1.0 to 2.1          when the guard fires
+2.2, base layout    when the guard fires
+2.2, ECO 2          when the guard fires and when the drain gets a read slot
+==================  ==========================================================
+
+In release 2.1 and the base layout of release 2.2 a read slot leaves the count
+as it stands, so the edges that earlier stores waited are counted against the
 store that waits next, and the guard can fire after fewer than ``STARVE``
-edges of that store's own wait. ECO 2 of release 2.2 changes this rule.
+edges of that store's own wait. With ECO 2 the guard fires after ``STARVE``
+edges that one store has waited since its last read slot. The bound of
+``STARVE`` + 16 edges holds in every release.
+
+ECO 2 changes the edges at which ``ld_ready`` is low and the count of
+``GUARD``. With a forwarding lookup offered at every edge, the two lookups
+accepted up to edge g take the read slots of edges g+1 and g+2, and the drain
+reads at g+3. Release 2.1 keeps those two waits in the count, so from
+``STARVE`` = 3 on an event comes every ``STARVE`` + 1 edges, after ``STARVE``
+waiting edges. With ECO 2 the count restarts at g+3, so an event comes every
+``STARVE`` + 3 edges, after ``STARVE`` + 2 waiting edges (35 and 34 at
+``STARVE`` = 32, 19 and 18 at 16). At ``STARVE`` = 1 and 2 the guard fires
+again on the slots of g+1 and g+2 in every release.
 
 6 Lookups
 =========
diff --git a/rtl/vsq_drain.sv b/rtl/vsq_drain.sv
index c7cafd4..2d4a4a4 100644
--- a/rtl/vsq_drain.sv
+++ b/rtl/vsq_drain.sv
@@ -84,7 +84,8 @@ module vsq_drain #(
   assign drain_read = wanted & ~read_slot_taken;
   assign waiting    = wanted & read_slot_taken;
 
-  // Starvation guard
+  // Starvation guard, counting the edges that one store has waited since
+  // the last read slot
   assign starve_next = {1'b0, starve_count} + 9'd1;
   assign guard_hold  = waiting && (cfg_starve != 8'd0) && (starve_next >= {1'b0, cfg_starve});
 
@@ -99,7 +100,7 @@ module vsq_drain #(
   always_ff @(posedge clk) begin
     if (reset) begin
       starve_count <= '0;
-    end else if (guard_hold) begin
+    end else if (guard_hold || drain_read) begin
       starve_count <= '0;
     end else if (waiting) begin
       starve_count <= starve_next[7:0];
diff --git a/tb/bench.mk b/tb/bench.mk
index 9d4fbb7..f078890 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -35,6 +35,7 @@ BENCH_RUNS    := test=directed \
                  test=reset_apb,seed=6 \
                  test=starve_reset,seed=8,starve_check \
                  test=apb,seed=7 \
+                 test=guard_restart \
                  test=mbist \
                  test=mbist,mbist_stuck=5:45:33:1 \
                  test=stream \
diff --git a/tb/vsq_ref.sv b/tb/vsq_ref.sv
index e08f48f..8d93001 100644
--- a/tb/vsq_ref.sv
+++ b/tb/vsq_ref.sv
@@ -31,6 +31,7 @@ package vsq_ref_pkg;
     bit         two_stores;
     bit         no_data;
     bit         beyond;
+    bit         reads_macros;
     longint     oldest_winner;
   } lookup_t;
 
@@ -60,6 +61,8 @@ package vsq_ref_pkg;
     longint  count_forwards;
     longint  count_replays;
 
+    int      guard_count;
+
     function new();
       reset();
     endfunction
@@ -78,6 +81,7 @@ package vsq_ref_pkg;
       count_lookups   = 0;
       count_forwards  = 0;
       count_replays   = 0;
+      guard_count     = 0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -236,6 +240,26 @@ package vsq_ref_pkg;
              stores[head].has_address && stores[head].has_data;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Starvation guard
+    // ------------------------------------------------------------------------
+
+    // One edge at which the drain has a store to read. The store waits when a
+    // lookup takes the read slot and is read otherwise. Returns 1 when the
+    // guard fires at this edge. The read restarts the count, as in ECO 2.
+    function bit guard_edge(bit slot_taken, int starve);
+      if (!slot_taken) begin
+        guard_count = 0;
+        return 0;
+      end
+      if (starve != 0 && guard_count + 1 >= starve) begin
+        guard_count = 0;
+        return 1;
+      end
+      guard_count++;
+      return 0;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Lookup
     // ------------------------------------------------------------------------
@@ -254,6 +278,7 @@ package vsq_ref_pkg;
       result.two_stores   = 0;
       result.no_data      = 0;
       result.beyond       = 0;
+      result.reads_macros = 0;
       result.oldest_winner = -1;
 
       // Window
@@ -309,6 +334,8 @@ package vsq_ref_pkg;
           if (!stores[winner].has_data) begin
             result.replay_store = 1;
             result.no_data      = 1;
+          end else begin
+            result.reads_macros = 1;
           end
           for (int offset = 0; offset < 8; offset++) begin
             if (winner_bytes[offset]) begin
diff --git a/tb/vsq_tb.sv b/tb/vsq_tb.sv
index 477d6f3..6ef8e59 100644
--- a/tb/vsq_tb.sv
+++ b/tb/vsq_tb.sv
@@ -294,6 +294,11 @@ module vsq_tb;
   longint latency_max;
   longint guard_edges[$];
   int     guard_waits;
+  bit     slot_taken[longint];
+  bit     guard_window;
+  longint guard_window_from;
+  longint guard_expected[$];
+  longint last_commit_edge;
   bit     drain_fired;
   bit     lookup_fired;
   longint last_data_edge;
@@ -462,6 +467,17 @@ module vsq_tb;
       guard_edges.push_back(cycle);
     end
 
+    // Starvation guard model, in a window in which the drain always has a
+    // committed store to read. The drain reads up to three lines ahead of the
+    // retire head, so the fourth committed store must still be queued.
+    if (guard_window && cycle >= guard_window_from && rst_history == 5'b11111) begin
+      if (reference.commit_next - reference.head < 4)
+        fail("guard window without a committed store left for the drain");
+      if (reference.guard_edge(slot_taken.exists(cycle), starve_setting))
+        guard_expected.push_back(cycle + 1);
+    end
+    slot_taken.delete(cycle);
+
     // Progress: a half with room is accepted within four edges, an eligible
     // store is presented within STARVE + 16 edges of ready, and a presented
     // line holds until its handshake.
@@ -537,6 +553,8 @@ module vsq_tb;
       if (dr_valid === 1'b1 && partial.oldest_winner == reference.head && !partial.replay_store)
         count_presented_forwards++;
       expectations[cycle + 4] = expected;
+      if (partial.reads_macros)
+        slot_taken[cycle + 2] = 1;
       accepted_edges.push_back(cycle);
       lookup_seen[cycle] = 1;
       count_lookups++;
@@ -565,6 +583,7 @@ module vsq_tb;
     if (cm_valid) begin
       reference.commit(cm_ptr);
       count_commits++;
+      last_commit_edge = cycle;
     end
     if (fl_valid) begin
       limit = reference.flush(fl_ptr);
@@ -1197,6 +1216,11 @@ module vsq_tb;
   // Each lookup here takes the read slot two edges after it is accepted, so
   // the head waits at every edge of an interval that follows an accepted
   // lookup by two edges. guard_waits holds that count.
+  // The two lookups accepted up to the edge at which the guard fires still
+  // take the slots of the next two edges, and the drain reads at the third,
+  // where the count restarts. From STARVE 3 on, every event therefore comes
+  // STARVE + 3 edges after the last, with STARVE + 2 waiting edges between.
+  // At 1 and 2 the guard fires again on those two slots.
   task automatic measure_guard(output int period);
     int  intervals[$];
     int  waits[$];
@@ -1239,6 +1263,9 @@ module vsq_tb;
         if (intervals[index] != period || waits[index] != guard_waits)
           fail($sformatf("starvation guard intervals differ: %p with waiting edges %p", intervals, waits));
     end
+    if (starve_setting >= 3 && (period != starve_setting + 3 || guard_waits != starve_setting + 2))
+      fail($sformatf("starvation guard interval %0d with %0d waiting edges at STARVE %0d, expected %0d with %0d",
+                     period, guard_waits, starve_setting, starve_setting + 3, starve_setting + 2));
     lookup_auto = 0;
     wait_lookups_done();
     drain_all();
@@ -2048,14 +2075,15 @@ module vsq_tb;
   // ==========================================================================
 
   // A new STARVE value reaches the core domain within 16 APB cycles, so each
-  // measurement starts after that bound.
-  task automatic expect_guard_waits(string name, int expected);
+  // measurement starts after that bound. The stream of measure_guard waits
+  // STARVE + 2 edges for each event.
+  task automatic expect_guard_waits(string name, int starve);
     int interval;
     repeat (16) @(posedge apb_clk);
     measure_guard(interval);
-    if (interval == 0 || guard_waits != expected)
-      fail($sformatf("%s: starvation guard fires after %0d waiting edges (interval %0d), expected %0d",
-                     name, guard_waits, interval, expected));
+    if (interval != starve + 3 || guard_waits != starve + 2)
+      fail($sformatf("%s: starvation guard fires after %0d waiting edges (interval %0d), expected %0d (interval %0d)",
+                     name, guard_waits, interval, starve + 2, starve + 3));
   endtask
 
   // Core reset alone in random traffic. The core copy of STARVE is not seen
@@ -2118,6 +2146,165 @@ module vsq_tb;
       fail($sformatf("core copy of STARVE judged after %0d core resets in traffic, expected 2", vsq_starve::reloads));
   endtask
 
+  // ==========================================================================
+  // Starvation guard restart
+  // ==========================================================================
+
+  // Complete stores on one line, not yet committed, so that every lookup of
+  // the line forwards and takes a read slot
+  task automatic guard_batch();
+    traffic      = TRAFFIC_GUARD;
+    traffic_line = LINE_BASE ^ 46'h77;
+    drain_mode   = DRAIN_ALWAYS;
+    lookup_rate  = 100;
+    l1_rate      = 100;
+    for (int index = 0; index < 40; index++)
+      void'(add_store(traffic_line, '1, stimulus.line()));
+    wait_stores_in();
+  endtask
+
+  // Commits the batch at edge c and opens the model window at c+2, the first
+  // edge at which the drain can read the head
+  task automatic guard_commit(output longint commit_edge);
+    longint previous;
+    int     waited;
+    previous       = last_commit_edge;
+    commit_request = plan_next;
+    waited         = 0;
+    while (last_commit_edge == previous && waited < 20) begin
+      step(1);
+      waited++;
+    end
+    if (last_commit_edge == previous)
+      fail("guard case: commit not sampled");
+    commit_edge       = last_commit_edge;
+    guard_expected.delete();
+    guard_edges.delete();
+    guard_window_from = commit_edge + 2;
+    guard_window      = 1;
+  endtask
+
+  function automatic string edge_list(longint edges[$]);
+    string result;
+    result = "";
+    foreach (edges[index])
+      result = {result, $sformatf(" %0d", edges[index])};
+    return (edges.size() == 0) ? " none" : result;
+  endfunction
+
+  // Stops the lookups once the design and the model have each shown a guard
+  // event, and compares every edge of the window at which ld_ready was low
+  // with the model
+  task automatic guard_close(string name);
+    int  waited;
+    bit  same;
+    waited = 0;
+    while ((guard_edges.size() == 0 || guard_expected.size() == 0) && waited < 200) begin
+      step(1);
+      waited++;
+    end
+    lookup_auto = 0;
+    step(8);
+    guard_window = 0;
+    same = guard_edges.size() == guard_expected.size();
+    foreach (guard_expected[index])
+      if (same && guard_edges[index] != guard_expected[index])
+        same = 0;
+    if (!same)
+      fail($sformatf("%s: ld_ready low for the guard at edges%s, expected%s", name, edge_list(guard_edges),
+                     edge_list(guard_expected)));
+    else
+      $display("INFO %s: ld_ready low for the guard at edges%s", name, edge_list(guard_expected));
+  endtask
+
+  task automatic guard_restart(int starve);
+    longint      commit_edge;
+    longint      read_edge;
+    longint      lookups_before;
+    logic [31:0] guard_before;
+    int          waited;
+    string       name;
+
+    apb_write(REG_STARVE, starve);
+    repeat (16) @(posedge apb_clk);
+    traffic_off();
+    wait_lookups_done();
+    drain_all();
+    apb_read(REG_GUARD, guard_before);
+
+    // One store waits STARVE - 1 edges and is read, then the next store waits
+    // STARVE edges of its own before the guard fires
+    name = $sformatf("STARVE %0d, restart at a read slot", starve);
+    guard_batch();
+    guard_commit(commit_edge);
+    step(2);
+    lookups_before = count_lookups;
+    for (int index = 0; index < starve - 1; index++)
+      add_lookup(traffic_line, '1, -1, AGE_ALL, 0, L1_HIT);
+    waited = 0;
+    while (count_lookups < lookups_before + starve - 1 && waited < 100) begin
+      step(1);
+      waited++;
+    end
+    lookup_auto = 1;
+    read_edge   = cycle + 3;
+    step(2);
+    reached($sformatf("%s: %0d waiting edges before the read slot", name, starve - 1),
+            reference.guard_count == starve - 1);
+    guard_close(name);
+    reached($sformatf("%s: guard event at read slot + STARVE + 1", name),
+            guard_expected.size() > 0 && guard_expected[0] == read_edge + starve + 1);
+    step(4);
+    apb_expect(REG_GUARD, '1, guard_before + 32'(guard_expected.size()));
+    drain_all();
+
+    // Core reset while a store waits, with the lookups still running
+    if (starve >= 8) begin
+      name = $sformatf("STARVE %0d, core reset in mid-wait", starve);
+      guard_batch();
+      lookup_auto = 1;
+      step(4);
+      guard_commit(commit_edge);
+      waited = 0;
+      while (reference.guard_count < starve / 2 && waited < 100) begin
+        step(1);
+        waited++;
+      end
+      reached($sformatf("%s: %0d waiting edges at the reset", name, reference.guard_count),
+              reference.guard_count > 0 && reference.guard_count < starve - 4 &&
+              guard_edges.size() == 0 && guard_expected.size() == 0);
+      core_reset(10, 0.3, 0.6);
+      guard_window = 0;
+      lookup_auto  = 0;
+    end else begin
+      core_reset(10, 0.3, 0.6);
+    end
+    wait_core_ready();
+
+    // The first store after the reset waits exactly STARVE edges, with every
+    // read slot taken from the edge at which it can first be read
+    name = $sformatf("STARVE %0d, first wait after a core reset", starve);
+    guard_batch();
+    lookup_auto = 1;
+    step(4);
+    guard_commit(commit_edge);
+    guard_close(name);
+    reached($sformatf("%s: guard event at commit + STARVE + 2", name),
+            guard_expected.size() > 0 && guard_expected[0] == commit_edge + starve + 2);
+    step(4);
+    apb_expect(REG_GUARD, '1, 32'(guard_expected.size()));
+    drain_all();
+  endtask
+
+  task automatic test_guard_restart();
+    power_on();
+    wait_core_ready();
+    guard_restart(1);
+    guard_restart(2);
+    guard_restart(32);
+    apb_write(REG_STARVE, STARVE_DEFAULT);
+  endtask
+
   // ==========================================================================
   // Registers
   // ==========================================================================
@@ -2426,6 +2613,9 @@ module vsq_tb;
     count_commits       = 0;
     count_guard_cycles  = 0;
     count_presented_forwards = 0;
+    guard_window        = 0;
+    guard_window_from   = NEVER;
+    last_commit_edge    = -1;
     drain_fired         = 0;
     lookup_fired        = 0;
     traffic_line        = LINE_BASE;
@@ -2477,22 +2667,24 @@ module vsq_tb;
 
     $display("INFO test %s seed %0d period %0.3f ns entries %0d", test_name, seed, period_ns, ENTRIES);
     case (test_name)
-      // The STARVE reset cases join the directed run, so that the sign-off
-      // bench holds them without another run.
+      // The STARVE reset and guard restart cases join the directed run, so
+      // that the sign-off bench holds them without another run.
       "directed": begin
         test_directed();
         test_starve_reset();
+        test_guard_restart();
       end
-      "random":       test_random();
-      "drain":        test_drain();
-      "flush":        test_flush();
-      "reset_core":   test_reset_core();
-      "reset_apb":    test_reset_apb();
-      "starve_reset": test_starve_reset();
-      "apb":          test_apb();
-      "mbist":        test_mbist();
-      "stream":       test_stream();
-      "virus":        test_virus();
+      "random":        test_random();
+      "drain":         test_drain();
+      "flush":         test_flush();
+      "reset_core":    test_reset_core();
+      "reset_apb":     test_reset_apb();
+      "starve_reset":  test_starve_reset();
+      "apb":           test_apb();
+      "guard_restart": test_guard_restart();
+      "mbist":         test_mbist();
+      "stream":        test_stream();
+      "virus":         test_virus();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
