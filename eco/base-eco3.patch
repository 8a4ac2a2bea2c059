diff -ruN a/rtl/cre_ring.v b/rtl/cre_ring.v
--- a/rtl/cre_ring.v
+++ b/rtl/cre_ring.v
@@ -14,13 +14,14 @@
 
     // Handshake
     input  wire         core_ready,
+    input  wire         core_reset_seen,
     output wire [122:0] image,
     input  wire         image_taken,
     input  wire         snapshot_load,
     input  wire [188:0] snapshot
 );
 
-    localparam [31:0] IDENTITY = 32'h4352_0201;
+    localparam [31:0] IDENTITY = 32'h4352_0301;
 
     // Frame decode
     wire        frame_write    = ring_in_data[47];
@@ -88,11 +89,12 @@
                 mask_check <= frame_data[15:0];
             // Commands go to the core once, with the next image. An arm
             // and a cancel that wait for the same image replace each other.
-            pending <= (pending & {4{~image_taken}} & ~{command[2], command[3], 2'b00}) | command;
+            // Those still waiting when the ring sees a core reset are dropped.
+            pending <= (pending & {4{~image_taken & ~core_reset_seen}} & ~{command[2], command[3], 2'b00}) | command;
         end
     end
 
-    assign image = {pending,
+    assign image = {pending & {4{~core_reset_seen}},
                     mask_check,
                     mask_high,
                     mask_low,
diff -ruN a/rtl/cre_ring_cdc.v b/rtl/cre_ring_cdc.v
--- a/rtl/cre_ring_cdc.v
+++ b/rtl/cre_ring_cdc.v
@@ -10,6 +10,7 @@
     output wire         snapshot_load,
     output wire [188:0] snapshot,
     output wire         ring_core_ready,
+    output wire         core_reset_seen,
 
     // Core domain
     input  wire         clk,
@@ -81,7 +82,7 @@
             status_acknowledge <= 1'b0;
             status_stale       <= 1'b1;
         end else begin
-            control_request    <= image_taken | (control_request & ~control_acknowledge_ring);
+            control_request    <= image_taken | (control_request & ~control_acknowledge_ring & ~core_reset_seen);
             status_acknowledge <= status_request_ring;
             status_stale       <= status_stale & ~(status_acknowledge & ~status_request_ring);
         end
@@ -109,6 +110,25 @@
         .q     (ring_core_ready)
     );
 
+    // A core reset shows on the ring as ring_core_ready falling, at the
+    // third or fourth ring_clk edge after rst_n falls, while the core is
+    // still in reset (the reset's minimum length). From that edge no frame
+    // is answered until the reload is done. An image taken before it may
+    // miss writes answered up to it: a request still open is withdrawn,
+    // so that the image the core reloads is taken at that edge or later.
+    // The commands waiting in the ring and those of the image in flight
+    // are dropped there; the reload carries none.
+    reg ring_core_ready_last;
+
+    always @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n)
+            ring_core_ready_last <= 1'b0;
+        else
+            ring_core_ready_last <= ring_core_ready;
+    end
+
+    assign core_reset_seen = ring_core_ready_last & ~ring_core_ready;
+
     // Core side
     cre_sync #(
         .WIDTH       (1),
diff -ruN a/rtl/elgafar_cre.v b/rtl/elgafar_cre.v
--- a/rtl/elgafar_cre.v
+++ b/rtl/elgafar_cre.v
@@ -134,6 +134,7 @@
     wire         snapshot_load;
     wire [188:0] snapshot;
     wire         ring_core_ready;
+    wire         core_reset_seen;
 
     cre_reset_sync u_ring_reset_sync (
         .clk       (ring_clk),
@@ -153,6 +154,7 @@
         .ring_out_valid (ring_out_valid),
         .ring_out_data  (ring_out_data),
         .core_ready     (ring_core_ready),
+        .core_reset_seen (core_reset_seen),
         .image          (ring_image),
         .image_taken    (image_taken),
         .snapshot_load  (snapshot_load),
@@ -185,6 +187,7 @@
         .snapshot_load     (snapshot_load),
         .snapshot          (snapshot),
         .ring_core_ready   (ring_core_ready),
+        .core_reset_seen   (core_reset_seen),
         .clk               (clk),
         .core_rst_n        (core_rst_n),
         .status_image      (status_image),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,8 +17,8 @@
 
 ``+revision`` names the revision that the bench expects, and with it the
 ``ID``, the reset value of ``FILL_LEVEL``, what an ``INJECT`` write with
-``arm`` 0 does and whether the monitors apply the rules of ECO 2 (section
-ECO 2 runs):
+``arm`` 0 does and whether the monitors apply the rules of ECO 2 and ECO 3
+(sections ECO 2 runs and ECO 3 runs):
 
 .. list-table::
    :header-rows: 1
@@ -28,38 +28,49 @@
      - ``FILL_LEVEL`` reset
      - ``INJECT`` with ``arm`` 0
      - ECO 2 rules
-   * - ``base-eco2`` (default)
+     - ECO 3 rules
+   * - ``base-eco3`` (default)
+     - ``0x4352_0301``
+     - 242
+     - cancels an armed injection
+     - yes
+     - yes
+   * - ``base-eco2``
      - ``0x4352_0201``
      - 242
      - cancels an armed injection
      - yes
+     - no
    * - ``base-eco1``
      - ``0x4352_0101``
      - 242
      - cancels an armed injection
      - no
+     - no
    * - ``base-1.0``
      - ``0x4352_0001``
      - 384
      - changes the fields only
      - no
+     - no
 
-You can run the bench on the ECO 1 RTL with ``+revision=base-eco1`` and on
-the 1.0 RTL with ``+revision=base-1.0``. The monitors then keep the earlier
-rules, while the ECO 2 runs (and the ECO 1 runs) check their repairs whatever
-the revision, so on older RTL they fail and name what they found. Without
-``+revision`` the bench expects ``base-eco2``. ``+any_id`` leaves ``ID``
+You can run the bench on the ECO 2 RTL with ``+revision=base-eco2``, on the
+ECO 1 RTL with ``+revision=base-eco1`` and on the 1.0 RTL with
+``+revision=base-1.0``. The monitors then keep the earlier rules, while the
+ECO 3 runs, the ECO 2 runs and the ECO 1 runs check their repairs whatever the
+revision, so on older RTL they fail and name what they found. Without
+``+revision`` the bench expects ``base-eco3``. ``+any_id`` leaves ``ID``
 uncompared, in every read and in the reset values of ``fillreset`` and
-``cancel``, so that the ECO 2 rules can be run on older RTL, which reads an
-older ``ID``.
+``cancel``, so that the ECO 2 and ECO 3 rules can be run on older RTL, which
+reads an older ``ID``.
 
-The sign-off allows twelve runs, so the ECO 1 and ECO 2 runs follow other runs
-in the same simulation: ``+then=cancel`` after ``errors``, ``+then=fillreset``
-after ``ring``, ``+then=overflow`` after ``log``, ``+then=resetframes`` after
-``reset`` and ``+then=statusreset`` after ``ringreset``. ``+then`` also takes
-a list, run in its order (``+then=overflow,statusreset``). Each of these runs
-starts with both resets. On their own they are ``+test=cancel``,
-``+test=overflow`` and so on.
+The sign-off allows twelve runs, so the ECO 1, ECO 2 and ECO 3 runs follow
+other runs in the same simulation: ``+then=cancel,reloadcommand`` after
+``errors``, ``+then=fillreset`` after ``ring``, ``+then=overflow`` after
+``log``, ``+then=resetframes,reloadimage`` after ``reset`` and
+``+then=statusreset`` after ``ringreset``. ``+then`` takes a list, run in its
+order. Each of these runs starts with both resets. On their own they are
+``+test=cancel``, ``+test=reloadimage`` and so on.
 
 Running
 -------
@@ -71,9 +82,9 @@
 the plusargs of every run, and ``tb/run.sh --filelist`` writes
 ``build/tb/sim.f`` so that another simulator can take the same sources. The simulator commands that the team uses besides
 Verilator are kept in ``tools/``. The ``fillreset`` and ``cancel`` runs are
-written in ``tb/eco1_runs.svh``, and the ECO 2 runs and rules in
-``tb/eco2_runs.svh``. The bench includes both, so the runner adds ``tb/`` to
-the include path.
+written in ``tb/eco1_runs.svh``, the ECO 2 runs and rules in
+``tb/eco2_runs.svh`` and the ECO 3 runs and rule in ``tb/eco3_runs.svh``. The
+bench includes all three, so the runner adds ``tb/`` to the include path.
 
 The sources are ``rtl/*.v``, the kit's models of the SRAM macros that the RTL
 instantiates with their two behavioural cores (``+define+FUNCTIONAL``), and the
@@ -104,11 +115,11 @@
      - upsets at C-2, C-1, C and C+1; ``acc_cap_last`` on beat 100, on beat 0 and missing on beat 255; checkpoints with gaps, one of them cut by an upset
    * - ``+test=log +seed=5 +then=overflow``
      - a sample at each of S-3 to S+2 and a burst across S; a sample at each of the last five restore beats, with and without an earlier sample in the log; back-to-back checkpoints at one sample in four with an upset at C-1; the fill-level request; log overflow, overflow during a rollback, and a slow checkpoint that overwrites its own first sample
-   * - ``+test=errors +seed=6 +then=cancel``
+   * - ``+test=errors +seed=6 +then=cancel,reloadcommand``
      - one, two (data and parity) and three bad bits in a store word, a CRC fault in segment 1 and in segment 7 of lane 0, one and two bad bits in an index segment record, an injection into record 20 that must not fire; a rollback to each failed epoch; counters and flags
    * - ``+test=logerr +seed=7``
      - one and two bad bits in a log entry; scrubbing disabled, a scrubber correction, and a scrubber find of three bad bits followed by a rollback to that epoch
-   * - ``+test=reset +seed=8 +then=resetframes``
+   * - ``+test=reset +seed=8 +then=resetframes,reloadimage``
      - a core reset during a checkpoint, a restore and a replay, with a ring frame and an upset during the reset; after each, a sample at the third edge, a checkpoint as soon as ready rises, the kept ring registers and the cleared core; a core reset in each cycle of a ``CONTROL`` write, each followed by a read of ``CONTROL``, which must hold the written value exactly when the write was answered
    * - ``+test=ringreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +then=statusreset``
      - from a random start state: a ring reset during ring traffic, a frame at the first ring edge out of reset, the reset image reaching the core, ring resets during a checkpoint and a restore, a ring reset in each cycle of a ``CONTROL`` write, and both resets together during a checkpoint
@@ -130,6 +141,10 @@
      - ECO 2, ring writes in a core reset: ``CONTROL``, ``FILL_LEVEL`` and ``MASK_LO`` (every bit changed) written at the last ring edge before ``rst_n`` falls and at ring edges 1, 2, 3 and 4 after, each in a core reset of its own held 30 cycles, with the fall at one of the five ``clk`` falling edges of the ring period; ``CONTROL`` at edge 3 and ``MASK_LO`` at the edge before the fall with the fall at each of the five. The edge before and edges 1 and 2 must answer 1, edge 4 must answer 0, edge 3 either. After the reload the register must read the written value if the answer was 1 and the old one if 0, ``acc_cap_ready`` must follow the reloaded ``CONTROL``, and after a checkpoint and 200 samples ``acc_ckpt_request`` must follow the reloaded ``FILL_LEVEL`` (100 or 300)
    * - ``+then=statusreset`` (after ``+test=ringreset``)
      - ECO 2, status after a ring reset: a sample at every edge with its tag two above the last, so that ``COUNT_TAG`` and the ``LOG`` write pointer rise by one a cycle; ten ring resets of 25 to 40 ``ring_clk`` periods (1 to 1.6 us) with ``COUNT_TAG`` read at every ring edge for 32 edges from the release, and three of 30 to 32 periods that read every status register in turn. Each answered read of ``COUNT_TAG`` or ``LOG`` must be 0 or a value from the last 16 ``ring_clk`` periods, ``STATUS`` 0 or the model's flags, the other status registers 0; none may read 0 after a fresh read or from ring edge 20 after the release (16 periods after the ring is out of reset). Prints the edges from the release to the first fresh read
+   * - ``+then=reloadimage`` (after ``+test=reset``)
+     - ECO 3, the image reloaded after a core reset: 72 cases, each a ``CONTROL`` write from 3 to 2 or from 2 to 3, taken by the core before the case, written at the last ring edge before ``rst_n`` falls or at ring edge 1 or 2 after it, with the edge before the fall at each ring edge of an image transfer (section ECO 3 runs), the fall at one of eight positions in the ring period, ``rst_n`` low for 165 to 220 ns, and in half the cases a write of ``CONTROL`` (same value), ``SCRUB_INTERVAL`` or ``MASK_HI`` one to six ring edges earlier. The writes must answer 1 and read back after the reload. From the release, at every edge for 40 ``ring_clk`` periods, ``acc_cap_ready`` must be 0 after a write of 2; after a write of 3 it must be 1 within 16 ``ring_clk`` periods and stay 1. A ``CONTROL`` read at every ring edge from the release must be answered within 16 ``ring_clk`` periods. Prints the cases of each edge and direction; gives ``reload_ready_cycles``
+   * - ``+then=reloadcommand`` (after ``+test=errors``)
+     - ECO 3, commands in a core reset, with the fall at one of four positions in the ring period: ``INJECT`` with ``arm`` 1 for the next log write (one mask bit) at the last ring edge before the fall and at ring edges 1 and 2 after it, four cases each, after which ``INJECT`` must read the written value and a checkpoint, three samples and a rollback must show no injection (``STATUS.inject_done`` 0, no log entry corrected); ``INJECT`` with ``arm`` 0 at each of the three edges after an arm that reached the core, with no injection, then an arm written after the reload, which must inject once; an abort command at each edge, after which a checkpoint from the first ready edge must commit; a clear command at each edge, after which six upsets with no epoch from the fourth edge out of reset must all be counted
 
 Every run checks these at every edge: outputs 0 in reset and for the first three
 edges after it, ``acc_ckpt_request`` 1 at the fourth, the rollback pulse, the
@@ -141,7 +156,9 @@
 engine taken at the first or second ring edge after ``rst_n`` falls must be
 answered if the engine answered before the fall, one at the fourth edge or
 later must get response 0, and an answered write is taken into the ring
-registers.
+registers. With the ECO 3 rules, ``acc_cap_ready`` must stay 0 from the
+release of a core reset while ``CONTROL`` on the ring has ``capture_enable`` 0
+and has not changed since the release.
 
 Figures
 -------
@@ -154,6 +171,10 @@
 first replayed sample, when the log holds a sample) and, in the workload,
 ``log_samples_per_kcycle``. The runs gave 261, 263, 8, 0 and 280.
 
+``reloadimage`` gives ``reload_ready_cycles``, the latest edge after the
+release of ``rst_n`` at which ``acc_cap_ready`` is first sampled 1 in a case
+that enables capture (limit 16 ``ring_clk`` periods, 85 cycles at 7.5 ns).
+
 The ECO 1 runs give two counts, whose goal is 0. ``late_rollback_lost_samples``
 is the number of samples since the older snapshot in ``fillreset`` that were
 not delivered after the restore or were delivered with a wrong value or tag.
diff -ruN a/tb/eco1_runs.svh b/tb/eco1_runs.svh
--- a/tb/eco1_runs.svh
+++ b/tb/eco1_runs.svh
@@ -19,11 +19,11 @@
   // final benches differ in their commit timing, so each takes only its own two revisions.
   function automatic void select_revision();
     if (!$value$plusargs("revision=%s", revision))
-      revision = {BENCH_REVISION, "-eco2"};
+      revision = {BENCH_REVISION, "-eco3"};
     if (revision != {BENCH_REVISION, "-1.0"} && revision != {BENCH_REVISION, "-eco1"} &&
-        revision != {BENCH_REVISION, "-eco2"})
-      fail($sformatf("this bench models %s-1.0, %s-eco1 and %s-eco2, not %s", BENCH_REVISION,
-                     BENCH_REVISION, BENCH_REVISION, revision));
+        revision != {BENCH_REVISION, "-eco2"} && revision != {BENCH_REVISION, "-eco3"})
+      fail($sformatf("this bench models %s-1.0, %s-eco1, %s-eco2 and %s-eco3, not %s", BENCH_REVISION,
+                     BENCH_REVISION, BENCH_REVISION, BENCH_REVISION, revision));
 
     case (revision)
       "base-1.0": begin
@@ -56,6 +56,16 @@
         fill_reset_value = 32'h0000_00B0;
         arm0_cancels = 1;
       end
+      "base-eco3": begin
+        id_value = 32'h4352_0301;
+        fill_reset_value = 32'h0000_00F2;
+        arm0_cancels = 1;
+      end
+      "final-eco3": begin
+        id_value = 32'h4352_0302;
+        fill_reset_value = 32'h0000_00B0;
+        arm0_cancels = 1;
+      end
       default: ;
     endcase
   endfunction
diff -ruN a/tb/eco2_runs.svh b/tb/eco2_runs.svh
--- a/tb/eco2_runs.svh
+++ b/tb/eco2_runs.svh
@@ -23,7 +23,7 @@
   int eco2_late;
 
   function automatic void eco2_init();
-    eco2_rules = (revision == {BENCH_REVISION, "-eco2"});
+    eco2_rules = (revision == {BENCH_REVISION, "-eco2"} || revision == {BENCH_REVISION, "-eco3"});
     any_id = $test$plusargs("any_id");
     ring_edges_in_reset = 0;
     answering_at_fall = 0;
@@ -591,6 +591,8 @@
           eco1_run(name);
         else if (is_eco2_run(name))
           eco2_run(name);
+        else if (is_eco3_run(name))
+          eco3_run(name);
         else
           fail($sformatf("unknown test %s after %s", name, test_name));
       end
diff -ruN a/tb/eco3_runs.svh b/tb/eco3_runs.svh
--- a/tb/eco3_runs.svh
+++ b/tb/eco3_runs.svh
@@ -0,0 +1,649 @@
+// ECO 3 runs of the top-level testbench, and the rule of ECO 3 that the monitors apply
+
+  // The revision reloads the whole control image after a core reset and drops the commands
+  // that the reset catches
+  bit eco3_rules;
+
+  // CONTROL as the reload after the last release of rst_n must carry it, whether a run watches
+  // acc_cap_ready itself, and the first edge the rule found wrong while it did
+  bit reload_watch;
+  logic [31:0] reload_control;
+  bit reload_case_open;
+  int reload_wrong_edge;
+
+  // Failures of the ECO 3 runs that must not stop the run, so that the case counts are still printed
+  int eco3_late;
+  int fig_reload_ready;
+
+  function automatic void eco3_init();
+    eco3_rules = (revision == {BENCH_REVISION, "-eco3"});
+    reload_watch = 0;
+    reload_control = 32'h0;
+    reload_case_open = 0;
+    reload_wrong_edge = NONE;
+    clk_rise_time = 0;
+    clk_period_seen = 0;
+    eco3_late = 0;
+    fig_reload_ready = NONE;
+  endfunction
+
+  function automatic void eco3_figures();
+    if (fig_reload_ready >= 0)
+      $display("FIGURE reload_ready_cycles %0d", fig_reload_ready);
+    errors += eco3_late;
+  endfunction
+
+  function automatic void fail_eco3(string message);
+    eco3_late++;
+    $display("ERROR edge %0d (%0.1f ns): %s", edge_no, $realtime, message);
+  endfunction
+
+  // ---------------------------------------------------------------------
+  // Monitor rule
+  // ---------------------------------------------------------------------
+
+  // Every write answered before the release is in the ring registers by then, since a frame is
+  // answered at ring edge 3 of the reset at the latest and the reset lasts four ring periods
+  always @(posedge rst_n) begin
+    reload_watch = 1;
+    reload_control = shadow[REG_CONTROL];
+    reload_wrong_edge = NONE;
+  end
+
+  // ECO 3: until CONTROL changes on the ring after a core reset, ready follows the reloaded image.
+  // The first wrong edge is reported once per reset, or left to the run that watches ready.
+  function automatic void check_reload_ready(int E);
+    if (!eco3_rules || !reload_watch || rst_n !== 1'b1)
+      return;
+    if (shadow[REG_CONTROL] !== reload_control) begin
+      reload_watch = 0;
+      return;
+    end
+    if (reload_control[0] || acc_cap_ready !== 1'b1)
+      return;
+    if (reload_case_open) begin
+      if (reload_wrong_edge == NONE)
+        reload_wrong_edge = up_count;
+      return;
+    end
+    fail_eco3($sformatf("acc_cap_ready is 1 at edge %0d after the release of rst_n, with CONTROL %h in the reloaded image",
+                        up_count, reload_control));
+    reload_watch = 0;
+  endfunction
+
+  // ---------------------------------------------------------------------
+  // Core reset around a ring frame
+  // ---------------------------------------------------------------------
+
+  localparam int RELOAD_LEAD = 8;
+
+  // Track clk as simulated. Its delays round to 1 ps, so at 6.667 ns the edges drift from the
+  // nominal grid by 1 ps a cycle.
+  realtime clk_rise_time;
+  realtime clk_period_seen;
+
+  always @(posedge clk) begin
+    if (clk_rise_time > 0)
+      clk_period_seen = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  function automatic bit near_clock_edge(realtime t);
+    real half;
+    real r;
+    half = ((clk_period_seen > 0) ? clk_period_seen : period_ns) / 2.0;
+    r = (t - clk_rise_time) - half * $floor((t - clk_rise_time) / half);
+    if (r < 0.3 || r > half - 0.3)
+      return 1;
+    half = ring_period_ns / 2.0;
+    r = (t - ring_phase_ns) - half * $floor((t - ring_phase_ns) / half);
+    return r < 0.3 || r > half - 0.3;
+  endfunction
+
+  function automatic realtime clear_of_edges(realtime t);
+    while (near_clock_edge(t))
+      t += 0.1;
+    return t;
+  endfunction
+
+  // Shortest core reset of section Resets, plus up to 55 ns
+  function automatic real reset_low_ns();
+    real low;
+    low = 4.0 * ring_period_ns;
+    if (22.0 * period_ns > low)
+      low = 22.0 * period_ns;
+    return low + 0.5 * real'(rand_range(0, 110));
+  endfunction
+
+  function automatic string reset_edge_name(int k);
+    return (k == 0) ? "the last ring edge before rst_n falls" : $sformatf("ring edge %0d after rst_n falls", k);
+  endfunction
+
+  // Core reset with frame sampled at ring edge k of it (0 the last ring edge before rst_n falls) and,
+  // with lead above 0, early_frame lead ring edges before that. rst_n falls at position phase of
+  // phases within the ring period after the edge before the fall, clear of every clock edge, and is
+  // low for low_ns. Returns at the release.
+  task automatic reset_around_frame(logic [47:0] frame, int k, int phase, int phases, real low_ns,
+                                    logic [47:0] early_frame, int lead, output bit response,
+                                    output bit early_response, output real fall_offset,
+                                    output realtime release_time);
+    int R0;
+    int R;
+    realtime fall_time;
+    @(negedge ring_clk);
+    R0 = ring_edge_no + RELOAD_LEAD;
+    R = R0 + k;
+    fall_time = clear_of_edges(ring_edge_time(R0) + ring_period_ns * (real'(phase) + 0.5) / real'(phases));
+    fall_offset = fall_time - ring_edge_time(R0);
+    release_time = clear_of_edges(fall_time + low_ns);
+    reset_frame_edge = 0;
+    fork
+      begin
+        for (int n = ring_edge_no + 1; n <= R + 1; n++) begin
+          ring_in_valid = (n == R) || (lead > 0 && n == R - lead);
+          ring_in_data = (n == R) ? frame : ring_in_valid ? early_frame : {rand32(), rand32()};
+          @(negedge ring_clk);
+        end
+        ring_in_valid = 0;
+      end
+      begin
+        #(fall_time - $realtime);
+        if (ring_edge_no != R0 || rst_n !== 1'b1)
+          fail_eco3($sformatf("core reset planned after ring edge %0d, now after %0d with rst_n %b", R0,
+                              ring_edge_no, rst_n));
+        rst_n = 0;
+        #(release_time - $realtime);
+        rst_n = 1;
+      end
+    join
+    response = ring_res_valid[R & 63] === 1'b1 && ring_res_data[R & 63][46] === 1'b1;
+    early_response = ring_res_valid[(R - lead) & 63] === 1'b1 && ring_res_data[(R - lead) & 63][46] === 1'b1;
+    if (reset_frame_edge != k)
+      fail_eco3($sformatf("the monitor saw the frame at ring edge %0d after rst_n fell (0 before), planned at %0d",
+                          reset_frame_edge, k));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // reloadimage: a CONTROL write at the ring edges around the fall of rst_n
+  // ---------------------------------------------------------------------
+
+  localparam int IMAGE_PHASES = 8;
+  localparam int IMAGE_CASES = 12;
+
+  // Cases by direction (0 for CONTROL 3 to 2, 1 for 2 to 3) and ring edge of the write, and the ring
+  // edge of the last first answer after a release
+  int image_cases [2][3];
+  int image_failed [2][3];
+  real image_latest_ring;
+  int image_answer_edge;
+
+  // After the release, read CONTROL at every ring edge until it is answered. Every frame sampled from
+  // deadline on must be answered.
+  task automatic poll_reload(realtime deadline, output int answer_edge, output logic [31:0] value,
+                             output int late_edge);
+    int R;
+    int first;
+    answer_edge = NONE;
+    late_edge = NONE;
+    value = 32'h0;
+    @(negedge ring_clk);
+    first = ring_edge_no + 1;
+    while (answer_edge == NONE && ring_edge_no < first + 48) begin
+      ring_in_valid = 1;
+      ring_in_data = {1'b0, 1'b0, BLOCK_ID, 8'(REG_CONTROL), 32'h0};
+      @(negedge ring_clk);
+      R = ring_edge_no - 1;
+      if (R < first)
+        continue;
+      if (ring_res_valid[R & 63] === 1'b1 && ring_res_data[R & 63][46] === 1'b1) begin
+        answer_edge = R;
+        value = ring_res_data[R & 63][31:0];
+      end else if (ring_edge_time(R) >= deadline && late_edge == NONE) begin
+        late_edge = R;
+      end
+    end
+    ring_in_valid = 0;
+    ring_in_data = {rand32(), rand32()};
+    @(negedge ring_clk);
+  endtask
+
+  task automatic reload_image_case(bit enable, int k, int phase, int transfer, int loop_phase);
+    string what;
+    logic [31:0] old_control;
+    logic [31:0] new_control;
+    logic [31:0] value;
+    logic [31:0] early_value;
+    logic [47:0] early_frame;
+    int early_register;
+    int lead;
+    int answer_edge;
+    int late_edge;
+    int release_ring_edge;
+    int edges;
+    int rise;
+    int fell;
+    int high_count;
+    int first_high;
+    int last_high;
+    int failures_before;
+    bit response;
+    bit early_response;
+    bit late;
+    real low_ns;
+    real fall_offset;
+    realtime release_time;
+    realtime deadline;
+    realtime window_end;
+    realtime rise_time;
+    old_control = enable ? 32'h2 : 32'h3;
+    new_control = enable ? 32'h3 : 32'h2;
+    failures_before = eco3_late;
+
+    // start from the other value, loaded in the core
+    if (shadow[REG_CONTROL] !== old_control) begin
+      ring_write(REG_CONTROL, old_control);
+      tick(CONTROL_SETTLE);
+    end
+    if (acc_cap_ready !== old_control[0])
+      fail_eco3($sformatf("acc_cap_ready is %b before the case, with CONTROL %h loaded", acc_cap_ready, old_control));
+
+    // wait for the planned phase of the image transfer, with another write shortly before in half
+    // the cases
+    repeat (rand_range(0, 5))
+      @(negedge clk);
+    repeat (rand_range(0, 1) * transfer + 1)
+      @(negedge ring_clk);
+    while ((ring_edge_no + 1 + RELOAD_LEAD - image_answer_edge) % transfer != loop_phase)
+      @(negedge ring_clk);
+    lead = 0;
+    early_register = NONE;
+    early_frame = 48'h0;
+    if (rand_range(0, 1) == 1) begin
+      lead = rand_range(1, 6);
+      case (rand_range(0, 2))
+        0: begin
+          early_register = REG_CONTROL;
+          early_value = old_control;
+        end
+        1: begin
+          early_register = REG_SCRUB_INTERVAL;
+          early_value = 32'(rand_range(1, 16'hffff));
+        end
+        default: begin
+          early_register = REG_MASK_HI;
+          early_value = rand32();
+        end
+      endcase
+      early_frame = {1'b1, 1'b0, BLOCK_ID, 8'(early_register), early_value};
+    end
+
+    low_ns = reset_low_ns();
+    reset_around_frame({1'b1, 1'b0, BLOCK_ID, 8'(REG_CONTROL), new_control}, k, phase, IMAGE_PHASES, low_ns,
+                       early_frame, lead, response, early_response, fall_offset, release_time);
+    release_ring_edge = ring_edge_no;
+    what = $sformatf("CONTROL %0d to %0d at %s (transfer phase %0d, fall %0.1f ns after the ring edge, low %0.1f ns%0s)",
+                     old_control, new_control, reset_edge_name(k), loop_phase, fall_offset, low_ns,
+                     (lead == 0) ? "" : $sformatf(", register %02h written %0d ring edges before", early_register, lead));
+
+    // watch ready at every edge for 40 ring periods, and the ring until it answers
+    reload_case_open = 1;
+    deadline = release_time + 16.0 * ring_period_ns;
+    window_end = release_time + 40.0 * ring_period_ns;
+    edges = 0;
+    rise = NONE;
+    fell = NONE;
+    high_count = 0;
+    first_high = NONE;
+    last_high = NONE;
+    late = 0;
+    rise_time = 0;
+    fork
+      while ($realtime < window_end) begin
+        @(posedge sample_clk);
+        edges++;
+        if (!enable) begin
+          if (acc_cap_ready !== 1'b0) begin
+            high_count++;
+            if (first_high == NONE)
+              first_high = edges;
+            last_high = edges;
+          end
+        end else if (rise == NONE) begin
+          if (acc_cap_ready === 1'b1) begin
+            rise = edges;
+            rise_time = $realtime;
+          end else if ($realtime >= deadline) begin
+            late = 1;
+          end
+        end else if (acc_cap_ready !== 1'b1 && fell == NONE) begin
+          fell = edges;
+        end
+      end
+      poll_reload(deadline, answer_edge, value, late_edge);
+    join
+    reload_case_open = 0;
+
+    // judge the case
+    if (!response)
+      fail_eco3($sformatf("%s: the write got response 0", what));
+    if (lead > 0 && !early_response)
+      fail_eco3($sformatf("%s: the write of register %02h got response 0", what, early_register));
+    if (answer_edge == NONE)
+      fail_eco3($sformatf("%s: no frame answered in 48 ring edges after the release", what));
+    else if (value !== new_control)
+      fail_eco3($sformatf("%s: CONTROL reads %h after the reload", what, value));
+    if (late_edge != NONE)
+      fail_eco3($sformatf("%s: frame at %0.1f ns after the release got response 0, 16 ring_clk periods are %0.1f ns",
+                          what, ring_edge_time(late_edge) - release_time, 16.0 * ring_period_ns));
+    if (!enable && high_count > 0)
+      fail_eco3($sformatf("%s: acc_cap_ready 1 at %0d edges, from edge %0d to %0d after the release", what,
+                          high_count, first_high, last_high));
+    if (!enable && (high_count > 0) != (reload_wrong_edge != NONE))
+      fail_eco3($sformatf("%s: the monitor rule found %0s", what,
+                          (reload_wrong_edge == NONE) ? "nothing" : $sformatf("ready wrong at edge %0d", reload_wrong_edge)));
+    if (enable && rise == NONE)
+      fail_eco3($sformatf("%s: acc_cap_ready still 0 40 ring_clk periods after the release", what));
+    else if (enable && late)
+      fail_eco3($sformatf("%s: acc_cap_ready rose at edge %0d after the release (%0.1f ns), 16 ring_clk periods are %0.1f ns",
+                          what, rise, rise_time - release_time, 16.0 * ring_period_ns));
+    if (enable && fell != NONE)
+      fail_eco3($sformatf("%s: acc_cap_ready rose at edge %0d after the release and fell at %0d", what, rise, fell));
+    if (early_register == REG_SCRUB_INTERVAL || early_register == REG_MASK_HI) begin
+      ring_read(early_register, value);
+      if (value !== early_value)
+        fail_eco3($sformatf("%s: register %02h reads %h, written %h", what, early_register, value, early_value));
+    end
+
+    if (answer_edge != NONE)
+      image_answer_edge = answer_edge;
+    image_cases[enable][k]++;
+    if (eco3_late != failures_before)
+      image_failed[enable][k]++;
+    if (enable && rise != NONE) begin
+      fig_reload_ready = max_int(fig_reload_ready, rise);
+      if ((rise_time - release_time) / ring_period_ns > image_latest_ring)
+        image_latest_ring = (rise_time - release_time) / ring_period_ns;
+    end
+    if (enable)
+      note2("reloadimage", $sformatf("%s: first answer at ring edge %0d after the release, acc_cap_ready 1 from edge %0d",
+                                     what, (answer_edge == NONE) ? NONE : answer_edge - release_ring_edge, rise));
+    else
+      note2("reloadimage", $sformatf("%s: acc_cap_ready 1 at %0d of %0d edges after the release%0s", what,
+                                     high_count, edges, (reload_wrong_edge == NONE) ? "" :
+                                     $sformatf(", the monitor rule from edge %0d", reload_wrong_edge)));
+  endtask
+
+  task automatic test_reloadimage();
+    int enable;
+    int k;
+    int transfer;
+    int late_edge;
+    logic [31:0] value;
+    string line;
+    bench_start();
+    fe_set(FE_OFF, 0);
+    if (!eco3_rules)
+      note2("reloadimage", $sformatf("revision %s: the reload after a core reset is checked by the ECO 3 rule", revision));
+    eco2_rules = 1;
+    eco3_rules = 1;
+    image_latest_ring = 0.0;
+    foreach (image_cases[d, e]) begin
+      image_cases[d][e] = 0;
+      image_failed[d][e] = 0;
+    end
+
+    // Directions alternate, so every case starts from the value the last one wrote. The engine
+    // answers again at the end of an image transfer, so the edge before the fall is placed at every
+    // ring edge of a transfer counted from the last first answer after a release.
+    transfer = handshake_periods();
+    core_reset(22);
+    poll_reload($realtime + 16.0 * ring_period_ns, image_answer_edge, value, late_edge);
+    if (image_answer_edge == NONE || late_edge != NONE)
+      fail_eco3("no answer within 16 ring_clk periods of a core reset's release");
+    wait_ready(CONTROL_SETTLE);
+    for (int n = 0; n < 6 * IMAGE_CASES; n++) begin
+      enable = n % 2;
+      k = (n / 2) % 3;
+      reload_image_case(enable, k, (n / 6 + k) % IMAGE_PHASES, transfer, (n / 6) % transfer);
+    end
+
+    line = "";
+    for (int d = 0; d < 2; d++)
+      for (int e = 0; e < 3; e++) begin
+        line = {line, $sformatf("%0s%0s at %0s %0d (%0d failed)", (d == 0 && e == 0) ? "" : ", ",
+                                (d == 0) ? "3 to 2" : "2 to 3", (e == 0) ? "the edge before the fall" :
+                                $sformatf("edge %0d", e), image_cases[d][e], image_failed[d][e])};
+        if (image_cases[d][e] == 0)
+          fail_eco3($sformatf("no case of CONTROL %0s at %0s", (d == 0) ? "3 to 2" : "2 to 3", reset_edge_name(e)));
+      end
+    note2("reloadimage", $sformatf("cases: %0s; acc_cap_ready up at most %0d edges (%0.2f ring_clk periods) after the release",
+                                   line, fig_reload_ready, image_latest_ring));
+    ring_write(REG_CONTROL, 32'h3);
+    ring_write(REG_SCRUB_INTERVAL, 32'h40);
+    ring_write(REG_MASK_HI, 32'h0);
+    wait_ready(CONTROL_SETTLE + 20);
+    check_core_regs("end of the reloadimage run");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // reloadcommand: INJECT and COMMAND writes at the ring edges around the fall of rst_n
+  // ---------------------------------------------------------------------
+
+  localparam int COMMAND_ARM = 0;
+  localparam int COMMAND_CANCEL = 1;
+  localparam int COMMAND_ABORT = 2;
+  localparam int COMMAND_CLEAR = 3;
+  localparam int ARM_PHASES = 4;
+
+  int command_cases [4][3];
+  int command_failed [4][3];
+
+  // Upsets with no epoch after the release, as edges after the first edge out of reset
+  localparam int CLEAR_UPSETS = 6;
+  int clear_upsets [CLEAR_UPSETS] = '{3, 5, 9, 17, 33, 65};
+
+  // Three samples after a checkpoint, then a rollback that replays them. The injection, one bit of the
+  // sample, shows in inject_done and as one log entry corrected on replay.
+  task automatic log_write_outcome(string what, bit expected);
+    logic [31:0] status;
+    logic [31:0] value;
+    int S;
+    int B;
+    int U;
+    bit done;
+    int corrected;
+    checkpoint(S, B);
+    for (int n = 0; n < 3; n++)
+      fe_sched[edge_no + 5 + 3 * n] = 1;
+    tick(30);
+    rollback_now(4'b0001, U);
+    if (replays_in_rollback != 3)
+      fail_eco3($sformatf("%s: %0d samples replayed, expected 3", what, replays_in_rollback));
+    settled_read(REG_STATUS, status);
+    ring_read(REG_COUNT_CORRECT, value);
+    done = status[ST_INJECT_DONE];
+    corrected = value[31:16];
+    note2("reloadcommand", $sformatf("%s: inject_done %b, %0d log entries corrected", what, done, corrected));
+    if (expected && (!done || corrected != 1))
+      fail_eco3($sformatf("%s: not injected (inject_done %b, %0d log entries corrected)", what, done, corrected));
+    if (!expected && (done || corrected != 0))
+      fail_eco3($sformatf("%s: injected (inject_done %b, %0d log entries corrected)", what, done, corrected));
+
+    // the model takes what was read
+    if (done)
+      set_flag(ST_INJECT_DONE);
+    cnt_log_corr = corrected;
+    clear_status();
+  endtask
+
+  task automatic reload_command_case(int kind, int k, int phase);
+    string what;
+    logic [47:0] frame;
+    logic [31:0] value;
+    logic [31:0] status;
+    int failures_before;
+    int first_edge;
+    int S;
+    int B;
+    bit response;
+    bit early_response;
+    bit aborted;
+    real low_ns;
+    real fall_offset;
+    realtime release_time;
+    failures_before = eco3_late;
+    wait_ready(CONTROL_SETTLE);
+    case (kind)
+      COMMAND_ARM: frame = inject_frame(3, 0, 0, 1);
+      COMMAND_CANCEL: begin
+        frame = inject_frame(3, 0, 0, 0);
+        ring_write(REG_INJECT, inject_value(3, 0, 0, 1));
+        settle();
+      end
+      COMMAND_ABORT: frame = {1'b1, 1'b0, BLOCK_ID, 8'(REG_COMMAND), 32'h1};
+      default: frame = {1'b1, 1'b0, BLOCK_ID, 8'(REG_COMMAND), 32'h2};
+    endcase
+    repeat (rand_range(0, 11))
+      @(negedge ring_clk);
+    repeat (rand_range(0, 5))
+      @(negedge clk);
+
+    low_ns = reset_low_ns();
+    reset_around_frame(frame, k, phase, ARM_PHASES, low_ns, 48'h0, 0, response, early_response, fall_offset,
+                       release_time);
+    first_edge = edge_no + 1;
+    what = $sformatf("%0s at %s (fall %0.1f ns after the ring edge, low %0.1f ns)",
+                     (kind == COMMAND_ARM) ? "INJECT with arm 1" : (kind == COMMAND_CANCEL) ? "INJECT with arm 0" :
+                     (kind == COMMAND_ABORT) ? "abort command" : "clear command", reset_edge_name(k), fall_offset,
+                     low_ns);
+    if (!response)
+      fail_eco3($sformatf("%s: the write got response 0", what));
+
+    case (kind)
+      // the next log write after the reload, which no injection may reach
+      COMMAND_ARM, COMMAND_CANCEL: begin
+        wait_loaded();
+        wait_ready(200);
+        ring_read(REG_INJECT, value);
+        if (value !== frame[31:0])
+          fail_eco3($sformatf("%s: INJECT reads %h after the reload, written %h", what, value, frame[31:0]));
+        log_write_outcome(what, 0);
+        if (kind == COMMAND_CANCEL) begin
+          ring_write(REG_INJECT, inject_value(3, 0, 0, 1));
+          settle();
+          log_write_outcome("INJECT with arm 1 well after the reload", 1);
+        end
+      end
+
+      // a checkpoint from the first edge ready is 1, which must commit
+      COMMAND_ABORT: begin
+        capture(0, NONE, NONE, 4'b0000, aborted, S, B);
+        wait_ready(COMMIT_AFTER_LAST + 64);
+        note2("reloadcommand", $sformatf("%s: checkpoint from edge %0d after the release%0s", what, S - first_edge + 1,
+                                         (aborted || !committed) ? " aborted" : " committed"));
+        if (aborted || !committed || cnt_commit != 1)
+          fail_eco3($sformatf("%s: the checkpoint from edge %0d after the release did not commit", what,
+                              S - first_edge + 1));
+      end
+
+      // upsets with no epoch from the third edge out of reset on, which the clear must not reset
+      default: begin
+        foreach (clear_upsets[n])
+          upset_at(first_edge + clear_upsets[n], 4'b0001, 1);
+        wait_edge(first_edge + clear_upsets[CLEAR_UPSETS - 1] + 4);
+        wait_loaded();
+        settled_read(REG_COUNT_SCRUB, value);
+        ring_read(REG_STATUS, status);
+        note2("reloadcommand", $sformatf("%s: %0d upsets with no epoch counted, upset_no_epoch %b", what, value[31:16],
+                                         status[ST_UPSET_NO_EPOCH]));
+        if (value[31:16] != 16'(CLEAR_UPSETS) || !status[ST_UPSET_NO_EPOCH])
+          fail_eco3($sformatf("%s: %0d of %0d upsets with no epoch counted, upset_no_epoch %b", what, value[31:16],
+                              CLEAR_UPSETS, status[ST_UPSET_NO_EPOCH]));
+        cnt_noepoch = value[31:16];
+        if (!status[ST_UPSET_NO_EPOCH])
+          flags_exp = flags_exp & ~(1 << ST_UPSET_NO_EPOCH);
+        clear_status();
+      end
+    endcase
+
+    command_cases[kind][k]++;
+    if (eco3_late != failures_before)
+      command_failed[kind][k]++;
+  endtask
+
+  task automatic test_reloadcommand();
+    string line;
+    bench_start();
+    fe_set(FE_OFF, 0);
+    if (!eco3_rules)
+      note2("reloadcommand", $sformatf("revision %s: commands in a core reset are checked by the ECO 3 rule", revision));
+    eco2_rules = 1;
+    eco3_rules = 1;
+    foreach (command_cases[c, e]) begin
+      command_cases[c][e] = 0;
+      command_failed[c][e] = 0;
+    end
+
+    // one sample bit, which a log injection flips
+    ring_write(REG_MASK_LO, ONE_BIT[31:0]);
+    ring_write(REG_MASK_HI, 32'h0);
+    ring_write(REG_MASK_CHECK, 32'h0);
+    settle();
+
+    for (int n = 0; n < 3 * ARM_PHASES; n++)
+      reload_command_case(COMMAND_ARM, n % 3, (n / 3 + n % 3) % ARM_PHASES);
+    for (int k = 0; k < 3; k++) begin
+      reload_command_case(COMMAND_CANCEL, k, (k + 1) % ARM_PHASES);
+      reload_command_case(COMMAND_ABORT, k, (k + 2) % ARM_PHASES);
+      reload_command_case(COMMAND_CLEAR, k, (k + 3) % ARM_PHASES);
+    end
+
+    line = "";
+    for (int c = 0; c < 4; c++)
+      for (int e = 0; e < 3; e++) begin
+        line = {line, $sformatf("%0s%0s at %0s %0d (%0d failed)", (c == 0 && e == 0) ? "" : ", ",
+                                (c == COMMAND_ARM) ? "arm" : (c == COMMAND_CANCEL) ? "arm 0" :
+                                (c == COMMAND_ABORT) ? "abort" : "clear",
+                                (e == 0) ? "the edge before the fall" : $sformatf("edge %0d", e), command_cases[c][e],
+                                command_failed[c][e])};
+        if (command_cases[c][e] == 0)
+          fail_eco3($sformatf("no case of command %0d at %0s", c, reset_edge_name(e)));
+      end
+    note2("reloadcommand", $sformatf("cases: %0s", line));
+    ring_write(REG_INJECT, 32'h0);
+    ring_write(REG_MASK_LO, 32'h0);
+    settle();
+    check_core_regs("end of the reloadcommand run");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Start
+  // ---------------------------------------------------------------------
+
+  function automatic bit is_eco3_run(string name);
+    return name == "reloadimage" || name == "reloadcommand";
+  endfunction
+
+  // Like the ECO 2 runs, these start in a process of their own to keep the build time down
+  bit eco3_start;
+  bit eco3_finished;
+  string eco3_name;
+
+  initial begin
+    forever begin
+      wait (eco3_start);
+      eco3_start = 0;
+      if (eco3_name == "reloadimage")
+        test_reloadimage();
+      else
+        test_reloadcommand();
+      eco3_finished = 1;
+    end
+  end
+
+  task automatic eco3_run(string name);
+    eco3_finished = 0;
+    eco3_name = name;
+    eco3_start = 1;
+    wait (eco3_finished);
+  endtask
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -22,9 +22,9 @@
   "+test=upsets +seed=3"
   "+test=commit +seed=4"
   "+test=log +seed=5 +then=overflow"
-  "+test=errors +seed=6 +then=cancel"
+  "+test=errors +seed=6 +then=cancel,reloadcommand"
   "+test=logerr +seed=7"
-  "+test=reset +seed=8 +then=resetframes"
+  "+test=reset +seed=8 +then=resetframes,reloadimage"
   "+test=ringreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +then=statusreset"
   "+test=tag +seed=10"
   "+test=ring +seed=11 +then=fillreset"
diff -ruN a/tb/tb_elgafar_cre.sv b/tb/tb_elgafar_cre.sv
--- a/tb/tb_elgafar_cre.sv
+++ b/tb/tb_elgafar_cre.sv
@@ -1028,6 +1028,7 @@
     check_samples(E);
     check_ready(E);
     check_request(E);
+    check_reload_ready(E);
     if (E > watchdog_edge) begin
       fail("watchdog: the run did not finish in time");
     end
@@ -2860,6 +2861,7 @@
 
 `include "eco1_runs.svh"
 `include "eco2_runs.svh"
+`include "eco3_runs.svh"
 
   // ---------------------------------------------------------------------
   // Run control
@@ -2881,6 +2883,7 @@
                    replay_total, cnt_rb));
     eco1_figures();
     eco2_figures();
+    eco3_figures();
     if (test_name == "workload" && fig_kcycle < 250)
       fail($sformatf("log_samples_per_kcycle %0d is below 250", fig_kcycle));
     if (errors != 0) begin
@@ -2930,6 +2933,7 @@
     reset_values_open = 0;
     eco1_init();
     eco2_init();
+    eco3_init();
     clk = 0;
     ring_clk = 0;
     sample_clk = 0;
@@ -3026,12 +3030,14 @@
       default: begin
         if (is_eco2_run(test_name))
           eco2_run(test_name);
+        else if (is_eco3_run(test_name))
+          eco3_run(test_name);
         else
           fail($sformatf("unknown test %s", test_name));
       end
     endcase
 
-    // The ECO 1 and ECO 2 runs may follow another in the same simulation, since
+    // The ECO 1, ECO 2 and ECO 3 runs may follow another in the same simulation, since
     // the bench has twelve runs at most: +then=a or +then=a,b
     if ($value$plusargs("then=%s", then_name))
       then_runs(then_name);
