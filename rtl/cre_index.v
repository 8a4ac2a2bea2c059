// Epoch index

module cre_index (
    input  wire        clk,
    input  wire        rst_n,

    // Record writes from capture
    input  wire        write,
    input  wire        write_epoch,
    input  wire [5:0]  write_address,
    input  wire [55:0] write_record,

    // Record reads for restore
    input  wire        read,
    input  wire        read_epoch,
    input  wire [5:0]  read_address,
    input  wire        read_lane,

    // Error injection
    input  wire        inject_armed,
    input  wire [1:0]  inject_target,
    input  wire [5:0]  inject_word,
    input  wire [63:0] inject_mask,
    output wire        inject_applied,

    // Macro pins, each driven by a register alone
    output reg         e0_enable,
    output reg         e0_write,
    output reg  [5:0]  e0_address,
    output reg         e1_enable,
    output reg         e1_write,
    output reg  [5:0]  e1_address,
    output reg  [63:0] write_data,
    input  wire [63:0] e0_read_data,
    input  wire [63:0] e1_read_data,

    // Decoded record, two edges after the read
    output wire        result_valid,
    output wire        result_lane,
    output wire [55:0] result_data,
    output wire        result_uncorrectable
);

    // Encode and inject
    wire [7:0] check;

    cre_secded_enc #(
        .DATA_WIDTH  (56),
        .CHECK_WIDTH (8)
    ) u_encoder (
        .data  (write_record),
        .check (check)
    );

    wire inject_match = write & inject_armed & (inject_target == 2'd2) & (inject_word == write_address);

    assign inject_applied = inject_match;

    wire [63:0] codeword = {check, write_record} ^ (inject_mask & {64{inject_match}});

    // Reads win; capture writes the other epoch
    wire read0  = read & ~read_epoch;
    wire read1  = read & read_epoch;
    wire write0 = write & ~write_epoch & ~read0;
    wire write1 = write & write_epoch & ~read1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_enable <= 1'b0;
            e0_write  <= 1'b0;
            e1_enable <= 1'b0;
            e1_write  <= 1'b0;
        end else begin
            e0_enable <= read0 | write0;
            e0_write  <= write0;
            e1_enable <= read1 | write1;
            e1_write  <= write1;
        end
    end

    always @(posedge clk) begin
        e0_address <= read0 ? read_address : write_address;
        e1_address <= read1 ? read_address : write_address;
        if (write)
            write_data <= codeword;
    end

    // Read pipeline
    reg       issue_valid;
    reg       memory_valid;
    reg       data_valid;
    reg [1:0] issue_tag;
    reg [1:0] memory_tag;
    reg       data_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            memory_valid <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            issue_valid  <= read;
            memory_valid <= issue_valid;
            data_valid   <= memory_valid;
        end
    end

    always @(posedge clk) begin
        issue_tag  <= {read_lane, read_epoch};
        memory_tag <= issue_tag;
        data_lane  <= memory_tag[1];
    end

    // Epoch select of the read data, one copy for every 16 bits, so that no
    // buffer tree stands in front of the decoder
    reg [3:0] data_epoch;

    always @(posedge clk) begin
        data_epoch <= {4{memory_tag[0]}};
    end

    // Read data straight from the macro pins
    reg [63:0] e0_data;
    reg [63:0] e1_data;

    always @(posedge clk) begin
        e0_data <= e0_read_data;
        e1_data <= e1_read_data;
    end

    // Decode
    wire [63:0] selected;

    genvar b;
    generate
        for (b = 0; b < 64; b = b + 1) begin : g_select
            assign selected[b] = data_epoch[b / 16] ? e1_data[b] : e0_data[b];
        end
    endgenerate

    cre_secded_dec #(
        .DATA_WIDTH  (56),
        .CHECK_WIDTH (8)
    ) u_decoder (
        .data           (selected[55:0]),
        .check          (selected[63:56]),
        .corrected_data (result_data),
        .corrected      (),
        .uncorrectable  (result_uncorrectable)
    );

    assign result_valid = data_valid;
    assign result_lane  = data_lane;

endmodule
