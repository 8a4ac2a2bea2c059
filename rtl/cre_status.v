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
    wire rollback_failure = restore_fail | sample_fail;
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
            committed_count   <= count_up(committed_count, {1'b0, commit});
            discarded_count   <= count_up(discarded_count, {1'b0, capture_discard});
            rollback_count    <= count_up(rollback_count, {1'b0, rollback_start});
            failed_count      <= count_up(failed_count, {1'b0, first_failure});
            restore_fix_count <= count_up(restore_fix_count, {1'b0, restore_corrected[0]} + {1'b0, restore_corrected[1]});
            replay_fix_count  <= count_up(replay_fix_count, {1'b0, replay_corrected});
            scrub_fix_count   <= count_up(scrub_fix_count, {1'b0, scrub_fixed[0]} + {1'b0, scrub_fixed[1]});
            no_epoch_count    <= count_up(no_epoch_count, {1'b0, upset_no_epoch});
            tag_count         <= count_up(tag_count, {1'b0, tag_mismatch});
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
            failed_store    <= failed_store | fail_store;
            failed_crc      <= failed_crc | fail_crc;
            failed_log      <= failed_log | sample_fail;
            failed_marked   <= failed_marked | (rollback_start & (not_restorable | not_replayable));
            no_epoch        <= no_epoch | upset_no_epoch;
            tag_wrong       <= tag_wrong | tag_mismatch;
            scrub_failed    <= scrub_failed | scrub_fail;
            inject_done     <= inject_done | inject_applied;
        end
    end

    // Injection and checkpoint request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failed_this      <= 1'b0;
            inject_armed     <= 1'b0;
            acc_ckpt_request <= 1'b0;
        end else begin
            failed_this      <= ~rollback_start & (failed_this | rollback_failure);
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
