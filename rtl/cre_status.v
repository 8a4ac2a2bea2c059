// Core status and counters

module cre_status (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         clear,
    input  wire [9:0]   fill_level,

    // Sequencer
    input  wire [2:0]   state,
    input  wire         committed,
    input  wire         epoch,
    input  wire         not_restorable,
    input  wire         not_replayable,
    input  wire [8:0]   head,
    input  wire [8:0]   committed_start,
    input  wire [9:0]   fill,

    // Events
    input  wire         commit,
    input  wire         capture_discard,
    input  wire         rollback_start,
    input  wire         upset_no_epoch,
    input  wire         restore_fail,
    input  wire         sample_fail,
    input  wire         fail_store,
    input  wire         fail_crc,
    input  wire [1:0]   restore_corrected,
    input  wire         replay_corrected,
    input  wire [1:0]   scrub_fixed,
    input  wire         scrub_fail,
    input  wire         tag_mismatch,

    // Error injection
    input  wire         inject_arm,
    input  wire         inject_applied,
    output reg          inject_armed,

    output reg          acc_ckpt_request,
    output wire [188:0] status_image
);

    // Saturating count
    function [15:0] count_up;
        input [15:0] value;
        input [1:0]  amount;
        reg   [16:0] sum;
        begin
            sum = {1'b0, value} + {15'd0, amount};
            count_up = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // Register the events first, which keeps the unit paths short
    reg       seen_commit;
    reg       seen_discard;
    reg       seen_rollback;
    reg       seen_marked;
    reg       seen_no_epoch;
    reg       seen_restore_fail;
    reg       seen_sample_fail;
    reg       seen_fail_store;
    reg       seen_fail_crc;
    reg [1:0] seen_restore_corrected;
    reg       seen_replay_corrected;
    reg [1:0] seen_scrub_fixed;
    reg       seen_scrub_fail;
    reg       seen_tag_mismatch;
    reg       seen_inject;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_commit            <= 1'b0;
            seen_discard           <= 1'b0;
            seen_rollback          <= 1'b0;
            seen_marked            <= 1'b0;
            seen_no_epoch          <= 1'b0;
            seen_restore_fail      <= 1'b0;
            seen_sample_fail       <= 1'b0;
            seen_fail_store        <= 1'b0;
            seen_fail_crc          <= 1'b0;
            seen_restore_corrected <= 2'd0;
            seen_replay_corrected  <= 1'b0;
            seen_scrub_fixed       <= 2'd0;
            seen_scrub_fail        <= 1'b0;
            seen_tag_mismatch      <= 1'b0;
            seen_inject            <= 1'b0;
        end else begin
            seen_commit            <= commit;
            seen_discard           <= capture_discard;
            seen_rollback          <= rollback_start;
            seen_marked            <= rollback_start & (not_restorable | not_replayable);
            seen_no_epoch          <= upset_no_epoch;
            seen_restore_fail      <= restore_fail;
            seen_sample_fail       <= sample_fail;
            seen_fail_store        <= fail_store;
            seen_fail_crc          <= fail_crc;
            seen_restore_corrected <= restore_corrected;
            seen_replay_corrected  <= replay_corrected;
            seen_scrub_fixed       <= scrub_fixed;
            seen_scrub_fail        <= scrub_fail;
            seen_tag_mismatch      <= tag_mismatch;
            seen_inject            <= inject_applied;
        end
    end

    // Counters
    reg [15:0] committed_count;
    reg [15:0] discarded_count;
    reg [15:0] rollback_count;
    reg [15:0] failed_count;
    reg [15:0] restore_fix_count;
    reg [15:0] replay_fix_count;
    reg [15:0] scrub_fix_count;
    reg [15:0] no_epoch_count;
    reg [15:0] tag_count;

    // Count each failed rollback once
    reg  failed_this;
    wire rollback_failure = seen_restore_fail | seen_sample_fail;
    wire first_failure    = rollback_failure & ~failed_this;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_count   <= 16'd0;
            discarded_count   <= 16'd0;
            rollback_count    <= 16'd0;
            failed_count      <= 16'd0;
            restore_fix_count <= 16'd0;
            replay_fix_count  <= 16'd0;
            scrub_fix_count   <= 16'd0;
            no_epoch_count    <= 16'd0;
            tag_count         <= 16'd0;
        end else if (clear) begin
            committed_count   <= 16'd0;
            discarded_count   <= 16'd0;
            rollback_count    <= 16'd0;
            failed_count      <= 16'd0;
            restore_fix_count <= 16'd0;
            replay_fix_count  <= 16'd0;
            scrub_fix_count   <= 16'd0;
            no_epoch_count    <= 16'd0;
            tag_count         <= 16'd0;
        end else begin
            committed_count   <= count_up(committed_count, {1'b0, seen_commit});
            discarded_count   <= count_up(discarded_count, {1'b0, seen_discard});
            rollback_count    <= count_up(rollback_count, {1'b0, seen_rollback});
            failed_count      <= count_up(failed_count, {1'b0, first_failure});
            restore_fix_count <= count_up(restore_fix_count, {1'b0, seen_restore_corrected[0]} + {1'b0, seen_restore_corrected[1]});
            replay_fix_count  <= count_up(replay_fix_count, {1'b0, seen_replay_corrected});
            scrub_fix_count   <= count_up(scrub_fix_count, {1'b0, seen_scrub_fixed[0]} + {1'b0, seen_scrub_fixed[1]});
            no_epoch_count    <= count_up(no_epoch_count, {1'b0, seen_no_epoch});
            tag_count         <= count_up(tag_count, {1'b0, seen_tag_mismatch});
        end
    end

    // Sticky flags
    reg rollback_failed;
    reg failed_store;
    reg failed_crc;
    reg failed_log;
    reg failed_marked;
    reg no_epoch;
    reg tag_wrong;
    reg scrub_failed;
    reg inject_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rollback_failed <= 1'b0;
            failed_store    <= 1'b0;
            failed_crc      <= 1'b0;
            failed_log      <= 1'b0;
            failed_marked   <= 1'b0;
            no_epoch        <= 1'b0;
            tag_wrong       <= 1'b0;
            scrub_failed    <= 1'b0;
            inject_done     <= 1'b0;
        end else if (clear) begin
            rollback_failed <= 1'b0;
            failed_store    <= 1'b0;
            failed_crc      <= 1'b0;
            failed_log      <= 1'b0;
            failed_marked   <= 1'b0;
            no_epoch        <= 1'b0;
            tag_wrong       <= 1'b0;
            scrub_failed    <= 1'b0;
            inject_done     <= 1'b0;
        end else begin
            rollback_failed <= rollback_failed | rollback_failure;
            failed_store    <= failed_store | seen_fail_store;
            failed_crc      <= failed_crc | seen_fail_crc;
            failed_log      <= failed_log | seen_sample_fail;
            failed_marked   <= failed_marked | seen_marked;
            no_epoch        <= no_epoch | seen_no_epoch;
            tag_wrong       <= tag_wrong | seen_tag_mismatch;
            scrub_failed    <= scrub_failed | seen_scrub_fail;
            inject_done     <= inject_done | seen_inject;
        end
    end

    // Injection and checkpoint request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failed_this      <= 1'b0;
            inject_armed     <= 1'b0;
            acc_ckpt_request <= 1'b0;
        end else begin
            failed_this      <= ~seen_rollback & (failed_this | rollback_failure);
            inject_armed     <= inject_arm | (inject_armed & ~inject_applied);
            acc_ckpt_request <= ~committed | not_restorable | not_replayable | (fill >= fill_level);
        end
    end

    // Status image for the ring
    wire [16:0] status_word = {inject_done,
                               1'b0,
                               scrub_failed,
                               tag_wrong,
                               no_epoch,
                               failed_marked,
                               failed_log,
                               failed_crc,
                               failed_store,
                               rollback_failed,
                               state,
                               not_replayable,
                               not_restorable,
                               epoch,
                               committed};

    assign status_image = {fill, committed_start, head,
                           tag_count,
                           no_epoch_count, scrub_fix_count,
                           replay_fix_count, restore_fix_count,
                           failed_count, rollback_count,
                           discarded_count, committed_count,
                           status_word};

endmodule
