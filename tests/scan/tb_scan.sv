// Scan shift testbench

`timescale 1ns/1ps

module tb_scan;

    localparam int CHAINS = 8;
    localparam real SHIFT_PERIOD = 40.0;

    logic         clk = 1'b1;
    logic         ring_clk = 1'b1;
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    wire          acc_cap_ready;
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
        .acc_cap_valid     (1'b0),
        .acc_cap_ready     (acc_cap_ready),
        .acc_cap_data      (128'd0),
        .acc_cap_last      (1'b0),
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
        .fe_valid          (1'b0),
        .fe_data           (32'd0),
        .fe_tag            (9'd0),
        .upset             (4'd0),
        .ring_in_valid     (1'b0),
        .ring_in_data      (48'd0),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data)
    );

    // Shift clocks, falling first, ring_clk a quarter period behind clk
    initial begin
        #(SHIFT_PERIOD / 4);
        forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
    end

    always #(SHIFT_PERIOD / 2) clk = ~clk;

    int length [CHAINS];
    int inverting [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int first_error [CHAINS];
    int extra = 128;
    int seed = 1;

    // Next bit of a chain's own pattern
    function automatic bit next_bit(ref int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
    endfunction

    // Shift a random pattern through one chain
    // The bit presented before rising edge j + 1 must appear on scan_out
    // after edge j + length, so every output from edge length on is compared.
    task automatic shift_chain(input int chain);
        bit sent [$];
        int unsigned state = seed * 32'd2654435761 + chain * 32'd40503 + 1;
        int cycles = length[chain] + extra;
        logic expected;
        logic observed;

        first_error[chain] = -1;
        for (int edge_count = 0; edge_count < cycles; edge_count++) begin
            if (chain == CHAINS - 1)
                @(negedge ring_clk);
            else
                @(negedge clk);

            // Compare the output after this many rising edges
            observed = scan_out[chain];
            if (edge_count >= length[chain]) begin
                expected = sent[edge_count - length[chain]] ^ inverting[chain][0];
                compared[chain]++;
                if ($isunknown(observed)) begin
                    unknown[chain]++;
                    if (first_error[chain] < 0)
                        first_error[chain] = edge_count;
                end else if (observed !== expected) begin
                    mismatches[chain]++;
                    if (first_error[chain] < 0)
                        first_error[chain] = edge_count;
                end
            end

            // Present the next bit
            sent.push_back(next_bit(state));
            scan_in[chain] = sent[$];
        end
    endtask

    initial begin
        automatic string key;
        automatic int failed = 0;

        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("extra=%d", extra));
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, length[chain]))
                length[chain] = 0;
            key = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(key, inverting[chain]))
                inverting[chain] = 0;
            if (length[chain] > 0)
                $display("scan: chain %0d, %0d flops, %0d bits compared after them",
                         chain, length[chain], extra);
        end

        // Shift all chains at once
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int index = chain;
            if (length[chain] > 0)
                fork
                    shift_chain(index);
                join_none
        end
        wait fork;

        // Summary
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 1) begin
                failed++;
                $display("scan: chain %0d FAIL, no length given", chain);
            end else if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] != extra) begin
                failed++;
                $display("scan: chain %0d FAIL, %0d of %0d bits wrong, %0d unknown, first after edge %0d",
                         chain, mismatches[chain], compared[chain], unknown[chain], first_error[chain]);
            end else begin
                $display("scan: chain %0d ok, %0d bits out unchanged after %0d cycles",
                         chain, compared[chain], length[chain]);
            end
        end
        $display("scan: shift ended at %0t", $realtime);
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL");
            $fatal(1, "%0d chains failed", failed);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(SHIFT_PERIOD * 20000);
        $display("SCAN SHIFT FAIL");
        $fatal(1, "time-out");
    end

endmodule
