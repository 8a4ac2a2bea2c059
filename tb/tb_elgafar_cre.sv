// Elgafar-CRE top-level testbench
`timescale 1ns/1ps

module tb_elgafar_cre;

  // Interface constants
  localparam logic [5:0]  BLOCK_ID = 6'h11;
  localparam logic [31:0] ID_VALUE = 32'h4352_0001;

  localparam int REG_ID             = 8'h00;
  localparam int REG_CONTROL        = 8'h01;
  localparam int REG_COMMAND        = 8'h02;
  localparam int REG_FILL_LEVEL     = 8'h03;
  localparam int REG_SCRUB_INTERVAL = 8'h04;
  localparam int REG_INJECT         = 8'h05;
  localparam int REG_MASK_LO        = 8'h06;
  localparam int REG_MASK_HI        = 8'h07;
  localparam int REG_MASK_CHECK     = 8'h08;
  localparam int REG_STATUS         = 8'h10;
  localparam int REG_EPOCH          = 8'h11;
  localparam int REG_COUNT_ROLLBACK = 8'h12;
  localparam int REG_COUNT_CORRECT  = 8'h13;
  localparam int REG_COUNT_SCRUB    = 8'h14;
  localparam int REG_COUNT_TAG      = 8'h15;
  localparam int REG_LOG            = 8'h16;
  localparam int REG_COUNT_VERIFY   = 8'h17;

  localparam int ST_COMMITTED      = 0;
  localparam int ST_EPOCH          = 1;
  localparam int ST_NOT_RESTORABLE = 2;
  localparam int ST_LOG_OVERFLOW   = 3;
  localparam int ST_ROLLBACK_FAILED = 7;
  localparam int ST_FAIL_STORE     = 8;
  localparam int ST_FAIL_CRC       = 9;
  localparam int ST_FAIL_LOG       = 10;
  localparam int ST_FAIL_MARKED    = 11;
  localparam int ST_UPSET_NO_EPOCH = 12;
  localparam int ST_TAG_MISMATCH   = 13;
  localparam int ST_SCRUB_FAIL     = 14;
  localparam int ST_VERIFY_FAIL    = 15;
  localparam int ST_INJECT_DONE    = 16;

  // Cycle-exact latencies
  localparam int COMMIT_AFTER_LAST = 6;
  localparam int PULSE_AFTER_UPSET = 2;
  localparam int BEAT0_AFTER_UPSET = 8;
  localparam int LAST_AFTER_UPSET  = 263;
  localparam int LOG_ENTRIES       = 512;

  // Bench limits
  localparam int SAMPLE_CAP = 16384;
  localparam int NONE = -1;
  localparam int FAR = 32'h3fff_ffff;
  localparam int CONTROL_SETTLE = 100;   // 16 ring_clk periods in clk cycles, with margin
  localparam int IDLE_SETTLE = 24;
  localparam int REQUEST_SETTLE = 16;

  // Clocks and run options
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  int unsigned seed;
  string test_name;
  int max_errors;

  logic clk;
  logic ring_clk;
  logic sample_clk;
  logic ring_sample_clk;

  // Ports
  logic         rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         acc_cap_valid;
  wire          acc_cap_ready;
  logic [127:0] acc_cap_data;
  logic         acc_cap_last;
  wire          acc_restore_valid;
  wire  [127:0] acc_restore_data;
  wire          acc_restore_last;
  wire          acc_restore_error;
  wire          acc_sample_valid;
  wire  [31:0]  acc_sample_data;
  wire  [8:0]   acc_sample_tag;
  wire          acc_sample_replay;
  wire          acc_sample_error;
  wire          acc_ckpt_request;
  wire          acc_rollback;
  logic         fe_valid;
  logic [31:0]  fe_data;
  logic [8:0]   fe_tag;
  logic [3:0]   upset;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  elgafar_cre dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .acc_cap_valid     (acc_cap_valid),
    .acc_cap_ready     (acc_cap_ready),
    .acc_cap_data      (acc_cap_data),
    .acc_cap_last      (acc_cap_last),
    .acc_restore_valid (acc_restore_valid),
    .acc_restore_data  (acc_restore_data),
    .acc_restore_last  (acc_restore_last),
    .acc_restore_error (acc_restore_error),
    .acc_sample_valid  (acc_sample_valid),
    .acc_sample_data   (acc_sample_data),
    .acc_sample_tag    (acc_sample_tag),
    .acc_sample_replay (acc_sample_replay),
    .acc_sample_error  (acc_sample_error),
    .acc_ckpt_request  (acc_ckpt_request),
    .acc_rollback      (acc_rollback),
    .fe_valid          (fe_valid),
    .fe_data           (fe_data),
    .fe_tag            (fe_tag),
    .upset             (upset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // ---------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------

  // Edge bookkeeping
  int edge_no;
  int up_count;
  bit armed;
  int errors;
  int watchdog_edge;
  int trace_from;
  int trace_to;

  // Front-end samples, in arrival order since the start of the run
  logic [31:0] smp_data [SAMPLE_CAP];
  logic [8:0]  smp_tag [SAMPLE_CAP];
  int          smp_edge [SAMPLE_CAP];
  int          smp_logfault [SAMPLE_CAP];
  int smp_count;
  int log_base;
  int log_fault_next;

  // Delivery on acc_sample_*
  localparam int DM_NORMAL = 0;
  localparam int DM_BLOCKED = 1;
  int dmode;
  int next_deliver;
  bit replay_open;
  int replay_start;
  bit gap_pending;
  int optional_until;
  bit restart_pending;
  int restart_rec;
  int block_rec;
  int restart_after;
  int uniq_next;
  int window_lo;
  int window_hi;
  int window_count;
  int replays_in_rollback;
  int live_count;
  int replay_total;

  // Epoch slots: data, fault annotations and marks
  logic [127:0] ep_data [2][256];
  bit [1:0]     ep_unknown [2][256];
  bit [1:0]     ep_corr [2][256];
  int ep_snap [2];
  bit ep_norestore [2];
  bit ep_noreplay [2];
  int ep_fault_beat [2];
  int ep_fault_flags [2];
  int cm_slot;
  bit committed;

  // Capture in progress
  localparam int CAP_IDLE = 0;
  localparam int CAP_ACTIVE = 1;
  localparam int CAP_DRAIN = 2;
  int cap_state;
  int cap_k;
  int cap_S;
  int cap_B;
  int cap_C;
  int cap_slot;
  int cap_last_edge;
  bit cap_gapless;
  bit cap_watch_commit;
  int abort_window_until;
  int last_upset_edge;
  bit epoch_count_dc;

  // Injections waiting for their store or index write
  localparam int INJ_CORR = 0;
  localparam int INJ_UNCORR = 1;
  localparam int INJ_CRC = 2;
  localparam int INJ_RECORD_CORR = 3;
  localparam int INJ_RECORD_UNCORR = 4;
  int inj_kind [$];
  int inj_lane [$];
  int inj_word [$];
  logic [63:0] inj_mask [$];

  // Rollbacks since the last core reset, newest last
  localparam int RB_DEPTH = 8;
  int rb_total;
  int rb_U [RB_DEPTH];
  int rb_cut [RB_DEPTH];
  int rb_slot [RB_DEPTH];
  int rb_lo [RB_DEPTH];
  int rb_hi [RB_DEPTH];
  int rb_flags [RB_DEPTH];
  bit rb_failed [RB_DEPTH];
  int rb_X [RB_DEPTH];
  bit rb_busy;
  int busy_from;
  int err_rec;
  bit err_latched;
  bit pulse_expected [int];

  // Ready and request expectations
  int ready_exact [int];
  int ready_free_until;
  int req_free_until;
  bit req_prev;
  bit req_unknown;
  int ctrl_settle_edge;
  bit core_loaded;
  bit ring_loaded;

  // Counters and sticky flags as the ring should show them
  int cnt_commit;
  int cnt_discard;
  int cnt_rb;
  int cnt_rbfail;
  int cnt_store_corr;
  int cnt_log_corr;
  int cnt_scrub_corr;
  int cnt_noepoch;
  int cnt_tag;
  int flags_exp;
  int flags_dc;
  bit epoch_bit_known;
  bit epoch_bit_exp;
  bit tag_loaded;
  logic [8:0] tag_ctr;

  // Figures
  int fig_capture;
  int fig_restore;
  int fig_u2r;
  int fig_gap;
  int fig_kcycle;

  // Ring shadow of the ring-domain registers
  logic [31:0] shadow [0:8];
  bit inject_arm_dc;
  int ring_edge_no;
  int ring_up_count;
  bit ring_armed;
  bit ring_prev_valid;
  logic [47:0] ring_prev_data;
  bit ring_prev_up;
  bit ring_prev_core_reset;
  bit ring_prev_core_up;
  logic [47:0] ring_res_data [64];
  bit ring_res_valid [64];
  realtime rst_fall_time;

  // Drivers' schedules
  logic [3:0] upset_prev;
  bit [3:0] upset_sched [int];
  bit fe_sched [int];
  int fe_mode;
  int fe_gap_mean;
  int fe_period;
  int fe_burst_left;
  int fe_gap_left;
  logic [8:0] fe_counter;
  int fe_tag_jump;
  logic [31:0] rng_state;

  // ---------------------------------------------------------------------
  // Utilities
  // ---------------------------------------------------------------------

  function automatic logic [31:0] rand32();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic int sidx(int index);
    return index % SAMPLE_CAP;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d (%0.1f ns): %s", edge_no, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("testbench check failed");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] edge %0d: %s", test_name, edge_no, message);
  endfunction

  function automatic void expect_bit(string what, logic seen, logic expected);
    if (seen !== expected)
      fail($sformatf("%s is %b, expected %b", what, seen, expected));
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit control_settled();
    return edge_no > ctrl_settle_edge;
  endfunction

  function automatic bit capture_enabled();
    return shadow[REG_CONTROL][0];
  endfunction

  function automatic int first_sample_after(int edge_limit, int from_index);
    int index;
    index = from_index;
    while (index < smp_count && smp_edge[sidx(index)] + 2 <= edge_limit)
      index++;
    return index;
  endfunction

  // ---------------------------------------------------------------------
  // Model events
  // ---------------------------------------------------------------------

  // Clear everything a core reset clears
  function automatic void model_core_reset();
    committed = 0;
    cap_state = CAP_IDLE;
    cap_watch_commit = 0;
    abort_window_until = NONE;
    last_upset_edge = NONE;
    epoch_count_dc = 0;
    rb_total = 0;
    rb_busy = 0;
    err_rec = NONE;
    err_latched = 0;
    pulse_expected.delete();
    ready_exact.delete();
    ready_free_until = NONE;
    req_free_until = NONE;
    dmode = DM_NORMAL;
    next_deliver = smp_count;
    replay_open = 0;
    gap_pending = 0;
    optional_until = NONE;
    restart_pending = 0;
    restart_rec = 0;
    block_rec = 0;
    busy_from = 0;
    log_base = smp_count;
    log_fault_next = 0;
    inj_kind.delete();
    inj_lane.delete();
    inj_word.delete();
    inj_mask.delete();
    cnt_commit = 0;
    cnt_discard = 0;
    cnt_rb = 0;
    cnt_rbfail = 0;
    cnt_store_corr = 0;
    cnt_log_corr = 0;
    cnt_scrub_corr = 0;
    cnt_noepoch = 0;
    cnt_tag = 0;
    flags_exp = 0;
    flags_dc = 0;
    epoch_bit_known = 0;
    tag_loaded = 0;
    core_loaded = 0;
    ring_loaded = 0;
  endfunction

  // Clear what COMMAND bit 1 clears
  function automatic void model_clear_status();
    cnt_commit = 0;
    cnt_discard = 0;
    cnt_rb = 0;
    cnt_rbfail = 0;
    cnt_store_corr = 0;
    cnt_log_corr = 0;
    cnt_scrub_corr = 0;
    cnt_noepoch = 0;
    cnt_tag = 0;
    flags_exp = 0;
    flags_dc = 0;
    epoch_count_dc = 0;
  endfunction

  function automatic void set_flag(int bit_index);
    flags_exp = flags_exp | (1 << bit_index);
  endfunction

  // Commit the checkpoint in progress
  function automatic void do_commit(int E);
    note($sformatf("checkpoint from edge %0d commits", cap_S));
    committed = 1;
    cm_slot = cap_slot;
    cap_state = CAP_IDLE;
    cnt_commit++;
    if (epoch_bit_known)
      epoch_bit_exp = !epoch_bit_exp;
    if (control_settled() && capture_enabled() && E + 1 > ctrl_settle_edge)
      ready_exact[E + 1] = 1;
    ready_free_until = max_int(ready_free_until, E + 1);
  endfunction

  function automatic void discard_capture(int E, string why);
    note($sformatf("checkpoint from edge %0d discarded (%s)", cap_S, why));
    cap_state = CAP_DRAIN;
    cap_watch_commit = 0;
    cnt_discard++;
  endfunction

  // Apply injections that land on beat k of the capture in progress
  function automatic void apply_injections(int k);
    int index;
    int beat;
    index = 0;
    while (index < inj_kind.size()) begin
      if (inj_kind[index] == INJ_RECORD_CORR || inj_kind[index] == INJ_RECORD_UNCORR)
        beat = (inj_word[index] % 8) * 32 + 31;
      else
        beat = inj_word[index];
      if (beat == k) begin
        case (inj_kind[index])
          INJ_CORR:
            ep_corr[cap_slot][k][inj_lane[index]] = 1;
          INJ_UNCORR: begin
            ep_unknown[cap_slot][k][inj_lane[index]] = 1;
            ep_fault_beat[cap_slot] = min_int(ep_fault_beat[cap_slot], k);
            ep_fault_flags[cap_slot] |= (1 << ST_FAIL_STORE);
          end
          INJ_CRC: begin
            if (inj_lane[index] == 0)
              ep_data[cap_slot][k][63:0] = ep_data[cap_slot][k][63:0] ^ inj_mask[index];
            else
              ep_data[cap_slot][k][127:64] = ep_data[cap_slot][k][127:64] ^ inj_mask[index];
            ep_fault_beat[cap_slot] = min_int(ep_fault_beat[cap_slot], (k / 32) * 32 + 31);
            ep_fault_flags[cap_slot] |= (1 << ST_FAIL_CRC);
          end
          INJ_RECORD_UNCORR: begin
            ep_fault_beat[cap_slot] = min_int(ep_fault_beat[cap_slot], beat);
            ep_fault_flags[cap_slot] |= (1 << ST_FAIL_CRC);
          end
          default: ;
        endcase
        set_flag(ST_INJECT_DONE);
        inj_kind.delete(index);
        inj_lane.delete(index);
        inj_word.delete(index);
        inj_mask.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  // Take a capture beat accepted at edge E
  function automatic void accept_beat(int E);
    int k;
    if (cap_state == CAP_DRAIN)
      return;
    if (cap_state == CAP_IDLE && E == last_upset_edge + 1) begin
      // a checkpoint that starts just after an upset is cut at once; whether it is counted is open
      note("beat 0 taken the edge after an upset");
      cap_state = CAP_DRAIN;
      epoch_count_dc = 1;
      return;
    end
    if (cap_state == CAP_IDLE) begin
      cap_state = CAP_ACTIVE;
      cap_k = 0;
      cap_S = E;
      cap_B = NONE;
      cap_C = NONE;
      cap_gapless = 1;
      cap_slot = 1 - cm_slot;
      ep_snap[cap_slot] = next_deliver;
      ep_norestore[cap_slot] = 0;
      ep_noreplay[cap_slot] = 0;
      ep_fault_beat[cap_slot] = FAR;
      ep_fault_flags[cap_slot] = 0;
      for (int w = 0; w < 256; w++) begin
        ep_unknown[cap_slot][w] = 2'b00;
        ep_corr[cap_slot][w] = 2'b00;
      end
    end else if (E != cap_last_edge + 1) begin
      cap_gapless = 0;
    end
    cap_last_edge = E;
    k = cap_k;
    ep_data[cap_slot][k] = acc_cap_data;
    apply_injections(k);
    if (acc_cap_last !== (k == 255)) begin
      discard_capture(E, $sformatf("acc_cap_last %b on beat %0d", acc_cap_last, k));
      ready_exact[E + 1] = 0;
      if (control_settled() && capture_enabled())
        ready_exact[E + 5] = 1;
      return;
    end
    if (k == 255) begin
      cap_B = E;
      cap_C = E + COMMIT_AFTER_LAST;
      cap_watch_commit = 1;
      for (int d = 1; d <= COMMIT_AFTER_LAST; d++)
        ready_exact[E + d] = 0;
    end
    cap_k++;
  endfunction

  // Record a failed rollback, first seen at edge X
  function automatic void record_failure(int r, int X, int flag_bits);
    int slot;
    if (rb_failed[r])
      return;
    rb_failed[r] = 1;
    rb_X[r] = X;
    cnt_rbfail++;
    set_flag(ST_ROLLBACK_FAILED);
    flags_exp |= flag_bits;
    slot = rb_slot[r];
    if (committed && cm_slot == slot)
      ep_norestore[slot] = 1;
    // replay stops: live delivery restarts after max(X, L)
    restart_pending = 1;
    restart_rec = r;
    restart_after = max_int(X, rb_U[r] + LAST_AFTER_UPSET);
    note($sformatf("rollback from edge %0d failed, error first seen at edge %0d", rb_U[r], X));
  endfunction

  // Start a rollback for an upset rising edge at U
  function automatic void start_rollback(int U);
    int r;
    int slot;
    last_upset_edge = U;
    if (cap_state == CAP_ACTIVE) begin
      discard_capture(U, "upset");
      ready_exact[U + 2] = 0;
    end
    if (!committed) begin
      note("upset with no committed epoch");
      cnt_noepoch++;
      set_flag(ST_UPSET_NO_EPOCH);
      ready_free_until = max_int(ready_free_until, U + 2 + IDLE_SETTLE);
      return;
    end
    cnt_rb++;
    if (rb_total > 0)
      rb_cut[(rb_total - 1) % RB_DEPTH] = U + PULSE_AFTER_UPSET;
    r = rb_total % RB_DEPTH;
    rb_total++;
    slot = cm_slot;
    rb_U[r] = U;
    rb_cut[r] = FAR;
    rb_slot[r] = slot;
    rb_failed[r] = 0;
    rb_X[r] = NONE;
    rb_flags[r] = 0;
    if (ep_norestore[slot] || ep_noreplay[slot]) begin
      rb_lo[r] = U + 3;
      rb_hi[r] = U + BEAT0_AFTER_UPSET;
      rb_flags[r] = (1 << ST_FAIL_MARKED);
    end else if (ep_fault_beat[slot] < 256) begin
      rb_lo[r] = U + BEAT0_AFTER_UPSET + ep_fault_beat[slot];
      rb_hi[r] = rb_lo[r] + 2;
      rb_flags[r] = ep_fault_flags[slot];
    end else begin
      rb_lo[r] = NONE;
      rb_hi[r] = NONE;
    end
    pulse_expected[U + PULSE_AFTER_UPSET] = 1;
    // samples due at U to U+2 of a restart may still belong to the abandoned replay
    if (rb_busy)
      optional_until = U + PULSE_AFTER_UPSET;
    else
      busy_from = U + PULSE_AFTER_UPSET;
    rb_busy = 1;
    note($sformatf("rollback starts, upset at edge %0d, replay from sample %0d", U, ep_snap[slot]));
  endfunction

  // Take a front-end sample at edge E
  function automatic void sample_arrival(int E);
    int index;
    int r;
    index = smp_count;
    smp_count++;
    smp_data[sidx(index)] = fe_data;
    smp_tag[sidx(index)] = fe_tag;
    smp_edge[sidx(index)] = E;
    smp_logfault[sidx(index)] = log_fault_next;
    if (log_fault_next != 0)
      set_flag(ST_INJECT_DONE);
    log_fault_next = 0;
    if (!tag_loaded) begin
      tag_loaded = 1;
    end else if (fe_tag !== tag_ctr + 9'd1) begin
      cnt_tag++;
      set_flag(ST_TAG_MISMATCH);
    end
    tag_ctr = fe_tag;

    // Overflow of the committed epoch's log
    if (committed && !ep_noreplay[cm_slot] && index - ep_snap[cm_slot] >= LOG_ENTRIES) begin
      note($sformatf("log overflow at sample %0d", index));
      ep_noreplay[cm_slot] = 1;
      if (rb_busy && rb_total > 0) begin
        r = (rb_total - 1) % RB_DEPTH;
        if (rb_slot[r] == cm_slot && !rb_failed[r]) begin
          rb_lo[r] = (rb_lo[r] == NONE) ? E + 1 : min_int(rb_lo[r], E + 1);
          rb_hi[r] = (rb_hi[r] == NONE) ? E + 4 : min_int(rb_hi[r], E + 4);
          flags_dc |= (1 << ST_FAIL_STORE) | (1 << ST_FAIL_CRC) | (1 << ST_FAIL_LOG) | (1 << ST_FAIL_MARKED);
          optional_until = max_int(optional_until, E + 4);
        end
      end
    end
    if (cap_state == CAP_ACTIVE && index - ep_snap[cap_slot] >= LOG_ENTRIES)
      ep_noreplay[cap_slot] = 1;
  endfunction

  // ---------------------------------------------------------------------
  // Per-edge checks
  // ---------------------------------------------------------------------

  function automatic void check_outputs_zero();
    if (acc_cap_ready !== 1'b0 || acc_restore_valid !== 1'b0 || acc_restore_last !== 1'b0 ||
        acc_restore_error !== 1'b0 || acc_sample_valid !== 1'b0 || acc_sample_error !== 1'b0 ||
        acc_ckpt_request !== 1'b0 || acc_rollback !== 1'b0)
      fail($sformatf("core outputs not 0 in reset: ready %b restore %b/%b/%b sample %b/%b request %b rollback %b",
                     acc_cap_ready, acc_restore_valid, acc_restore_last, acc_restore_error,
                     acc_sample_valid, acc_sample_error, acc_ckpt_request, acc_rollback));
  endfunction

  function automatic void check_pulse(int E);
    bit expected;
    expected = pulse_expected.exists(E);
    if (expected)
      pulse_expected.delete(E);
    expect_bit("acc_rollback", acc_rollback, expected);
  endfunction

  function automatic void check_restore(int E);
    int found;
    int r;
    int k;
    int slot;
    found = NONE;
    for (int n = 0; n < RB_DEPTH && n < rb_total; n++) begin
      r = (rb_total - 1 - n) % RB_DEPTH;
      if (E >= rb_U[r] + BEAT0_AFTER_UPSET && E <= min_int(rb_U[r] + LAST_AFTER_UPSET, rb_cut[r]))
        found = r;
    end
    if (found == NONE) begin
      if (acc_restore_valid !== 1'b0 || acc_restore_last !== 1'b0)
        fail($sformatf("restore beat where none is due (valid %b last %b)", acc_restore_valid, acc_restore_last));
      return;
    end
    r = found;
    k = E - rb_U[r] - BEAT0_AFTER_UPSET;
    slot = rb_slot[r];
    if (acc_restore_valid !== 1'b1) begin
      fail($sformatf("restore beat %0d of the rollback from edge %0d missing", k, rb_U[r]));
      return;
    end
    expect_bit($sformatf("acc_restore_last on beat %0d", k), acc_restore_last, k == 255);
    if (!ep_unknown[slot][k][0] && acc_restore_data[63:0] !== ep_data[slot][k][63:0])
      fail($sformatf("restore beat %0d lane 0 is %h, expected %h", k, acc_restore_data[63:0], ep_data[slot][k][63:0]));
    if (!ep_unknown[slot][k][1] && acc_restore_data[127:64] !== ep_data[slot][k][127:64])
      fail($sformatf("restore beat %0d lane 1 is %h, expected %h", k, acc_restore_data[127:64], ep_data[slot][k][127:64]));
    if (ep_corr[slot][k][0])
      cnt_store_corr++;
    if (ep_corr[slot][k][1])
      cnt_store_corr++;
    if (k == 0)
      fig_u2r = max_int(fig_u2r, E - rb_U[r]);
    if (k == 255)
      fig_restore = max_int(fig_restore, E - rb_U[r]);
  endfunction

  function automatic void check_restore_error(int E);
    int r;
    logic seen;
    seen = acc_restore_error;
    if (rb_total > 0) begin
      r = (rb_total - 1) % RB_DEPTH;
      if (E == rb_U[r] + PULSE_AFTER_UPSET) begin
        expect_bit("acc_restore_error at the rollback pulse", seen, 1'b0);
        err_latched = 0;
        err_rec = r;
        return;
      end
    end
    if (err_rec == NONE) begin
      expect_bit("acc_restore_error", seen, 1'b0);
      return;
    end
    r = err_rec;
    if (err_latched && seen !== 1'b1)
      fail("acc_restore_error fell before the next rollback pulse");
    if (rb_hi[r] == NONE || E < rb_lo[r]) begin
      if (!err_latched)
        expect_bit("acc_restore_error", seen, 1'b0);
    end else if (E >= rb_hi[r] && !err_latched) begin
      expect_bit($sformatf("acc_restore_error (due by edge %0d)", rb_hi[r]), seen, 1'b1);
      err_latched = 1;
      record_failure(r, (seen === 1'b1) ? E : rb_hi[r], rb_flags[r]);
    end
    if (seen === 1'b1 && !err_latched) begin
      err_latched = 1;
      record_failure(r, E, rb_flags[r]);
    end
  endfunction

  // Samples on acc_sample_*: order, value, tag, replay flag and timing
  function automatic void check_samples(int E);
    int i;
    int r;
    int L;
    bit valid;
    valid = (acc_sample_valid === 1'b1);
    r = (rb_total > 0) ? (rb_total - 1) % RB_DEPTH : NONE;

    // Leave the restore window after the last beat of the rollback that opened it
    if (dmode == DM_BLOCKED && E == rb_U[block_rec] + LAST_AFTER_UPSET + 1) begin
      r = block_rec;
      dmode = DM_NORMAL;
      L = rb_U[r] + LAST_AFTER_UPSET;
      if (rb_failed[r] && rb_X[r] <= L) begin
        replay_open = 0;
      end else begin
        replay_open = 1;
        replay_start = E;
        if (next_deliver < smp_count && smp_edge[sidx(next_deliver)] <= L - 1)
          gap_pending = 1;
        if (rb_hi[r] != NONE)
          optional_until = max_int(optional_until, rb_hi[r]);
      end
    end

    // Enter the window of the newest rollback
    r = (rb_total > 0) ? (rb_total - 1) % RB_DEPTH : NONE;
    if (r != NONE && E == rb_U[r] + 3) begin
      dmode = DM_BLOCKED;
      block_rec = r;
      next_deliver = ep_snap[rb_slot[r]];
      replay_open = 0;
      gap_pending = 0;
      if (restart_rec != r)
        restart_pending = 0;
      replays_in_rollback = 0;
    end

    if (dmode == DM_BLOCKED) begin
      if (valid)
        fail("sample delivered during a restore");
      if (acc_sample_error === 1'b1)
        fail("acc_sample_error during a restore");
      return;
    end

    // Live restart after a failure
    if (restart_pending && E > restart_after) begin
      restart_pending = 0;
      next_deliver = max_int(next_deliver, first_sample_after(restart_after, next_deliver));
      replay_open = 0;
      if (restart_rec == (rb_total - 1) % RB_DEPTH) begin
        rb_busy = 0;
        ready_free_until = max_int(ready_free_until, E + IDLE_SETTLE);
      end
      gap_pending = 0;
    end

    i = next_deliver;
    if (valid) begin
      if (i >= smp_count) begin
        fail("sample delivered with none pending");
        return;
      end
      if (E < smp_edge[sidx(i)] + 2) begin
        fail($sformatf("sample %0d delivered at edge %0d, before its arrival edge %0d + 2",
                       i, E, smp_edge[sidx(i)]));
      end
      if (acc_sample_replay === 1'b1) begin
        if (!replay_open)
          fail($sformatf("sample %0d delivered as replayed outside a replay", i));
        if (restart_pending && E > restart_after)
          fail("replayed sample after the rollback failed");
        if (smp_logfault[sidx(i)] >= 2) begin
          expect_bit($sformatf("acc_sample_error on sample %0d", i), acc_sample_error, 1'b1);
          if (r != NONE)
            record_failure(r, E, (1 << ST_FAIL_LOG));
        end else begin
          expect_bit("acc_sample_error", acc_sample_error, 1'b0);
          if (acc_sample_data !== smp_data[sidx(i)] || acc_sample_tag !== smp_tag[sidx(i)])
            fail($sformatf("replayed sample %0d is %h tag %h, expected %h tag %h", i,
                           acc_sample_data, acc_sample_tag, smp_data[sidx(i)], smp_tag[sidx(i)]));
          if (smp_logfault[sidx(i)] == 1)
            cnt_log_corr++;
        end
        if (gap_pending) begin
          fig_gap = max_int(fig_gap, E - (replay_start - 1) - 1);
          gap_pending = 0;
        end
        replays_in_rollback++;
        replay_total++;
      end else begin
        if (E != smp_edge[sidx(i)] + 2)
          fail($sformatf("live sample %0d at edge %0d, expected at %0d", i, E, smp_edge[sidx(i)] + 2));
        expect_bit("acc_sample_error on a live sample", acc_sample_error, 1'b0);
        if (acc_sample_data !== smp_data[sidx(i)] || acc_sample_tag !== smp_tag[sidx(i)])
          fail($sformatf("live sample %0d is %h tag %h, expected %h tag %h", i,
                         acc_sample_data, acc_sample_tag, smp_data[sidx(i)], smp_tag[sidx(i)]));
        if (replay_open) begin
          replay_open = 0;
          if (!restart_pending) begin
            rb_busy = 0;
            ready_free_until = max_int(ready_free_until, E + IDLE_SETTLE);
          end
        end
        gap_pending = 0;
        live_count++;
      end
      if (i >= uniq_next) begin
        uniq_next = i + 1;
        if (E >= window_lo && E < window_hi)
          window_count++;
      end
      next_deliver = i + 1;
    end else begin
      if (acc_sample_error === 1'b1)
        fail("acc_sample_error without a sample");
      if (i < smp_count && smp_edge[sidx(i)] + 2 <= E && E > optional_until)
        fail($sformatf("sample %0d (arrived at edge %0d) not delivered by edge %0d",
                       i, smp_edge[sidx(i)], E));
      if (replay_open && E > optional_until) begin
        replay_open = 0;
        gap_pending = 0;
        if (!restart_pending) begin
          rb_busy = 0;
          ready_free_until = max_int(ready_free_until, E + IDLE_SETTLE);
        end
      end
    end
  endfunction

  function automatic void check_ready(int E);
    logic seen;
    seen = acc_cap_ready;
    if (cap_state == CAP_DRAIN && seen === 1'b0) begin
      cap_state = CAP_IDLE;
      ready_free_until = max_int(ready_free_until, E + IDLE_SETTLE);
    end
    if (ready_exact.exists(E)) begin
      expect_bit($sformatf("acc_cap_ready (exact at edge %0d)", E), seen, ready_exact[E][0]);
      ready_exact.delete(E);
      return;
    end
    if (rb_total > 0 && ((rb_busy && E >= busy_from) ||
        (E >= rb_U[(rb_total - 1) % RB_DEPTH] + PULSE_AFTER_UPSET &&
         E <= rb_U[(rb_total - 1) % RB_DEPTH] + LAST_AFTER_UPSET + 2))) begin
      expect_bit("acc_cap_ready during a rollback", seen, 1'b0);
      return;
    end
    if (acc_sample_valid === 1'b1 && acc_sample_replay === 1'b1) begin
      expect_bit("acc_cap_ready during a replay", seen, 1'b0);
      return;
    end
    if (cap_state == CAP_ACTIVE && cap_B == NONE) begin
      if (seen !== 1'b1) begin
        if (edge_no <= abort_window_until) begin
          discard_capture(E, "ring abort");
          cap_state = CAP_IDLE;
          if (control_settled() && capture_enabled())
            ready_exact[E + 4] = 1;
          ready_free_until = max_int(ready_free_until, E + 4);
        end else begin
          fail($sformatf("acc_cap_ready fell during the checkpoint from edge %0d at beat %0d", cap_S, cap_k));
        end
      end
      return;
    end
    if (cap_state == CAP_ACTIVE)
      return;
    if (cap_state == CAP_DRAIN)
      return;
    if (E <= ready_free_until || !control_settled() || !core_loaded)
      return;
    expect_bit("acc_cap_ready while idle", seen, capture_enabled());
  endfunction

  function automatic bit request_expected();
    if (!committed)
      return 1;
    if (ep_norestore[cm_slot] || ep_noreplay[cm_slot])
      return 1;
    return (smp_count - ep_snap[cm_slot]) >= int'(shadow[REG_FILL_LEVEL][9:0]);
  endfunction

  function automatic void check_request(int E);
    bit expected;
    expected = request_expected();
    if (expected != req_prev)
      req_free_until = max_int(req_free_until, E + REQUEST_SETTLE);
    req_prev = expected;
    if (E <= req_free_until || !control_settled() || req_unknown)
      return;
    expect_bit("acc_ckpt_request", acc_ckpt_request, expected);
  endfunction

  // One core edge: inputs as the engine takes them, outputs as the receiver sees them
  function automatic void core_edge();
    int E;
    logic [3:0] rising;
    E = edge_no;
    if (E >= trace_from && E <= trace_to)
      $display("trace %0d: rst %b up %0d cap %b/%b/%b ready %b restore %b/%b/%b rollback %b sample %b/%b/%b %h/%h fe %b %h/%h upset %h request %b",
               E, rst_n, up_count, acc_cap_valid, acc_cap_last, cap_k, acc_cap_ready, acc_restore_valid,
               acc_restore_last, acc_restore_error, acc_rollback, acc_sample_valid, acc_sample_replay,
               acc_sample_error, acc_sample_data, acc_sample_tag, fe_valid, fe_data, fe_tag, upset,
               acc_ckpt_request);
    if (rst_n !== 1'b1) begin
      if (up_count != 0 || !armed)
        model_core_reset();
      // from a random start the reset may act only at the first clock edge
      if (armed)
        check_outputs_zero();
      armed = 1;
      up_count = 0;
      upset_prev = upset;
      return;
    end
    if (!armed) begin
      upset_prev = upset;
      return;
    end
    if (up_count < 1000)
      up_count++;
    if (up_count <= 3)
      check_outputs_zero();
    if (up_count < 3) begin
      upset_prev = upset;
      return;
    end

    // Events at this edge, commit before upset
    if (cap_state == CAP_ACTIVE && cap_C == E)
      do_commit(E);
    if (acc_cap_valid === 1'b1 && acc_cap_ready === 1'b1)
      accept_beat(E);
    rising = upset & ~upset_prev;
    if (rising != 4'b0000)
      start_rollback(E);
    if (fe_valid === 1'b1)
      sample_arrival(E);
    upset_prev = upset;

    if (up_count == 3)
      return;
    if (up_count == 4)
      expect_bit("acc_ckpt_request on the first edge out of reset", acc_ckpt_request, 1'b1);
    if (acc_cap_ready === 1'b1)
      core_loaded = 1;

    // Commit edge as seen on ready
    if (cap_watch_commit && cap_B != NONE && E > cap_B && acc_cap_ready === 1'b1) begin
      if (cap_gapless && committed && cm_slot == cap_slot)
        fig_capture = max_int(fig_capture, (E - 1) - cap_S);
      cap_watch_commit = 0;
    end

    check_pulse(E);
    check_restore(E);
    check_restore_error(E);
    check_samples(E);
    check_ready(E);
    check_request(E);
    if (E > watchdog_edge) begin
      fail("watchdog: the run did not finish in time");
    end
  endfunction

  // ---------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------

  function automatic void shadow_reset();
    logic [31:0] old_control;
    logic [31:0] old_fill;
    old_control = shadow[REG_CONTROL];
    old_fill = shadow[REG_FILL_LEVEL];
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_CONTROL] = 32'h0000_0003;
    shadow[REG_COMMAND] = 32'h0;
    shadow[REG_FILL_LEVEL] = 32'h0000_0180;
    shadow[REG_SCRUB_INTERVAL] = 32'h0000_0040;
    shadow[REG_INJECT] = 32'h0;
    shadow[REG_MASK_LO] = 32'h0;
    shadow[REG_MASK_HI] = 32'h0;
    shadow[REG_MASK_CHECK] = 32'h0;
    inject_arm_dc = 0;
    if (old_control !== shadow[REG_CONTROL] || old_fill !== shadow[REG_FILL_LEVEL])
      ctrl_settle_edge = FAR;
  endfunction

  function automatic void shadow_write(int register, logic [31:0] value);
    logic [31:0] old_value;
    if (register > REG_MASK_CHECK)
      return;
    old_value = shadow[register];
    case (register)
      REG_CONTROL:        shadow[register] = value & 32'h3;
      REG_FILL_LEVEL:     shadow[register] = value & 32'h3ff;
      REG_SCRUB_INTERVAL: shadow[register] = value & 32'hffff;
      REG_INJECT: begin
        shadow[register] = value & 32'hff0f;
        inject_arm_dc = value[0];
      end
      REG_MASK_LO:        shadow[register] = value;
      REG_MASK_HI:        shadow[register] = value;
      REG_MASK_CHECK:     shadow[register] = value & 32'hffff;
      REG_COMMAND: begin
        if (value[0])
          abort_window_until = edge_no + CONTROL_SETTLE;
      end
      default: ;
    endcase
    if ((register == REG_CONTROL || register == REG_FILL_LEVEL) && old_value !== shadow[register])
      ctrl_settle_edge = max_int(ctrl_settle_edge, edge_no + CONTROL_SETTLE);
  endfunction

  // Value a read of a ring-domain register must return
  function automatic bit ring_read_known(int register, output logic [31:0] value, output logic [31:0] mask);
    mask = 32'hffff_ffff;
    value = 32'h0;
    if (register == REG_ID) begin
      value = ID_VALUE;
    end else if (register == REG_COMMAND) begin
      value = 32'h0;
    end else if (register >= REG_CONTROL && register <= REG_MASK_CHECK) begin
      value = shadow[register];
      if (register == REG_SCRUB_INTERVAL && value == 32'h0)
        value = 32'h1;
      if (register == REG_INJECT && inject_arm_dc)
        mask = 32'hffff_fffe;
    end else if (register >= REG_STATUS && register <= REG_COUNT_VERIFY) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_forward(logic [47:0] frame_in, logic [47:0] frame_out);
    int register;
    logic [31:0] value;
    logic [31:0] mask;
    if (frame_in[45:40] != BLOCK_ID || frame_in[46]) begin
      if (frame_out !== frame_in)
        fail($sformatf("ring frame %h forwarded as %h", frame_in, frame_out));
      return;
    end
    register = frame_in[39:32];
    if (frame_out[47] !== frame_in[47] || frame_out[45:32] !== frame_in[45:32])
      fail($sformatf("ring frame %h answered with a changed header %h", frame_in, frame_out));
    if (frame_out[46] !== 1'b1) begin
      if (frame_out[31:0] !== frame_in[31:0])
        fail($sformatf("ring frame %h forwarded with response 0 but changed data %h", frame_in, frame_out));
      if (ring_prev_core_up)
        fail($sformatf("ring frame %h got response 0 from a loaded core", frame_in));
      return;
    end
    if (ring_prev_core_reset)
      fail($sformatf("ring frame %h got response 1 while the core is in reset", frame_in));
    if (rst_n === 1'b1) begin
      core_loaded = 1;
      ring_loaded = 1;
    end
    if (frame_in[47]) begin
      if (frame_out[31:0] !== frame_in[31:0])
        fail($sformatf("ring write %h forwarded with changed data %h", frame_in, frame_out));
      shadow_write(register, frame_in[31:0]);
    end else if (ring_read_known(register, value, mask)) begin
      if ((frame_out[31:0] & mask) !== (value & mask))
        fail($sformatf("ring read of register %02h returned %h, expected %h", register, frame_out[31:0], value));
    end
  endfunction

  function automatic void ring_edge();
    int R;
    R = ring_edge_no;
    if (ring_rst_n !== 1'b1) begin
      if (ring_up_count != 0 || !ring_armed)
        shadow_reset();
      if (ring_armed)
        expect_bit("ring_out_valid in ring reset", ring_out_valid, 1'b0);
      ring_armed = 1;
      ring_up_count = 0;
      ring_prev_valid = 0;
      ring_prev_up = 0;
      ring_res_valid[(R - 1) & 63] = 0;
      return;
    end
    if (!ring_armed)
      return;
    if (ring_up_count < 1000)
      ring_up_count++;
    if (ring_up_count == 1 && ctrl_settle_edge == FAR)
      ctrl_settle_edge = edge_no + CONTROL_SETTLE + 15;

    // Frame taken at the previous edge
    ring_res_valid[(R - 1) & 63] = ring_out_valid;
    ring_res_data[(R - 1) & 63] = ring_out_data;
    if (ring_prev_up && ring_prev_valid) begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring frame %h not forwarded one ring_clk later", ring_prev_data));
      else
        check_forward(ring_prev_data, ring_out_data);
    end else begin
      expect_bit("ring_out_valid with no frame one ring_clk earlier", ring_out_valid, 1'b0);
    end

    // Frame taken at this edge
    ring_prev_valid = (ring_in_valid === 1'b1);
    ring_prev_data = ring_in_data;
    ring_prev_up = (ring_up_count >= 3);
    ring_prev_core_reset = (rst_n !== 1'b1) && ($realtime - rst_fall_time >= 60.0);
    ring_prev_core_up = (rst_n === 1'b1) && ring_loaded;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks, monitors and input drivers
  // ---------------------------------------------------------------------

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0 - 0.01);
      sample_clk = 1;
      #0.01;
      clk = 1;
      sample_clk = 0;
      #(period_ns / 2.0);
      clk = 0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0 - 0.01);
      ring_sample_clk = 1;
      #0.01;
      ring_clk = 1;
      ring_sample_clk = 0;
      #(ring_period_ns / 2.0);
      ring_clk = 0;
    end
  endtask

  always @(posedge sample_clk) begin
    edge_no++;
    core_edge();
  end

  always @(posedge ring_sample_clk) begin
    ring_edge_no++;
    ring_edge();
  end

  always @(negedge rst_n) begin
    core_loaded = 0;
    ring_loaded = 0;
    rst_fall_time = $realtime;
  end

  localparam int FE_OFF = 0;
  localparam int FE_BURSTY = 1;
  localparam int FE_PERIODIC = 2;

  // Front-end and upset inputs change just after the falling edge of clk
  always @(negedge clk) begin
    int E;
    bit send;
    #0.1;
    E = edge_no + 1;
    send = 0;
    if (fe_sched.exists(E)) begin
      send = 1;
      fe_sched.delete(E);
    end else if (fe_mode == FE_BURSTY) begin
      if (fe_burst_left > 0) begin
        send = 1;
        fe_burst_left--;
      end else if (fe_gap_left > 0) begin
        fe_gap_left--;
      end else begin
        send = 1;
        fe_burst_left = rand_range(0, 5);
        fe_gap_left = rand_range(1, 2 * fe_gap_mean - 1);
      end
    end else if (fe_mode == FE_PERIODIC) begin
      send = (E % fe_period) == 0;
    end
    fe_valid = send;
    if (send) begin
      fe_data = rand32();
      fe_tag = fe_counter + fe_tag_jump[8:0];
      fe_counter = fe_tag + 9'd1;
      fe_tag_jump = 0;
    end
    if (upset_sched.exists(E)) begin
      upset = upset_sched[E];
      upset_sched.delete(E);
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Return at the falling edge before core edge E
  task automatic wait_edge(int E);
    while (edge_no < E - 1)
      @(negedge clk);
  endtask

  task automatic ring_frame(input logic [47:0] frame, output bit out_valid, output logic [47:0] out_data,
                            input bit aligned = 0);
    int R;
    if (!aligned)
      @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = frame;
    R = ring_edge_no + 1;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = {rand32(), rand32()};
    @(negedge ring_clk);
    out_valid = ring_res_valid[R & 63];
    out_data = ring_res_data[R & 63];
  endtask

  task automatic ring_write_any(input int register, input logic [31:0] value);
    bit out_valid;
    logic [47:0] out_data;
    ring_frame({1'b1, 1'b0, BLOCK_ID, register[7:0], value}, out_valid, out_data);
  endtask

  task automatic ring_write(input int register, input logic [31:0] value, input bit expect_response = 1);
    bit out_valid;
    logic [47:0] out_data;
    ring_frame({1'b1, 1'b0, BLOCK_ID, register[7:0], value}, out_valid, out_data);
    if (!out_valid)
      fail($sformatf("ring write to %02h not forwarded", register));
    else if (out_data[46] !== expect_response)
      fail($sformatf("ring write to %02h got response %b", register, out_data[46]));
  endtask

  task automatic ring_read(input int register, output logic [31:0] value, input bit expect_response = 1);
    bit out_valid;
    logic [47:0] out_data;
    ring_frame({1'b0, 1'b0, BLOCK_ID, register[7:0], 32'h0}, out_valid, out_data);
    value = out_data[31:0];
    if (!out_valid)
      fail($sformatf("ring read of %02h not forwarded", register));
    else if (out_data[46] !== expect_response)
      fail($sformatf("ring read of %02h got response %b", register, out_data[46]));
  endtask

  // Poll the ring until the engine answers, after a core reset
  task automatic wait_loaded();
    bit out_valid;
    logic [47:0] out_data;
    int tries;
    tries = 0;
    do begin
      ring_frame({1'b0, 1'b0, BLOCK_ID, 8'h00, 32'h0}, out_valid, out_data);
      tries++;
    end while (!(out_valid && out_data[46]) && tries < 200);
    if (tries >= 200)
      fail("the engine never answered on the ring after reset");
  endtask

  task automatic wait_ready(int timeout);
    int count;
    count = 0;
    @(negedge clk);
    while (acc_cap_ready !== 1'b1 && count < timeout) begin
      @(negedge clk);
      count++;
    end
    if (count >= timeout)
      fail("acc_cap_ready did not rise");
  endtask

  // Let the status snapshot catch up with the core
  task automatic settle();
    tick(CONTROL_SETTLE + 20);
  endtask

  task automatic wait_rollback_done();
    int count;
    count = 0;
    tick(4);
    while ((rb_busy || restart_pending || dmode != DM_NORMAL || replay_open || upset_sched.num() > 0) &&
           count < 20000) begin
      tick(1);
      count++;
    end
    if (count >= 20000)
      fail("rollback did not finish");
    tick(4);
  endtask

  // Accelerator: one checkpoint of 256 beats. Returns 1 when ready fell before the last beat.
  task automatic capture(input int gap_percent, input int last_flip_beat, input int upset_offset,
                         input logic [3:0] upset_bits, output bit aborted, output int S, output int B);
    int k;
    int waited;
    k = 0;
    waited = 0;
    aborted = 0;
    S = NONE;
    B = NONE;
    while (k < 256) begin
      @(negedge clk);
      if (acc_cap_ready === 1'b1) begin
        if (k > 0 && gap_percent > 0 && rand_range(0, 99) < gap_percent) begin
          acc_cap_valid = 0;
        end else begin
          acc_cap_valid = 1;
          acc_cap_data = rand128();
          acc_cap_last = (k == 255) ^ (k == last_flip_beat);
          if (k == 0) begin
            S = edge_no + 1;
            if (upset_offset != NONE) begin
              upset_sched[S + upset_offset] = upset_bits;
              upset_sched[S + upset_offset + 1] = 4'b0000;
            end
          end
          if (k == 255)
            B = edge_no + 1;
          k++;
        end
      end else begin
        acc_cap_valid = 0;
        if (k > 0) begin
          aborted = 1;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail("acc_cap_ready never rose for a checkpoint");
          break;
        end
      end
    end
    @(negedge clk);
    acc_cap_valid = 0;
    acc_cap_last = 0;
    if (!aborted && acc_cap_ready !== 1'b1 && last_flip_beat != NONE)
      aborted = 1;
  endtask

  task automatic checkpoint(output int S, output int B);
    bit aborted;
    capture(0, NONE, NONE, 4'b0000, aborted, S, B);
    if (aborted)
      fail("checkpoint aborted unexpectedly");
    wait_ready(64);
  endtask

  task automatic upset_at(int E, logic [3:0] bits, int hold);
    upset_sched[E] = bits;
    upset_sched[E + hold] = 4'b0000;
  endtask

  // Upset at the next edge, then wait for the rollback to end
  task automatic rollback_now(logic [3:0] bits, output int U);
    @(negedge clk);
    U = edge_no + 2;
    upset_at(U, bits, 1);
    wait_rollback_done();
  endtask

  task automatic fe_set(int mode, int gap_mean);
    fe_mode = mode;
    fe_gap_mean = gap_mean;
    fe_period = 4;
    fe_burst_left = 0;
    fe_gap_left = 0;
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    tick(low_cycles);
    rst_n = 1;
  endtask

  task automatic ring_reset(int low_periods, bit wait_up = 1);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (low_periods) @(negedge ring_clk);
    ring_rst_n = 1;
    if (wait_up)
      while (ring_up_count < 2)
        @(negedge ring_clk);
  endtask

  // Store, CRC and index injections for the next checkpoint
  task automatic inject(int target, int lane, int word, logic [63:0] mask_data, logic [15:0] mask_check);
    ring_write(REG_MASK_LO, mask_data[31:0]);
    ring_write(REG_MASK_HI, mask_data[63:32]);
    ring_write(REG_MASK_CHECK, {16'h0, mask_check});
    ring_write(REG_INJECT, {16'h0, word[7:0], 4'b0000, lane[0], target[1:0], 1'b1});
    settle();
  endtask

  task automatic model_inject(int kind, int lane, int word, logic [63:0] mask);
    inj_kind.push_back(kind);
    inj_lane.push_back(lane);
    inj_word.push_back(word);
    inj_mask.push_back(mask);
  endtask

  task automatic disarm();
    ring_write(REG_INJECT, 32'h0);
  endtask

  function automatic int popcount64(logic [63:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 64; b++)
      count += value[b];
    return count;
  endfunction

  // Compare the core-domain registers with the model
  task automatic check_core_regs(string where);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    int saved_mode;
    saved_mode = fe_mode;
    fe_mode = FE_OFF;
    settle();
    note($sformatf("checking ring registers (%s)", where));

    ring_read(REG_STATUS, value);
    expected = 0;
    expected[ST_COMMITTED] = committed;
    expected[ST_NOT_RESTORABLE] = committed && ep_norestore[cm_slot];
    expected[ST_LOG_OVERFLOW] = committed && ep_noreplay[cm_slot];
    expected = expected | flags_exp;
    mask = ~flags_dc;
    if (!committed) begin
      mask[ST_EPOCH] = 0;
    end else if (!epoch_bit_known) begin
      epoch_bit_known = 1;
      epoch_bit_exp = value[ST_EPOCH];
      mask[ST_EPOCH] = 0;
    end else begin
      expected[ST_EPOCH] = epoch_bit_exp;
    end
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS is %h, expected %h (compared bits %h)", where, value, expected, mask));

    ring_read(REG_EPOCH, value);
    expected = {cnt_discard[15:0], cnt_commit[15:0]};
    if (epoch_count_dc)
      expected[31:16] = value[31:16];
    if (value !== expected)
      fail($sformatf("%s: EPOCH is %h, expected %h", where, value, expected));
    ring_read(REG_COUNT_ROLLBACK, value);
    expected = {cnt_rbfail[15:0], cnt_rb[15:0]};
    if (value !== expected)
      fail($sformatf("%s: COUNT_ROLLBACK is %h, expected %h", where, value, expected));
    ring_read(REG_COUNT_CORRECT, value);
    expected = {cnt_log_corr[15:0], cnt_store_corr[15:0]};
    if (value !== expected)
      fail($sformatf("%s: COUNT_CORRECT is %h, expected %h", where, value, expected));
    ring_read(REG_COUNT_SCRUB, value);
    expected = {cnt_noepoch[15:0], cnt_scrub_corr[15:0]};
    if (value !== expected)
      fail($sformatf("%s: COUNT_SCRUB is %h, expected %h", where, value, expected));
    ring_read(REG_COUNT_TAG, value);
    expected = {16'h0, cnt_tag[15:0]};
    if (value !== expected)
      fail($sformatf("%s: COUNT_TAG is %h, expected %h", where, value, expected));

    ring_read(REG_LOG, value);
    expected = 0;
    mask = 32'hf000_01ff;
    expected[8:0] = 9'((smp_count - log_base) % LOG_ENTRIES);
    if (committed) begin
      expected[17:9] = 9'((ep_snap[cm_slot] - log_base) % LOG_ENTRIES);
      mask[17:9] = 9'h1ff;
      if (!ep_noreplay[cm_slot]) begin
        expected[27:18] = 10'(smp_count - ep_snap[cm_slot]);
        mask[27:18] = 10'h3ff;
      end
    end
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: LOG is %h, expected %h (compared bits %h)", where, value, expected, mask));
    ring_read(REG_COUNT_VERIFY, value);
    if (value !== 32'h0)
      fail($sformatf("%s: COUNT_VERIFY is %h in the base revision", where, value));
    fe_mode = saved_mode;
  endtask

  task automatic clear_status();
    ring_write(REG_COMMAND, 32'h2);
    settle();
    model_clear_status();
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Both resets from time 0, then wait for the engine to load its image
  task automatic bench_start();
    rst_n = 0;
    ring_rst_n = 0;
    tick(30);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_loaded();
    wait_ready(200);
    note("out of reset");
  endtask

  task automatic test_basic();
    int S;
    int B;
    int U;
    bench_start();
    fe_set(FE_BURSTY, 9);
    tick(100);
    checkpoint(S, B);
    note($sformatf("checkpoint committed, snapshot at edge %0d", S));
    tick(rand_range(200, 400));
    checkpoint(S, B);
    note($sformatf("checkpoint committed, snapshot at edge %0d", S));
    tick(rand_range(150, 300));
    rollback_now(4'b0001, U);
    note($sformatf("rollback from edge %0d done, %0d samples replayed", U, replays_in_rollback));
    if (replays_in_rollback == 0)
      fail("the basic rollback replayed nothing");
    tick(100);
    checkpoint(S, B);
    tick(300);
    rollback_now(4'b1000, U);
    note($sformatf("rollback from edge %0d done, %0d samples replayed", U, replays_in_rollback));
    tick(200);
    check_core_regs("after two rollbacks");
  endtask

  task automatic test_workload();
    int end_edge;
    bench_start();
    window_lo = 2000;
    window_hi = 12000;
    end_edge = 12400;
    fe_set(FE_BURSTY, 9);
    fork
      // accelerator: a checkpoint 200 to 350 cycles after the last, at once after a rollback, or on
      // request, which keeps (P + D + R) * rate / (1 - rate) inside the log at 0.28 samples a cycle
      begin
        int S;
        int B;
        bit aborted;
        int wait_cycles;
        int rollbacks_seen;
        rollbacks_seen = 0;
        while (edge_no < end_edge - 600) begin
          wait_cycles = rand_range(200, 350);
          for (int c = 0; c < wait_cycles && !(acc_ckpt_request === 1'b1 && c > 50) && cnt_rb == rollbacks_seen; c++)
            tick(1);
          rollbacks_seen = cnt_rb;
          capture((rand_range(0, 4) == 0) ? 10 : 0, NONE, NONE, 4'b0000, aborted, S, B);
          if (aborted)
            note("checkpoint cut by an upset");
          wait_ready(3000);
        end
      end
      // upsets every 2000 to 2600 cycles
      begin
        int next_upset;
        next_upset = 1500;
        while (next_upset < window_hi - 1800) begin
          next_upset = next_upset + rand_range(2000, 2600);
          wait_edge(next_upset - 2);
          upset_at(edge_no + 2, 4'b0001 << rand_range(0, 3), rand_range(1, 3));
        end
      end
    join
    wait_edge(end_edge);
    fig_kcycle = window_count * 1000 / (window_hi - window_lo);
    note($sformatf("%0d unique samples delivered in order between edges %0d and %0d",
                   window_count, window_lo, window_hi));
    wait_rollback_done();
    check_core_regs("end of workload");
  endtask

  task automatic test_upsets();
    int S;
    int B;
    int U;
    int U2;
    bit aborted;
    int offsets [8] = '{58, 2, 5, 259, 260, 261, 262, 263};
    int beats [4] = '{0, 1, 100, 255};
    bench_start();
    fe_set(FE_BURSTY, 12);

    note("upset in idle with no epoch");
    @(negedge clk);
    upset_at(edge_no + 2, 4'b0100, 1);
    tick(40);
    note("upset during the first checkpoint, no epoch");
    capture(0, NONE, 20, 4'b0001, aborted, S, B);
    if (!aborted)
      fail("checkpoint not cut by the upset");
    wait_ready(100);
    check_core_regs("upsets with no epoch");

    checkpoint(S, B);
    tick(100);
    note("upset in idle with an epoch");
    rollback_now(4'b0010, U);

    foreach (beats[n]) begin
      note($sformatf("upset at beat %0d of a checkpoint", beats[n]));
      wait_ready(100);
      checkpoint(S, B);
      tick(30);
      capture(0, NONE, beats[n], 4'b0001, aborted, S, B);
      wait_rollback_done();
    end

    wait_ready(100);
    checkpoint(S, B);
    foreach (offsets[n]) begin
      note($sformatf("second upset %0d cycles into a restore", offsets[n]));
      wait_ready(100);
      checkpoint(S, B);
      tick(50);
      @(negedge clk);
      U = edge_no + 2;
      upset_at(U, 4'b0001, 1);
      upset_at(U + offsets[n], 4'b0100, 1);
      wait_rollback_done();
    end

    note("upset during a replay");
    wait_ready(100);
    checkpoint(S, B);
    fe_set(FE_BURSTY, 3);
    tick(400);
    @(negedge clk);
    U = edge_no + 2;
    upset_at(U, 4'b0001, 1);
    wait_edge(U + 264 + 20);
    if (!replay_open)
      fail("replay not running when the second upset was planned");
    upset_at(edge_no + 1, 4'b1000, 1);
    wait_rollback_done();
    fe_set(FE_BURSTY, 12);

    note("upset held high for 30 cycles");
    tick(50);
    @(negedge clk);
    upset_at(edge_no + 2, 4'b0001, 30);
    wait_rollback_done();
    tick(40);
    note("two upset bits rising together");
    @(negedge clk);
    upset_at(edge_no + 2, 4'b0110, 2);
    wait_rollback_done();
    tick(40);
    note("a second bit rising while the first is held");
    @(negedge clk);
    U = edge_no + 2;
    upset_sched[U] = 4'b0001;
    upset_sched[U + 120] = 4'b0101;
    upset_sched[U + 500] = 4'b0100;
    upset_sched[U + 520] = 4'b0000;
    wait_edge(U + 530);
    wait_rollback_done();
    check_core_regs("after upsets in every phase");
  endtask

  task automatic test_commit();
    int S;
    int B;
    int U;
    bit aborted;
    int commits_before;
    bench_start();
    fe_set(FE_BURSTY, 9);
    checkpoint(S, B);

    for (int d = -2; d <= 1; d++) begin
      note($sformatf("upset at the commit edge %0d", d));
      tick(rand_range(30, 80));
      commits_before = cnt_commit;
      capture(0, NONE, 255 + COMMIT_AFTER_LAST + d, 4'b0010, aborted, S, B);
      wait_rollback_done();
      if ((cnt_commit != commits_before) != (d >= 0))
        fail($sformatf("model commit count wrong for an upset at C offset %0d", d));
      wait_ready(100);
    end
    check_core_regs("upsets around the commit");

    note("acc_cap_last on beat 100");
    tick(50);
    capture(0, 100, NONE, 4'b0000, aborted, S, B);
    if (!aborted)
      fail("checkpoint with acc_cap_last on beat 100 was not aborted");
    wait_ready(20);
    check_core_regs("acc_cap_last on beat 100");
    note("acc_cap_last on beat 0");
    capture(0, 0, NONE, 4'b0000, aborted, S, B);
    wait_ready(20);
    check_core_regs("acc_cap_last on beat 0");
    note("acc_cap_last missing on beat 255");
    capture(0, 255, NONE, 4'b0000, aborted, S, B);
    wait_ready(20);
    check_core_regs("acc_cap_last missing on beat 255");
    tick(50);
    rollback_now(4'b0001, U);

    note("checkpoint with gaps");
    capture(30, NONE, NONE, 4'b0000, aborted, S, B);
    wait_ready(100);
    tick(100);
    rollback_now(4'b0100, U);
    note("checkpoint with gaps and an upset before its commit");
    capture(50, NONE, 400, 4'b0001, aborted, S, B);
    wait_rollback_done();
    check_core_regs("aborted checkpoints");
  endtask

  // Checkpoint whose beat 0 is taken at edge S, with samples at given offsets from S
  task automatic capture_at(int S_planned, output int S, output int B);
    bit aborted;
    wait_edge(S_planned - 1);
    capture(0, NONE, NONE, 4'b0000, aborted, S, B);
    if (S != S_planned)
      fail($sformatf("checkpoint started at edge %0d, planned for %0d", S, S_planned));
    wait_ready(64);
  endtask

  task automatic test_log();
    int S;
    int B;
    int U;
    int expected;
    bit aborted;
    logic [31:0] value;
    bench_start();
    fe_set(FE_OFF, 0);
    checkpoint(S, B);

    // samples around the snapshot point
    for (int d = -3; d <= 2; d++) begin
      int planned;
      tick(20);
      planned = edge_no + 30;
      fe_sched[planned - 12] = 1;
      fe_sched[planned + d] = 1;
      fe_sched[planned + 15] = 1;
      capture_at(planned, S, B);
      tick(20);
      rollback_now(4'b0001, U);
      expected = (d >= -2) ? 2 : 1;
      note($sformatf("sample at S offset %0d: %0d replayed", d, replays_in_rollback));
      if (replays_in_rollback != expected)
        fail($sformatf("sample at S offset %0d: %0d samples replayed, expected %0d", d, replays_in_rollback, expected));
    end
    begin
      int planned;
      tick(20);
      planned = edge_no + 30;
      for (int d = -5; d <= 3; d++)
        fe_sched[planned + d] = 1;
      capture_at(planned, S, B);
      tick(20);
      rollback_now(4'b0001, U);
      if (replays_in_rollback != 6)
        fail($sformatf("burst around the snapshot: %0d samples replayed, expected 6", replays_in_rollback));
    end

    // a sample in each of the last five cycles of a restore
    for (int variant = 0; variant < 2; variant++) begin
      for (int j = 0; j < 5; j++) begin
        tick(20);
        checkpoint(S, B);
        if (variant == 1)
          fe_sched[edge_no + 10] = 1;
        tick(30);
        @(negedge clk);
        U = edge_no + 2;
        upset_at(U, 4'b0001, 1);
        fe_sched[U + 259 + j] = 1;
        wait_rollback_done();
        note($sformatf("sample at U+%0d with %0d earlier: %0d replayed", 259 + j, variant, replays_in_rollback));
      end
    end

    // back-to-back checkpoints at one sample in four, upset the cycle before a commit
    note("back-to-back checkpoints at one sample in four");
    fe_mode = FE_PERIODIC;
    fe_period = 4;
    for (int n = 0; n < 3; n++)
      checkpoint(S, B);
    capture(0, NONE, 255 + COMMIT_AFTER_LAST - 1, 4'b0010, aborted, S, B);
    wait_rollback_done();
    note($sformatf("%0d samples replayed from the older epoch", replays_in_rollback));
    if (replays_in_rollback < 150)
      fail("back-to-back case replayed fewer samples than the older epoch holds");
    tick(100);

    // fill level request
    note("fill level request");
    fe_mode = FE_OFF;
    ring_write(REG_FILL_LEVEL, 32'd40);
    settle();
    checkpoint(S, B);
    for (int n = 0; n < 39; n++)
      fe_sched[edge_no + 5 + 2 * n] = 1;
    tick(120);
    expect_bit("acc_ckpt_request below the fill level", acc_ckpt_request, 1'b0);
    fe_sched[edge_no + 3] = 1;
    tick(30);
    expect_bit("acc_ckpt_request at the fill level", acc_ckpt_request, 1'b1);
    checkpoint(S, B);
    tick(30);
    expect_bit("acc_ckpt_request after a new checkpoint", acc_ckpt_request, 1'b0);
    ring_write(REG_FILL_LEVEL, 32'h180);
    settle();
    check_core_regs("fill level");

    // overflow of the committed epoch's log
    note("log overflow");
    checkpoint(S, B);
    for (int n = 0; n < 520; n++)
      fe_sched[edge_no + 5 + n] = 1;
    tick(560);
    expect_bit("acc_ckpt_request after overflow", acc_ckpt_request, 1'b1);
    check_core_regs("log overflow");
    rollback_now(4'b0001, U);
    if (replays_in_rollback != 0)
      fail("samples replayed from an overflowed log");
    tick(50);
    checkpoint(S, B);
    tick(50);

    // overflow while the rollback runs
    note("log overflow during a rollback");
    for (int n = 0; n < 500; n++)
      fe_sched[edge_no + 5 + n] = 1;
    tick(520);
    @(negedge clk);
    U = edge_no + 2;
    upset_at(U, 4'b0001, 1);
    for (int n = 0; n < 30; n++)
      fe_sched[U + 60 + n] = 1;
    wait_rollback_done();
    if (replays_in_rollback != 0)
      fail("samples replayed after an overflow during the restore");
    fe_set(FE_BURSTY, 9);
    tick(200);
    checkpoint(S, B);
    tick(100);

    // a slow checkpoint whose own first sample is overwritten carries the mark through its commit
    note("slow checkpoint overrun by its own samples");
    fe_mode = FE_PERIODIC;
    fe_period = 1;
    capture(70, NONE, NONE, 4'b0000, aborted, S, B);
    wait_ready(64);
    fe_set(FE_BURSTY, 9);
    note($sformatf("checkpoint from edge %0d committed at edge %0d", S, B + COMMIT_AFTER_LAST));
    if (!ep_noreplay[cm_slot])
      fail("slow checkpoint did not see its own first sample overwritten");
    tick(100);
    expect_bit("acc_ckpt_request after an overrun checkpoint", acc_ckpt_request, 1'b1);
    rollback_now(4'b0001, U);
    if (replays_in_rollback != 0)
      fail("samples replayed from an overrun checkpoint");
    checkpoint(S, B);
    tick(100);
    check_core_regs("end of the log test");
  endtask

  task automatic test_errors();
    int S;
    int B;
    int U;
    logic [31:0] value;
    bench_start();
    ring_write(REG_CONTROL, 32'h1);
    settle();
    fe_set(FE_BURSTY, 9);

    note("one bad bit in lane 0, word 5");
    inject(0, 0, 5, 64'h80, 16'h0);
    model_inject(INJ_CORR, 0, 5, 64'h80);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("one bad bit");

    note("two bad bits in lane 1, word 200 (data bit 3 and the parity bit)");
    inject(0, 1, 200, 64'h8, 16'h4000);
    model_inject(INJ_CORR, 1, 200, 64'h8);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("two bad bits");

    note("three bad bits in lane 0, word 40");
    inject(0, 0, 40, 64'h8000_0000_0001_0100, 16'h0);
    model_inject(INJ_UNCORR, 0, 40, 64'h8000_0000_0001_0100);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("three bad bits");
    note("rollback to the failed epoch");
    rollback_now(4'b0010, U);
    check_core_regs("marked epoch");
    clear_status();
    checkpoint(S, B);
    tick(100);

    note("CRC fault in lane 0, segment 1");
    inject(1, 0, 40, 64'h1, 16'h0);
    model_inject(INJ_CRC, 0, 40, 64'h1);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("CRC fault, segment 1");
    clear_status();
    checkpoint(S, B);
    tick(100);

    note("CRC fault in lane 0, segment 7");
    fe_set(FE_BURSTY, 4);
    inject(1, 0, 250, 64'h0000_0400_0000_0000, 16'h0);
    model_inject(INJ_CRC, 0, 250, 64'h0000_0400_0000_0000);
    checkpoint(S, B);
    disarm();
    tick(200);
    rollback_now(4'b0001, U);
    tick(100);
    rollback_now(4'b0001, U);
    fe_set(FE_BURSTY, 9);
    check_core_regs("CRC fault, segment 7");
    clear_status();
    checkpoint(S, B);
    tick(100);

    note("one bad bit in index record 12");
    inject(2, 0, 12, 64'h400, 16'h0);
    model_inject(INJ_RECORD_CORR, 1, 11, 64'h400);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("index record, one bad bit");

    note("two bad bits in index record 5");
    inject(2, 0, 5, 64'h0100_0000_0000_0008, 16'h0);
    model_inject(INJ_RECORD_UNCORR, 0, 4, 64'h0100_0000_0000_0008);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("index record, two bad bits");
    clear_status();

    note("injection into index record 20 never fires");
    inject(2, 0, 20, 64'h3, 16'h0);
    checkpoint(S, B);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("index record above 16");
    ring_write(REG_CONTROL, 32'h3);
    settle();
  endtask

  task automatic test_logerr();
    int S;
    int B;
    int U;
    logic [31:0] value;
    bench_start();
    ring_write(REG_CONTROL, 32'h1);
    fe_set(FE_OFF, 0);
    settle();
    checkpoint(S, B);

    note("one bad bit in a log entry");
    ring_write(REG_MASK_LO, 32'h20);
    ring_write(REG_MASK_CHECK, 32'h0);
    ring_write(REG_INJECT, 32'h7);
    settle();
    log_fault_next = 1;
    for (int n = 0; n < 5; n++)
      fe_sched[edge_no + 5 + 3 * n] = 1;
    tick(40);
    disarm();
    rollback_now(4'b0001, U);
    check_core_regs("log entry, one bad bit");

    note("two bad bits in a log entry");
    checkpoint(S, B);
    for (int n = 0; n < 3; n++)
      fe_sched[edge_no + 5 + 3 * n] = 1;
    tick(20);
    ring_write(REG_MASK_LO, 32'h0000_0600);
    ring_write(REG_INJECT, 32'h7);
    settle();
    log_fault_next = 2;
    for (int n = 0; n < 5; n++)
      fe_sched[edge_no + 5 + 3 * n] = 1;
    tick(40);
    disarm();
    fe_set(FE_BURSTY, 6);
    rollback_now(4'b0001, U);
    if (replays_in_rollback != 4)
      fail($sformatf("%0d samples replayed up to the bad log entry, expected 4", replays_in_rollback));
    tick(200);
    fe_set(FE_OFF, 0);
    check_core_regs("log entry, two bad bits");
    clear_status();

    note("scrubbing disabled");
    ring_write(REG_SCRUB_INTERVAL, 32'h1);
    inject(0, 1, 77, 64'h0010_0000_0000_0000, 16'h0);
    model_inject(INJ_CORR, 1, 77, 64'h0010_0000_0000_0000);
    checkpoint(S, B);
    disarm();
    tick(1200);
    check_core_regs("scrubbing disabled");

    note("scrubbing enabled, one bad bit");
    ring_write(REG_CONTROL, 32'h3);
    tick(1200);
    cnt_scrub_corr++;
    ep_corr[cm_slot][77] = 2'b00;
    check_core_regs("scrubber correction");
    rollback_now(4'b0001, U);
    check_core_regs("restore after scrubbing");

    note("scrubber finds three bad bits");
    inject(0, 0, 120, 64'h0000_0000_0700_0000, 16'h0);
    req_unknown = 1;
    checkpoint(S, B);
    disarm();
    set_flag(ST_INJECT_DONE);
    tick(1200);
    ring_read(REG_STATUS, value);
    if (!value[ST_SCRUB_FAIL] || !value[ST_NOT_RESTORABLE])
      fail($sformatf("scrubber find not reported, STATUS %h", value));
    expect_bit("acc_ckpt_request after a scrubber find", acc_ckpt_request, 1'b1);
    ep_norestore[cm_slot] = 1;
    ep_unknown[cm_slot][120][0] = 1;
    set_flag(ST_SCRUB_FAIL);
    req_unknown = 0;
    check_core_regs("scrubber find");
    rollback_now(4'b0001, U);
    check_core_regs("rollback to a scrubbed-out epoch");
    ring_write(REG_SCRUB_INTERVAL, 32'h40);
    settle();
  endtask

  // Injection plan of one checkpoint, in beat order
  int plan_beat [$];
  int plan_target [$];
  int plan_kind [$];
  int plan_lane [$];
  int plan_word [$];
  logic [63:0] plan_data [$];
  logic [15:0] plan_check [$];

  // Store errors to inject, each a lane and one or two codeword bits (0 to 63 data, 64 to 78 the
  // check field), with NONE as the second bit of a single error
  int err_lane [$];
  int err_first [$];
  int err_second [$];

  // Arm one injection, writing only the mask registers that change
  task automatic arm_injection(int target, int lane, int word, logic [63:0] mask_data, logic [15:0] mask_check);
    if (shadow[REG_MASK_LO] !== mask_data[31:0])
      ring_write(REG_MASK_LO, mask_data[31:0]);
    if (shadow[REG_MASK_HI] !== mask_data[63:32])
      ring_write(REG_MASK_HI, mask_data[63:32]);
    if (shadow[REG_MASK_CHECK] !== {16'h0, mask_check})
      ring_write(REG_MASK_CHECK, {16'h0, mask_check});
    ring_write(REG_INJECT, {16'h0, word[7:0], 4'b0000, lane[0], target[1:0], 1'b1});
    tick(CONTROL_SETTLE);
  endtask

  // Checkpoint that pauses before each planned beat to arm its injection
  task automatic capture_planned(output int S);
    int k;
    int n;
    int waited;
    k = 0;
    n = 0;
    waited = 0;
    S = NONE;
    while (k < 256) begin
      @(negedge clk);
      if (n < plan_beat.size() && plan_beat[n] == k) begin
        acc_cap_valid = 0;
        model_inject(plan_kind[n], plan_lane[n], (plan_target[n] == 2) ? plan_word[n] - 1 : plan_word[n],
                     plan_data[n]);
        arm_injection(plan_target[n], plan_lane[n], plan_word[n], plan_data[n], plan_check[n]);
        n++;
      end else if (acc_cap_ready === 1'b1) begin
        acc_cap_valid = 1;
        acc_cap_data = rand128();
        acc_cap_last = (k == 255);
        if (k == 0)
          S = edge_no + 1;
        k++;
      end else begin
        acc_cap_valid = 0;
        if (k > 0) begin
          fail($sformatf("acc_cap_ready fell at beat %0d of a checkpoint with injections", k));
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail("acc_cap_ready never rose for a checkpoint with injections");
          break;
        end
      end
    end
    @(negedge clk);
    acc_cap_valid = 0;
    acc_cap_last = 0;
  endtask

  // Flip one codeword bit in the store masks
  function automatic void flip_codeword_bit(int position, inout logic [63:0] mask_data, inout logic [15:0] mask_check);
    if (position < 64)
      mask_data[position] = 1'b1;
    else
      mask_check[position - 64] = 1'b1;
  endfunction

  // Every single-bit error of both lanes in random order, then random double-bit errors
  task automatic make_error_list(int doubles);
    int order [$];
    int pick;
    int other;
    for (int n = 0; n < 2 * 79; n++)
      order.push_back(n);
    while (order.size() > 0) begin
      pick = rand_range(0, order.size() - 1);
      err_lane.push_back(order[pick] / 79);
      err_first.push_back(order[pick] % 79);
      err_second.push_back(NONE);
      order.delete(pick);
    end
    for (int n = 0; n < doubles; n++) begin
      pick = rand_range(0, 78);
      do
        other = rand_range(0, 78);
      while (other == pick);
      err_lane.push_back(rand_range(0, 1));
      err_first.push_back(pick);
      err_second.push_back(other);
    end
  endtask

  // Plan the next errors of the list on distinct words, with one index record error
  task automatic make_plan(int count, int record, inout int next_error);
    int entry_at [256];
    int kind [$];
    int lane [$];
    int word [$];
    int target [$];
    logic [63:0] data [$];
    logic [15:0] check [$];
    int record_beat;
    int beat;
    logic [63:0] mask_data;
    logic [15:0] mask_check;
    plan_beat.delete();
    plan_target.delete();
    plan_kind.delete();
    plan_lane.delete();
    plan_word.delete();
    plan_data.delete();
    plan_check.delete();
    foreach (entry_at[w])
      entry_at[w] = NONE;

    // one bit of a segment record, armed just before the segment's last beat
    record_beat = ((record - 1) % 8) * 32 + 31;
    entry_at[record_beat] = 0;
    kind.push_back(INJ_RECORD_CORR);
    lane.push_back((record - 1) / 8);
    word.push_back(record);
    target.push_back(2);
    data.push_back(64'h1 << rand_range(0, 63));
    check.push_back(16'h0);

    // store errors on free words
    for (int n = 0; n < count && next_error < err_lane.size(); n++) begin
      do
        beat = rand_range(0, 255);
      while (entry_at[beat] != NONE);
      entry_at[beat] = kind.size();
      mask_data = 64'h0;
      mask_check = 16'h0;
      flip_codeword_bit(err_first[next_error], mask_data, mask_check);
      if (err_second[next_error] != NONE)
        flip_codeword_bit(err_second[next_error], mask_data, mask_check);
      kind.push_back(INJ_CORR);
      lane.push_back(err_lane[next_error]);
      word.push_back(beat);
      target.push_back(0);
      data.push_back(mask_data);
      check.push_back(mask_check);
      next_error++;
    end

    // beat order
    foreach (entry_at[w]) begin
      if (entry_at[w] != NONE) begin
        plan_beat.push_back(w);
        plan_target.push_back(target[entry_at[w]]);
        plan_kind.push_back(kind[entry_at[w]]);
        plan_lane.push_back(lane[entry_at[w]]);
        plan_word.push_back(word[entry_at[w]]);
        plan_data.push_back(data[entry_at[w]]);
        plan_check.push_back(check[entry_at[w]]);
      end
    end
  endtask

  task automatic test_ecc();
    int S;
    int B;
    int U;
    int next_error;
    int round;
    int scrubbed;
    int records [16];
    int pick;
    int swap;
    bench_start();
    fe_set(FE_OFF, 0);
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_SCRUB_INTERVAL, 32'h0);
    settle();
    make_error_list(64);
    for (int r = 0; r < 16; r++)
      records[r] = r + 1;
    for (int r = 15; r > 0; r--) begin
      pick = rand_range(0, r);
      swap = records[r];
      records[r] = records[pick];
      records[pick] = swap;
    end
    note($sformatf("%0d store errors to inject", err_lane.size()));

    next_error = 0;
    round = 0;
    while (next_error < err_lane.size()) begin
      make_plan(28, records[round % 16], next_error);
      note($sformatf("checkpoint %0d with %0d injections, index record %0d", round, plan_beat.size(),
                     records[round % 16]));
      capture_planned(S);
      wait_ready(64);

      // every other epoch is scrubbed first, so the restore reads the written-back words
      if (round % 2 == 1) begin
        note("scrubbing at SCRUB_INTERVAL 0");
        ring_write(REG_CONTROL, 32'h3);
        tick(1200);
        ring_write(REG_CONTROL, 32'h1);
        settle();
        scrubbed = 0;
        for (int w = 0; w < 256; w++) begin
          for (int l = 0; l < 2; l++) begin
            if (ep_corr[cm_slot][w][l]) begin
              scrubbed++;
              ep_corr[cm_slot][w][l] = 0;
            end
          end
        end
        cnt_scrub_corr += scrubbed;
        check_core_regs($sformatf("scrubber after checkpoint %0d", round));
      end

      rollback_now(4'b0001 << (round % 4), U);
      check_core_regs($sformatf("restore of checkpoint %0d", round));
      round++;
    end
    ring_write(REG_SCRUB_INTERVAL, 32'h40);
    ring_write(REG_CONTROL, 32'h3);
    settle();
  endtask

  // Core reset at a given offset from a CONTROL write, then check the reloaded image
  task automatic reset_during_write(int offset, logic [31:0] control, bit ring_side);
    int frame_edge;
    bit sent;
    sent = 0;
    fork
      begin
        ring_write_any(REG_CONTROL, control);
      end
      begin
        @(negedge ring_clk);
        frame_edge = edge_no;
        wait_edge(frame_edge + 1 + offset);
        if (ring_side) begin
          @(negedge clk);
          ring_rst_n = 0;
          tick(22);
          ring_rst_n = 1;
        end else begin
          @(negedge clk);
          rst_n = 0;
          tick(22);
          rst_n = 1;
        end
      end
    join
  endtask

  task automatic test_reset();
    int S;
    int B;
    int U;
    int release_edge;
    int transfer;
    bit aborted;
    logic [31:0] value;
    bench_start();
    ring_write(REG_FILL_LEVEL, 32'h1f0);
    settle();
    fe_set(FE_BURSTY, 9);

    for (int phase = 0; phase < 3; phase++) begin
      checkpoint(S, B);
      tick(100);
      if (phase == 0) begin
        note("core reset during a checkpoint");
        fork
          capture(0, NONE, NONE, 4'b0000, aborted, S, B);
          begin
            tick(120);
            core_reset(22);
          end
        join
      end else begin
        if (phase == 2)
          fe_set(FE_BURSTY, 3);
        @(negedge clk);
        U = edge_no + 2;
        upset_at(U, 4'b0001, 1);
        wait_edge(U + ((phase == 1) ? 100 : 280));
        note((phase == 1) ? "core reset during a restore" : "core reset during a replay");
        @(negedge clk);
        rst_n = 0;
        upset_at(edge_no + 8, 4'b0010, 2);
        tick(10);
        ring_read(REG_CONTROL, value, 0);
        tick(12);
        rst_n = 1;
        fe_set(FE_BURSTY, 9);
      end

      // first-cycle accesses after the reset
      release_edge = edge_no + 1;
      fe_sched[release_edge + 2] = 1;
      wait_loaded();
      ring_read(REG_FILL_LEVEL, value);
      if (value !== 32'h1f0)
        fail("FILL_LEVEL lost in a core reset");
      capture(0, NONE, NONE, 4'b0000, aborted, S, B);
      if (aborted)
        fail("first checkpoint after reset aborted");
      wait_ready(64);
      check_core_regs("after a core reset");
    end

    note("core reset with no epoch: upset restores nothing");
    core_reset(22);
    wait_loaded();
    tick(10);
    @(negedge clk);
    upset_at(edge_no + 2, 4'b0001, 1);
    tick(40);
    check_core_regs("upset after reset");

    // measure how long a CONTROL write takes to reach the core
    note("core reset in each cycle of a control write");
    wait_ready(100);
    fork
      ring_write(REG_CONTROL, 32'h2);
      begin
        int start;
        @(negedge ring_clk);
        start = edge_no;
        while (acc_cap_ready === 1'b1 && edge_no < start + 200)
          @(negedge clk);
        transfer = edge_no - start;
      end
    join
    note($sformatf("a control write reaches the core %0d cycles after its frame", transfer));
    for (int offset = 0; offset <= transfer + 3; offset++) begin
      logic [31:0] control;
      control = (offset % 2 == 0) ? 32'h3 : 32'h2;
      reset_during_write(offset, control, 0);
      wait_loaded();
      tick(16);
      expect_bit($sformatf("acc_cap_ready after a reset %0d cycles into a control write", offset),
                 acc_cap_ready, capture_enabled());
    end
    ring_write(REG_CONTROL, 32'h3);
    wait_ready(200);
    ring_write(REG_FILL_LEVEL, 32'h180);
    check_core_regs("end of the reset test");
  endtask

  task automatic test_ringreset();
    int S;
    int B;
    int U;
    int transfer;
    bit aborted;
    bit out_valid;
    logic [47:0] out_data;
    logic [31:0] value;
    bench_start();
    fe_set(FE_BURSTY, 9);
    checkpoint(S, B);

    note("ring reset during ring traffic");
    fork
      begin
        for (int n = 0; n < 24; n++) begin
          logic [31:0] noise;
          noise = rand32();
          @(negedge ring_clk);
          ring_in_valid = 1;
          ring_in_data = (n % 3 == 0) ? {2'b00, BLOCK_ID, 8'h00, 32'h0}
                                      : {noise[1:0], 6'h05 + 6'(n % 7), noise[15:8], rand32()};
        end
        @(negedge ring_clk);
        ring_in_valid = 0;
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    note("ring frame at the first ring edge out of reset");
    ring_reset(4, 0);
    while (ring_up_count < 2)
      @(negedge ring_clk);
    ring_frame({1'b0, 1'b0, BLOCK_ID, 8'h00, 32'h0}, out_valid, out_data, 1);
    if (!out_valid || out_data[46] !== 1'b1 || out_data[31:0] !== ID_VALUE)
      fail($sformatf("first ring frame after a ring reset returned valid %b frame %h", out_valid, out_data));

    note("ring reset restores the reset image in the core");
    ring_write(REG_CONTROL, 32'h2);
    ring_write(REG_FILL_LEVEL, 32'h20);
    settle();
    ring_reset(4);
    ring_read(REG_CONTROL, value);
    ring_read(REG_FILL_LEVEL, value);
    wait_ready(150);

    note("ring reset in mid capture and restore");
    fork
      capture(0, NONE, NONE, 4'b0000, aborted, S, B);
      begin
        tick(60);
        ring_reset(4);
      end
    join
    wait_ready(64);
    tick(50);
    @(negedge clk);
    U = edge_no + 2;
    upset_at(U, 4'b0001, 1);
    tick(100);
    ring_reset(4);
    wait_rollback_done();

    note("ring reset in each cycle of a control write");
    wait_ready(100);
    fork
      ring_write(REG_CONTROL, 32'h2);
      begin
        int start;
        @(negedge ring_clk);
        start = edge_no;
        while (acc_cap_ready === 1'b1 && edge_no < start + 200)
          @(negedge clk);
        transfer = edge_no - start;
      end
    join
    ring_write(REG_CONTROL, 32'h3);
    wait_ready(150);
    for (int offset = 0; offset <= transfer + 3; offset++) begin
      reset_during_write(offset, 32'h2, 1);
      tick(CONTROL_SETTLE + 15);
      expect_bit($sformatf("acc_cap_ready after a ring reset %0d cycles into a control write", offset),
                 acc_cap_ready, 1'b1);
    end
    ring_read(REG_CONTROL, value);
    check_core_regs("after ring resets");

    note("both resets together during a checkpoint");
    fork
      capture(0, NONE, NONE, 4'b0000, aborted, S, B);
      begin
        tick(80);
        @(negedge clk);
        rst_n = 0;
        ring_rst_n = 0;
        tick(22);
        rst_n = 1;
        ring_rst_n = 1;
        fe_sched[edge_no + 3] = 1;
      end
    join
    while (ring_up_count < 2)
      @(negedge ring_clk);
    ring_frame({1'b0, 1'b0, BLOCK_ID, 8'h01, 32'h0}, out_valid, out_data, 1);
    if (!out_valid)
      fail("first ring frame after both resets not forwarded");
    wait_loaded();
    capture(0, NONE, NONE, 4'b0000, aborted, S, B);
    wait_ready(64);
    tick(100);
    rollback_now(4'b0001, U);
    check_core_regs("after both resets");
  endtask

  task automatic test_tag();
    int S;
    int B;
    int U;
    bench_start();
    fe_counter = 9'h1e0;
    fe_set(FE_BURSTY, 3);
    tick(300);
    note("tag mismatch");
    fe_tag_jump = 5;
    tick(100);
    fe_tag_jump = 200;
    tick(100);
    check_core_regs("tag mismatches");

    note("core reset while the front-end keeps counting");
    core_reset(22);
    wait_loaded();
    tick(200);
    check_core_regs("tag after a core reset");

    note("tag mismatch while a rollback runs");
    checkpoint(S, B);
    tick(100);
    @(negedge clk);
    U = edge_no + 2;
    upset_at(U, 4'b0001, 1);
    wait_edge(U + 100);
    fe_tag_jump = 3;
    wait_rollback_done();
    tick(100);
    check_core_regs("tag mismatch during a rollback");
    clear_status();
    check_core_regs("after clearing the status");
  endtask

  // Read COUNT_ROLLBACK at every ring edge while restarts of a marked epoch fail until the failure
  // count reaches failures, then clear it. Every read must come from one core cycle: neither half
  // falls, neither runs ahead of the rollbacks seen, no more rollbacks have failed than started, and
  // once the clear has shown, the register stays 0.
  task automatic watch_failure_counts(int failures);
    bit sent [64];
    bit clear_request;
    bit clear_sent;
    bit cleared;
    bit stop;
    int checked;
    logic [15:0] last_started;
    logic [15:0] last_failed;
    foreach (sent[n])
      sent[n] = 0;
    clear_request = 0;
    clear_sent = 0;
    cleared = 0;
    stop = 0;
    checked = 0;
    last_started = 16'h0;
    last_failed = 16'h0;
    fork
      begin
        int U;
        while (cnt_rbfail < failures) begin
          @(negedge clk);
          U = edge_no + 2;
          upset_at(U, 4'b0001 << rand_range(0, 3), 1);
          wait_edge(U + rand_range(9, 14));
        end
        wait_rollback_done();
        clear_request = 1;
        wait (clear_sent);
        tick(CONTROL_SETTLE + 40);
        stop = 1;
      end
      begin
        int R;
        logic [31:0] value;
        for (int tail = 0; tail < 3; ) begin
          @(negedge ring_clk);
          R = ring_edge_no - 1;
          if (sent[R & 63]) begin
            sent[R & 63] = 0;
            value = ring_res_data[R & 63][31:0];
            checked++;
            if (clear_sent && value == 32'h0) begin
              cleared = 1;
            end else if (cleared) begin
              fail($sformatf("COUNT_ROLLBACK is %h after the clear command showed", value));
            end else begin
              if (value[15:0] < last_started || value[31:16] < last_failed)
                fail($sformatf("COUNT_ROLLBACK went from %h to %h", {last_failed, last_started}, value));
              if (value[31:16] > value[15:0])
                fail($sformatf("COUNT_ROLLBACK %h shows more failed rollbacks than started", value));
              if (value[15:0] > cnt_rb || value[31:16] > cnt_rbfail)
                fail($sformatf("COUNT_ROLLBACK %h is ahead of %0d rollbacks and %0d failures", value, cnt_rb,
                               cnt_rbfail));
              last_started = value[15:0];
              last_failed = value[31:16];
            end
          end
          if (stop) begin
            ring_in_valid = 0;
            tail++;
          end else if (clear_request && !clear_sent) begin
            ring_in_valid = 1;
            ring_in_data = {1'b1, 1'b0, BLOCK_ID, 8'(REG_COMMAND), 32'h2};
            clear_sent = 1;
          end else begin
            ring_in_valid = 1;
            ring_in_data = {1'b0, 1'b0, BLOCK_ID, 8'(REG_COUNT_ROLLBACK), 32'h0};
            sent[(ring_edge_no + 1) & 63] = 1;
          end
        end
      end
    join
    if (!cleared)
      fail("COUNT_ROLLBACK did not clear");
    model_clear_status();
    note($sformatf("%0d reads of COUNT_ROLLBACK up to %0d failed rollbacks and the clear", checked, failures));
  endtask

  task automatic test_ring();
    int S;
    int B;
    int U;
    bit aborted;
    bit out_valid;
    logic [47:0] out_data;
    logic [31:0] value;
    logic [31:0] pattern;
    int unlisted [6] = '{8'h09, 8'h0f, 8'h18, 8'h20, 8'h7f, 8'hff};
    int writable [8] = '{REG_CONTROL, REG_FILL_LEVEL, REG_SCRUB_INTERVAL, REG_INJECT,
                         REG_MASK_LO, REG_MASK_HI, REG_MASK_CHECK, REG_CONTROL};
    bench_start();
    fe_set(FE_BURSTY, 9);

    note("identity, unlisted and read-only registers");
    ring_read(REG_ID, value);
    ring_read(REG_COMMAND, value);
    foreach (unlisted[n]) begin
      ring_write(unlisted[n], rand32());
      ring_read(unlisted[n], value);
    end
    ring_write(REG_ID, 32'h1234_5678);
    ring_read(REG_ID, value);
    for (int register = REG_STATUS; register <= REG_COUNT_VERIFY; register++)
      ring_write(register, 32'hffff_ffff);
    check_core_regs("writes to read-only registers");

    note("frames for other blocks and answered frames pass through");
    for (int n = 0; n < 60; n++) begin
      logic [31:0] noise;
      noise = rand32();
      @(negedge ring_clk);
      ring_in_valid = (rand_range(0, 3) != 0);
      if (n % 4 == 0)
        ring_in_data = {noise[0], 1'b1, BLOCK_ID, noise[15:8], rand32()};
      else
        ring_in_data = {noise[1:0], BLOCK_ID + 6'(rand_range(1, 62)), noise[15:8], rand32()};
    end
    @(negedge ring_clk);
    ring_in_valid = 0;

    note("read and write of every writable register");
    foreach (writable[n]) begin
      for (int pass = 0; pass < 3; pass++) begin
        pattern = (pass == 0) ? 32'hffff_ffff : (pass == 1) ? 32'h0 : rand32();
        if (writable[n] == REG_INJECT)
          pattern[0] = 0;
        ring_write(writable[n], pattern);
        ring_read(writable[n], value);
      end
    end
    ring_write(REG_CONTROL, 32'h3);
    ring_write(REG_FILL_LEVEL, 32'h180);
    ring_write(REG_SCRUB_INTERVAL, 32'h40);
    ring_write(REG_INJECT, 32'h0);
    ring_write(REG_MASK_LO, 32'h0);
    ring_write(REG_MASK_HI, 32'h0);
    ring_write(REG_MASK_CHECK, 32'h0);
    settle();

    note("capture disabled");
    ring_write(REG_CONTROL, 32'h2);
    settle();
    expect_bit("acc_cap_ready with capture disabled", acc_cap_ready, 1'b0);
    ring_write(REG_CONTROL, 32'h3);
    wait_ready(CONTROL_SETTLE);

    note("abort command during a checkpoint");
    checkpoint(S, B);
    tick(50);
    fork
      capture(75, NONE, NONE, 4'b0000, aborted, S, B);
      begin
        tick(200);
        ring_write(REG_COMMAND, 32'h1);
      end
    join
    if (!aborted)
      fail("checkpoint not aborted by the ring command");
    wait_ready(64);
    rollback_now(4'b0001, U);
    check_core_regs("abort command");

    note("abort command with no checkpoint in progress");
    ring_write(REG_COMMAND, 32'h1);
    settle();
    checkpoint(S, B);
    check_core_regs("idle abort command");

    note("failed rollback counts read at every ring edge");
    fe_set(FE_OFF, 0);
    for (int n = 0; n < 520; n++)
      fe_sched[edge_no + 5 + n] = 1;
    tick(560);
    clear_status();
    watch_failure_counts(6200);
    check_core_regs("failed rollback count");
    fe_set(FE_BURSTY, 9);

    note("clear command");
    clear_status();
    check_core_regs("clear command");
  endtask

  // ---------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------

  task automatic finish_run();
    settle();
    if (fig_capture >= 0)
      $display("FIGURE capture_cycles %0d", fig_capture);
    if (fig_restore >= 0)
      $display("FIGURE restore_cycles %0d", fig_restore);
    if (fig_u2r >= 0)
      $display("FIGURE upset_to_restore_cycles %0d", fig_u2r);
    if (fig_gap >= 0)
      $display("FIGURE replay_gap_cycles %0d", fig_gap);
    if (fig_kcycle >= 0)
      $display("FIGURE log_samples_per_kcycle %0d", fig_kcycle);
    note($sformatf("%0d edges, %0d samples, %0d replayed, %0d rollbacks", edge_no, smp_count,
                   replay_total, cnt_rb));
    if (test_name == "workload" && fig_kcycle < 250)
      fail($sformatf("log_samples_per_kcycle %0d is below 250", fig_kcycle));
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("testbench check failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic configure();
    string text;
    period_ns = 7.5;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = FAR;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = FAR;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 32'h1234_5677);
    void'(rand32());
    ring_period_ns = 40.0;

    // Ring phase keeps 0.3 ns from every clk edge
    ring_phase_ns = 1.0 + real'(rand_range(0, 390)) * 0.1;
    if (period_ns == 7.5) begin
      real fraction;
      fraction = ring_phase_ns - 2.5 * $floor(ring_phase_ns / 2.5);
      if (fraction < 0.3 || fraction > 2.2)
        ring_phase_ns = ring_phase_ns + 0.6;
      else if (fraction > 0.95 && fraction < 1.55)
        ring_phase_ns = ring_phase_ns + 0.7;
    end
    $display("[%s] seed %0d, clk %0.3f ns, ring_clk %0.1f ns with phase %0.2f ns", test_name, seed,
             period_ns, ring_period_ns, ring_phase_ns);
  endtask

  task automatic init_state();
    clk = 0;
    ring_clk = 0;
    sample_clk = 0;
    ring_sample_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 8'h0;
    acc_cap_valid = 0;
    acc_cap_data = 128'h0;
    acc_cap_last = 0;
    fe_valid = 0;
    fe_data = 32'h0;
    fe_tag = 9'h0;
    upset = 4'h0;
    upset_prev = 4'h0;
    ring_in_valid = 0;
    ring_in_data = 48'h0;
    edge_no = 0;
    ring_edge_no = 0;
    up_count = 0;
    ring_up_count = 0;
    armed = 0;
    ring_armed = 0;
    errors = 0;
    watchdog_edge = 400000;
    smp_count = 0;
    uniq_next = 0;
    window_lo = FAR;
    window_hi = FAR;
    window_count = 0;
    replays_in_rollback = 0;
    replay_total = 0;
    live_count = 0;
    cm_slot = 0;
    rst_fall_time = 0;
    ctrl_settle_edge = 0;
    req_prev = 0;
    req_unknown = 0;
    fe_mode = FE_OFF;
    fe_gap_mean = 9;
    fe_period = 4;
    fe_burst_left = 0;
    fe_gap_left = 0;
    fe_counter = 9'h0;
    fe_tag_jump = 0;
    fig_capture = NONE;
    fig_restore = NONE;
    fig_u2r = NONE;
    fig_gap = NONE;
    fig_kcycle = NONE;
    ring_prev_valid = 0;
    ring_prev_up = 0;
    ring_prev_core_reset = 0;
    ring_prev_core_up = 0;
    for (int n = 0; n < 64; n++) begin
      ring_res_valid[n] = 0;
      ring_res_data[n] = 48'h0;
    end
    for (int n = 0; n <= 8; n++)
      shadow[n] = 32'h0;
    shadow_reset();
    ctrl_settle_edge = 0;
    model_core_reset();
  endtask

  initial begin
    init_state();
    configure();
    fork
      run_core_clock();
      run_ring_clock();
    join_none
    fe_counter = 9'(rand32());
    case (test_name)
      "basic":     test_basic();
      "smoke":     test_basic();
      "workload":  test_workload();
      "upsets":    test_upsets();
      "commit":    test_commit();
      "log":       test_log();
      "errors":    test_errors();
      "logerr":    test_logerr();
      "reset":     test_reset();
      "ringreset": test_ringreset();
      "tag":       test_tag();
      "ring":      test_ring();
      "ecc":       test_ecc();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Protocol assertions
  // ---------------------------------------------------------------------

  a_rollback_one_cycle: assert property (@(posedge sample_clk) disable iff (!armed || rst_n !== 1'b1)
      acc_rollback |=> !acc_rollback)
    else fail("acc_rollback high for more than one cycle");

  a_no_beat_after_pulse: assert property (@(posedge sample_clk) disable iff (!armed || rst_n !== 1'b1)
      acc_restore_valid |-> !($past(acc_rollback, 1) || $past(acc_rollback, 2) || $past(acc_rollback, 3) ||
                              $past(acc_rollback, 4) || $past(acc_rollback, 5)))
    else fail("restore beat between U+3 and U+7");

  a_last_with_valid: assert property (@(posedge sample_clk) disable iff (!armed || rst_n !== 1'b1)
      acc_restore_last |-> acc_restore_valid)
    else fail("acc_restore_last without acc_restore_valid");

  a_sample_error_on_replay: assert property (@(posedge sample_clk) disable iff (!armed || rst_n !== 1'b1)
      acc_sample_error |-> acc_sample_valid && acc_sample_replay)
    else fail("acc_sample_error outside a replayed sample");

  a_ready_holds_in_checkpoint: assert property (@(posedge sample_clk) disable iff (!armed || rst_n !== 1'b1)
      (cap_state == CAP_ACTIVE && cap_B == NONE && edge_no > abort_window_until) |-> acc_cap_ready)
    else fail("acc_cap_ready fell inside a checkpoint");

endmodule
