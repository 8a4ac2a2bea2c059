// Register ring interface

module cre_ring #(
    parameter [5:0] BLOCK_ID = 6'h11
) (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         test_mode,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [47:0]  ring_out_data,

    // Handshake
    input  wire         core_ready,
    output wire [121:0] image,
    input  wire         image_taken,
    input  wire         snapshot_load,
    input  wire [188:0] snapshot
);

    localparam [31:0] IDENTITY = 32'h4352_0001;

    // Frame decode
    wire        frame_write    = ring_in_data[47];
    wire        frame_response = ring_in_data[46];
    wire [5:0]  frame_block    = ring_in_data[45:40];
    wire [7:0]  frame_register = ring_in_data[39:32];
    wire [31:0] frame_data     = ring_in_data[31:0];

    wire ours   = ring_in_valid & ~frame_response & (frame_block == BLOCK_ID);
    wire answer = ours & core_ready;
    wire store  = answer & frame_write;

    // Writable registers
    reg  [1:0]  control;
    reg  [9:0]  fill_level;
    reg  [15:0] scrub_interval;
    reg         inject_arm;
    reg  [1:0]  inject_target;
    reg         inject_lane;
    reg  [7:0]  inject_word;
    reg  [31:0] mask_low;
    reg  [31:0] mask_high;
    reg  [15:0] mask_check;
    reg  [2:0]  pending;

    wire [2:0] command = {store & (frame_register == 8'h05) & frame_data[0],
                          store & (frame_register == 8'h02) & frame_data[1],
                          store & (frame_register == 8'h02) & frame_data[0]};

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control        <= 2'b11;
            fill_level     <= 10'h180;
            scrub_interval <= 16'h0040;
            inject_arm     <= 1'b0;
            inject_target  <= 2'd0;
            inject_lane    <= 1'b0;
            inject_word    <= 8'd0;
            mask_low       <= 32'd0;
            mask_high      <= 32'd0;
            mask_check     <= 16'd0;
            pending        <= 3'd0;
        end else begin
            if (store & (frame_register == 8'h01))
                control <= frame_data[1:0];
            if (store & (frame_register == 8'h03))
                fill_level <= frame_data[9:0];
            // An interval of 0 is kept as 1
            if (store & (frame_register == 8'h04))
                scrub_interval <= (frame_data[15:0] == 16'd0) ? 16'd1 : frame_data[15:0];
            if (store & (frame_register == 8'h05)) begin
                inject_arm    <= frame_data[0];
                inject_target <= frame_data[2:1];
                inject_lane   <= frame_data[3];
                inject_word   <= frame_data[15:8];
            end
            if (store & (frame_register == 8'h06))
                mask_low <= frame_data;
            if (store & (frame_register == 8'h07))
                mask_high <= frame_data;
            if (store & (frame_register == 8'h08))
                mask_check <= frame_data[15:0];
            // Commands go to the core once, with the next image
            pending <= (pending & {3{~image_taken}}) | command;
        end
    end

    assign image = {pending,
                    mask_check,
                    mask_high,
                    mask_low,
                    inject_word,
                    inject_lane,
                    inject_target,
                    scrub_interval,
                    fill_level,
                    control};

    // Status snapshot on a gated clock
    wire        snapshot_clk;
    reg [188:0] status;

    cre_clock_gate u_snapshot_gate (
        .clk       (ring_clk),
        .enable    (snapshot_load),
        .test_mode (test_mode),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        status <= snapshot;
    end

    // Read values
    reg [31:0] read_value;

    always @(*) begin
        case (frame_register)
            8'h00:   read_value = IDENTITY;
            8'h01:   read_value = {30'd0, control};
            8'h03:   read_value = {22'd0, fill_level};
            8'h04:   read_value = {16'd0, scrub_interval};
            8'h05:   read_value = {16'd0, inject_word, 4'd0, inject_lane, inject_target, inject_arm};
            8'h06:   read_value = mask_low;
            8'h07:   read_value = mask_high;
            8'h08:   read_value = {16'd0, mask_check};
            8'h10:   read_value = {15'd0, status[16:0]};
            8'h11:   read_value = status[48:17];
            8'h12:   read_value = status[80:49];
            8'h13:   read_value = status[112:81];
            8'h14:   read_value = status[144:113];
            8'h15:   read_value = {16'd0, status[160:145]};
            8'h16:   read_value = {4'd0, status[188:161]};
            default: read_value = 32'd0;
        endcase
    end

    // Forward every frame one cycle later
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 48'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (answer)
                ring_out_data <= {frame_write, 1'b1, frame_block, frame_register,
                                  frame_write ? frame_data : read_value};
            else
                ring_out_data <= ring_in_data;
        end
    end

endmodule
