// DEC-TED BCH encoder

module cre_bch_enc (
    input  wire [63:0] data,
    output wire [14:0] check
);

    // Remainder of x^(14+i) mod g(x) for data bit i
    function [13:0] data_remainder;
        input integer index;
        reg   [14:0]  value;
        integer       step;
        begin
            value = 15'h0001;
            for (step = 0; step < 14 + index; step = step + 1) begin
                value = value << 1;
                if (value[14])
                    value = value ^ 15'h4377;
            end
            data_remainder = value[13:0];
        end
    endfunction

    // Data bits feeding check bit j
    function [63:0] check_mask;
        input integer bit_index;
        reg   [13:0]  remainder;
        integer       index;
        begin
            check_mask = 64'd0;
            for (index = 0; index < 64; index = index + 1) begin
                remainder = data_remainder(index);
                check_mask[index] = remainder[bit_index];
            end
        end
    endfunction

    // Overall parity folded onto the data bits
    function [63:0] parity_mask;
        input integer width;
        integer       index;
        begin
            for (index = 0; index < width; index = index + 1)
                parity_mask[index] = ~(^data_remainder(index));
        end
    endfunction

    genvar j;
    generate
        for (j = 0; j < 14; j = j + 1) begin : g_check
            localparam [63:0] MASK = check_mask(j);
            assign check[j] = ^(data & MASK);
        end
    endgenerate

    localparam [63:0] PARITY_MASK = parity_mask(64);
    assign check[14] = ^(data & PARITY_MASK);

endmodule
