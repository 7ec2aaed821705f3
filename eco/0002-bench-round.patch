diff --git a/design.json b/design.json
index 48e7e98..d8cff5e 100644
--- a/design.json
+++ b/design.json
@@ -59,11 +59,11 @@
       "+test=hazard",
       "+test=packets +patterns",
       "+test=imemload",
-      "+test=backpressure +seed=1",
+      "+test=backpressure +seed=1 +last_seed=2",
       "+test=reset",
       "+test=stallvr",
       "+test=idle",
-      "+test=backpressure +seed=2"
+      "+test=round"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/doha_vpe_tb.sv b/tb/doha_vpe_tb.sv
index 1daf696..7c0244a 100644
--- a/tb/doha_vpe_tb.sv
+++ b/tb/doha_vpe_tb.sv
@@ -17,6 +17,7 @@ module doha_vpe_tb;
   localparam int REPORT_LIMIT = 8;
   // The workload computes six blocks of 16 correlation outputs before it reads bank 3 back
   localparam int CORRELATION_BLOCKS = 6;
+  localparam int CORRELATION_LIMIT = 270;
   localparam int LOAD_ACC_LIMIT = 7;
   localparam int SHUFFLE_ADD_LIMIT = 1;
   localparam int IDLE_CYCLES = 2000;
@@ -818,11 +819,11 @@ module doha_vpe_tb;
   endtask
 
   // Run the correlation workload at full inbound rate
-  task automatic test_workload();
+  task automatic test_workload(input string name);
     int longest;
     int gap;
     option_full_rate = 1'b1;
-    run_case("workload");
+    run_case(name);
     option_full_rate = 1'b0;
     if (full_rate_misses > 0) begin
       fail($sformatf("in_ready was low in %0d run-phase cycles", full_rate_misses));
@@ -840,6 +841,9 @@ module doha_vpe_tb;
       end
     end
     $display("FIGURE corr_cycles %0d", longest);
+    if (longest > CORRELATION_LIMIT) begin
+      fail($sformatf("corr_cycles %0d is over the limit of %0d", longest, CORRELATION_LIMIT));
+    end
 
     // Bound the full-load power window by the first and last correlation blocks
     $display("FIGURE full_start_ns %0.3f", last_beat_ns[0]);
@@ -887,22 +891,64 @@ module doha_vpe_tb;
     end
   endtask
 
-  // Run the vector case with random stalls on both ports
+  // Run the vector case with random stalls on both ports, once for each seed up to last_seed
   task automatic test_backpressure();
-    int seed;
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
-    end
-    random_state = 32'h9e3779b9 ^ seed;
-    void'(next_random());
-    ready_mode = READY_RANDOM;
-    pace_mode = PACE_RANDOM;
-    stall_cycles = 0;
-    run_case("vecops");
-    $display("backpressure seed %0d: %0d stalled outbound cycles, %0d inbound gaps of in_ready", seed, stall_cycles,
-             inbound_wait_cycles);
-    if (stall_cycles == 0) begin
-      fail("no outbound beat was stalled");
+    int first_seed;
+    int last_seed;
+    if (!$value$plusargs("seed=%d", first_seed)) begin
+      first_seed = 1;
+    end
+    if (!$value$plusargs("last_seed=%d", last_seed)) begin
+      last_seed = first_seed;
+    end
+    for (int seed = first_seed; seed <= last_seed; seed++) begin
+      if (seed != first_seed) begin
+        apply_reset(4);
+      end
+      random_state = 32'h9e3779b9 ^ seed;
+      void'(next_random());
+      ready_left = 0;
+      ready_level = 1'b0;
+      ready_mode = READY_RANDOM;
+      pace_mode = PACE_RANDOM;
+      stall_cycles = 0;
+      run_case("vecops");
+      $display("backpressure seed %0d: %0d stalled outbound cycles, %0d inbound gaps of in_ready", seed, stall_cycles,
+               inbound_wait_cycles);
+      if (stall_cycles == 0) begin
+        fail($sformatf("seed %0d: no outbound beat was stalled", seed));
+      end
+    end
+  endtask
+
+  // Run the write-back rounding cases in order, with a reset before each, or only the one that +case names.
+  // eco_roundclear follows a case that leaves ROUND set, so that it sees ROUND cleared by the reset.
+  task automatic test_round();
+    string names [6];
+    string only;
+    int runs;
+    names = '{"eco_round", "eco_roundsat", "eco_roundshift", "eco_roundclear", "eco_roundswitch", "eco_workload"};
+    if (!$value$plusargs("case=%s", only)) begin
+      only = "";
+    end
+    runs = 0;
+    foreach (names[index]) begin
+      if (only != "" && only != names[index]) begin
+        continue;
+      end
+      if (runs > 0) begin
+        apply_reset(4);
+      end
+      runs = runs + 1;
+      if (names[index] == "eco_workload") begin
+        test_workload(names[index]);
+      end
+      else begin
+        run_case(names[index]);
+      end
+    end
+    if (runs == 0) begin
+      fail($sformatf("unknown rounding case '%s'", only));
     end
   endtask
 
@@ -1065,7 +1111,7 @@ module doha_vpe_tb;
     $display("reset of 5 cycles at cycle %0d: %0d outbound beats checked before it", reset_begin_cycle, out_index);
 
     // Send a whole case from the first cycle after reset
-    run_case("packets");
+    run_case("eco_packets");
 
     // Load programs at word 0, 0x40 and 0x80, then move START_PC and ARG0 away from 0
     words[0] = rv_lui(5'd1, 20'h00001);
@@ -1280,18 +1326,21 @@ module doha_vpe_tb;
     // Hold reset for the first four cycles
     request_reset(4);
     wait_reset_end();
+
+    // Take the eco_ twins of isa and packets, which write WB_CTRL bit 8 and read it back
     case (test_name)
-      "workload": test_workload();
+      "workload": test_workload("workload");
       "latency": test_latency();
-      "isa": run_case("isa");
+      "isa": run_case("eco_isa");
       "vecops": run_case("vecops");
       "hazard": run_case("hazard");
-      "packets": run_case("packets");
+      "packets": run_case("eco_packets");
       "imemload": run_case("imemload");
       "backpressure": test_backpressure();
       "reset": test_reset();
       "stallvr": test_stallvr();
       "idle": test_idle();
+      "round": test_round();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_bench();
