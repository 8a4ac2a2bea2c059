// Store macro port registers

module cre_store_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        read,
    input  wire [7:0]  read_address,

    input  wire        capture,
    input  wire [7:0]  capture_address,
    input  wire [63:0] capture_data,
    input  wire [14:0] capture_check,

    input  wire        repair,
    input  wire [7:0]  repair_address,
    input  wire [63:0] repair_data,
    input  wire [14:0] repair_check,

    // Macro pins, each driven by a register alone
    output reg         sram_enable,
    output reg         sram_write,
    output reg  [7:0]  sram_address,
    output reg  [63:0] sram_data,
    output reg  [15:0] sram_check,
    input  wire [63:0] sram_read_data,
    input  wire [15:0] sram_read_check,

    output reg  [63:0] read_data,
    output reg  [14:0] read_check
);

    // Reads win; capture and repair never meet on one macro
    wire       write_request = capture | repair;
    wire [7:0] write_address = capture ? capture_address : repair_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= read | write_request;
            sram_write  <= ~read & write_request;
        end
    end

    always @(posedge clk) begin
        sram_address <= read ? read_address : write_address;
    end

    always @(posedge clk) begin
        if (write_request) begin
            sram_data  <= capture ? capture_data : repair_data;
            sram_check <= {1'b0, capture ? capture_check : repair_check};
        end
    end

    // Capture the macro output every cycle, with no enable mux in front,
    // because the read data arrives late in the cycle. The macro holds its
    // output between reads.
    always @(posedge clk) begin
        read_data  <= sram_read_data;
        read_check <= sram_read_check[14:0];
    end

endmodule
