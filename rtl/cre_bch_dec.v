// DEC-TED BCH decoder

module cre_bch_dec #(
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 flush,
    input  wire                 in_valid,
    input  wire [63:0]          in_data,
    input  wire [14:0]          in_check,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [63:0]          out_data,
    output wire [14:0]          out_check,
    output wire [TAG_WIDTH-1:0] out_tag,
    output wire                 out_corrected_one,
    output wire                 out_corrected_two,
    output wire                 out_uncorrectable
);

    // alpha^exponent in GF(2^7), p(x) = x^7 + x^3 + 1
    function [6:0] gf_power;
        input integer exponent;
        integer       step;
        begin
            gf_power = 7'h01;
            for (step = 0; step < exponent % 127; step = step + 1)
                gf_power = {gf_power[5:0], 1'b0} ^ (gf_power[6] ? 7'h09 : 7'h00);
        end
    endfunction

    // Codeword positions feeding S1 bit k (power 1) or S3 bit k (power 3)
    function [77:0] syndrome_mask;
        input integer power;
        input integer bit_index;
        reg   [6:0]   element;
        integer       position;
        begin
            for (position = 0; position < 78; position = position + 1) begin
                element = gf_power(power * position);
                syndrome_mask[position] = element[bit_index];
            end
        end
    endfunction

    // Terms feeding bit k of S1^3: s1[j] at j, and the product of pair p
    // (s1[j] & s1[l], j < l, in order) at 7 + p
    function [27:0] cube_mask;
        input integer bit_index;
        reg   [6:0]   element;
        integer       j;
        integer       l;
        integer       pair;
        begin
            pair = 7;
            for (j = 0; j < 7; j = j + 1) begin
                element = gf_power(3 * j);
                cube_mask[j] = element[bit_index];
                for (l = j + 1; l < 7; l = l + 1) begin
                    element = gf_power(2 * j + l) ^ gf_power(2 * l + j);
                    cube_mask[pair] = element[bit_index];
                    pair = pair + 1;
                end
            end
        end
    endfunction

    // Bits of S1 feeding bit k of alpha^2i S1 + alpha^i S1^2
    function [6:0] target_mask;
        input integer position;
        input integer bit_index;
        reg   [6:0]   element;
        integer       j;
        begin
            for (j = 0; j < 7; j = j + 1) begin
                element = gf_power(j + 2 * position) ^ gf_power(2 * j + position);
                target_mask[j] = element[bit_index];
            end
        end
    endfunction

    wire [77:0] in_word = {in_data, in_check[13:0]};

    // Syndromes
    wire [6:0] s1_next;
    wire [6:0] s3_next;

    genvar k;
    genvar l;
    genvar i;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_syndrome
            localparam [77:0] S1_MASK = syndrome_mask(1, k);
            localparam [77:0] S3_MASK = syndrome_mask(3, k);
            assign s1_next[k] = ^(in_word & S1_MASK);
            assign s3_next[k] = ^(in_word & S3_MASK);
        end
    endgenerate

    // Pair products of S1 for its cube
    wire [20:0] s1_pairs;

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_pair_row
            for (l = k + 1; l < 7; l = l + 1) begin : g_pair
                assign s1_pairs[6 * k - k * (k - 1) / 2 + l - k - 1] = s1_next[k] & s1_next[l];
            end
        end
    endgenerate

    reg                 syn_valid;
    reg [6:0]           syn_s1;
    reg [6:0]           syn_s3;
    reg [27:0]          syn_cube_terms;
    reg [77:0]          syn_word;
    reg                 syn_check14;
    reg [TAG_WIDTH-1:0] syn_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            syn_valid <= 1'b0;
        else
            syn_valid <= in_valid & ~flush;
    end

    // The cube's terms are registered apart from S1, which also feeds the
    // target of every position, so the cube does not wait behind that fan-out.
    always @(posedge clk) begin
        syn_s1         <= s1_next;
        syn_s3         <= s3_next;
        syn_cube_terms <= {s1_pairs, s1_next};
        syn_word       <= in_word;
        syn_check14    <= in_check[14];
        syn_tag        <= in_tag;
    end

    // Cube of S1 from its registered terms
    wire [6:0] s1_cube;

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_cube
            localparam [27:0] CUBE_MASK = cube_mask(k);
            assign s1_cube[k] = ^(syn_cube_terms & CUBE_MASK);
        end
    endgenerate

    // Root search over all 78 positions
    // Position i solves S1 + S1^2 X + (S3 + S1^3) X^2 = 0 at X = alpha^-i
    // exactly when S1^3 = S3 + alpha^2i S1 + alpha^i S1^2. The test is scaled
    // by alpha^2i to leave the late cube alone on one side, so each position
    // only compares it with a target that is linear in the syndromes.
    wire [77:0] roots_next;

    generate
        for (i = 0; i < 78; i = i + 1) begin : g_position
            wire [6:0] target;
            for (k = 0; k < 7; k = k + 1) begin : g_bit
                localparam [6:0] MASK = target_mask(i, k);
                assign target[k] = syn_s3[k] ^ (^(syn_s1 & MASK));
            end
            assign roots_next[i] = s1_cube == target;
        end
    endgenerate

    reg                 loc_valid;
    reg [77:0]          loc_roots;
    reg                 loc_s1_zero;
    reg                 loc_t_zero;
    reg                 loc_parity;
    reg [77:0]          loc_word;
    reg                 loc_check14;
    reg [TAG_WIDTH-1:0] loc_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            loc_valid <= 1'b0;
        else
            loc_valid <= syn_valid & ~flush;
    end

    // The overall parity is taken from the registered word, to keep its
    // 79-input tree off the input path.
    always @(posedge clk) begin
        loc_roots   <= roots_next;
        loc_s1_zero <= ~|syn_s1;
        loc_t_zero  <= s1_cube == syn_s3;
        loc_parity  <= ^{syn_word, syn_check14};
        loc_word    <= syn_word;
        loc_check14 <= syn_check14;
        loc_tag     <= syn_tag;
    end

    // Count roots by OR and parity. With S1 nonzero the locator has degree
    // one or two and no repeated root, so at most two positions can match.
    wire s1_zero  = loc_s1_zero;
    wire t_zero   = loc_t_zero;
    wire root_any = |loc_roots;
    wire root_two = root_any & ~(^loc_roots);

    // Classify as in the code table
    wire no_error      = s1_zero & t_zero & ~loc_parity;
    wire corrected_one = t_zero & loc_parity & (s1_zero | root_any);
    wire corrected_two = ~s1_zero & ~loc_parity & (t_zero ? root_any : root_two);
    wire uncorrectable = ~(no_error | corrected_one | corrected_two);

    // Flip the located bits, or none for an uncorrectable word
    wire        fix_positions = ~s1_zero & (t_zero | (~loc_parity & root_two));
    wire        fix_check14   = t_zero & (s1_zero ? loc_parity : (~loc_parity & root_any));
    wire [77:0] fixed_word    = loc_word ^ (loc_roots & {78{fix_positions}});

    reg                 out_valid_reg;
    reg [77:0]          out_word_reg;
    reg                 out_check14_reg;
    reg [TAG_WIDTH-1:0] out_tag_reg;
    reg                 out_corrected_one_reg;
    reg                 out_corrected_two_reg;
    reg                 out_uncorrectable_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid_reg <= 1'b0;
        else
            out_valid_reg <= loc_valid & ~flush;
    end

    always @(posedge clk) begin
        out_word_reg          <= fixed_word;
        out_check14_reg       <= loc_check14 ^ fix_check14;
        out_tag_reg           <= loc_tag;
        out_corrected_one_reg <= corrected_one;
        out_corrected_two_reg <= corrected_two;
        out_uncorrectable_reg <= uncorrectable;
    end

    assign out_valid         = out_valid_reg;
    assign out_data          = out_word_reg[77:14];
    assign out_check         = {out_check14_reg, out_word_reg[13:0]};
    assign out_tag           = out_tag_reg;
    assign out_corrected_one = out_corrected_one_reg;
    assign out_corrected_two = out_corrected_two_reg;
    assign out_uncorrectable = out_uncorrectable_reg;

endmodule
