// SEC-DED encoder and decoder unit test

`timescale 1ns / 1ps

module tb_secded;

    // Index words: 56 data bits and 8 check bits
    logic [55:0] index_data;
    logic [7:0]  index_check;
    logic [55:0] index_received;
    logic [7:0]  index_received_check;
    logic [55:0] index_corrected_data;
    logic        index_corrected;
    logic        index_uncorrectable;

    cre_secded_enc #(
        .DATA_WIDTH  (56),
        .CHECK_WIDTH (8)
    ) u_index_enc (
        .data  (index_data),
        .check (index_check)
    );

    cre_secded_dec #(
        .DATA_WIDTH  (56),
        .CHECK_WIDTH (8)
    ) u_index_dec (
        .data           (index_received),
        .check          (index_received_check),
        .corrected_data (index_corrected_data),
        .corrected      (index_corrected),
        .uncorrectable  (index_uncorrectable)
    );

    // Log entries: 41 data bits and 7 check bits
    logic [40:0] log_data;
    logic [6:0]  log_check;
    logic [40:0] log_received;
    logic [6:0]  log_received_check;
    logic [40:0] log_corrected_data;
    logic        log_corrected;
    logic        log_uncorrectable;

    cre_secded_enc #(
        .DATA_WIDTH  (41),
        .CHECK_WIDTH (7)
    ) u_log_enc (
        .data  (log_data),
        .check (log_check)
    );

    cre_secded_dec #(
        .DATA_WIDTH  (41),
        .CHECK_WIDTH (7)
    ) u_log_dec (
        .data           (log_received),
        .check          (log_received_check),
        .corrected_data (log_corrected_data),
        .corrected      (log_corrected),
        .uncorrectable  (log_uncorrectable)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Apply every vector of one file to the encoder and decoder of its width
    task automatic run_file(input string path, input int width);
        integer      fd;
        integer      fields;
        int          line_number;
        int          vectors;
        int          flag_count [4];
        string       line;
        logic [63:0] data;
        logic [63:0] error_data;
        logic [63:0] expected_data;
        logic [7:0]  check;
        logic [7:0]  error_check;
        logic [3:0]  flags;
        logic [63:0] got_data;
        logic [7:0]  got_check;
        logic [1:0]  got_flags;
        fd = $fopen(path, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", path);
        line_number = 0;
        vectors = 0;
        flag_count = '{default: 0};
        while ($fgets(line, fd) > 0) begin
            line_number++;
            if (line.len() > 1 && line[0] != "#") begin
                fields = $sscanf(line, "%h %h %h %h %h %h", data, error_data, check, error_check,
                                 expected_data, flags);
                if (fields != 6)
                    $fatal(1, "%s:%0d: expected 6 fields, found %0d", path, line_number, fields);
                if (width == 56) begin
                    index_data           = data[55:0];
                    index_received       = data[55:0] ^ error_data[55:0];
                    index_received_check = check ^ error_check;
                    #1;
                    got_check = index_check;
                    got_data  = {8'd0, index_corrected_data};
                    got_flags = {index_uncorrectable, index_corrected};
                end else begin
                    log_data           = data[40:0];
                    log_received       = data[40:0] ^ error_data[40:0];
                    log_received_check = check[6:0] ^ error_check[6:0];
                    #1;
                    got_check = {1'b0, log_check};
                    got_data  = {23'd0, log_corrected_data};
                    got_flags = {log_uncorrectable, log_corrected};
                end
                if (got_check !== check)
                    fail($sformatf("%s:%0d: encoder gave %h, expected %h", path, line_number, got_check, check));
                if (got_flags !== flags[1:0])
                    fail($sformatf("%s:%0d: flags %b, expected %b", path, line_number, got_flags, flags[1:0]));
                if (!flags[1] && got_data !== expected_data)
                    fail($sformatf("%s:%0d: data %h, expected %h", path, line_number, got_data, expected_data));
                flag_count[flags[1:0]]++;
                vectors++;
            end
        end
        $fclose(fd);
        if (vectors == 0)
            $fatal(1, "%s holds no vectors", path);
        $display("secded: %s: %0d vectors, %0d clean, %0d corrected, %0d uncorrectable",
                 path, vectors, flag_count[0], flag_count[1], flag_count[2]);
    endtask

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        run_file({cases, "/secded56_vectors.hex"}, 56);
        run_file({cases, "/secded41_vectors.hex"}, 41);
        if (errors != 0)
            $fatal(1, "UNIT FAIL: %0d mismatches", errors);
        $display("UNIT PASS");
        $finish;
    end

endmodule
