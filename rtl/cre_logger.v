// Sample logger and replay

module cre_logger (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // Front-end
    input  wire        fe_valid,
    input  wire [31:0] fe_data,
    input  wire [8:0]  fe_tag,

    // Accelerator
    output reg         acc_sample_valid,
    output reg  [31:0] acc_sample_data,
    output reg  [8:0]  acc_sample_tag,
    output reg         acc_sample_replay,
    output reg         acc_sample_error,

    // Sequencer
    input  wire [8:0]  head,
    input  wire [8:0]  replay_pointer,
    input  wire        replay_select,
    input  wire        committed,
    input  wire        in_capture,
    input  wire        rollback_start,
    input  wire        capture_begin,
    input  wire        commit,
    input  wire        restore_launch,
    input  wire        restore_error,

    // Error injection
    input  wire        inject_armed,
    input  wire [1:0]  inject_target,
    input  wire [31:0] inject_mask_low,
    input  wire [15:0] inject_mask_check,
    output wire        inject_applied,

    // Log macros, each pin driven by a register alone
    output reg         write_e0,
    output reg         write_e1,
    output reg  [7:0]  write_address,
    output reg  [47:0] write_data,
    output reg         read_e0,
    output reg         read_e1,
    output reg  [7:0]  read_address,
    input  wire [31:0] e0_read_sample,
    input  wire [15:0] e0_read_tag,
    input  wire [31:0] e1_read_sample,
    input  wire [15:0] e1_read_tag,

    // Events
    output wire        log_write,
    output wire        log_written,
    output wire        overwrite_committed,
    output wire        overwrite_capture,
    output wire        replay_read,
    output wire        replay_end,
    output wire        sample_fail,
    output wire        replay_corrected,
    output wire        tag_mismatch,
    output reg  [9:0]  fill
);

    localparam [9:0] LOG_SIZE = 10'd512;

    // Front-end input registers. Copies of the valid flag enable the wide
    // write and history registers and feed the sequencer, which keeps the
    // replay decisions clear of that load.
    reg        sample_valid;
    reg        sample_valid_seq;
    reg        sample_valid_write;
    reg        sample_valid_history;
    reg [31:0] sample_data;
    reg [8:0]  sample_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid         <= 1'b0;
            sample_valid_seq     <= 1'b0;
            sample_valid_write   <= 1'b0;
            sample_valid_history <= 1'b0;
        end else begin
            sample_valid         <= fe_valid;
            sample_valid_seq     <= fe_valid;
            sample_valid_write   <= fe_valid;
            sample_valid_history <= fe_valid;
        end
    end

    always @(posedge clk) begin
        sample_data <= fe_data;
        sample_tag  <= fe_tag;
    end

    // Time tag check; the first sample after reset loads the counter
    reg [8:0] tag_count;
    reg       tag_loaded;

    assign tag_mismatch = sample_valid & tag_loaded & (sample_tag != tag_count + 9'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_count  <= 9'd0;
            tag_loaded <= 1'b0;
        end else if (sample_valid) begin
            tag_count  <= sample_tag;
            tag_loaded <= 1'b1;
        end
    end

    // Log entry with injection
    wire [6:0] entry_check;

    cre_secded_enc #(
        .DATA_WIDTH  (41),
        .CHECK_WIDTH (7)
    ) u_encoder (
        .data  ({sample_tag, sample_data}),
        .check (entry_check)
    );

    wire inject_match = sample_valid & inject_armed & (inject_target == 2'd3);

    assign inject_applied = inject_match;

    wire [47:0] entry = {entry_check, sample_tag, sample_data} ^
                        ({inject_mask_check, inject_mask_low} & {48{inject_match}});

    // Log write at the voted head
    assign log_write   = sample_valid_seq;
    assign log_written = write_e0 | write_e1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_e0 <= 1'b0;
            write_e1 <= 1'b0;
        end else begin
            write_e0 <= sample_valid & ~head[8];
            write_e1 <= sample_valid & head[8];
        end
    end

    always @(posedge clk) begin
        if (sample_valid_write) begin
            write_address <= head[7:0];
            write_data    <= entry;
        end
    end

    // Fill of the committed epoch and of the checkpoint in progress
    reg  [9:0] capture_fill;
    wire       log_full     = (fill == LOG_SIZE);
    wire       capture_full = (capture_fill == LOG_SIZE);

    assign overwrite_committed = committed & sample_valid & log_full;
    assign overwrite_capture   = in_capture & sample_valid & capture_full;

    wire [9:0] capture_fill_next = capture_begin ? ({9'd0, log_written} + {9'd0, sample_valid}) :
                                   capture_full  ? capture_fill :
                                                   capture_fill + {9'd0, sample_valid};

    wire [9:0] fill_next = commit     ? capture_fill_next :
                           ~committed ? 10'd0 :
                           log_full   ? fill :
                                        fill + {9'd0, sample_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill         <= 10'd0;
            capture_fill <= 10'd0;
        end else begin
            fill         <= fill_next;
            capture_fill <= capture_fill_next;
        end
    end

    // Replay reads, one per cycle from the launch on
    reg replay_reading;

    wire read_issue = restore_launch | replay_reading;

    assign replay_read = read_issue;

    reg memory_valid;
    reg memory_high;
    reg data_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_reading <= 1'b0;
            read_e0        <= 1'b0;
            read_e1        <= 1'b0;
            memory_valid   <= 1'b0;
        end else begin
            replay_reading <= read_issue & ~rollback_start & ~replay_end;
            read_e0        <= read_issue & ~replay_pointer[8];
            read_e1        <= read_issue & replay_pointer[8];
            memory_valid   <= read_e0 | read_e1;
        end
    end

    always @(posedge clk) begin
        read_address <= replay_pointer[7:0];
        memory_high  <= read_e1;
        data_high    <= memory_high;
    end

    // Gate the replay path registers
    wire replay_clk;

    cre_clock_gate u_replay_gate (
        .clk       (clk),
        .enable    (sample_valid | memory_valid),
        .test_mode (test_mode),
        .gated_clk (replay_clk)
    );

    // Read data straight from the macro pins
    reg [47:0] e0_entry;
    reg [47:0] e1_entry;

    always @(posedge replay_clk) begin
        e0_entry <= {e0_read_tag, e0_read_sample};
        e1_entry <= {e1_read_tag, e1_read_sample};
    end

    // The three newest entries, for entries that the macro cannot return
    // in time: the two-port macro has no read-during-write bypass
    reg [47:0] history1;
    reg [47:0] history2;

    always @(posedge replay_clk) begin
        if (sample_valid_history) begin
            history1 <= write_data;
            history2 <= history1;
        end
    end

    // Replay phase starts two cycles after the launch
    reg  [1:0] launch_delay;
    reg        replay_active;
    reg  [9:0] pending;

    // Source of the next replayed entry, decoded a cycle ahead from the
    // pending count
    reg [4:0] source;

    wire pending_zero = source[0];
    wire caught_up    = pending_zero & ~sample_valid;

    wire [47:0] replay_entry = ({48{source[1]}} & write_data) |
                               ({48{source[2]}} & history1) |
                               ({48{source[3]}} & history2) |
                               ({48{source[4]}} & (data_high ? e1_entry : e0_entry));

    wire [40:0] replay_corrected_data;
    wire        replay_fixed;
    wire        replay_bad;

    cre_secded_dec #(
        .DATA_WIDTH  (41),
        .CHECK_WIDTH (7)
    ) u_decoder (
        .data           (replay_entry[40:0]),
        .check          (replay_entry[47:41]),
        .corrected_data (replay_corrected_data),
        .corrected      (replay_fixed),
        .uncorrectable  (replay_bad)
    );

    // A sample still in the input register is replayed straight from it.
    // An uncorrectable entry ends the replay in the cycle after it, like a
    // restore error.
    wire        stop         = restore_error | acc_sample_error;
    wire        deliver      = replay_active & ~stop & ~caught_up;
    wire        from_input   = pending_zero;
    wire        bad_entry    = ~from_input & replay_bad;
    wire [31:0] replay_data  = from_input ? sample_data : replay_corrected_data[31:0];
    wire [8:0]  replay_tag   = from_input ? sample_tag : replay_corrected_data[40:32];

    assign replay_end       = replay_active & (stop | caught_up);
    assign sample_fail      = acc_sample_error;
    assign replay_corrected = deliver & ~from_input & replay_fixed;

    // Step the pending count by a choice between its neighbours, which are
    // computed from the register alone
    wire [9:0] pending_plus  = pending + 10'd1;
    wire [9:0] pending_minus = pending - 10'd1;

    wire step_up   = sample_valid & ~deliver;
    wire step_down = deliver & ~sample_valid;

    wire [9:0] pending_step = step_up   ? pending_plus :
                              step_down ? pending_minus :
                                          pending;

    wire [9:0] pending_next = replay_active ? pending_step : fill_next;

    // Classify the pending count as 0, 1, 2, 3 or more
    function [4:0] classify;
        input [9:0] value;
        begin
            classify = {value > 10'd3, value == 10'd3, value == 10'd2, value == 10'd1, value == 10'd0};
        end
    endfunction

    // Classify the neighbours of the registered counts and pick one by
    // the step, so the late step signals meet only a small mux. Outside a
    // replay no commit can come before the first replayed entry, so the
    // fill is enough there.
    wire [4:0] pending_same = classify(pending);
    wire [4:0] pending_up   = classify(pending_plus);
    wire [4:0] pending_down = classify(pending_minus);
    wire [4:0] fill_same    = classify(fill);
    wire [4:0] fill_up      = classify(fill + 10'd1);

    wire [4:0] source_next = ~replay_active                ? ((sample_valid & ~log_full) ? fill_up : fill_same) :
                             step_up                       ? pending_up :
                             step_down                     ? pending_down :
                                                             pending_same;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_delay  <= 2'd0;
            replay_active <= 1'b0;
            pending       <= 10'd0;
            source        <= 5'd1;
        end else begin
            launch_delay  <= rollback_start ? 2'd0 : {launch_delay[0], restore_launch};
            replay_active <= ~rollback_start & (launch_delay[1] | (replay_active & ~replay_end));
            pending       <= pending_next;
            source        <= source_next;
        end
    end

    // Sample output registers. A failed rollback hands over to live
    // delivery with the sample that is in the input register.
    wire live = sample_valid & ((~replay_select & ~replay_active) | (replay_active & stop));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_sample_valid  <= 1'b0;
            acc_sample_data   <= 32'd0;
            acc_sample_tag    <= 9'd0;
            acc_sample_replay <= 1'b0;
            acc_sample_error  <= 1'b0;
        end else begin
            acc_sample_valid  <= live | deliver;
            acc_sample_replay <= deliver;
            acc_sample_error  <= deliver & bad_entry;
            if (live | deliver) begin
                acc_sample_data <= deliver ? replay_data : sample_data;
                acc_sample_tag  <= deliver ? replay_tag : sample_tag;
            end
        end
    end

endmodule
