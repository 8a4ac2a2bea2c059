// Hsiao SEC-DED encoder

module cre_secded_enc #(
    parameter DATA_WIDTH  = 56,
    parameter CHECK_WIDTH = 8
) (
    input  wire [DATA_WIDTH-1:0]  data,
    output wire [CHECK_WIDTH-1:0] check
);

    // Column of data bit i: the i-th odd vector of weight 3 or more
    function [CHECK_WIDTH-1:0] hsiao_column;
        input integer index;
        integer       weight;
        integer       value;
        integer       count;
        integer       ones;
        integer       position;
        begin
            hsiao_column = {CHECK_WIDTH{1'b0}};
            count = 0;
            for (weight = 3; weight <= CHECK_WIDTH; weight = weight + 2) begin
                for (value = 0; value < (1 << CHECK_WIDTH); value = value + 1) begin
                    ones = 0;
                    for (position = 0; position < CHECK_WIDTH; position = position + 1)
                        ones = ones + ((value >> position) & 1);
                    if (ones == weight) begin
                        if (count == index)
                            hsiao_column = value[CHECK_WIDTH-1:0];
                        count = count + 1;
                    end
                end
            end
        end
    endfunction

    // Data bits feeding check bit j
    function [DATA_WIDTH-1:0] check_mask;
        input integer bit_index;
        reg   [CHECK_WIDTH-1:0] column;
        integer                 index;
        begin
            for (index = 0; index < DATA_WIDTH; index = index + 1) begin
                column = hsiao_column(index);
                check_mask[index] = column[bit_index];
            end
        end
    endfunction

    genvar j;
    generate
        for (j = 0; j < CHECK_WIDTH; j = j + 1) begin : g_check
            localparam [DATA_WIDTH-1:0] MASK = check_mask(j);
            assign check[j] = ^(data & MASK);
        end
    endgenerate

endmodule
