// Four-state reset testbench

`timescale 1ns/1ps

module tb_xprop;

    localparam real CLK_PERIOD  = 7.5;
    localparam real RING_PERIOD = 40.0;
    localparam real RESET_TIME  = 240.0;
    localparam real ACT_TIME    = 160.0;
    localparam [5:0] BLOCK_ID   = 6'h11;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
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

    always #(CLK_PERIOD / 2) clk = ~clk;

    // ring_clk runs with a phase of its own
    initial begin
        #3.1;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Control outputs, named for the report
    localparam int CONTROLS = 18;
    wire [CONTROLS-1:0] control = {
        acc_cap_ready, acc_restore_valid, acc_restore_last, acc_restore_error,
        acc_sample_valid, acc_sample_replay, acc_sample_error, acc_ckpt_request,
        acc_rollback, ring_out_valid, scan_out
    };

    function automatic string control_name(input int bit_index);
        string names [10] = '{"acc_cap_ready", "acc_restore_valid", "acc_restore_last",
                              "acc_restore_error", "acc_sample_valid", "acc_sample_replay",
                              "acc_sample_error", "acc_ckpt_request", "acc_rollback",
                              "ring_out_valid"};
        if (bit_index < 8)
            return $sformatf("scan_out[%0d]", bit_index);
        return names[CONTROLS - 1 - bit_index];
    endfunction

    bit    checking = 1'b0;
    string phase = "reset";
    int    samples_checked = 0;
    int    unknown_controls = 0;
    int    unknown_of [CONTROLS];
    realtime last_unknown [CONTROLS];
    int    unknown_data = 0;
    int    beats_accepted = 0;
    int    restore_beats = 0;
    int    rollbacks = 0;
    int    live_samples = 0;
    int    replayed_samples = 0;
    int    ring_frames = 0;
    int    ring_answers = 0;
    logic [47:0] last_answer;

    // Check every control output in the middle of each clk cycle
    always @(negedge clk) begin
        if (checking) begin
            samples_checked++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control[index])) begin
                    unknown_controls++;
                    unknown_of[index]++;
                    last_unknown[index] = $realtime;
                    if (unknown_controls <= 20)
                        $display("xprop: %s is %b at %0t (%s)", control_name(index),
                                 control[index], $realtime, phase);
                end
            end
            if (acc_restore_valid === 1'b1 && $isunknown(acc_restore_data)) begin
                unknown_data++;
                if (unknown_data <= 10)
                    $display("xprop: acc_restore_data unknown on a beat at %0t", $realtime);
            end
            if (acc_sample_valid === 1'b1 && $isunknown({acc_sample_data, acc_sample_tag})) begin
                unknown_data++;
                if (unknown_data <= 10)
                    $display("xprop: acc_sample_data or tag unknown at %0t", $realtime);
            end
        end
    end

    // Count what the stimulus reached
    always @(posedge clk) begin
        if (acc_cap_valid === 1'b1 && acc_cap_ready === 1'b1)
            beats_accepted++;
        if (acc_restore_valid === 1'b1)
            restore_beats++;
        if (acc_rollback === 1'b1)
            rollbacks++;
        if (acc_sample_valid === 1'b1 && acc_sample_replay === 1'b1)
            replayed_samples++;
        if (acc_sample_valid === 1'b1 && acc_sample_replay === 1'b0)
            live_samples++;
    end

    always @(posedge ring_clk) begin
        if (checking && ring_out_valid === 1'b1) begin
            if ($isunknown(ring_out_data)) begin
                unknown_data++;
                if (unknown_data <= 10)
                    $display("xprop: ring_out_data unknown at %0t", $realtime);
            end
            ring_frames++;
            if (ring_out_data[45:40] == BLOCK_ID && ring_out_data[46] === 1'b1) begin
                ring_answers++;
                last_answer = ring_out_data;
            end
        end
    end

    // Front-end samples, one in four cycles while enabled
    bit samples_on = 1'b0;
    int unsigned sample_state = 32'h1234_5679;

    always @(posedge clk) begin
        #1;
        if (samples_on && (sample_state[1:0] == 2'b00)) begin
            fe_valid <= 1'b1;
            fe_data  <= sample_state;
            fe_tag   <= fe_tag + 9'd1;
        end else begin
            fe_valid <= 1'b0;
        end
        sample_state = sample_state * 32'd1664525 + 32'd1013904223;
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // Send one frame for the engine and wait for it to pass
    task automatic ring_frame(input bit write, input [7:0] register, input [31:0] data);
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data  = {write, 1'b0, BLOCK_ID, register, data};
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        repeat (4) @(posedge ring_clk);
    endtask

    initial begin
        automatic int waited = 0;
        automatic int unsigned data_state = 32'h0bad_f00d;
        automatic int failures = 0;

        // Reset both domains from an unknown start
        $timeformat(-9, 1, " ns", 0);
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        $display("xprop: both resets low at %0t", $realtime);
        #(ACT_TIME);
        checking = 1'b1;
        $display("xprop: checking control outputs from %0t", $realtime);
        #(RESET_TIME - ACT_TIME);
        rst_n = 1'b1;
        #(RING_PERIOD / 3);
        ring_rst_n = 1'b1;
        $display("xprop: resets released by %0t", $realtime);

        // Idle inputs
        phase = "idle";
        cycles(400);
        $display("xprop: idle, 400 cycles, ready %b, request %b", acc_cap_ready, acc_ckpt_request);

        // One checkpoint with samples running
        phase = "checkpoint";
        samples_on = 1'b1;
        waited = 0;
        while (acc_cap_ready !== 1'b1 && waited < 2000) begin
            cycles(1);
            waited++;
        end
        if (acc_cap_ready !== 1'b1) begin
            $display("xprop: acc_cap_ready still %b after 2000 more cycles", acc_cap_ready);
            failures++;
        end
        for (int beat = 0; beat < 256 && acc_cap_ready === 1'b1; beat++) begin
            acc_cap_valid = 1'b1;
            for (int word = 0; word < 4; word++) begin
                data_state = data_state * 32'd1664525 + 32'd1013904223;
                acc_cap_data[word * 32 +: 32] = data_state;
            end
            acc_cap_last = (beat == 255);
            cycles(1);
        end
        acc_cap_valid = 1'b0;
        acc_cap_last = 1'b0;
        cycles(40);
        $display("xprop: checkpoint, %0d beats accepted, ready %b, request %b",
                 beats_accepted, acc_cap_ready, acc_ckpt_request);

        // One upset, restore and replay
        phase = "rollback";
        cycles(30);
        upset = 4'b0001;
        cycles(3);
        upset = 4'b0000;
        waited = 0;
        while (restore_beats < 256 && waited < 1200) begin
            cycles(1);
            waited++;
        end
        cycles(100);
        samples_on = 1'b0;
        $display("xprop: rollback, %0d pulses, %0d restore beats, %0d replayed and %0d live samples",
                 rollbacks, restore_beats, replayed_samples, live_samples);

        // One ring read and one ring write
        phase = "ring";
        ring_frame(1'b0, 8'h10, 32'd0);
        ring_frame(1'b1, 8'h01, 32'd3);
        cycles(100);
        $display("xprop: ring, %0d frames out, %0d answered, last %h", ring_frames, ring_answers,
                 last_answer);

        // Idle again
        phase = "idle after";
        cycles(300);
        checking = 1'b0;

        // Verdict
        if (beats_accepted != 256) begin
            $display("xprop: the checkpoint was not taken (%0d beats)", beats_accepted);
            failures++;
        end
        if (rollbacks < 1 || restore_beats < 256) begin
            $display("xprop: the rollback did not run (%0d pulses, %0d beats)", rollbacks, restore_beats);
            failures++;
        end
        if (ring_answers < 2) begin
            $display("xprop: the engine answered %0d of 2 ring frames", ring_answers);
            failures++;
        end
        for (int index = CONTROLS - 1; index >= 0; index--) begin
            if (unknown_of[index] != 0)
                $display("xprop: %s unknown in %0d samples, last at %0t", control_name(index),
                         unknown_of[index], last_unknown[index]);
        end
        $display("xprop: %0d cycles checked, %0d unknown control samples, %0d unknown data samples",
                 samples_checked, unknown_controls, unknown_data);
        if (unknown_controls != 0 || unknown_data != 0 || failures != 0) begin
            $display("XPROP FAIL");
            $fatal(1, "four-state reset check failed");
        end
        $display("XPROP PASS");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #200000;
        $display("XPROP FAIL");
        $fatal(1, "time-out");
    end

endmodule
