// Checkpoint capture

module cre_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         acc_cap_valid,
    input  wire [127:0] acc_cap_data,
    input  wire         acc_cap_last,
    output reg          acc_cap_ready,

    // Sequencer
    input  wire         state_idle,
    input  wire         epoch,
    input  wire         upset_rise,
    input  wire         rollback_start,
    input  wire         commit,
    input  wire [8:0]   capture_start_pointer,
    input  wire         capture_not_replayable,

    // Control image
    input  wire         loaded,
    input  wire         capture_enable,
    input  wire         abort_command,

    // Error injection
    input  wire         inject_armed,
    input  wire [1:0]   inject_target,
    input  wire         inject_lane,
    input  wire [7:0]   inject_word,
    input  wire [63:0]  inject_mask,
    input  wire [14:0]  inject_mask_check,
    output wire         inject_applied,

    // Sequencer events
    output wire         capture_start,
    output wire         capture_abort,
    output wire         capture_commit,

    // Store writes
    output wire         write_valid,
    output wire         write_epoch,
    output wire [7:0]   write_address,
    output wire [63:0]  lane0_data,
    output wire [14:0]  lane0_check,
    output wire [63:0]  lane1_data,
    output wire [14:0]  lane1_check,

    // Index writes
    output wire         index_write,
    output wire         index_epoch,
    output wire [5:0]   index_address,
    output wire [55:0]  index_record
);

    // Beat acceptance
    reg        open;
    reg [7:0]  beat;
    reg [5:0]  tail;

    wire accept     = acc_cap_valid & acc_cap_ready;
    wire first      = accept & ~open;
    wire last_beat  = (beat == 8'd255);
    wire wrong_last = accept & (acc_cap_last ^ last_beat);
    wire busy       = open | (|tail) | first;
    wire discard    = wrong_last | (busy & (upset_rise | abort_command));
    wire finish     = accept & last_beat & ~discard;

    assign capture_start  = first;
    assign capture_abort  = wrong_last | (busy & abort_command);
    // A wrong last flag cannot come during the tail, as ready is low, so
    // only the ring command competes with the commit
    assign capture_commit = tail[5] & ~abort_command;

    wire open_next = (open | first) & ~discard & ~finish;

    // Ready stays up from beat 0 to beat 255. After a rollback or an abort
    // it waits for a second idle cycle, which keeps it low until the last
    // segment's CRC check of a restore is done.
    reg  idle_before;
    wire idle_ready = state_idle & idle_before & ~open & ~(|tail) & ~first;
    wire ready_next = ~discard & ~rollback_start &
                      (open_next | (loaded & capture_enable & (capture_commit | idle_ready)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_cap_ready <= 1'b0;
            idle_before   <= 1'b0;
            open          <= 1'b0;
            beat          <= 8'd0;
            tail          <= 6'd0;
        end else begin
            acc_cap_ready <= ready_next;
            idle_before   <= state_idle | capture_commit;
            open          <= open_next;
            if (discard | finish)
                beat <= 8'd0;
            else if (accept)
                beat <= beat + 8'd1;
            // Commit six cycles after beat 255
            tail <= discard ? 6'd0 : {tail[4:0], finish};
        end
    end

    // Input registers
    reg         in_valid;
    reg [7:0]   in_beat;
    reg [127:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept & ~discard;
    end

    // Gate the wide capture registers between beats. The input data needs
    // no enable mux, so the port fans out to the gate alone.
    reg  segment_done;
    wire data_clk;
    wire crc_clk;

    cre_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (accept),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    cre_clock_gate u_crc_gate (
        .clk       (clk),
        .enable    (in_valid | segment_done),
        .test_mode (test_mode),
        .gated_clk (crc_clk)
    );

    always @(posedge data_clk) begin
        in_data <= acc_cap_data;
        in_beat <= beat;
    end

    // Injection on the matching store word. The word compare is made at
    // the beat's acceptance and registered, with the lane and target of a
    // mask before encoding, which keeps the compare and the configuration
    // out of the encoder path. The injection registers change only well
    // ahead of an arm.
    reg       store_hit;
    reg [1:0] before_hit;

    wire beat_hit = accept & ~discard & (inject_word == beat) & ~inject_target[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_hit  <= 1'b0;
            before_hit <= 2'b00;
        end else begin
            store_hit  <= beat_hit;
            before_hit <= {2{beat_hit & inject_target[0]}} & {inject_lane, ~inject_lane};
        end
    end

    wire store_match = inject_armed & store_hit;
    wire after_code  = store_match & ~inject_target[0];
    wire before0     = inject_armed & before_hit[0];
    wire before1     = inject_armed & before_hit[1];

    assign inject_applied = store_match;

    wire [63:0] mask_lane0 = inject_mask & {64{~inject_lane}};
    wire [63:0] mask_lane1 = inject_mask & {64{inject_lane}};
    wire [14:0] check_lane0 = inject_mask_check & {15{~inject_lane & after_code}};
    wire [14:0] check_lane1 = inject_mask_check & {15{inject_lane & after_code}};

    wire [63:0] code_in0 = in_data[63:0] ^ (inject_mask & {64{before0}});
    wire [63:0] code_in1 = in_data[127:64] ^ (inject_mask & {64{before1}});
    wire [14:0] code_check0;
    wire [14:0] code_check1;

    // Encoders
    cre_bch_enc u_encoder0 (
        .data  (code_in0),
        .check (code_check0)
    );

    cre_bch_enc u_encoder1 (
        .data  (code_in1),
        .check (code_check1)
    );

    assign write_valid   = in_valid;
    assign write_epoch   = ~epoch;
    assign write_address = in_beat;
    assign lane0_data    = code_in0 ^ (mask_lane0 & {64{after_code}});
    assign lane1_data    = code_in1 ^ (mask_lane1 & {64{after_code}});
    assign lane0_check   = code_check0 ^ check_lane0;
    assign lane1_check   = code_check1 ^ check_lane1;

    // Segment CRC of each lane, over the data before injection
    reg  [31:0] crc0;
    reg  [31:0] crc1;
    wire        segment_first = (in_beat[4:0] == 5'd0);
    wire [31:0] crc0_next;
    wire [31:0] crc1_next;

    cre_crc32 u_crc0 (
        .crc_in  (segment_first ? 32'hFFFF_FFFF : crc0),
        .data    (in_data[63:0]),
        .crc_out (crc0_next)
    );

    cre_crc32 u_crc1 (
        .crc_in  (segment_first ? 32'hFFFF_FFFF : crc1),
        .data    (in_data[127:64]),
        .crc_out (crc1_next)
    );

    always @(posedge crc_clk) begin
        if (in_valid) begin
            crc0 <= crc0_next;
            crc1 <= crc1_next;
        end
    end

    // Segment and header records, one index write per cycle
    reg        lane1_pending;
    reg        header_pending;
    reg [2:0]  segment;
    reg        segment_last;
    reg [31:0] lane1_crc;
    reg [15:0] sequence_number;

    // Step the sequence number a cycle after the commit, which is decided
    // late in its cycle. No record is written that soon after a commit.
    reg commit_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            commit_seen <= 1'b0;
        else
            commit_seen <= commit;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_done    <= 1'b0;
            lane1_pending   <= 1'b0;
            header_pending  <= 1'b0;
            sequence_number <= 16'd1;
        end else begin
            segment_done   <= in_valid & (in_beat[4:0] == 5'd31) & ~discard;
            lane1_pending  <= segment_done & ~discard;
            header_pending <= lane1_pending & segment_last & ~discard;
            if (commit_seen)
                sequence_number <= sequence_number + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (in_valid & (in_beat[4:0] == 5'd31)) begin
            segment      <= in_beat[7:5];
            segment_last <= (in_beat[7:5] == 3'd7);
        end
    end

    // Register the write flag and address of the next record, so that the
    // injection compare in the index starts from registers
    reg       record_write;
    reg [5:0] record_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            record_write <= 1'b0;
        else
            record_write <= ~discard & ((in_valid & (in_beat[4:0] == 5'd31)) | segment_done |
                                        (lane1_pending & segment_last));
    end

    always @(posedge clk) begin
        if (in_valid & (in_beat[4:0] == 5'd31))
            record_address <= {3'd0, in_beat[7:5]} + 6'd1;
        else if (segment_done)
            record_address <= {3'd1, segment} + 6'd1;
        else if (lane1_pending)
            record_address <= 6'd0;
    end

    // Keep the lane 1 CRC for the cycle after lane 0
    always @(posedge crc_clk) begin
        if (segment_done)
            lane1_crc <= ~crc1;
    end

    wire [55:0] lane0_record  = {4'd0, sequence_number, 1'b0, segment, ~crc0};
    wire [55:0] lane1_record  = {4'd0, sequence_number, 1'b1, segment, lane1_crc};
    wire [55:0] header_record = {30'd0, capture_not_replayable, sequence_number, capture_start_pointer};

    assign index_write   = record_write;
    assign index_epoch   = ~epoch;
    assign index_address = record_address;
    assign index_record  = header_pending ? header_record :
                           lane1_pending  ? lane1_record :
                                            lane0_record;

endmodule
