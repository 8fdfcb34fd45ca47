--- a/tb/scanout_lockstep_tb.sv
+++ b/tb/scanout_lockstep_tb.sv
@@ -2165,6 +2165,55 @@
       if (fault_irq) fail("fault_irq high after the core reset");
     endtask
 
+    // a test named by +next= follows in the same run. run() begins with a reset of both domains, and the
+    // monitors and records go back to their values at time zero, so the second test is judged on its own
+    static task restart();
+      pixels.running = 0;
+      pixels.armed = 0;
+      pixels.quiet = 0;
+      pixels.tolerate = 0;
+      pixels.measure = 0;
+      pixels.black_frame = -1;
+      pixels.next_pending = 0;
+      pixels.frames_switched = 0;
+      pixels.lines_measured = 0;
+      pixels.worst_ratio = 2.0;
+      fault_watch = 0;
+      faults_allowed = 0;
+      irq_follows_fault = 0;
+      irq_watch = 0;
+      axi_watch = 0;
+      axi_quiet = 0;
+      flip_watch = 0;
+
+      fault_events.delete();
+      irq_rises.delete();
+      irq_falls.delete();
+      reference::patch.delete();
+      axi_a.patch.delete();
+      axi_b.patch.delete();
+      axi_a.last_due = 0;
+      axi_b.last_due = 0;
+      axi_a.bursts_accepted = 0;
+      axi_b.bursts_accepted = 0;
+      axi_a.beats_delivered = 0;
+      axi_b.beats_delivered = 0;
+      reg_bus.fastest = 1000;
+      reg_bus.slowest = 0;
+      clear_fetch_counts();
+      disabled_fetches = 0;
+      worst_latency = -1;
+      last_fall = -1;
+      clear_delay = 12;
+      line0_request = -1;
+      line0_request_b = -1;
+      trail = 1;
+
+      // the reset is asserted clear of a clk_core edge, as in the core reset test
+      @(posedge clk_core);
+      #1.7;
+    endtask
+
     static task run();
       power_on_reset();
       case (test)
@@ -2180,6 +2229,7 @@
         "reg_reset": test_reg_reset();
         "scan": test_scan();
         "telltale": test_telltale();
+        "queue_flag": test_queue_flag();
         default: fail($sformatf("unknown test %s", test));
       endcase
       expect_no_faults();
@@ -2240,6 +2290,11 @@
     $display("test %s, seed %0d, clk_core period %0.3f ns", test, seed, core_period);
 
     bench::run();
+    if ($value$plusargs("next=%s", test)) begin
+      bench::restart();
+      $display("test %s, after a reset of both domains", test);
+      bench::run();
+    end
 
     total = errors + reg_bus.errors + axi_a.errors + axi_b.errors + pixels.errors;
     if (total == 0) $display("BENCH PASS");
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=scan",
-      "+test=telltale"
+      "+test=queue_flag +next=telltale"
     ]
   },
   "spec": "doc/interface.rst",
