// BCH encoder and decoder unit test

`timescale 1ns / 1ps

module tb_bch;

    localparam TAG_WIDTH = 20;
    localparam LATENCY   = 3;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // Vectors
    logic [63:0] vec_data [$];
    logic [14:0] vec_check [$];
    logic [63:0] vec_error_data [$];
    logic [14:0] vec_error_check [$];
    logic [63:0] vec_expected_data [$];
    logic [14:0] vec_expected_check [$];
    logic [2:0]  vec_flags [$];

    // Encoder under test
    logic [63:0] enc_data;
    logic [14:0] enc_check;

    cre_bch_enc u_enc (
        .data  (enc_data),
        .check (enc_check)
    );

    // Decoder under test
    logic                 rst_n = 1'b0;
    logic                 flush = 1'b0;
    logic                 in_valid = 1'b0;
    logic [63:0]          in_data = '0;
    logic [14:0]          in_check = '0;
    logic [TAG_WIDTH-1:0] in_tag = '0;
    logic                 out_valid;
    logic [63:0]          out_data;
    logic [14:0]          out_check;
    logic [TAG_WIDTH-1:0] out_tag;
    logic                 out_corrected_one;
    logic                 out_corrected_two;
    logic                 out_uncorrectable;

    cre_bch_dec #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_dec (
        .clk               (clk),
        .rst_n             (rst_n),
        .flush             (flush),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_check          (in_check),
        .in_tag            (in_tag),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_check         (out_check),
        .out_tag           (out_tag),
        .out_corrected_one (out_corrected_one),
        .out_corrected_two (out_corrected_two),
        .out_uncorrectable (out_uncorrectable)
    );

    integer errors = 0;
    integer cycle = 0;
    integer received = 0;
    integer issue_cycle [int];
    int     flag_count [8] = '{default: 0};

    always @(posedge clk)
        cycle <= cycle + 1;

    // Note the edge at which each word enters
    always @(posedge clk) begin
        if (in_valid && rst_n && !flush)
            issue_cycle[int'(in_tag)] = cycle;
    end

    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Read one vector file
    task automatic load(input string path);
        integer      fd;
        integer      fields;
        integer      line_number;
        string       line;
        logic [63:0] data;
        logic [63:0] error_data;
        logic [63:0] expected_data;
        logic [15:0] check;
        logic [15:0] error_check;
        logic [15:0] expected_check;
        logic [3:0]  flags;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        line_number = 0;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            if (line.len() > 1 && line[0] != "#") begin
                fields = $sscanf(line, "%h %h %h %h %h %h %h", data, check, error_data, error_check,
                                 expected_data, expected_check, flags);
                if (fields != 7)
                    $fatal(1, "%s:%0d: expected 7 fields, found %0d", path, line_number, fields);
                vec_data.push_back(data);
                vec_check.push_back(check[14:0]);
                vec_error_data.push_back(error_data);
                vec_error_check.push_back(error_check[14:0]);
                vec_expected_data.push_back(expected_data);
                vec_expected_check.push_back(expected_check[14:0]);
                vec_flags.push_back(flags[2:0]);
            end
        end
        $fclose(fd);
        if (vec_data.size() == 0)
            $fatal(1, "%s holds no vectors", path);
        $display("bch: loaded %0d vectors from %s", vec_data.size(), path);
    endtask

    // Add one word with the error pattern given over {check, data}
    task automatic add_pattern(input logic [78:0] pattern, input logic [2:0] flags);
        enc_data = {$urandom, $urandom};
        #1;
        vec_data.push_back(enc_data);
        vec_check.push_back(enc_check);
        vec_error_data.push_back(pattern[63:0]);
        vec_error_check.push_back(pattern[78:64]);
        vec_expected_data.push_back(enc_data);
        vec_expected_check.push_back(enc_check);
        vec_flags.push_back(flags);
    endtask

    // Add every error of one, two and three bits
    task automatic add_patterns();
        integer first = vec_data.size();
        for (int a = 0; a < 79; a++) begin
            add_pattern(79'd1 << a, 3'b001);
            for (int b = a + 1; b < 79; b++) begin
                add_pattern((79'd1 << a) | (79'd1 << b), 3'b010);
                for (int c = b + 1; c < 79; c++)
                    add_pattern((79'd1 << a) | (79'd1 << b) | (79'd1 << c), 3'b100);
            end
        end
        $display("bch: added %0d words with every error of one, two and three bits", vec_data.size() - first);
    endtask

    // Compare one decoder result with its vector
    always @(posedge clk) begin
        if (out_valid) begin
            int index;
            index = int'(out_tag);
            received++;
            if (!issue_cycle.exists(index)) begin
                fail($sformatf("unexpected output tag %0d", index));
            end else begin
                if (cycle - issue_cycle[index] != LATENCY)
                    fail($sformatf("vector %0d: latency %0d", index, cycle - issue_cycle[index]));
                if ({out_uncorrectable, out_corrected_two, out_corrected_one} != vec_flags[index])
                    fail($sformatf("vector %0d: flags %b, expected %b", index,
                                   {out_uncorrectable, out_corrected_two, out_corrected_one}, vec_flags[index]));
                if (!vec_flags[index][2] && out_data != vec_expected_data[index])
                    fail($sformatf("vector %0d: data %h, expected %h", index, out_data, vec_expected_data[index]));
                if (!vec_flags[index][2] && out_check != vec_expected_check[index])
                    fail($sformatf("vector %0d: check %h, expected %h", index, out_check, vec_expected_check[index]));
                flag_count[vec_flags[index]]++;
                issue_cycle.delete(index);
            end
        end
    end

    // Drive the decoder inputs between rising edges
    task automatic drive(input bit valid, input int index);
        @(negedge clk);
        in_valid = valid;
        if (valid) begin
            in_data  = vec_data[index] ^ vec_error_data[index];
            in_check = vec_check[index] ^ vec_error_check[index];
            in_tag   = index[TAG_WIDTH-1:0];
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            drive(1'b0, 0);
    endtask

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        load({cases, "/bch_vectors.hex"});

        // Encoder
        $display("bch: checking encoder");
        for (int index = 0; index < vec_data.size(); index++) begin
            enc_data = vec_data[index];
            #1;
            if (enc_check !== vec_check[index])
                fail($sformatf("vector %0d: encoder gave %h, expected %h", index, enc_check, vec_check[index]));
        end
        add_patterns();

        // Reset
        idle(3);
        rst_n = 1'b1;

        // Stream every vector, with a bubble now and then
        $display("bch: streaming %0d words through the decoder", vec_data.size());
        for (int index = 0; index < vec_data.size(); index++) begin
            drive(1'b1, index);
            if (index % 7 == 3)
                idle(1);
        end
        idle(LATENCY + 2);
        if (received != vec_data.size())
            fail($sformatf("received %0d results for %0d words", received, vec_data.size()));
        if (issue_cycle.num() != 0)
            fail($sformatf("%0d words never came out", issue_cycle.num()));

        // Flush drops every word in flight
        $display("bch: checking flush");
        drive(1'b1, 0);
        drive(1'b1, 1);
        drive(1'b1, 2);
        flush = 1'b1;
        idle(1);
        flush = 1'b0;
        issue_cycle.delete();
        received = 0;
        idle(LATENCY + 2);
        if (received != 0)
            fail($sformatf("%0d words came out after a flush", received));

        // Reset clears the valid bits
        $display("bch: checking reset");
        drive(1'b1, 3);
        drive(1'b1, 4);
        idle(1);
        rst_n = 1'b0;
        #1;
        rst_n = 1'b1;
        issue_cycle.delete();
        idle(LATENCY + 2);
        if (received != 0)
            fail($sformatf("%0d words came out after a reset", received));

        $display("bch: results: %0d clean, %0d corrected one, %0d corrected two, %0d uncorrectable",
                 flag_count[0], flag_count[1], flag_count[2], flag_count[4]);
        if (errors != 0)
            $fatal(1, "UNIT FAIL: %0d mismatches", errors);
        $display("UNIT PASS");
        $finish;
    end

endmodule
