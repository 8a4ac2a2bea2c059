// Two-port 256x32 SRAM wrapper, port A writes and port B reads

module cre_sram_2p_256x32 (
    input  wire          clk,
    input  wire          write,
    input  wire [7:0]    write_address,
    input  wire [31:0]   write_data,
    input  wire          read,
    input  wire [7:0]    read_address,
    output wire [31:0]   read_data
);

    wire [31:0] unused_a_dout;

    // Tie off BIST and the unused halves of each port
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (write),
        .A_WEN       (write),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}}),
        .B_CLK       (clk),
        .B_MEN       (read),
        .B_WEN       (1'b0),
        .B_REN       (read),
        .B_ADDR      (read_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ({8{1'b0}}),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

endmodule
