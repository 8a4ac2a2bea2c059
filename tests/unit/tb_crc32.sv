// CRC-32 unit test

`timescale 1ns / 1ps

module tb_crc32;

    logic [31:0] crc_in;
    logic [63:0] data;
    logic [31:0] crc_out;

    cre_crc32 u_crc (
        .crc_in  (crc_in),
        .data    (data),
        .crc_out (crc_out)
    );

    int errors = 0;

    initial begin
        string       cases;
        string       path;
        string       line;
        integer      fd;
        integer      fields;
        int          line_number;
        int          vectors;
        logic [31:0] expected;
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        path = {cases, "/crc_vectors.hex"};
        fd = $fopen(path, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", path);
        line_number = 0;
        vectors = 0;

        // Each line is one word step
        while ($fgets(line, fd) > 0) begin
            line_number++;
            if (line.len() > 1 && line[0] != "#") begin
                fields = $sscanf(line, "%h %h %h", crc_in, data, expected);
                if (fields != 3)
                    $fatal(1, "%s:%0d: expected 3 fields, found %0d", path, line_number, fields);
                #1;
                if (crc_out !== expected) begin
                    errors++;
                    $error("%s:%0d: crc %h, expected %h", path, line_number, crc_out, expected);
                end
                vectors++;
            end
        end
        $fclose(fd);
        if (vectors == 0)
            $fatal(1, "%s holds no vectors", path);
        $display("crc32: %s: %0d vectors", path, vectors);

        if (errors != 0)
            $fatal(1, "UNIT FAIL: %0d mismatches", errors);
        $display("UNIT PASS");
        $finish;
    end

endmodule
