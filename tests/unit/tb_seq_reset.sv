// Sequencer reset voter unit test

`timescale 1ns / 1ps

module tb_seq_reset;

    localparam real PERIOD = 7.5;

    logic       clk = 1'b0;
    logic       rst_pin_n = 1'b0;
    logic [3:0] upset = '0;
    logic       capture_start = 1'b0;
    logic       capture_abort = 1'b0;
    logic       capture_commit = 1'b0;
    logic       log_write = 1'b0;
    logic       log_written = 1'b0;
    logic       overwrite_committed = 1'b0;
    logic       overwrite_capture = 1'b0;
    logic       restore_launch = 1'b0;
    logic       replay_read = 1'b0;
    logic       replay_end = 1'b0;
    logic       rollback_fail = 1'b0;
    logic       scrub_fail = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // Outputs of one sequencer, in one vector
    localparam int WIDTH = 1 + 3 + 1 + 1 + 1 + 1 + 1 + 1 + 4 * 9 + 6;

    wire [WIDTH-1:0] dut_outputs;
    wire [WIDTH-1:0] reference_outputs;

    // The sequencer under test and an undisturbed reference with the same inputs
    `define SEQUENCER(NAME, OUTPUTS)                                  \
    cre_seq NAME (                                                    \
        .clk                    (clk),                                \
        .rst_pin_n              (rst_pin_n),                          \
        .test_mode              (1'b0),                               \
        .core_rst_n             (OUTPUTS[WIDTH-1]),                   \
        .upset                  (upset),                              \
        .capture_start          (capture_start),                      \
        .capture_abort          (capture_abort),                      \
        .capture_commit         (capture_commit),                     \
        .log_write              (log_write),                          \
        .log_written            (log_written),                        \
        .overwrite_committed    (overwrite_committed),                \
        .overwrite_capture      (overwrite_capture),                  \
        .restore_launch         (restore_launch),                     \
        .replay_read            (replay_read),                        \
        .replay_end             (replay_end),                         \
        .rollback_fail          (rollback_fail),                      \
        .scrub_fail             (scrub_fail),                         \
        .state                  (OUTPUTS[WIDTH-2:WIDTH-4]),           \
        .committed              (OUTPUTS[WIDTH-5]),                   \
        .epoch                  (OUTPUTS[WIDTH-6]),                   \
        .not_restorable         (OUTPUTS[WIDTH-7]),                   \
        .not_replayable         (OUTPUTS[WIDTH-8]),                   \
        .capture_not_replayable (OUTPUTS[WIDTH-9]),                   \
        .replay_select          (OUTPUTS[WIDTH-10]),                  \
        .head                   (OUTPUTS[WIDTH-11:WIDTH-19]),         \
        .committed_start        (OUTPUTS[WIDTH-20:WIDTH-28]),         \
        .capture_start_pointer  (OUTPUTS[WIDTH-29:WIDTH-37]),         \
        .replay_pointer         (OUTPUTS[WIDTH-38:WIDTH-46]),         \
        .upset_rise             (OUTPUTS[5]),                         \
        .rollback_start         (OUTPUTS[4]),                         \
        .upset_no_epoch         (OUTPUTS[3]),                         \
        .capture_discard        (OUTPUTS[2]),                         \
        .commit                 (OUTPUTS[1]),                         \
        .capture_begin          (OUTPUTS[0])                          \
    );

    `SEQUENCER(dut, dut_outputs)
    `SEQUENCER(reference, reference_outputs)

    // Names of the output fields, most significant first
    function automatic string field_of(input int bit_index);
        int position = WIDTH - 1 - bit_index;
        if (position == 0)  return "core_rst_n";
        if (position <= 3)  return "state";
        if (position == 4)  return "committed";
        if (position == 5)  return "epoch";
        if (position == 6)  return "not_restorable";
        if (position == 7)  return "not_replayable";
        if (position == 8)  return "capture_not_replayable";
        if (position == 9)  return "replay_select";
        if (position <= 18) return "head";
        if (position <= 27) return "committed_start";
        if (position <= 36) return "capture_start_pointer";
        if (position <= 45) return "replay_pointer";
        return "decision";
    endfunction

    int errors = 0;
    int cycle = 0;
    bit comparing = 1'b0;
    string phase = "reset";

    // Compare every output with the reference in the middle of each cycle
    always @(negedge clk) begin
        cycle++;
        if (comparing && dut_outputs !== reference_outputs) begin
            errors++;
            if (errors <= 10) begin
                for (int index = WIDTH - 1; index >= 0; index--) begin
                    if (dut_outputs[index] !== reference_outputs[index]) begin
                        $display("seq_reset: ERROR cycle %0d (%s): %s differs from the reference",
                                 cycle, phase, field_of(index));
                        break;
                    end
                end
            end
        end
    end

    // State of one copy
    function automatic logic [53:0] copy_state(input bit of_dut, input int copy);
        if (of_dut) begin
            case (copy)
                0:       return {dut.upset0, dut.copy0};
                1:       return {dut.upset1, dut.copy1};
                default: return {dut.upset2, dut.copy2};
            endcase
        end
        case (copy)
            0:       return {reference.upset0, reference.copy0};
            1:       return {reference.upset1, reference.copy1};
            default: return {reference.upset2, reference.copy2};
        endcase
    endfunction

    function automatic logic copy_reset_n(input int copy);
        case (copy)
            0:       return dut.u_copy0.rst_sync_n;
            1:       return dut.u_copy1.rst_sync_n;
            default: return dut.u_copy2.rst_sync_n;
        endcase
    endfunction

    // Upset the reset synchronizer of one copy for one cycle
    //   kind 0: second stage low, as one upset flop
    //   kind 1: both stages low
    //   kind 2: the synchronizer's output forced low
    task automatic hit(input int copy, input int kind);
        case (kind)
            0: case (copy)
                   0: force dut.u_copy0.u_reset_sync.stages = 2'b01;
                   1: force dut.u_copy1.u_reset_sync.stages = 2'b01;
                   2: force dut.u_copy2.u_reset_sync.stages = 2'b01;
               endcase
            1: case (copy)
                   0: force dut.u_copy0.u_reset_sync.stages = 2'b00;
                   1: force dut.u_copy1.u_reset_sync.stages = 2'b00;
                   2: force dut.u_copy2.u_reset_sync.stages = 2'b00;
               endcase
            default: case (copy)
                   0: force dut.u_copy0.rst_sync_n = 1'b0;
                   1: force dut.u_copy1.rst_sync_n = 1'b0;
                   2: force dut.u_copy2.rst_sync_n = 1'b0;
               endcase
        endcase
    endtask

    task automatic unhit(input int copy, input int kind);
        if (kind < 2) begin
            case (copy)
                0: release dut.u_copy0.u_reset_sync.stages;
                1: release dut.u_copy1.u_reset_sync.stages;
                2: release dut.u_copy2.u_reset_sync.stages;
            endcase
        end else begin
            case (copy)
                0: release dut.u_copy0.rst_sync_n;
                1: release dut.u_copy1.rst_sync_n;
                2: release dut.u_copy2.rst_sync_n;
            endcase
        end
    endtask

    int hits = 0;
    int worst_recovery = 0;

    // Reset one copy in the middle of operation and check that the vote
    // holds and that the copy comes back from it
    task automatic disturb(input int copy, input int kind);
        bit cleared = 1'b0;
        int recovery = 0;

        hits++;
        @(negedge clk);
        #1;
        hit(copy, kind);
        @(posedge clk);
        #0.5;
        if (copy_reset_n(copy) === 1'b0 && copy_state(1'b1, copy) === '0)
            cleared = 1'b1;
        @(negedge clk);
        #1;
        unhit(copy, kind);

        // Wait for the copy's reset to end, then for its registers
        while (copy_reset_n(copy) !== 1'b1 && recovery < 8) begin
            @(posedge clk);
            #0.5;
            recovery++;
        end
        recovery = 0;
        while (copy_state(1'b1, copy) !== copy_state(1'b0, copy) && recovery < 8) begin
            @(posedge clk);
            #0.5;
            recovery++;
        end
        if (!cleared) begin
            errors++;
            $display("seq_reset: ERROR copy %0d was not reset by hit %0d (%s)", copy, kind, phase);
        end
        if (recovery > 2) begin
            errors++;
            $display("seq_reset: ERROR copy %0d differs from the vote %0d cycles after its reset (%s)",
                     copy, recovery, phase);
        end
        if (recovery > worst_recovery)
            worst_recovery = recovery;
        if (phase != "random")
            $display("seq_reset: copy %0d hit %0d in %s, state %0d, committed %b, epoch %b, head %0d, back after %0d cycles",
                     copy, kind, phase, reference.state, reference.committed, reference.epoch,
                     reference.head, recovery);
    endtask

    // Pulse one event for one cycle
    task automatic pulse(ref logic event_line);
        event_line = 1'b1;
        @(posedge clk);
        #1;
        event_line = 1'b0;
    endtask

    task automatic idle(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic expect_state(input [2:0] state, input bit committed);
        if (reference.state !== state || reference.committed !== committed) begin
            errors++;
            $display("seq_reset: ERROR %s reached state %0d committed %b, expected %0d and %b",
                     phase, reference.state, reference.committed, state, committed);
        end
    endtask

    int unsigned random_state = 32'h2545_f491;

    function automatic bit chance(input int per_mille);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return (random_state % 1000) < per_mille;
    endfunction

    initial begin
        automatic int random_cycles = 3000;

        void'($value$plusargs("cycles=%d", random_cycles));

        // Reset both sequencers
        repeat (4) @(posedge clk);
        #1;
        rst_pin_n = 1'b1;
        idle(4);
        comparing = 1'b1;

        // First checkpoint
        phase = "first checkpoint";
        pulse(capture_start);
        repeat (20) begin
            log_write = chance(500);
            idle(1);
        end
        log_write = 1'b0;
        pulse(capture_commit);
        idle(2);
        expect_state(3'd0, 1'b1);

        // Second checkpoint, hit twice while it runs
        phase = "capture";
        pulse(capture_start);
        log_write = 1'b1;
        idle(5);
        expect_state(3'd1, 1'b1);
        disturb(0, 0);
        idle(3);
        disturb(1, 1);
        log_write = 1'b0;
        pulse(capture_commit);
        idle(2);

        // Idle with a committed epoch
        phase = "idle";
        expect_state(3'd0, 1'b1);
        disturb(2, 2);
        disturb(0, 1);

        // Rollback, hit in restore and in replay
        phase = "restore";
        upset = 4'b0100;
        idle(3);
        upset = 4'b0000;
        idle(2);
        expect_state(3'd3, 1'b1);
        disturb(1, 0);
        disturb(2, 0);
        pulse(restore_launch);
        phase = "replay";
        replay_read = 1'b1;
        idle(2);
        expect_state(3'd4, 1'b1);
        disturb(2, 1);
        disturb(0, 2);
        replay_read = 1'b0;
        pulse(replay_end);
        idle(2);
        expect_state(3'd0, 1'b1);

        // Random events, a hit on each copy in turn
        phase = "random";
        $display("seq_reset: %0d random cycles, a hit every 50", random_cycles);
        for (int step = 0; step < random_cycles; step++) begin
            capture_start       = chance(50);
            capture_abort       = chance(5);
            capture_commit      = chance(30);
            log_write           = chance(300);
            log_written         = chance(100);
            overwrite_committed = chance(5);
            overwrite_capture   = chance(5);
            restore_launch      = chance(40);
            replay_read         = chance(200);
            replay_end          = chance(20);
            rollback_fail       = chance(3);
            scrub_fail          = chance(3);
            if (chance(15))
                upset = upset ^ (4'b0001 << (random_state % 4));
            if (step % 50 == 25)
                disturb((step / 50) % 3, (step / 150) % 3);
            else
                idle(1);
        end
        comparing = 1'b0;

        $display("seq_reset: %0d hits, %0d cycles, slowest copy back after %0d cycles",
                 hits, cycle, worst_recovery);
        if (errors != 0) begin
            $display("UNIT FAIL");
            $fatal(1, "seq_reset: %0d errors", errors);
        end
        $display("UNIT PASS");
        $finish;
    end

endmodule
