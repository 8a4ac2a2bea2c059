// CRC-32 over one 64-bit word

module cre_crc32 (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    // Reflected IEEE 802.3 polynomial
    localparam [31:0] POLYNOMIAL = 32'hEDB8_8320;

    // Run 64 bit steps on {data, crc_in} and keep the bits that reach bit k
    function [95:0] crc_mask;
        input integer bit_index;
        reg   [95:0]  state [0:31];
        reg   [95:0]  feedback;
        integer       position;
        integer       step;
        begin
            for (position = 0; position < 32; position = position + 1)
                state[position] = 96'd1 << position;
            for (step = 0; step < 64; step = step + 1) begin
                feedback = state[0] ^ (96'd1 << (32 + step));
                for (position = 0; position < 31; position = position + 1)
                    state[position] = state[position + 1] ^ (POLYNOMIAL[position] ? feedback : 96'd0);
                state[31] = POLYNOMIAL[31] ? feedback : 96'd0;
            end
            crc_mask = state[bit_index];
        end
    endfunction

    wire [95:0] state_in = {data, crc_in};

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_crc
            localparam [95:0] MASK = crc_mask(k);
            assign crc_out[k] = ^(state_in & MASK);
        end
    endgenerate

endmodule
