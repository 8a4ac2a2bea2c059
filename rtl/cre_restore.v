// Restore read path

module cre_restore #(
    parameter DECODERS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Sequencer
    input  wire         rollback_start,
    input  wire         epoch,
    input  wire         marked,
    input  wire         overflow,

    // Scrub reads
    input  wire         scrub_read,
    input  wire [7:0]   scrub_address,
    output wire         scrub_grant,

    // Store reads, both lanes of one epoch
    output wire         read_e0,
    output wire         read_e1,
    output wire [7:0]   read_address,
    input  wire [63:0]  l0e0_data,
    input  wire [14:0]  l0e0_check,
    input  wire [63:0]  l0e1_data,
    input  wire [14:0]  l0e1_check,
    input  wire [63:0]  l1e0_data,
    input  wire [14:0]  l1e0_check,
    input  wire [63:0]  l1e1_data,
    input  wire [14:0]  l1e1_check,

    // Segment record reads
    output wire         index_read,
    output wire         index_epoch,
    output wire [5:0]   index_address,
    output wire         index_lane,
    input  wire         record_valid,
    input  wire         record_lane,
    input  wire [55:0]  record_data,
    input  wire         record_uncorrectable,

    // Accelerator
    output reg          acc_rollback,
    output reg          acc_restore_valid,
    output wire [127:0] acc_restore_data,
    output reg          acc_restore_last,
    output reg          acc_restore_error,

    // Corrected words of scrub reads, per lane
    output wire [1:0]   scrub_valid,
    output wire [7:0]   scrub_word0,
    output wire [7:0]   scrub_word1,
    output wire [63:0]  scrub_data0,
    output wire [63:0]  scrub_data1,
    output wire [14:0]  scrub_check0,
    output wire [14:0]  scrub_check1,
    output wire [1:0]   scrub_corrected,
    output wire [1:0]   scrub_uncorrectable,

    // Events
    output wire         restore_launch,
    output wire         rollback_fail,
    output wire [1:0]   restore_corrected,
    output wire         fail_store,
    output wire         fail_crc
);

    // The pulse register doubles as the flush of everything in flight
    wire kill = acc_rollback;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc_rollback <= 1'b0;
        else
            acc_rollback <= rollback_start;
    end

    // Read sequencing
    reg       reading;
    reg [7:0] read_next;
    reg       read_epoch;
    reg       phase;
    reg       recent_issue;

    wire       issue_restore = rollback_start | (reading & ((DECODERS == 2) | phase));
    wire [7:0] issue_address = rollback_start ? 8'd0 : read_next;
    wire       issue_epoch   = rollback_start ? epoch : read_epoch;

    // With one decoder a read must leave the next cycle free for lane 1
    assign scrub_grant = scrub_read & ~issue_restore & ~reading & ~((DECODERS == 1) & recent_issue);

    wire       issue         = issue_restore | scrub_grant;
    wire       issue_at      = issue_restore ? issue_epoch : epoch;

    assign read_e0      = issue & ~issue_at;
    assign read_e1      = issue & issue_at;
    assign read_address = issue_restore ? issue_address : scrub_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            read_next    <= 8'd0;
            read_epoch   <= 1'b0;
            phase        <= 1'b0;
            recent_issue <= 1'b0;
        end else begin
            recent_issue <= issue;
            if (rollback_start) begin
                reading    <= 1'b1;
                read_next  <= 8'd1;
                read_epoch <= epoch;
                phase      <= 1'b0;
            end else if (issue_restore) begin
                reading   <= (read_next != 8'd255);
                read_next <= read_next + 8'd1;
                phase     <= 1'b0;
            end else begin
                phase <= 1'b1;
            end
        end
    end

    // Segment records are read mid-segment, well clear of both compares
    wire record_slot = issue_restore & (issue_address[4:1] == 4'b1000);

    assign index_read    = record_slot;
    assign index_epoch   = issue_epoch;
    assign index_lane    = issue_address[0];
    assign index_address = {2'd0, issue_address[0], issue_address[7:5]} + 6'd1;

    // Read pipeline tags: address register, macro, read data register
    reg       issue_valid;
    reg       memory_valid;
    reg       data_valid;
    reg [8:0] issue_tag;
    reg [8:0] memory_tag;
    reg [8:0] data_tag;
    reg       issue_epoch_reg;
    reg       memory_epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            memory_valid <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            issue_valid  <= issue;
            memory_valid <= issue_valid;
            data_valid   <= memory_valid & ~kill;
        end
    end

    always @(posedge clk) begin
        issue_tag       <= {scrub_grant, read_address};
        issue_epoch_reg <= issue_at;
        memory_tag      <= issue_tag;
        memory_epoch    <= issue_epoch_reg;
        data_tag        <= memory_tag;
    end

    // Epoch select of the read data, one copy for every 20 bits. A single
    // register would need a deep buffer tree to reach all 158 multiplexers.
    localparam SELECT_COPIES = 8;

    reg [SELECT_COPIES-1:0] data_epoch;

    always @(posedge clk) begin
        data_epoch <= {SELECT_COPIES{memory_epoch}};
    end

    wire [157:0] epoch0_bits = {l1e0_check, l1e0_data, l0e0_check, l0e0_data};
    wire [157:0] epoch1_bits = {l1e1_check, l1e1_data, l0e1_check, l0e1_data};
    wire [157:0] selected_bits;

    genvar b;
    generate
        for (b = 0; b < 158; b = b + 1) begin : g_select
            assign selected_bits[b] = data_epoch[b / 20] ? epoch1_bits[b] : epoch0_bits[b];
        end
    endgenerate

    wire [63:0] lane0_data  = selected_bits[63:0];
    wire [14:0] lane0_check = selected_bits[78:64];
    wire [63:0] lane1_data  = selected_bits[142:79];
    wire [14:0] lane1_check = selected_bits[157:143];

    // Decoder inputs
    wire [DECODERS-1:0]    decoder_in_valid;
    wire [64*DECODERS-1:0] decoder_in_data;
    wire [15*DECODERS-1:0] decoder_in_check;
    wire [10*DECODERS-1:0] decoder_in_tag;

    generate
        if (DECODERS == 2) begin : g_two
            assign decoder_in_valid = {data_valid, data_valid};
            assign decoder_in_data  = {lane1_data, lane0_data};
            assign decoder_in_check = {lane1_check, lane0_check};
            assign decoder_in_tag   = {1'b1, data_tag[8:0], 1'b0, data_tag[8:0]};
        end else begin : g_one
            // Lane 1 follows lane 0 through the one decoder a cycle later
            reg       hold_valid;
            reg [8:0] hold_tag;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    hold_valid <= 1'b0;
                else
                    hold_valid <= data_valid & ~kill;
            end

            always @(posedge clk) begin
                hold_tag <= data_tag[8:0];
            end

            assign decoder_in_valid = data_valid | hold_valid;
            assign decoder_in_data  = hold_valid ? lane1_data : lane0_data;
            assign decoder_in_check = hold_valid ? lane1_check : lane0_check;
            assign decoder_in_tag   = hold_valid ? {1'b1, hold_tag} : {1'b0, data_tag[8:0]};
        end
    endgenerate

    // Gate the decoders while nothing is in flight
    reg  [2:0] decoder_busy;
    wire       decoder_input = |decoder_in_valid;
    wire       decoder_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            decoder_busy <= 3'd0;
        else
            decoder_busy <= {decoder_busy[1:0], decoder_input};
    end

    cre_clock_gate u_decoder_gate (
        .clk       (clk),
        .enable    (decoder_input | (|decoder_busy) | kill),
        .test_mode (test_mode),
        .gated_clk (decoder_clk)
    );

    // Decoders
    wire [DECODERS-1:0]    out_valid;
    wire [64*DECODERS-1:0] out_data;
    wire [15*DECODERS-1:0] out_check;
    wire [10*DECODERS-1:0] out_tag;
    wire [DECODERS-1:0]    out_one;
    wire [DECODERS-1:0]    out_two;
    wire [DECODERS-1:0]    out_bad;

    genvar d;
    generate
        for (d = 0; d < DECODERS; d = d + 1) begin : g_decoder
            cre_bch_dec #(
                .TAG_WIDTH (10)
            ) u_decoder (
                .clk               (decoder_clk),
                .rst_n             (rst_n),
                .flush             (kill),
                .in_valid          (decoder_in_valid[d]),
                .in_data           (decoder_in_data[64*d +: 64]),
                .in_check          (decoder_in_check[15*d +: 15]),
                .in_tag            (decoder_in_tag[10*d +: 10]),
                .out_valid         (out_valid[d]),
                .out_data          (out_data[64*d +: 64]),
                .out_check         (out_check[15*d +: 15]),
                .out_tag           (out_tag[10*d +: 10]),
                .out_corrected_one (out_one[d]),
                .out_corrected_two (out_two[d]),
                .out_uncorrectable (out_bad[d])
            );
        end
    endgenerate

    // Corrected words per lane
    localparam LANE1 = DECODERS - 1;

    wire [1:0]  lane_valid;
    wire [7:0]  word0 = out_tag[7:0];
    wire [7:0]  word1 = out_tag[10*LANE1 +: 8];
    wire [63:0] data0 = out_data[63:0];
    wire [63:0] data1 = out_data[64*LANE1 +: 64];

    assign lane_valid[0] = out_valid[0] & ~out_tag[9] & ~kill;
    assign lane_valid[1] = out_valid[LANE1] & out_tag[10*LANE1 + 9] & ~kill;

    wire [1:0] lane_scrub = {out_tag[10*LANE1 + 8], out_tag[8]};
    wire [1:0] lane_bad   = {out_bad[LANE1], out_bad[0]};
    wire [1:0] lane_fixed = {out_one[LANE1] | out_two[LANE1], out_one[0] | out_two[0]};
    wire [1:0] restoring  = lane_valid & ~lane_scrub;

    assign scrub_valid         = lane_valid & lane_scrub;
    assign scrub_word0         = word0;
    assign scrub_word1         = word1;
    assign scrub_data0         = data0;
    assign scrub_data1         = data1;
    assign scrub_check0        = out_check[14:0];
    assign scrub_check1        = out_check[15*LANE1 +: 15];
    assign scrub_corrected     = lane_fixed;
    assign scrub_uncorrectable = lane_bad;
    assign restore_corrected   = restoring & lane_fixed;

    // Output registers
    reg [63:0] beat_lane0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_restore_valid <= 1'b0;
            acc_restore_last  <= 1'b0;
            beat_lane0        <= 64'd0;
        end else begin
            acc_restore_valid <= restoring[0];
            acc_restore_last  <= restoring[0] & (word0 == 8'd255);
            if (restoring[0])
                beat_lane0 <= data0;
        end
    end

    generate
        if (DECODERS == 2) begin : g_out_two
            reg [63:0] beat_lane1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    beat_lane1 <= 64'd0;
                else if (restoring[1])
                    beat_lane1 <= data1;
            end

            assign acc_restore_data = {beat_lane1, beat_lane0};
        end else begin : g_out_one
            // Lane 1 leaves from the decoder's own output register, which
            // is loaded in the same edge as the lane 0 output register
            assign acc_restore_data = {data1, beat_lane0};
        end
    endgenerate

    // Segment CRC check per lane. The CRC of the segment's last word is
    // registered and compared in the next cycle, so a CRC fault shows one
    // beat after the segment's last beat.
    wire [1:0] mismatch;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_lane
            localparam [0:0] LANE = l;

            wire [7:0]  word = LANE ? word1 : word0;
            wire [63:0] data = LANE ? data1 : data0;
            wire [31:0] crc_next;
            reg  [31:0] crc;
            reg  [35:0] expected;
            reg         expected_bad;
            reg         segment_failed;
            reg         check_due;
            reg  [2:0]  check_segment;

            cre_crc32 u_crc (
                .crc_in  ((word[4:0] == 5'd0) ? 32'hFFFF_FFFF : crc),
                .data    (data),
                .crc_out (crc_next)
            );

            always @(posedge clk) begin
                if (restoring[l])
                    crc <= crc_next;
                if (record_valid & (record_lane == LANE)) begin
                    expected     <= record_data[35:0];
                    expected_bad <= record_uncorrectable;
                end
                check_segment <= word[7:5];
            end

            // A segment that already showed an uncorrectable word is not
            // reported again as a CRC fault
            wire word_failed = restoring[l] & lane_bad[l];
            wire first_word  = (word[4:0] == 5'd0);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    segment_failed <= 1'b0;
                else if (restoring[l])
                    segment_failed <= word_failed | (segment_failed & ~first_word);
            end

            wire earlier_failure = segment_failed & ~first_word;

            // Mark the segment's last word for the compare
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    check_due <= 1'b0;
                else
                    check_due <= restoring[l] & (word[4:0] == 5'd31) & ~earlier_failure & ~lane_bad[l];
            end

            // A restart in between drops the compare
            assign mismatch[l] = check_due & ~kill &
                                 (expected_bad | (expected != {LANE, check_segment, ~crc}));
        end
    endgenerate

    // Error, held until the next rollback
    reg marked_epoch;

    wire word_fault  = |(restoring & lane_bad);
    wire crc_fault   = |mismatch;
    wire mark_fault  = restoring[0] & marked_epoch;

    // A marked epoch already fails with beat 0, so an overflow only
    // fails a rollback of an unmarked one
    wire overflow_fault = overflow & ~marked_epoch;

    wire error_next = ~rollback_start &
                      (acc_restore_error | word_fault | crc_fault | mark_fault | overflow_fault);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_restore_error <= 1'b0;
            marked_epoch      <= 1'b0;
        end else begin
            acc_restore_error <= error_next;
            if (rollback_start)
                marked_epoch <= marked;
        end
    end

    assign rollback_fail = error_next & ~acc_restore_error;
    // An epoch that was marked before the rollback reports only the mark
    assign fail_store    = word_fault & ~marked_epoch;
    assign fail_crc      = crc_fault & ~marked_epoch;

    // Start the log reads four cycles after the last store read
    reg [3:0] launch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            launch <= 4'd0;
        else if (rollback_start)
            launch <= 4'd0;
        else
            launch <= {launch[2:0], issue_restore & (issue_address == 8'd255)};
    end

    assign restore_launch = launch[3];

endmodule
