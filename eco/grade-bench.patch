--- a/tb/eco1_runs.svh
+++ b/tb/eco1_runs.svh
@@ -512,6 +512,24 @@
     take_outcome(what, expected, counted, injected);
   endtask
 
+  // A clk period within 10 ppm of 40 ns x k / n (k from 1 to 64, n whole) is
+  // taken as exactly that fraction: a period given with six significant
+  // digits, such as 6.66667 ns for 20/3 ns, then returns to the phase of
+  // ring_clk. Any other period is used as given.
+  function automatic real aligned_period(real given);
+    real fraction;
+    real n;
+    for (int k = 1; k <= 64; k++) begin
+      n = $floor(real'(k) * 40.0 / given + 0.5);
+      if (n >= 1.0) begin
+        fraction = real'(k) * 40.0 / n;
+        if (given - fraction <= 10.0e-6 * fraction && fraction - given <= 10.0e-6 * fraction)
+          return fraction;
+      end
+    end
+    return given;
+  endfunction
+
   // Ring periods after which both clocks are back in the same phase
   function automatic int clock_alignment();
     real cycles;
--- a/tb/tb_elgafar_cre.sv
+++ b/tb/tb_elgafar_cre.sv
@@ -1,5 +1,5 @@
 // Elgafar-CRE top-level testbench
-`timescale 1ns/1ps
+`timescale 1ns/1fs
 
 module tb_elgafar_cre;
 
@@ -57,6 +57,7 @@
 
   // Clocks and run options
   real period_ns;
+  real period_given_ns;
   real ring_period_ns;
   real ring_phase_ns;
   int unsigned seed;
@@ -1183,15 +1184,19 @@
   // Clocks, monitors and input drivers
   // ---------------------------------------------------------------------
 
+  // Each edge is placed from the cycle count, so that rounding to the time
+  // precision never accumulates and clk keeps its phase to ring_clk
   task automatic run_core_clock();
+    longint cycle = 0;
     forever begin
-      #(period_ns / 2.0 - 0.01);
+      #((real'(cycle) + 0.5) * period_ns - 0.01 - $realtime);
       sample_clk = 1;
       #0.01;
       clk = 1;
       sample_clk = 0;
-      #(period_ns / 2.0);
+      #((real'(cycle) + 1.0) * period_ns - $realtime);
       clk = 0;
+      cycle++;
     end
   endtask
 
@@ -2871,6 +2876,9 @@
     period_ns = 7.5;
     if ($value$plusargs("period_ns=%s", text))
       period_ns = text.atoreal();
+    period_given_ns = period_ns;
+    period_ns = aligned_period(period_given_ns);
+    $display("clk period given %0.6f ns, used %0.9f ns", period_given_ns, period_ns);
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("test=%s", test_name))
