// Sequencer copy

module cre_seq_copy (
    input  wire        clk,
    input  wire        rst_pin_n,
    input  wire        test_mode,
    output wire        rst_sync_n,

    input  wire [3:0]  upset,

    // Registers of all three copies, voted here
    input  wire [44:0] copy0,
    input  wire [44:0] copy1,
    input  wire [44:0] copy2,
    input  wire [8:0]  upset0,
    input  wire [8:0]  upset1,
    input  wire [8:0]  upset2,

    // Unit events for this cycle
    input  wire        capture_start,
    input  wire        capture_abort,
    input  wire        capture_commit,
    input  wire        log_write,
    input  wire        log_written,
    input  wire        overwrite_committed,
    input  wire        overwrite_capture,
    input  wire        restore_launch,
    input  wire        replay_read,
    input  wire        replay_end,
    input  wire        rollback_fail,
    input  wire        scrub_fail,

    output wire [44:0] own,
    output wire [8:0]  own_upset
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] CAPTURE = 3'd1;
    localparam [2:0] RESTORE = 3'd3;
    localparam [2:0] REPLAY  = 3'd4;

    // Own reset synchronizer
    cre_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_pin_n),
        .test_mode (test_mode),
        .rst_out_n (rst_sync_n)
    );

    // Own voters
    wire [44:0] voted       = (copy0 & copy1) | (copy0 & copy2) | (copy1 & copy2);
    wire [8:0]  voted_upset = (upset0 & upset1) | (upset0 & upset2) | (upset1 & upset2);

    wire [2:0] state_v                  = voted[2:0];
    wire       committed_v              = voted[3];
    wire       epoch_v                  = voted[4];
    wire       not_restorable_v         = voted[5];
    wire       not_replayable_v         = voted[6];
    wire       capture_not_replayable_v = voted[7];
    wire       replay_select_v          = voted[8];
    wire [8:0] head_v                   = voted[17:9];
    wire [8:0] committed_start_v        = voted[26:18];
    wire [8:0] capture_start_v          = voted[35:27];
    wire [8:0] replay_pointer_v         = voted[44:36];

    // Rising edge of any upset bit
    wire upset_rise = voted_upset[8] & (|(voted_upset[3:0] & ~voted_upset[7:4]));

    // Decisions of this cycle; an upset beats a commit
    wire rollback   = upset_rise & committed_v;
    wire in_capture = (state_v == CAPTURE);
    wire discard    = in_capture & (upset_rise | capture_abort);
    wire commit     = in_capture & capture_commit & ~upset_rise;
    wire start      = (state_v == IDLE) & capture_start & ~upset_rise & ~capture_abort;

    // Next state
    reg [2:0] state_next;

    always @(*) begin
        if (rollback)
            state_next = RESTORE;
        else if (start)
            state_next = CAPTURE;
        else if (discard | commit)
            state_next = IDLE;
        else if ((state_v == RESTORE) & restore_launch)
            state_next = REPLAY;
        else if ((state_v == REPLAY) & replay_end)
            state_next = IDLE;
        else
            state_next = state_v;
    end

    // Epoch and marks
    wire committed_next = committed_v | commit;
    wire epoch_next     = epoch_v ^ commit;

    wire not_restorable_next = commit ? 1'b0 : (not_restorable_v | rollback_fail | scrub_fail);

    wire capture_mark_next = start ? overwrite_capture : (capture_not_replayable_v | overwrite_capture);

    wire not_replayable_next = commit ? capture_mark_next : (not_replayable_v | overwrite_committed);

    wire replay_select_next = rollback | (replay_select_v & ~replay_end);

    // Log pointers
    wire [8:0] head_next = head_v + {8'd0, log_write};

    wire [8:0] capture_start_next = start ? (head_v - {8'd0, log_written}) : capture_start_v;

    wire [8:0] committed_start_next = commit ? capture_start_v : committed_start_v;

    wire [8:0] replay_pointer_next = rollback ? committed_start_v :
                                                (replay_pointer_v + {8'd0, replay_read});

    // Copy registers
    reg [44:0] registers;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n)
            registers <= 45'd0;
        else
            registers <= {replay_pointer_next,
                          capture_start_next,
                          committed_start_next,
                          head_next,
                          replay_select_next,
                          capture_mark_next,
                          not_replayable_next,
                          not_restorable_next,
                          epoch_next,
                          committed_next,
                          state_next};
    end

    assign own = registers;

    // Upset input register; the first sample after reset only arms it
    reg [3:0] upset_current;
    reg [3:0] upset_previous;
    reg       upset_armed;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            upset_current  <= 4'd0;
            upset_previous <= 4'd0;
            upset_armed    <= 1'b0;
        end else begin
            upset_current  <= upset;
            upset_previous <= upset_armed ? upset_current : upset;
            upset_armed    <= 1'b1;
        end
    end

    assign own_upset = {upset_armed, upset_previous, upset_current};

endmodule
