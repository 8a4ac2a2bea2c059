// Store scrubber

module cre_scrub (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        scrub_enable,
    input  wire [15:0] scrub_interval,
    input  wire        allowed,
    input  wire        epoch,
    input  wire        rollback_start,

    // Reads through the restore decoders
    output wire        scrub_read,
    output wire [7:0]  scrub_address,
    input  wire        scrub_grant,

    input  wire [1:0]  result_valid,
    input  wire [7:0]  result_word0,
    input  wire [7:0]  result_word1,
    input  wire [63:0] result_data0,
    input  wire [63:0] result_data1,
    input  wire [14:0] result_check0,
    input  wire [14:0] result_check1,
    input  wire [1:0]  result_corrected,
    input  wire [1:0]  result_uncorrectable,

    // Write-back of corrected words, per lane
    output wire [1:0]  repair,
    output wire        repair_epoch,
    output wire [7:0]  repair_address0,
    output wire [7:0]  repair_address1,
    output wire [63:0] repair_data0,
    output wire [63:0] repair_data1,
    output wire [14:0] repair_check0,
    output wire [14:0] repair_check1,

    // Events
    output wire [1:0]  scrub_fixed,
    output wire        scrub_fail
);

    // Write back unless a restore takes the macros this cycle
    assign repair          = result_valid & result_corrected & ~result_uncorrectable & {2{~rollback_start}};
    assign repair_epoch    = epoch;
    assign repair_address0 = result_word0;
    assign repair_address1 = result_word1;
    assign repair_data0    = result_data0;
    assign repair_data1    = result_data1;
    assign repair_check0   = result_check0;
    assign repair_check1   = result_check1;

    assign scrub_fixed = repair;
    assign scrub_fail  = |(result_valid & result_uncorrectable) & ~rollback_start;

    // Read one word every interval, never in a write-back cycle
    reg [15:0] count;
    reg        due;
    reg [7:0]  pointer;

    wire        active   = scrub_enable & allowed;
    wire [15:0] interval = (scrub_interval == 16'd0) ? 16'd1 : scrub_interval;

    assign scrub_read    = active & due & ~(|repair);
    assign scrub_address = pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count   <= 16'd0;
            due     <= 1'b1;
            pointer <= 8'd0;
        end else if (scrub_grant) begin
            count   <= interval - 16'd1;
            due     <= (interval == 16'd1);
            pointer <= pointer + 8'd1;
        end else if (active & ~due) begin
            count <= count - 16'd1;
            due   <= (count == 16'd1);
        end
    end

endmodule
