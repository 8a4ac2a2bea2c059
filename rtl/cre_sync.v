// Two-flop synchronizer

module cre_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= {WIDTH{RESET_VALUE[0]}};
            second_stage <= {WIDTH{RESET_VALUE[0]}};
        end else begin
            first_stage  <= d;
            second_stage <= first_stage;
        end
    end

    assign q = second_stage;

endmodule
