// Ring and core handshakes

module cre_ring_cdc (
    // Ring domain
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [121:0] ring_image,
    output wire         image_taken,
    output wire         snapshot_load,
    output wire [188:0] snapshot,
    output wire         ring_core_ready,

    // Core domain
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire [188:0] status_image,
    output reg          loaded,
    output reg          capture_enable,
    output reg          scrub_enable,
    output reg  [9:0]   fill_level,
    output reg  [15:0]  scrub_interval,
    output reg  [1:0]   inject_target,
    output reg          inject_lane,
    output reg  [7:0]   inject_word,
    output reg  [63:0]  inject_mask,
    output reg  [15:0]  inject_mask_check,
    output reg          abort_command,
    output reg          clear_command,
    output reg          inject_arm
);

    // Control image, ring to core
    reg         control_request;
    reg         control_acknowledge;
    reg [121:0] control_holding;
    wire        control_acknowledge_ring;
    wire        control_request_core;

    // Status snapshot, core to ring
    reg         status_request;
    reg         status_acknowledge;
    reg [188:0] status_holding;
    wire        status_request_ring;
    wire        status_acknowledge_core;
    reg         core_ready;

    // Ring side: the acknowledge synchronizer reads busy until it has refilled
    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_control_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (control_acknowledge),
        .q     (control_acknowledge_ring)
    );

    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_status_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_request_ring)
    );

    assign image_taken   = ~control_request & ~control_acknowledge_ring;
    assign snapshot_load = status_request_ring & ~status_acknowledge;
    assign snapshot      = status_holding;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control_request    <= 1'b0;
            status_acknowledge <= 1'b0;
        end else begin
            control_request    <= image_taken | (control_request & ~control_acknowledge_ring);
            status_acknowledge <= status_request_ring;
        end
    end

    // Holding register has no reset and loads only while both lines are low
    always @(posedge ring_clk) begin
        if (image_taken)
            control_holding <= ring_image;
    end

    // Core readiness, cleared at once by a core reset. In test mode the
    // ring reset clears it instead, because core_ready is on a scan chain
    // and would clear these flops in the middle of a shift.
    wire core_ready_clear_n = test_mode ? ring_rst_n : core_ready;

    cre_reset_sync u_core_ready_sync (
        .clk       (ring_clk),
        .rst_in_n  (core_ready_clear_n),
        .test_mode (test_mode),
        .rst_out_n (ring_core_ready)
    );

    // Core side
    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_control_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (control_request),
        .q     (control_request_core)
    );

    cre_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_core)
    );

    // Nothing is taken or sent after a core reset until the acknowledge
    // synchronizer has refilled and reads low
    reg  armed;
    reg  fresh;

    wire accept      = armed & control_request_core & ~control_acknowledge;
    wire status_load = armed & ~status_request & ~status_acknowledge_core;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            armed               <= 1'b0;
            control_acknowledge <= 1'b0;
            status_request      <= 1'b0;
            loaded              <= 1'b0;
            fresh               <= 1'b0;
            core_ready          <= 1'b0;
        end else begin
            armed               <= armed | ~status_acknowledge_core;
            control_acknowledge <= accept | (control_acknowledge & control_request_core);
            status_request      <= status_load | (status_request & ~status_acknowledge_core);
            loaded              <= loaded | accept;
            fresh               <= fresh | (status_load & loaded);
            core_ready          <= core_ready | (fresh & status_request & status_acknowledge_core);
        end
    end

    // Copies of the status request, each enabling 24 bits of the holding
    // register, so that the enable needs no long buffer chain. Each copy
    // follows status_request exactly.
    localparam REQUEST_COPIES = 8;

    reg  [REQUEST_COPIES-1:0] status_request_copy;
    wire [REQUEST_COPIES-1:0] holding_load = {REQUEST_COPIES{armed & ~status_acknowledge_core}} & ~status_request_copy;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            status_request_copy <= {REQUEST_COPIES{1'b0}};
        else
            status_request_copy <= holding_load | (status_request_copy & {REQUEST_COPIES{~status_acknowledge_core}});
    end

    genvar b;
    generate
        for (b = 0; b < 189; b = b + 1) begin : g_holding
            always @(posedge clk) begin
                if (holding_load[b / 24])
                    status_holding[b] <= status_image[b];
            end
        end
    endgenerate

    // Core copy of the control image
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_enable    <= 1'b1;
            scrub_enable      <= 1'b1;
            fill_level        <= 10'h180;
            scrub_interval    <= 16'h0040;
            inject_target     <= 2'd0;
            inject_lane       <= 1'b0;
            inject_word       <= 8'd0;
            inject_mask       <= 64'd0;
            inject_mask_check <= 16'd0;
        end else if (accept) begin
            capture_enable    <= control_holding[0];
            scrub_enable      <= control_holding[1];
            fill_level        <= control_holding[11:2];
            scrub_interval    <= control_holding[27:12];
            inject_target     <= control_holding[29:28];
            inject_lane       <= control_holding[30];
            inject_word       <= control_holding[38:31];
            inject_mask       <= control_holding[102:39];
            inject_mask_check <= control_holding[118:103];
        end
    end

    // Commands leave as one-cycle pulses from registers
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            abort_command <= 1'b0;
            clear_command <= 1'b0;
            inject_arm    <= 1'b0;
        end else begin
            abort_command <= accept & control_holding[119];
            clear_command <= accept & control_holding[120];
            inject_arm    <= accept & control_holding[121];
        end
    end

endmodule
