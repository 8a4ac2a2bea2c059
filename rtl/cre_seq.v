// Triplicated sequencer

module cre_seq (
    input  wire       clk,
    input  wire       rst_pin_n,
    input  wire       test_mode,
    output wire       core_rst_n,

    input  wire [3:0] upset,

    input  wire       capture_start,
    input  wire       capture_abort,
    input  wire       capture_commit,
    input  wire       log_write,
    input  wire       log_written,
    input  wire       overwrite_committed,
    input  wire       overwrite_capture,
    input  wire       restore_launch,
    input  wire       replay_read,
    input  wire       replay_end,
    input  wire       rollback_fail,
    input  wire       scrub_fail,

    // Voted registers for the units
    output wire [2:0] state,
    output wire       committed,
    output wire       epoch,
    output wire       not_restorable,
    output wire       not_replayable,
    output wire       capture_not_replayable,
    output wire       replay_select,
    output wire [8:0] head,
    output wire [8:0] committed_start,
    output wire [8:0] capture_start_pointer,
    output wire [8:0] replay_pointer,

    // Decisions of this cycle
    output wire       upset_rise,
    output wire       rollback_start,
    output wire       upset_no_epoch,
    output wire       capture_discard,
    output wire       commit,
    output wire       capture_begin
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] CAPTURE = 3'd1;

    wire [44:0] copy0;
    wire [44:0] copy1;
    wire [44:0] copy2;
    wire [8:0]  upset0;
    wire [8:0]  upset1;
    wire [8:0]  upset2;
    wire [2:0]  copy_rst_n;

    cre_seq_copy u_copy0 (
        .clk                 (clk),
        .rst_pin_n           (rst_pin_n),
        .test_mode           (test_mode),
        .rst_sync_n          (copy_rst_n[0]),
        .upset               (upset),
        .copy0               (copy0),
        .copy1               (copy1),
        .copy2               (copy2),
        .upset0              (upset0),
        .upset1              (upset1),
        .upset2              (upset2),
        .capture_start       (capture_start),
        .capture_abort       (capture_abort),
        .capture_commit      (capture_commit),
        .log_write           (log_write),
        .log_written         (log_written),
        .overwrite_committed (overwrite_committed),
        .overwrite_capture   (overwrite_capture),
        .restore_launch      (restore_launch),
        .replay_read         (replay_read),
        .replay_end          (replay_end),
        .rollback_fail       (rollback_fail),
        .scrub_fail          (scrub_fail),
        .own                 (copy0),
        .own_upset           (upset0)
    );

    cre_seq_copy u_copy1 (
        .clk                 (clk),
        .rst_pin_n           (rst_pin_n),
        .test_mode           (test_mode),
        .rst_sync_n          (copy_rst_n[1]),
        .upset               (upset),
        .copy0               (copy0),
        .copy1               (copy1),
        .copy2               (copy2),
        .upset0              (upset0),
        .upset1              (upset1),
        .upset2              (upset2),
        .capture_start       (capture_start),
        .capture_abort       (capture_abort),
        .capture_commit      (capture_commit),
        .log_write           (log_write),
        .log_written         (log_written),
        .overwrite_committed (overwrite_committed),
        .overwrite_capture   (overwrite_capture),
        .restore_launch      (restore_launch),
        .replay_read         (replay_read),
        .replay_end          (replay_end),
        .rollback_fail       (rollback_fail),
        .scrub_fail          (scrub_fail),
        .own                 (copy1),
        .own_upset           (upset1)
    );

    cre_seq_copy u_copy2 (
        .clk                 (clk),
        .rst_pin_n           (rst_pin_n),
        .test_mode           (test_mode),
        .rst_sync_n          (copy_rst_n[2]),
        .upset               (upset),
        .copy0               (copy0),
        .copy1               (copy1),
        .copy2               (copy2),
        .upset0              (upset0),
        .upset1              (upset1),
        .upset2              (upset2),
        .capture_start       (capture_start),
        .capture_abort       (capture_abort),
        .capture_commit      (capture_commit),
        .log_write           (log_write),
        .log_written         (log_written),
        .overwrite_committed (overwrite_committed),
        .overwrite_capture   (overwrite_capture),
        .restore_launch      (restore_launch),
        .replay_read         (replay_read),
        .replay_end          (replay_end),
        .rollback_fail       (rollback_fail),
        .scrub_fail          (scrub_fail),
        .own                 (copy2),
        .own_upset           (upset2)
    );

    // Majority of the three synchronized resets for the rest of the core
    assign core_rst_n = (copy_rst_n[0] & copy_rst_n[1]) |
                        (copy_rst_n[0] & copy_rst_n[2]) |
                        (copy_rst_n[1] & copy_rst_n[2]);

    // Separate voters for the units
    wire [44:0] voted       = (copy0 & copy1) | (copy0 & copy2) | (copy1 & copy2);
    wire [8:0]  voted_upset = (upset0 & upset1) | (upset0 & upset2) | (upset1 & upset2);

    assign state                  = voted[2:0];
    assign committed              = voted[3];
    assign epoch                  = voted[4];
    assign not_restorable         = voted[5];
    assign not_replayable         = voted[6];
    assign capture_not_replayable = voted[7];
    assign replay_select          = voted[8];
    assign head                   = voted[17:9];
    assign committed_start        = voted[26:18];
    assign capture_start_pointer  = voted[35:27];
    assign replay_pointer         = voted[44:36];

    // Same decisions as inside the copies
    wire in_capture = (state == CAPTURE);

    assign upset_rise      = voted_upset[8] & (|(voted_upset[3:0] & ~voted_upset[7:4]));
    assign rollback_start  = upset_rise & committed;
    assign upset_no_epoch  = upset_rise & ~committed;
    assign capture_discard = (in_capture | ((state == IDLE) & capture_start)) & (upset_rise | capture_abort);
    assign commit          = in_capture & capture_commit & ~upset_rise;
    assign capture_begin   = (state == IDLE) & capture_start & ~upset_rise & ~capture_abort;

endmodule
