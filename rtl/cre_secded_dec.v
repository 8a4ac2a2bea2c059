// Hsiao SEC-DED decoder

module cre_secded_dec #(
    parameter DATA_WIDTH  = 56,
    parameter CHECK_WIDTH = 8
) (
    input  wire [DATA_WIDTH-1:0]  data,
    input  wire [CHECK_WIDTH-1:0] check,
    output wire [DATA_WIDTH-1:0]  corrected_data,
    output wire                   corrected,
    output wire                   uncorrectable
);

    wire [CHECK_WIDTH-1:0] expected_check;
    wire [CHECK_WIDTH-1:0] syndrome = expected_check ^ check;

    cre_secded_enc #(
        .DATA_WIDTH  (DATA_WIDTH),
        .CHECK_WIDTH (CHECK_WIDTH)
    ) u_encoder (
        .data  (data),
        .check (expected_check)
    );

    // Same column order as the encoder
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

    // Match the syndrome against every data column
    wire [DATA_WIDTH-1:0]  data_hits;
    wire [CHECK_WIDTH-1:0] check_hits;

    genvar i;
    generate
        for (i = 0; i < DATA_WIDTH; i = i + 1) begin : g_data
            localparam [CHECK_WIDTH-1:0] COLUMN = hsiao_column(i);
            assign data_hits[i] = (syndrome == COLUMN);
        end
        for (i = 0; i < CHECK_WIDTH; i = i + 1) begin : g_check
            assign check_hits[i] = (syndrome == ({{(CHECK_WIDTH-1){1'b0}}, 1'b1} << i));
        end
    endgenerate

    assign corrected_data = data ^ data_hits;
    assign corrected      = |{data_hits, check_hits};
    assign uncorrectable  = (|syndrome) & ~corrected;

endmodule
