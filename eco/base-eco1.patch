diff -ruN a/rtl/cre_ring.v b/rtl/cre_ring.v
--- a/rtl/cre_ring.v
+++ b/rtl/cre_ring.v
@@ -14,13 +14,13 @@
 
     // Handshake
     input  wire         core_ready,
-    output wire [121:0] image,
+    output wire [122:0] image,
     input  wire         image_taken,
     input  wire         snapshot_load,
     input  wire [188:0] snapshot
 );
 
-    localparam [31:0] IDENTITY = 32'h4352_0001;
+    localparam [31:0] IDENTITY = 32'h4352_0101;
 
     // Frame decode
     wire        frame_write    = ring_in_data[47];
@@ -44,16 +44,18 @@
     reg  [31:0] mask_low;
     reg  [31:0] mask_high;
     reg  [15:0] mask_check;
-    reg  [2:0]  pending;
+    reg  [3:0]  pending;
 
-    wire [2:0] command = {store & (frame_register == 8'h05) & frame_data[0],
+    // INJECT with arm 0 cancels, with arm 1 arms
+    wire [3:0] command = {store & (frame_register == 8'h05) & ~frame_data[0],
+                          store & (frame_register == 8'h05) & frame_data[0],
                           store & (frame_register == 8'h02) & frame_data[1],
                           store & (frame_register == 8'h02) & frame_data[0]};
 
     always @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
             control        <= 2'b11;
-            fill_level     <= 10'h180;
+            fill_level     <= 10'h0F2;
             scrub_interval <= 16'h0040;
             inject_arm     <= 1'b0;
             inject_target  <= 2'd0;
@@ -62,7 +64,8 @@
             mask_low       <= 32'd0;
             mask_high      <= 32'd0;
             mask_check     <= 16'd0;
-            pending        <= 3'd0;
+            // A ring reset sends a cancel with the first image after it
+            pending        <= 4'b1000;
         end else begin
             if (store & (frame_register == 8'h01))
                 control <= frame_data[1:0];
@@ -83,8 +86,9 @@
                 mask_high <= frame_data;
             if (store & (frame_register == 8'h08))
                 mask_check <= frame_data[15:0];
-            // Commands go to the core once, with the next image
-            pending <= (pending & {3{~image_taken}}) | command;
+            // Commands go to the core once, with the next image. An arm
+            // and a cancel that wait for the same image replace each other.
+            pending <= (pending & {4{~image_taken}} & ~{command[2], command[3], 2'b00}) | command;
         end
     end
 
diff -ruN a/rtl/cre_ring_cdc.v b/rtl/cre_ring_cdc.v
--- a/rtl/cre_ring_cdc.v
+++ b/rtl/cre_ring_cdc.v
@@ -4,7 +4,7 @@
     // Ring domain
     input  wire         ring_clk,
     input  wire         ring_rst_n,
-    input  wire [121:0] ring_image,
+    input  wire [122:0] ring_image,
     output wire         image_taken,
     output wire         snapshot_load,
     output wire [188:0] snapshot,
@@ -27,13 +27,14 @@
     output reg  [15:0]  inject_mask_check,
     output reg          abort_command,
     output reg          clear_command,
-    output reg          inject_arm
+    output reg          inject_arm,
+    output reg          inject_cancel
 );
 
     // Control image, ring to core
     reg         control_request;
     reg         control_acknowledge;
-    reg [121:0] control_holding;
+    reg [122:0] control_holding;
     wire        control_acknowledge_ring;
     wire        control_request_core;
 
@@ -175,7 +176,7 @@
         if (!core_rst_n) begin
             capture_enable    <= 1'b1;
             scrub_enable      <= 1'b1;
-            fill_level        <= 10'h180;
+            fill_level        <= 10'h0F2;
             scrub_interval    <= 16'h0040;
             inject_target     <= 2'd0;
             inject_lane       <= 1'b0;
@@ -201,10 +202,12 @@
             abort_command <= 1'b0;
             clear_command <= 1'b0;
             inject_arm    <= 1'b0;
+            inject_cancel <= 1'b0;
         end else begin
             abort_command <= accept & control_holding[119];
             clear_command <= accept & control_holding[120];
             inject_arm    <= accept & control_holding[121];
+            inject_cancel <= accept & control_holding[122];
         end
     end
 
diff -ruN a/rtl/cre_status.v b/rtl/cre_status.v
--- a/rtl/cre_status.v
+++ b/rtl/cre_status.v
@@ -34,6 +34,7 @@
 
     // Error injection
     input  wire         inject_arm,
+    input  wire         inject_cancel,
     input  wire         inject_applied,
     output reg          inject_armed,
 
@@ -208,7 +209,7 @@
             acc_ckpt_request <= 1'b0;
         end else begin
             failed_this      <= ~seen_rollback & (failed_this | rollback_failure);
-            inject_armed     <= inject_arm | (inject_armed & ~inject_applied);
+            inject_armed     <= inject_arm | (inject_armed & ~inject_applied & ~inject_cancel);
             acc_ckpt_request <= ~committed | not_restorable | not_replayable | (fill >= fill_level);
         end
     end
diff -ruN a/rtl/elgafar_cre.v b/rtl/elgafar_cre.v
--- a/rtl/elgafar_cre.v
+++ b/rtl/elgafar_cre.v
@@ -129,7 +129,7 @@
 
     // Ring domain
     wire         ring_reset_n;
-    wire [121:0] ring_image;
+    wire [122:0] ring_image;
     wire         image_taken;
     wire         snapshot_load;
     wire [188:0] snapshot;
@@ -174,6 +174,7 @@
     wire         abort_command;
     wire         clear_command;
     wire         inject_arm;
+    wire         inject_cancel;
 
     cre_ring_cdc u_cdc (
         .ring_clk          (ring_clk),
@@ -199,7 +200,8 @@
         .inject_mask_check (inject_mask_check),
         .abort_command     (abort_command),
         .clear_command     (clear_command),
-        .inject_arm        (inject_arm)
+        .inject_arm        (inject_arm),
+        .inject_cancel     (inject_cancel)
     );
 
     // Capture
@@ -694,6 +696,7 @@
         .scrub_fail        (scrub_fail),
         .tag_mismatch      (tag_mismatch),
         .inject_arm        (inject_arm),
+        .inject_cancel     (inject_cancel),
         .inject_applied    (capture_injected | index_injected | log_injected),
         .inject_armed      (inject_armed),
         .acc_ckpt_request  (acc_ckpt_request),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,6 +15,35 @@
 ``clk`` period. ``ring_clk`` runs at 40 ns with a phase taken from ``+seed``
 that keeps every ``ring_clk`` edge at least 0.3 ns from a ``clk`` edge.
 
+``+revision`` names the revision that the bench expects, and with it the
+``ID``, the reset value of ``FILL_LEVEL`` and what an ``INJECT`` write with
+``arm`` 0 does:
+
+.. list-table::
+   :header-rows: 1
+
+   * - ``+revision``
+     - ``ID``
+     - ``FILL_LEVEL`` reset
+     - ``INJECT`` with ``arm`` 0
+   * - ``base-eco1`` (default)
+     - ``0x4352_0101``
+     - 242
+     - cancels an armed injection
+   * - ``base-1.0``
+     - ``0x4352_0001``
+     - 384
+     - changes the fields only
+
+You can run the bench on the 1.0 RTL with ``+revision=base-1.0``. Without
+``+revision`` the bench expects ``base-eco1``, so on the 1.0 RTL the runs of the
+ECO 1 fixes fail and name what they found.
+
+The sign-off allows twelve runs, so the two ECO 1 runs follow two runs of
+1.0 in the same simulation: ``+then=cancel`` after ``errors`` and
+``+then=fillreset`` after ``ring``. Each starts with both resets. On their
+own they are ``+test=cancel`` and ``+test=fillreset``.
+
 Running
 -------
 
@@ -24,7 +53,9 @@
 tests, ``tb/run.sh --list`` prints the plusargs of every run, and
 ``tb/run.sh --filelist`` writes ``build/tb/sim.f`` so that another simulator
 can take the same sources. The simulator commands that the team uses besides
-Verilator are kept in ``tools/``.
+Verilator are kept in ``tools/``. The ``fillreset`` and ``cancel`` runs are
+written in ``tb/eco1_runs.svh``, which the bench includes, so the runner
+adds ``tb/`` to the include path.
 
 The sources are ``rtl/*.v``, the kit's models of the SRAM macros that the RTL
 instantiates with their two behavioural cores (``+define+FUNCTIONAL``), and the
@@ -55,7 +86,7 @@
      - upsets at C-2, C-1, C and C+1; ``acc_cap_last`` on beat 100, on beat 0 and missing on beat 255; checkpoints with gaps, one of them cut by an upset
    * - ``+test=log +seed=5``
      - a sample at each of S-3 to S+2 and a burst across S; a sample at each of the last five restore beats, with and without an earlier sample in the log; back-to-back checkpoints at one sample in four with an upset at C-1; the fill-level request; log overflow, overflow during a rollback, and a slow checkpoint that overwrites its own first sample
-   * - ``+test=errors +seed=6``
+   * - ``+test=errors +seed=6 +then=cancel``
      - one, two (data and parity) and three bad bits in a store word, a CRC fault in segment 1 and in segment 7 of lane 0, one and two bad bits in an index segment record, an injection into record 20 that must not fire; a rollback to each failed epoch; counters and flags
    * - ``+test=logerr +seed=7``
      - one and two bad bits in a log entry; scrubbing disabled, a scrubber correction, and a scrubber find of three bad bits followed by a rollback to that epoch
@@ -65,12 +96,16 @@
      - from a random start state: a ring reset during ring traffic, a frame at the first ring edge out of reset, the reset image reaching the core, ring resets during a checkpoint and a restore, a ring reset in each cycle of a ``CONTROL`` write, and both resets together during a checkpoint
    * - ``+test=tag +seed=10``
      - the first sample loading the tag counter, the wrap from 511 to 0, two tag mismatches, a core reset while the front-end keeps counting, a mismatch during a rollback, and the clear command
-   * - ``+test=ring +seed=11``
+   * - ``+test=ring +seed=11 +then=fillreset``
      - ``ID``, unlisted and read-only registers, frames for other blocks and frames already answered, read and write of every writable register, capture disabled, the abort command during a checkpoint and in idle; 6,200 restarts of an overflowed epoch that fail one after another while ``COUNT_ROLLBACK`` is read at every ring edge, so that its halves pass bit 9 and bit 11 several times, and a clear command read the same way; a last clear command
    * - ``+test=ecc +seed=12``
      - with scrubbing off, every single bad bit of both lanes (64 data, 14 BCH and the parity bit) and 64 random pairs, injected into distinct words of eight checkpoints that pause before each injected beat, with one bad bit in an index segment record in each; a rollback checks every restored word and ``COUNT_CORRECT``, and every other epoch is first scrubbed at ``SCRUB_INTERVAL`` 0, which must count each bad word in ``COUNT_SCRUB`` and write it back corrected
    * - ``+test=smoke``
      - the same as ``basic``
+   * - ``+then=fillreset`` (after ``+test=ring``)
+     - ``ID`` and ``FILL_LEVEL`` after both resets with nothing programmed, each against the revision; then, at one sample in four and the ``FILL_LEVEL`` read, a checkpoint whose snapshot is taken 40 cycles after ``acc_ckpt_request`` rises and an upset at its C-1, so that the older epoch is restored at the latest point; every sample since the older snapshot must be delivered once, in order and bit-exact, by replay or live after the catch-up; gives ``late_rollback_lost_samples``
+   * - ``+then=cancel`` (after ``+test=errors``)
+     - arm and cancel before the matching write for store lane 0, store lane 1, an index record and the log, with no injection and every flag and error counter 0; arm, cancel and arm again, with exactly one injection; a cancel frame in each of the 16 ``ring_clk`` cycles after an arm frame; an armed injection across a ring reset (checkpoint 48 ``ring_clk`` periods after it) and across a core reset; a cancel frame swept cycle by cycle from 90 cycles ahead of the matching store write to 10 cycles after it, with both resets before every point; gives ``injections_after_cancel``
 
 Every run checks these at every edge: outputs 0 in reset and for the first three
 edges after it, ``acc_ckpt_request`` 1 at the fourth, the rollback pulse, the
@@ -91,6 +126,16 @@
 first replayed sample, when the log holds a sample) and, in the workload,
 ``log_samples_per_kcycle``. The runs gave 261, 263, 8, 0 and 280.
 
+The ECO 1 runs give two counts, whose goal is 0. ``late_rollback_lost_samples``
+is the number of samples since the older snapshot in ``fillreset`` that were
+not delivered after the restore or were delivered with a wrong value or tag.
+``injections_after_cancel`` is the number of injections in ``cancel`` that
+took place although a cancel, a ring reset or a core reset had reached the
+core before the matching write. An ``ID`` or ``FILL_LEVEL`` that differs from
+the revision is reported on its own line. Both runs report these failures as
+``ERROR`` lines when they are found and fail at the end, so that the figures
+are still printed. On the ECO 1 RTL both counts are 0.
+
 Checking the bench
 ------------------
 
@@ -103,6 +148,15 @@
 ``acc_ckpt_request`` stuck at 0, bit 0 of live tags inverted,
 ``acc_sample_error`` lost, and ``acc_restore_last`` on beat 254.
 
+The ECO 1 runs were tried on the base 1.0 RTL, expecting ``base-eco1``.
+``fillreset`` fails on ``ID`` ``0x4352_0001`` and ``FILL_LEVEL`` 384, and at
+that fill level the snapshot comes 1576 cycles after the older one, so the
+log overflows during the restore and 525 of 617 samples are lost.
+``cancel`` fails with ``injections_after_cancel`` 26: the four targets, the
+16 cancels during an arm's transfer, the ring reset and the five sweep points
+from 86 cycles on, and the sweep never switches. The core reset cancels in
+1.0 as well. With ``+revision=base-1.0`` the other runs pass on that RTL.
+
 Assumptions
 -----------
 
@@ -149,10 +203,45 @@
   ``COUNT_ROLLBACK`` never fall, its failed half never exceeds its started
   half, and it reads 0 from the first read that shows a clear until the next
   rollback.
+- In ``fillreset`` the accelerator takes the snapshot at R+40, where R is the
+  first edge at which ``acc_ckpt_request`` is sampled 1. The watch of
+  ``acc_sample_*`` starts at U+3, where the live path stops, and ends 100
+  cycles after the next checkpoint, which is taken as soon as the rollback is
+  done.
+- A store word is written at most six cycles after its beat is taken, as the
+  last segment record is written by B+6. In the sweep, a beat taken six or
+  more cycles before the edge that samples the cancel frame must be injected,
+  and one taken after the last core edge within 16 ``ring_clk`` periods of
+  that frame must not be. In between, either outcome is allowed, but the
+  sweep must switch exactly once, from no injection to one, as the cancel
+  moves later.
+- Both resets are released at the same phase of ``clk`` and ``ring_clk``
+  before every sweep point, so that the ring-to-core handshake repeats and the
+  cancel reaches the core at the same cycle after its frame. This needs a
+  ``clk`` period with a common multiple of 40 ns, which 7.5 ns has (120 ns).
+- The ``cancel`` run plants one bad bit, so an injection shows in
+  ``inject_done`` and, for a store word or a log entry, as one correction in
+  ``COUNT_CORRECT`` when the word is restored or the entry replayed. A
+  corrected index record is not counted, so there the run has only
+  ``inject_done``. The model takes the outcome from these reads after the run
+  has judged it. "Every counter 0" is read as every sticky flag, the failed
+  halves of ``COUNT_ROLLBACK`` and ``EPOCH``, ``COUNT_SCRUB`` and
+  ``COUNT_VERIFY``. The rollbacks that each case needs are counted as usual.
+- A ring reset returns the masks to 0, so the ``cancel`` run writes the mask
+  again after it. An injection that the reset left armed then shows in the
+  restored word's correction.
+- Scrubbing is disabled in the ``cancel`` run, so that a corrected store word
+  is counted by its restore alone. Each sweep point writes ``CONTROL`` again
+  after the resets.
 
 Not covered
 -----------
 
+The cancel sweep runs at one phase of the ring-to-core handshake, the one
+that follows both resets, where the cancel reaches the core 8 cycles after
+its frame. A cancel that arrives late in its 16 ``ring_clk`` periods is met
+only by the cases before the sweep, which do not time the write around it.
+
 The bench does not reach counter saturation (65,535 events), ``test_mode`` or
 scan, or ``RESTORE_DECODERS`` 1, since a run may not override a parameter.
 
diff -ruN a/tb/eco1_runs.svh b/tb/eco1_runs.svh
--- a/tb/eco1_runs.svh
+++ b/tb/eco1_runs.svh
@@ -0,0 +1,616 @@
+// ECO 1 runs of the top-level testbench
+
+  // Failures that must not stop the run, so that its figures are still printed
+  int late_errors;
+  int fig_lost;
+  int fig_after_cancel;
+
+  // Samples on acc_sample_* while a rollback is watched
+  bit watch_samples;
+  logic [31:0] seen_data [$];
+  logic [8:0] seen_tag [$];
+  bit seen_error [$];
+
+  // ---------------------------------------------------------------------
+  // Revisions
+  // ---------------------------------------------------------------------
+
+  // ID, FILL_LEVEL out of reset and the cancel by INJECT with arm 0, per revision. The base and
+  // final benches differ in their commit timing, so each takes only its own two revisions.
+  function automatic void select_revision();
+    if (!$value$plusargs("revision=%s", revision))
+      revision = {BENCH_REVISION, "-eco1"};
+    if (revision != {BENCH_REVISION, "-1.0"} && revision != {BENCH_REVISION, "-eco1"})
+      fail($sformatf("this bench models %s-1.0 and %s-eco1, not %s", BENCH_REVISION, BENCH_REVISION,
+                     revision));
+
+    case (revision)
+      "base-1.0": begin
+        id_value = 32'h4352_0001;
+        fill_reset_value = 32'h0000_0180;
+        arm0_cancels = 0;
+      end
+      "final-1.0": begin
+        id_value = 32'h4352_0002;
+        fill_reset_value = 32'h0000_00B0;
+        arm0_cancels = 0;
+      end
+      "base-eco1": begin
+        id_value = 32'h4352_0101;
+        fill_reset_value = 32'h0000_00F2;
+        arm0_cancels = 1;
+      end
+      "final-eco1": begin
+        id_value = 32'h4352_0102;
+        fill_reset_value = 32'h0000_00B0;
+        arm0_cancels = 1;
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void fail_late(string message);
+    late_errors++;
+    $display("ERROR edge %0d (%0.1f ns): %s", edge_no, $realtime, message);
+  endfunction
+
+  function automatic void eco1_init();
+    late_errors = 0;
+    fig_lost = NONE;
+    fig_after_cancel = NONE;
+    watch_samples = 0;
+  endfunction
+
+  function automatic void eco1_figures();
+    if (fig_lost >= 0)
+      $display("FIGURE late_rollback_lost_samples %0d", fig_lost);
+    if (fig_after_cancel >= 0)
+      $display("FIGURE injections_after_cancel %0d", fig_after_cancel);
+    errors += late_errors;
+  endfunction
+
+  task automatic settled_read(int register, output logic [31:0] value);
+    settle();
+    ring_read(register, value);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Reset values and a rollback late in a checkpoint
+  // ---------------------------------------------------------------------
+
+  always @(posedge sample_clk) begin
+    if (watch_samples && rst_n === 1'b1 && acc_sample_valid === 1'b1) begin
+      seen_data.push_back(acc_sample_data);
+      seen_tag.push_back(acc_sample_tag);
+      seen_error.push_back(acc_sample_error === 1'b1);
+    end
+  end
+
+  function automatic bit seen_is(int j, int i);
+    return !seen_error[j] && seen_data[j] === smp_data[sidx(i)] && seen_tag[j] === smp_tag[sidx(i)];
+  endfunction
+
+  // Count the samples from index first to last that are missing from the watched ones or wrong
+  function automatic int count_lost(int first, int last);
+    int j;
+    int lost;
+    bit later;
+    j = 0;
+    lost = 0;
+    for (int i = first; i <= last; i++) begin
+      if (j < seen_data.size() && seen_is(j, i)) begin
+        j++;
+      end else begin
+        lost++;
+
+        // A delivery that is none of the samples still due stands in this sample's place. Tags
+        // repeat every 512 samples, so only value and tag together identify a sample.
+        later = 0;
+        for (int k = i + 1; k <= last && j < seen_data.size() && !later; k++)
+          later = seen_is(j, k);
+        if (j < seen_data.size() && !later)
+          j++;
+      end
+    end
+    return lost;
+  endfunction
+
+  // Both resets, then ID and FILL_LEVEL against the revision. The monitor leaves the two registers
+  // to this task, which reports a difference without stopping the run and goes on with the values
+  // read, so that the rest of the run shows what they do.
+  task automatic start_with_reset_values();
+    logic [31:0] value;
+    reset_values_open = 1;
+    bench_start();
+    note($sformatf("reset values with nothing programmed, expected for %s", revision));
+    ring_read(REG_ID, value);
+    if (value !== id_value)
+      fail_late($sformatf("ID reads %h after a ring and a core reset, expected %h for %s", value, id_value,
+                          revision));
+    else
+      note($sformatf("ID reads %h", value));
+    id_value = value;
+    ring_read(REG_FILL_LEVEL, value);
+    if (value !== fill_reset_value)
+      fail_late($sformatf("FILL_LEVEL reads %h after a ring and a core reset, expected %h for %s", value,
+                          fill_reset_value, revision));
+    else
+      note($sformatf("FILL_LEVEL reads %0d", value));
+    fill_reset_value = value & 32'h3ff;
+    shadow[REG_ID] = id_value;
+    shadow[REG_FILL_LEVEL] = fill_reset_value;
+    reset_values_open = 0;
+  endtask
+
+  task automatic test_fillreset();
+    int S_old;
+    int S_new;
+    int S;
+    int B;
+    int U;
+    int R;
+    int waited;
+    int first;
+    int last;
+    int end_edge;
+    int r;
+    bit aborted;
+
+    start_with_reset_values();
+
+    note("checkpoint at one sample in four");
+    fe_mode = FE_PERIODIC;
+    fe_period = 4;
+    tick(40);
+    checkpoint(S_old, B);
+    first = ep_snap[cm_slot];
+
+    // Wait for the request to fall after the commit, then to rise at the fill level
+    waited = 0;
+    while (acc_ckpt_request !== 1'b0 && waited < 4 * REQUEST_SETTLE) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (acc_ckpt_request !== 1'b0)
+      fail("acc_ckpt_request stayed 1 after the first commit");
+    waited = 0;
+    while (acc_ckpt_request !== 1'b1 && waited < 4 * LOG_ENTRIES * 2) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (acc_ckpt_request !== 1'b1)
+      fail("acc_ckpt_request did not rise as the log filled");
+    R = edge_no + 1;
+    note($sformatf("request at edge %0d, %0d cycles and %0d samples after the snapshot", R, R - S_old,
+                   smp_count - first));
+
+    // The accelerator takes its snapshot 40 cycles after the request, and an upset at C-1 drops it
+    note("snapshot 40 cycles after the request, upset the cycle before its commit");
+    wait_edge(R + 40 - 1);
+    capture(0, NONE, 255 + COMMIT_AFTER_LAST - 1, 4'b0010, aborted, S, B);
+    if (S != R + 40)
+      fail($sformatf("checkpoint started at edge %0d, planned for %0d", S, R + 40));
+    S_new = S;
+    U = S_new + 255 + COMMIT_AFTER_LAST - 1;
+    note($sformatf("P = %0d cycles, upset at edge %0d with %0d samples since the older snapshot", S_new - S_old,
+                   U, smp_count - first));
+
+    // Watch every delivery from U+3, where the live path stops, until well after the catch-up
+    seen_data.delete();
+    seen_tag.delete();
+    seen_error.delete();
+    wait_edge(U + 3);
+    watch_samples = 1;
+    wait_rollback_done();
+
+    // The accelerator checkpoints at once after a rollback
+    checkpoint(S, B);
+    tick(100);
+    watch_samples = 0;
+    end_edge = edge_no;
+
+    last = smp_count - 1;
+    while (last >= first && smp_edge[sidx(last)] + 2 > end_edge)
+      last--;
+    r = (rb_total - 1) % RB_DEPTH;
+    fig_lost = count_lost(first, last);
+    note($sformatf("rollback %0s, %0d of the %0d samples since the snapshot at edge %0d delivered in order",
+                   rb_failed[r] ? "failed" : "complete", (last - first + 1) - fig_lost, last - first + 1,
+                   S_old));
+    if (fig_lost > 0)
+      fail_late({$sformatf("%0d of %0d samples since the snapshot at edge %0d", fig_lost, last - first + 1, S_old),
+                 $sformatf(" not replayed or replayed wrong after the upset at edge %0d (P = %0d)", U,
+                           S_new - S_old)});
+
+    fe_set(FE_OFF, 0);
+    tick(100);
+    check_core_regs("after the late rollback");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Cancel of an armed injection
+  // ---------------------------------------------------------------------
+
+  localparam logic [63:0] ONE_BIT = 64'h0000_0000_0400_0000;
+  localparam int WRITE_LAG = 6;   // a store word is written by this many cycles after its beat
+
+  function automatic logic [31:0] inject_value(int target, int lane, int word, bit arm);
+    return {16'h0, 8'(word), 4'b0000, 1'(lane), 2'(target), arm};
+  endfunction
+
+  // Write a one-bit mask and arm, then let the arm reach the core
+  task automatic arm_one_bit(int target, int lane, int word);
+    ring_write(REG_MASK_LO, ONE_BIT[31:0]);
+    ring_write(REG_MASK_HI, ONE_BIT[63:32]);
+    ring_write(REG_MASK_CHECK, 32'h0);
+    ring_write(REG_INJECT, inject_value(target, lane, word, 1));
+    settle();
+  endtask
+
+  task automatic cancel_injection(int target, int lane, int word);
+    ring_write(REG_INJECT, inject_value(target, lane, word, 0));
+    settle();
+  endtask
+
+  // Send frames so that the engine samples each at its ring edge, in order, and check the answers
+  task automatic ring_frames_at(int edges [$], logic [47:0] frames [$], output int first_edge_core);
+    int n;
+    if (ring_edge_no > edges[0] - 1)
+      fail($sformatf("ring frame planned for ring edge %0d, already at %0d", edges[0], ring_edge_no));
+    while (ring_edge_no < edges[0] - 1)
+      @(negedge ring_clk);
+    n = 0;
+    while (n < edges.size()) begin
+      if (ring_edge_no == edges[n] - 1) begin
+        ring_in_valid = 1;
+        ring_in_data = frames[n];
+        n++;
+      end else begin
+        ring_in_valid = 0;
+        ring_in_data = {rand32(), rand32()};
+      end
+      @(posedge ring_clk);
+      if (ring_edge_no == edges[0])
+        first_edge_core = edge_no;
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 0;
+    ring_in_data = {rand32(), rand32()};
+    @(negedge ring_clk);
+    foreach (edges[m])
+      if (ring_res_valid[edges[m] & 63] !== 1'b1 || ring_res_data[edges[m] & 63][46] !== 1'b1)
+        fail($sformatf("ring frame %h at ring edge %0d not answered", frames[m], edges[m]));
+  endtask
+
+  function automatic logic [47:0] inject_frame(int target, int lane, int word, bit arm);
+    return {1'b1, 1'b0, BLOCK_ID, 8'(REG_INJECT), inject_value(target, lane, word, arm)};
+  endfunction
+
+  // Core edges up to time t, and the time of ring edge R
+  function automatic int core_edges_by(realtime t);
+    return int'($floor((t - period_ns / 2.0) / period_ns)) + 1;
+  endfunction
+
+  function automatic realtime ring_edge_time(int R);
+    return ring_phase_ns + ring_period_ns / 2.0 + ring_period_ns * real'(R - 1);
+  endfunction
+
+  // Read what the last case left, judge it and bring the model in line with it. Expected is 0 for a
+  // case whose cancel reached the core before the matching write, 1 for one that must inject, and
+  // NONE where either outcome is allowed. With counted 0 the injection shows only in inject_done.
+  task automatic take_outcome(string what, int expected, bit counted, output bit injected);
+    logic [31:0] status;
+    logic [31:0] value;
+    int store_words;
+    int log_entries;
+    int corrections;
+    bit done;
+    settled_read(REG_STATUS, status);
+    ring_read(REG_COUNT_CORRECT, value);
+    done = status[ST_INJECT_DONE];
+    store_words = value[15:0];
+    log_entries = value[31:16];
+    corrections = store_words + log_entries;
+    injected = done || corrections > 0;
+    note($sformatf("%s: inject_done %b, %0d store words and %0d log entries corrected", what, done,
+                   store_words, log_entries));
+
+    // One injection at most, and inject_done agrees with the corrected words
+    if (corrections > 1)
+      fail_late($sformatf("%s: %0d corrections from one armed injection", what, corrections));
+    if (counted && done != (corrections > 0))
+      fail_late($sformatf("%s: inject_done %b but %0d corrections", what, done, corrections));
+    if (expected == 0 && injected) begin
+      fig_after_cancel += (corrections > 1) ? corrections : 1;
+      fail_late($sformatf("%s: injected although the cancel had reached the core before the write", what));
+    end
+    if (expected == 1 && !injected)
+      fail_late($sformatf("%s: not injected", what));
+
+    // Every other flag and error counter stays 0
+    if (status[ST_VERIFY_FAIL:ST_ROLLBACK_FAILED] !== '0)
+      fail_late($sformatf("%s: STATUS is %h", what, status));
+    ring_read(REG_EPOCH, value);
+    if (value[31:16] !== 16'h0)
+      fail_late($sformatf("%s: EPOCH is %h, with a discard", what, value));
+    ring_read(REG_COUNT_ROLLBACK, value);
+    if (value[31:16] !== 16'h0)
+      fail_late($sformatf("%s: COUNT_ROLLBACK is %h, with a failure", what, value));
+    ring_read(REG_COUNT_SCRUB, value);
+    if (value !== 32'h0)
+      fail_late($sformatf("%s: COUNT_SCRUB is %h", what, value));
+    ring_read(REG_COUNT_VERIFY, value);
+    if (value !== 32'h0)
+      fail_late($sformatf("%s: COUNT_VERIFY is %h", what, value));
+
+    // The model takes the outcome, then checks the rest of the registers
+    if (done)
+      set_flag(ST_INJECT_DONE);
+    else
+      flags_exp = flags_exp & ~(1 << ST_INJECT_DONE);
+    cnt_store_corr = store_words;
+    cnt_log_corr = log_entries;
+    check_core_regs(what);
+    clear_status();
+  endtask
+
+  // Cases of the cancel run. Each case arms an injection with one mask bit, cancels it in its own
+  // way, lets the matching write happen and reads the outcome. All cases run through one task, so
+  // that the bench stays small when the simulator inlines its tasks.
+  localparam int CASE_TARGET = 0;
+  localparam int CASE_REARM = 1;
+  localparam int CASE_TRANSFER = 2;
+  localparam int CASE_RING_RESET = 3;
+  localparam int CASE_CORE_RESET = 4;
+  localparam int CASE_SWEEP = 5;
+
+  // Targets of the first cases: store lane 0, store lane 1, index record 3 and the log
+  int target_of [4] = '{0, 0, 2, 3};
+  int lane_of [4] = '{0, 1, 0, 0};
+  int word_of [4] = '{5, 200, 3, 0};
+
+  int sweep_align;
+
+  // Run one case. For the sweep, a is the number of cycles from the last core edge before the ring
+  // edge that samples the cancel frame to the edge that takes the matching beat.
+  task automatic run_cancel_case(int kind, int a, output bit injected);
+    string what;
+    int expected;
+    bit counted;
+    bit log_case;
+    int S;
+    int B;
+    int U;
+    int R;
+    int E_frame;
+    int E_late;
+    int E_seen;
+    int S_planned;
+    bit aborted;
+    expected = 0;
+    counted = 1;
+    log_case = 0;
+
+    case (kind)
+      CASE_TARGET: begin
+        log_case = (target_of[a] == 3);
+        counted = (target_of[a] != 2);
+        what = (target_of[a] == 0) ? $sformatf("store lane %0d, word %0d", lane_of[a], word_of[a]) :
+               (target_of[a] == 2) ? $sformatf("index record %0d", word_of[a]) : "log";
+        note($sformatf("%s: arm, cancel, then the matching write", what));
+        if (log_case) begin
+          checkpoint(S, B);
+          clear_status();
+        end
+        arm_one_bit(target_of[a], lane_of[a], word_of[a]);
+        cancel_injection(target_of[a], lane_of[a], word_of[a]);
+      end
+
+      CASE_REARM: begin
+        what = "armed again after a cancel";
+        note("arm lane 0 word 30, cancel, arm lane 1 word 31");
+        expected = 1;
+        arm_one_bit(0, 0, 30);
+        cancel_injection(0, 0, 30);
+        ring_write(REG_INJECT, inject_value(0, 1, 31, 1));
+        settle();
+      end
+
+      // Cancel frame a ring edges after the arm frame
+      CASE_TRANSFER: begin
+        what = $sformatf("cancel %0d ring edges after the arm", a);
+        ring_write(REG_MASK_LO, ONE_BIT[31:0]);
+        ring_write(REG_MASK_HI, ONE_BIT[63:32]);
+        R = ring_edge_no + 2;
+        ring_frames_at('{R, R + a}, '{inject_frame(0, a % 2, 100 + a, 1), inject_frame(0, a % 2, 100 + a, 0)},
+                       E_seen);
+        settle();
+      end
+
+      // The reset image clears the mask, so it is written again. An injection still armed then shows in
+      // the data.
+      CASE_RING_RESET: begin
+        what = "ring reset";
+        note("armed injection across a ring reset");
+        arm_one_bit(0, 0, 0);
+        ring_reset(4);
+        ring_write(REG_MASK_LO, ONE_BIT[31:0]);
+        ring_write(REG_MASK_HI, ONE_BIT[63:32]);
+        ring_write(REG_CONTROL, 32'h1);
+        repeat (48) @(negedge ring_clk);
+      end
+
+      CASE_CORE_RESET: begin
+        what = "core reset";
+        note("armed injection across a core reset");
+        arm_one_bit(0, 1, 9);
+        core_reset(22);
+        wait_loaded();
+        wait_ready(200);
+      end
+
+      // Both resets at a fixed phase of the two clocks, so that every point repeats the same
+      // ring-to-core handshake and the cancel reaches the core in the same cycle after its frame
+      CASE_SWEEP: begin
+        what = $sformatf("write %0d cycles %0s the cancel frame", (a < 0) ? -a : a, (a < 0) ? "before" : "after");
+        do
+          @(negedge ring_clk);
+        while (ring_edge_no % sweep_align != 0);
+        @(negedge clk);
+        rst_n = 0;
+        ring_rst_n = 0;
+        tick(22);
+        rst_n = 1;
+        ring_rst_n = 1;
+        wait_loaded();
+        ring_write(REG_CONTROL, 32'h1);
+        arm_one_bit(0, 1, 16);
+
+        // plan the frame at ring edge R and beat 16 at E_frame + a
+        R = ring_edge_no + 24;
+        E_frame = core_edges_by(ring_edge_time(R));
+        E_late = core_edges_by(ring_edge_time(R) + 16.0 * ring_period_ns);
+        S_planned = E_frame + a - 16;
+        if (a > E_late - E_frame)
+          expected = 0;
+        else if (a <= -WRITE_LAG)
+          expected = 1;
+        else
+          expected = NONE;
+        fork
+          ring_frames_at('{R}, '{inject_frame(0, 1, 16, 0)}, E_seen);
+          begin
+            wait_edge(S_planned - 1);
+            capture(0, NONE, NONE, 4'b0000, aborted, S, B);
+          end
+        join
+        if (E_seen != E_frame)
+          fail($sformatf("ring edge %0d came after core edge %0d, planned after %0d", R, E_seen, E_frame));
+        if (S != S_planned || aborted)
+          fail($sformatf("sweep checkpoint started at edge %0d, planned for %0d", S, S_planned));
+        wait_ready(COMMIT_AFTER_LAST + 64);
+      end
+      default: fail($sformatf("unknown cancel case %0d", kind));
+    endcase
+
+    // The matching write, then a rollback that restores or replays it
+    if (log_case) begin
+      for (int n = 0; n < 3; n++)
+        fe_sched[edge_no + 5 + 3 * n] = 1;
+      tick(30);
+    end else if (kind != CASE_SWEEP) begin
+      checkpoint(S, B);
+    end
+    rollback_now(4'b0001, U);
+    if (log_case && replays_in_rollback != 3)
+      fail($sformatf("%0d samples replayed after the log case, expected 3", replays_in_rollback));
+    take_outcome(what, expected, counted, injected);
+  endtask
+
+  // Ring periods after which both clocks are back in the same phase
+  function automatic int clock_alignment();
+    real cycles;
+    for (int k = 1; k <= 64; k++) begin
+      cycles = real'(k) * ring_period_ns / period_ns;
+      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && $floor(cycles + 0.5) - cycles < 1.0e-6)
+        return k;
+    end
+    fail($sformatf("ring_clk and clk at %0.3f ns never return to the same phase", period_ns));
+    return 1;
+  endfunction
+
+  task automatic test_cancel();
+    int kinds [$];
+    int args [$];
+    bit injected;
+    bit outcome [$];
+    int leads [$];
+    int lead_top;
+    int switches;
+    int switch_at;
+    start_with_reset_values();
+    fe_set(FE_OFF, 0);
+    fig_after_cancel = 0;
+    if (!arm0_cancels)
+      fail_late($sformatf("revision %s has no cancel by INJECT with arm 0", revision));
+
+    // Scrubbing off, so that a corrected word is counted by its restore only
+    ring_write(REG_CONTROL, 32'h1);
+    settle();
+
+    // The cases, with the sweep last because it resets the engine before every point
+    for (int n = 0; n < 4; n++) begin
+      kinds.push_back(CASE_TARGET);
+      args.push_back(n);
+    end
+    kinds.push_back(CASE_REARM);
+    args.push_back(0);
+    for (int k = 1; k <= 16; k++) begin
+      kinds.push_back(CASE_TRANSFER);
+      args.push_back(k);
+    end
+    kinds.push_back(CASE_RING_RESET);
+    args.push_back(0);
+    kinds.push_back(CASE_CORE_RESET);
+    args.push_back(0);
+    sweep_align = clock_alignment();
+    lead_top = int'($ceil(16.0 * ring_period_ns / period_ns)) + 4;
+    for (int lead = lead_top; lead >= -WRITE_LAG - 4; lead--) begin
+      kinds.push_back(CASE_SWEEP);
+      args.push_back(lead);
+    end
+
+    foreach (kinds[n]) begin
+      if (kinds[n] == CASE_TRANSFER && args[n] == 1)
+        note("cancel in each ring_clk cycle of an arm's transfer");
+      if (kinds[n] == CASE_SWEEP && args[n] == lead_top)
+        note("cancel swept across the write");
+      run_cancel_case(kinds[n], args[n], injected);
+      if (kinds[n] == CASE_SWEEP) begin
+        leads.push_back(args[n]);
+        outcome.push_back(injected);
+      end
+    end
+
+    // From a cancel well ahead of the write to one well after it, no injection and then one
+    switches = 0;
+    switch_at = NONE;
+    for (int n = 1; n < outcome.size(); n++) begin
+      if (outcome[n] != outcome[n - 1]) begin
+        switches++;
+        switch_at = leads[n];
+      end
+    end
+    if (switches != 1 || outcome[0] != 1'b0)
+      fail_late($sformatf("the sweep switched %0d times, starting with %0s injection", switches,
+                          outcome[0] ? "an" : "no"));
+    else
+      note($sformatf("the write is injected from %0d cycles after the cancel frame down", switch_at));
+    check_core_regs("end of the cancel run");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Start
+  // ---------------------------------------------------------------------
+
+  // The ECO 1 runs start in a process of their own. The simulator inlines every task into the
+  // process that calls it, and keeping these runs out of the long process of the other runs keeps
+  // its build time down.
+  bit eco1_start;
+  bit eco1_finished;
+  string eco1_name;
+
+  initial begin
+    wait (eco1_start);
+    if (eco1_name == "fillreset")
+      test_fillreset();
+    else
+      test_cancel();
+    eco1_finished = 1;
+  end
+
+  task automatic eco1_run(string name);
+    eco1_name = name;
+    eco1_start = 1;
+    wait (eco1_finished);
+  endtask
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -22,12 +22,12 @@
   "+test=upsets +seed=3"
   "+test=commit +seed=4"
   "+test=log +seed=5"
-  "+test=errors +seed=6"
+  "+test=errors +seed=6 +then=cancel"
   "+test=logerr +seed=7"
   "+test=reset +seed=8"
   "+test=ringreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
   "+test=tag +seed=10"
-  "+test=ring +seed=11"
+  "+test=ring +seed=11 +then=fillreset"
   "+test=ecc +seed=12"
 )
 
@@ -85,6 +85,7 @@
 {
   echo "+define+FUNCTIONAL"
   echo "--timescale 1ns/1ps"
+  echo "+incdir+$root/tb"
   printf '%s\n' "$root/tb/tb_elgafar_cre.sv" "${sources[@]}"
 } > "$build/sim.f"
 if [ $filelist_only = 1 ]; then
@@ -96,7 +97,7 @@
 echo "building the testbench in $build/obj"
 if ! verilator --binary --timing -j $jobs --top-module tb_elgafar_cre \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign unique --x-initial unique \
-     +define+FUNCTIONAL --timescale 1ns/1ps -Mdir "$build/obj" \
+     +define+FUNCTIONAL --timescale 1ns/1ps +incdir+"$root/tb" -Mdir "$build/obj" \
      "$root/tb/tb_elgafar_cre.sv" "${sources[@]}" > "$build/logs/build.log" 2>&1; then
   tail -30 "$build/logs/build.log"
   echo "build FAILED"
diff -ruN a/tb/tb_elgafar_cre.sv b/tb/tb_elgafar_cre.sv
--- a/tb/tb_elgafar_cre.sv
+++ b/tb/tb_elgafar_cre.sv
@@ -5,7 +5,7 @@
 
   // Interface constants
   localparam logic [5:0]  BLOCK_ID = 6'h11;
-  localparam logic [31:0] ID_VALUE = 32'h4352_0001;
+  localparam string BENCH_REVISION = "base";
 
   localparam int REG_ID             = 8'h00;
   localparam int REG_CONTROL        = 8'h01;
@@ -63,6 +63,13 @@
   string test_name;
   int max_errors;
 
+  // Revision under test, from +revision
+  string revision;
+  logic [31:0] id_value;
+  logic [31:0] fill_reset_value;
+  bit arm0_cancels;
+  bit reset_values_open;
+
   logic clk;
   logic ring_clk;
   logic sample_clk;
@@ -1033,10 +1040,10 @@
     logic [31:0] old_fill;
     old_control = shadow[REG_CONTROL];
     old_fill = shadow[REG_FILL_LEVEL];
-    shadow[REG_ID] = ID_VALUE;
+    shadow[REG_ID] = id_value;
     shadow[REG_CONTROL] = 32'h0000_0003;
     shadow[REG_COMMAND] = 32'h0;
-    shadow[REG_FILL_LEVEL] = 32'h0000_0180;
+    shadow[REG_FILL_LEVEL] = fill_reset_value;
     shadow[REG_SCRUB_INTERVAL] = 32'h0000_0040;
     shadow[REG_INJECT] = 32'h0;
     shadow[REG_MASK_LO] = 32'h0;
@@ -1077,8 +1084,10 @@
   function automatic bit ring_read_known(int register, output logic [31:0] value, output logic [31:0] mask);
     mask = 32'hffff_ffff;
     value = 32'h0;
-    if (register == REG_ID) begin
-      value = ID_VALUE;
+    if (reset_values_open && (register == REG_ID || register == REG_FILL_LEVEL)) begin
+      return 0;
+    end else if (register == REG_ID) begin
+      value = id_value;
     end else if (register == REG_COMMAND) begin
       value = 32'h0;
     end else if (register >= REG_CONTROL && register <= REG_MASK_CHECK) begin
@@ -2520,7 +2529,7 @@
     while (ring_up_count < 2)
       @(negedge ring_clk);
     ring_frame({1'b0, 1'b0, BLOCK_ID, 8'h00, 32'h0}, out_valid, out_data, 1);
-    if (!out_valid || out_data[46] !== 1'b1 || out_data[31:0] !== ID_VALUE)
+    if (!out_valid || out_data[46] !== 1'b1 || out_data[31:0] !== id_value)
       fail($sformatf("first ring frame after a ring reset returned valid %b frame %h", out_valid, out_data));
 
     note("ring reset restores the reset image in the core");
@@ -2825,6 +2834,8 @@
     check_core_regs("clear command");
   endtask
 
+`include "eco1_runs.svh"
+
   // ---------------------------------------------------------------------
   // Run control
   // ---------------------------------------------------------------------
@@ -2843,6 +2854,7 @@
       $display("FIGURE log_samples_per_kcycle %0d", fig_kcycle);
     note($sformatf("%0d edges, %0d samples, %0d replayed, %0d rollbacks", edge_no, smp_count,
                    replay_total, cnt_rb));
+    eco1_figures();
     if (test_name == "workload" && fig_kcycle < 250)
       fail($sformatf("log_samples_per_kcycle %0d is below 250", fig_kcycle));
     if (errors != 0) begin
@@ -2883,11 +2895,14 @@
       else if (fraction > 0.95 && fraction < 1.55)
         ring_phase_ns = ring_phase_ns + 0.7;
     end
-    $display("[%s] seed %0d, clk %0.3f ns, ring_clk %0.1f ns with phase %0.2f ns", test_name, seed,
-             period_ns, ring_period_ns, ring_phase_ns);
+    $display("[%s] seed %0d, clk %0.3f ns, ring_clk %0.1f ns with phase %0.2f ns, revision %s", test_name,
+             seed, period_ns, ring_period_ns, ring_phase_ns, revision);
   endtask
 
   task automatic init_state();
+    select_revision();
+    reset_values_open = 0;
+    eco1_init();
     clk = 0;
     ring_clk = 0;
     sample_clk = 0;
@@ -2955,6 +2970,8 @@
     model_core_reset();
   endtask
 
+  string then_name;
+
   initial begin
     init_state();
     configure();
@@ -2977,8 +2994,19 @@
       "tag":       test_tag();
       "ring":      test_ring();
       "ecc":       test_ecc();
+      "fillreset": eco1_run(test_name);
+      "cancel":    eco1_run(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // An ECO 1 run may follow another in the same simulation, since the
+    // bench has twelve runs at most
+    if ($value$plusargs("then=%s", then_name)) begin
+      if (then_name != "fillreset" && then_name != "cancel")
+        fail($sformatf("unknown test %s after %s", then_name, test_name));
+      else
+        eco1_run(then_name);
+    end
     finish_run();
   end
 
diff -ruN a/tests/xprop/README.rst b/tests/xprop/README.rst
--- a/tests/xprop/README.rst
+++ b/tests/xprop/README.rst
@@ -29,7 +29,10 @@
 The control outputs are ``acc_cap_ready``, ``acc_restore_valid``,
 ``acc_restore_last``, ``acc_restore_error``, ``acc_sample_valid``,
 ``acc_sample_replay``, ``acc_sample_error``, ``acc_ckpt_request``,
-``acc_rollback``, ``ring_out_valid`` and ``scan_out``. Data must also be known
+``acc_rollback``, ``ring_out_valid`` and ``scan_out``. In a netlist with scan
+chains (a routed netlist, whose scan flops ``run.sh`` recognizes) each
+``scan_out`` bit is the last flop of a chain, which need not have a reset, so
+``scan_out`` is left out there and the log says so. Data must also be known
 whenever its valid is 1 (``acc_restore_data``, ``acc_sample_data`` with
 ``acc_sample_tag``, and ``ring_out_data``). The run also fails if the
 checkpoint is not taken, the restore does not deliver 256 beats or the engine
diff -ruN a/tests/xprop/run.sh b/tests/xprop/run.sh
--- a/tests/xprop/run.sh
+++ b/tests/xprop/run.sh
@@ -45,8 +45,14 @@
     done
     printf '%s\n' "$root/tests/xprop/tb_xprop.sv" "${sources[@]}" > "$build/$name.f"
 
+    # Scan flops mark a netlist with scan chains
+    local plusargs=()
+    if [ "$design" != rtl ] && grep -q 'sg13g2_sdfrbp' "$design"; then
+        plusargs=(+scan_inserted)
+    fi
+
     echo "xprop: $design"
-    timeout "$limit" tools/sim.sh --untimed --top tb_xprop -f "$build/$name.f" > "$build/$name.log" 2>&1
+    timeout "$limit" tools/sim.sh --untimed --top tb_xprop -f "$build/$name.f" "${plusargs[@]}" > "$build/$name.log" 2>&1
     local status=$?
     grep '^xprop: ' "$build/$name.log" | sed 's/^/  /'
     if [ $status -eq 124 ]; then
diff -ruN a/tests/xprop/tb_xprop.sv b/tests/xprop/tb_xprop.sv
--- a/tests/xprop/tb_xprop.sv
+++ b/tests/xprop/tb_xprop.sv
@@ -103,6 +103,9 @@
         return names[CONTROLS - 1 - bit_index];
     endfunction
 
+    // In a netlist with scan chains each scan_out bit is the last flop of a
+    // chain, which need not have a reset, so it is left out in functional mode
+    bit    scan_inserted = $test$plusargs("scan_inserted");
     bit    checking = 1'b0;
     string phase = "reset";
     int    samples_checked = 0;
@@ -124,7 +127,7 @@
         if (checking) begin
             samples_checked++;
             for (int index = 0; index < CONTROLS; index++) begin
-                if ($isunknown(control[index])) begin
+                if ($isunknown(control[index]) && !(scan_inserted && index < 8)) begin
                     unknown_controls++;
                     unknown_of[index]++;
                     last_unknown[index] = $realtime;
@@ -223,6 +226,8 @@
         #(ACT_TIME);
         checking = 1'b1;
         $display("xprop: checking control outputs from %0t", $realtime);
+        if (scan_inserted)
+            $display("xprop: scan chains inserted, scan_out not checked");
         #(RESET_TIME - ACT_TIME);
         rst_n = 1'b1;
         #(RING_PERIOD / 3);
