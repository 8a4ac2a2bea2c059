// Restore decoder count testbench

`timescale 1ns/1ps

`ifndef DECODERS
`define DECODERS 2
`endif

module tb_decoders;

    localparam int  DECODERS    = `DECODERS;
    localparam real CLK_PERIOD  = 7.5;
    localparam real RING_PERIOD = 40.0;
    localparam real RING_PHASE  = 0.5;
    localparam real RESET_TIME  = 240.0;

    // Expected restore timing
    localparam int BEAT_STEP      = (DECODERS == 1) ? 2 : 1;
    localparam int FIRST_BEAT     = 8;
    localparam int LAST_BEAT      = FIRST_BEAT + 255 * BEAT_STEP;
    localparam int ROLLBACK_PULSE = 2;
    localparam int COMMIT_DELAY   = 6;

    // Run length and limits
    localparam int LIVE_BEFORE_CKPT  = 40;
    localparam int LIVE_BEFORE_UPSET = 40;
    localparam int UPSET_HOLD        = 4;
    localparam int SAMPLES_AFTER     = 900;
    localparam int READY_TIMEOUT     = 2000;
    localparam int MAX_ERRORS        = 10;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         sample_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    logic         acc_cap_valid = 1'b0;
    wire          acc_cap_ready;
    logic [127:0] acc_cap_data = '0;
    logic         acc_cap_last = 1'b0;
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
    logic         fe_valid = 1'b0;
    logic [31:0]  fe_data = '0;
    logic [8:0]   fe_tag = '0;
    logic [3:0]   upset = '0;
    logic         ring_in_valid = 1'b0;
    logic [47:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire  [47:0]  ring_out_data;

    elgafar_cre #(
        .RESTORE_DECODERS (DECODERS)
    ) dut (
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

    // Clocks, with a sampling strobe 10 ps before each rising edge of clk
    initial begin
        forever begin
            #(CLK_PERIOD / 2.0 - 0.01);
            sample_clk = 1'b1;
            #0.01;
            clk = 1'b1;
            sample_clk = 1'b0;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // Keep every ring_clk edge at least 0.3 ns from a clk edge
    initial begin
        #(RING_PHASE);
        forever begin
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
        end
    end

    // Checkpoint content, a fixed function of beat and lane
    function automatic logic [63:0] ckpt_word(input int beat, input int lane);
        logic [63:0] word;
        word = {32'h5eed_0000 | (lane << 12) | beat, 32'h9e37_79b9 * (beat * 2 + lane + 1)};
        return word ^ {word[40:0], word[63:41]};
    endfunction

    function automatic logic [127:0] ckpt_beat(input int beat);
        return {ckpt_word(beat, 1), ckpt_word(beat, 0)};
    endfunction

    // Front-end samples sent, in order
    typedef struct {
        int          edge_sent;
        logic [31:0] data;
        logic [8:0]  tag;
    } sample_t;

    sample_t sent [$];

    int edge_no = 0;
    int errors = 0;
    bit in_reset = 1'b1;
    bit samples_on = 1'b0;
    int samples_stop = 0;

    // Checkpoint and rollback edges, 0 until known
    int snapshot_edge = 0;
    int last_cap_edge = 0;
    int upset_edge = 0;
    int restore_end = 0;

    // Delivery state
    int live_next = 0;
    int replay_first = -1;
    int after_next = -1;
    int restore_beats = 0;
    int first_beat_edge = 0;
    int last_beat_edge = 0;
    int rollback_pulses = 0;
    int first_replay_edge = 0;
    int replayed = 0;
    int live_after = 0;
    int live_before = 0;
    bit went_live = 1'b0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= MAX_ERRORS)
            $display("ERROR edge %0d: %s", edge_no, message);
    endfunction

    // Expected restore beat at an edge, -1 for none
    function automatic int beat_at(input int edge_index);
        int offset;
        if (upset_edge == 0)
            return -1;
        offset = edge_index - upset_edge - FIRST_BEAT;
        if (offset < 0 || offset > LAST_BEAT - FIRST_BEAT || offset % BEAT_STEP != 0)
            return -1;
        return offset / BEAT_STEP;
    endfunction

    // Check one delivered or missing sample against the sent list
    function automatic void check_sample();
        sample_t expected;
        bit      due;

        // Before the rollback and up to U+2, live at F+2
        if (upset_edge == 0 || edge_no <= upset_edge + ROLLBACK_PULSE) begin
            due = (live_next < sent.size()) && (sent[live_next].edge_sent + 2 == edge_no);
            if (due) begin
                expected = sent[live_next];
                live_next++;
                if (acc_sample_valid !== 1'b1)
                    fail($sformatf("live sample %0d from edge %0d not delivered", live_next - 1,
                                   expected.edge_sent));
                else if (acc_sample_data !== expected.data || acc_sample_tag !== expected.tag ||
                         acc_sample_replay !== 1'b0)
                    fail($sformatf("live sample %h tag %0d replay %b, expected %h tag %0d replay 0",
                                   acc_sample_data, acc_sample_tag, acc_sample_replay,
                                   expected.data, expected.tag));
                else
                    live_before++;
            end else if (acc_sample_valid !== 1'b0) begin
                fail($sformatf("sample %h tag %0d delivered with none due", acc_sample_data,
                               acc_sample_tag));
            end
            return;
        end

        // Restore window, nothing delivered
        if (edge_no <= restore_end) begin
            if (acc_sample_valid !== 1'b0)
                fail($sformatf("sample %h tag %0d delivered during the restore", acc_sample_data,
                               acc_sample_tag));
            return;
        end

        // After the restore, every sample from the snapshot point once and in order
        if (after_next < 0)
            after_next = replay_first;
        if (after_next >= sent.size() || sent[after_next].edge_sent + 2 > edge_no) begin
            if (acc_sample_valid !== 1'b0)
                fail($sformatf("sample %h tag %0d delivered before it was due", acc_sample_data,
                               acc_sample_tag));
            return;
        end
        expected = sent[after_next];
        after_next++;
        if (acc_sample_valid !== 1'b1) begin
            fail($sformatf("sample %0d (edge %0d, tag %0d) not delivered", after_next - 1,
                           expected.edge_sent, expected.tag));
            return;
        end
        if (acc_sample_data !== expected.data || acc_sample_tag !== expected.tag) begin
            fail($sformatf("sample %h tag %0d, expected sample %0d %h tag %0d", acc_sample_data,
                           acc_sample_tag, after_next - 1, expected.data, expected.tag));
            return;
        end
        if (acc_sample_error !== 1'b0)
            fail("acc_sample_error set");
        if (acc_sample_replay === 1'b1) begin
            if (went_live)
                fail($sformatf("sample %0d replayed after live delivery resumed", after_next - 1));
            if (replayed == 0)
                first_replay_edge = edge_no;
            replayed++;
        end else if (acc_sample_replay === 1'b0) begin
            // A sample past its F+2 edge can only come from the log
            if (expected.edge_sent + 2 < edge_no)
                fail($sformatf("sample %0d from edge %0d delivered live at %0d", after_next - 1,
                               expected.edge_sent, edge_no));
            went_live = 1'b1;
            live_after++;
        end else begin
            fail($sformatf("acc_sample_replay is %b", acc_sample_replay));
        end
    endfunction

    // Check the outputs at every edge
    always @(posedge sample_clk) begin
        int beat;
        edge_no++;
        if (!in_reset) begin
            if (acc_rollback !== (upset_edge != 0 && edge_no == upset_edge + ROLLBACK_PULSE))
                fail($sformatf("acc_rollback is %b", acc_rollback));
            if (acc_rollback === 1'b1)
                rollback_pulses++;

            beat = beat_at(edge_no);
            if (acc_restore_valid !== (beat >= 0)) begin
                fail($sformatf("acc_restore_valid is %b, expected %b (beat %0d)", acc_restore_valid,
                               beat >= 0, beat));
            end else if (beat >= 0) begin
                restore_beats++;
                if (beat == 0)
                    first_beat_edge = edge_no;
                last_beat_edge = edge_no;
                if (acc_restore_data !== ckpt_beat(beat))
                    fail($sformatf("beat %0d data %h, expected %h", beat, acc_restore_data,
                                   ckpt_beat(beat)));
                if (acc_restore_last !== (beat == 255))
                    fail($sformatf("acc_restore_last is %b on beat %0d", acc_restore_last, beat));
            end
            if (acc_restore_error !== 1'b0)
                fail($sformatf("acc_restore_error is %b", acc_restore_error));

            if (acc_cap_valid && acc_cap_ready !== 1'b1)
                fail($sformatf("acc_cap_ready is %b during the checkpoint", acc_cap_ready));
            if (acc_cap_valid && acc_cap_ready === 1'b1) begin
                if (snapshot_edge == 0)
                    snapshot_edge = edge_no;
                if (acc_cap_last)
                    last_cap_edge = edge_no;
            end

            check_sample();
        end
    end

    // Front-end samples at about one cycle in four, changed after the falling edge
    int unsigned sample_state = 32'h2545_f491;
    logic [8:0]  next_tag = 9'd300;

    always @(negedge clk) begin
        #0.1;
        sample_state = sample_state * 32'd1664525 + 32'd1013904223;
        if (samples_on && (samples_stop == 0 || edge_no + 1 < samples_stop) &&
            sample_state[31:30] == 2'b00) begin
            fe_valid = 1'b1;
            fe_data  = sample_state ^ 32'ha5a5_0f0f;
            fe_tag   = next_tag;
            sent.push_back('{edge_no + 1, fe_data, fe_tag});
            next_tag = next_tag + 9'd1;
        end else begin
            fe_valid = 1'b0;
        end
    end

    // Return after the falling edge before edge E, where inputs for E are set
    task automatic to_edge(input int edge_index);
        while (edge_no < edge_index - 1)
            @(negedge clk);
        #0.05;
    endtask

    initial begin
        int waited;
        int commit_edge;

        $display("decoders: RESTORE_DECODERS %0d, beat k expected at U+%0d+%0dk, last at U+%0d",
                 DECODERS, FIRST_BEAT, BEAT_STEP, LAST_BEAT);

        // Reset both domains
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_TIME);
        @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        to_edge(edge_no + 4);
        in_reset = 1'b0;
        $display("decoders: resets held %0.1f ns, released before edge %0d", RESET_TIME, edge_no + 1);

        // Wait for the control image
        samples_on = 1'b1;
        waited = 0;
        while (acc_cap_ready !== 1'b1 && waited < READY_TIMEOUT) begin
            to_edge(edge_no + 2);
            waited++;
        end
        if (acc_cap_ready !== 1'b1) begin
            fail("acc_cap_ready never rose after reset");
            $display("DECODERS FAIL");
            $fatal(1, "no ready");
        end
        $display("decoders: acc_cap_ready high at edge %0d", edge_no);

        // One checkpoint of 256 beats without gaps, after some live samples
        to_edge(edge_no + LIVE_BEFORE_CKPT);
        for (int beat = 0; beat < 256; beat++) begin
            acc_cap_valid = 1'b1;
            acc_cap_data  = ckpt_beat(beat);
            acc_cap_last  = (beat == 255);
            to_edge(edge_no + 2);
        end
        acc_cap_valid = 1'b0;
        acc_cap_last  = 1'b0;
        acc_cap_data  = '0;
        commit_edge = last_cap_edge + COMMIT_DELAY;
        to_edge(commit_edge + 1);
        if (acc_cap_ready !== 1'b1)
            fail($sformatf("acc_cap_ready not back at C+1 (edge %0d)", commit_edge + 1));
        $display("decoders: checkpoint S %0d, B %0d, C %0d, capture_cycles %0d",
                 snapshot_edge, last_cap_edge, commit_edge, commit_edge - snapshot_edge);

        // First sample to replay: the first one delivered at or after S
        replay_first = 0;
        while (replay_first < sent.size() && sent[replay_first].edge_sent + 2 < snapshot_edge)
            replay_first++;
        if (replay_first == 0)
            fail("no sample was delivered before the snapshot point");

        // One upset on bit 0
        to_edge(commit_edge + LIVE_BEFORE_UPSET);
        upset_edge = edge_no + 1;
        restore_end = upset_edge + LAST_BEAT;
        upset = 4'b0001;
        to_edge(upset_edge + UPSET_HOLD);
        upset = 4'b0000;
        $display("decoders: upset[0] rises at edge %0d, %0d samples sent, %0d delivered live",
                 upset_edge, sent.size(), live_before);

        // Restore, replay, then live samples
        to_edge(restore_end + 1);
        $display("decoders: restore window closed at edge %0d, %0d beats seen", restore_end,
                 restore_beats);
        samples_stop = restore_end + SAMPLES_AFTER;
        to_edge(samples_stop + 20);

        // Results
        if (rollback_pulses != 1)
            fail($sformatf("%0d rollback pulses", rollback_pulses));
        if (restore_beats != 256)
            fail($sformatf("%0d restore beats", restore_beats));
        if (after_next != sent.size())
            fail($sformatf("%0d of %0d samples after the snapshot point delivered after the restore",
                           after_next - replay_first, sent.size() - replay_first));
        if (replayed == 0 || live_after == 0)
            fail($sformatf("%0d replayed and %0d live samples after the restore", replayed, live_after));
        if (replayed > 0 && first_replay_edge != last_beat_edge + 1)
            fail($sformatf("first replayed sample at edge %0d, last beat at %0d", first_replay_edge,
                           last_beat_edge));
        $display("decoders: %0d samples sent, %0d from the snapshot point, %0d replayed, %0d live after",
                 sent.size(), sent.size() - replay_first, replayed, live_after);
        if (restore_beats > 0) begin
            $display("FIGURE upset_to_restore_cycles %0d", first_beat_edge - upset_edge);
            $display("FIGURE restore_cycles %0d", last_beat_edge - upset_edge);
        end
        if (replayed > 0)
            $display("FIGURE replay_gap_cycles %0d", first_replay_edge - last_beat_edge - 1);
        if (errors != 0) begin
            $display("decoders: %0d errors", errors);
            $display("DECODERS FAIL");
            $fatal(1, "decoder count test failed");
        end
        $display("DECODERS PASS");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #100000;
        $display("ERROR time-out at edge %0d", edge_no);
        $display("DECODERS FAIL");
        $fatal(1, "time-out");
    end

endmodule
