// Elgafar-CRE checkpoint-rollback engine

module elgafar_cre #(
    parameter       RESTORE_DECODERS = 2,
    parameter [5:0] RING_BLOCK_ID    = 6'h11
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         acc_cap_valid,
    output wire         acc_cap_ready,
    input  wire [127:0] acc_cap_data,
    input  wire         acc_cap_last,

    output wire         acc_restore_valid,
    output wire [127:0] acc_restore_data,
    output wire         acc_restore_last,
    output wire         acc_restore_error,

    output wire         acc_sample_valid,
    output wire [31:0]  acc_sample_data,
    output wire [8:0]   acc_sample_tag,
    output wire         acc_sample_replay,
    output wire         acc_sample_error,

    output wire         acc_ckpt_request,
    output wire         acc_rollback,

    input  wire         fe_valid,
    input  wire [31:0]  fe_data,
    input  wire [8:0]   fe_tag,

    input  wire [3:0]   upset,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] CAPTURE = 3'd1;
    localparam [2:0] RESTORE = 3'd3;
    localparam [2:0] REPLAY  = 3'd4;

    // Scan chains are stitched in layout
    assign scan_out = 8'd0;

    // Sequencer, which also holds the three core reset synchronizers
    wire       core_rst_n;
    wire [2:0] state;
    wire       committed;
    wire       epoch;
    wire       not_restorable;
    wire       not_replayable;
    wire       capture_not_replayable;
    wire       replay_select;
    wire [8:0] head;
    wire [8:0] committed_start;
    wire [8:0] capture_start_pointer;
    wire [8:0] replay_pointer;
    wire       upset_rise;
    wire       rollback_start;
    wire       upset_no_epoch;
    wire       capture_discard;
    wire       commit;
    wire       capture_begin;

    wire       capture_start;
    wire       capture_abort;
    wire       capture_commit;
    wire       log_write;
    wire       log_written;
    wire       overwrite_committed;
    wire       overwrite_capture;
    wire       restore_launch;
    wire       replay_read;
    wire       replay_end;
    wire       restore_fail;
    wire       sample_fail;
    wire       scrub_fail;

    cre_seq u_seq (
        .clk                    (clk),
        .rst_pin_n              (rst_n),
        .test_mode              (test_mode),
        .core_rst_n             (core_rst_n),
        .upset                  (upset),
        .capture_start          (capture_start),
        .capture_abort          (capture_abort),
        .capture_commit         (capture_commit),
        .log_write              (log_write),
        .log_written            (log_written),
        .overwrite_committed    (overwrite_committed),
        .overwrite_capture      (overwrite_capture),
        .restore_launch         (restore_launch),
        .replay_read            (replay_read),
        .replay_end             (replay_end),
        .rollback_fail          (restore_fail | sample_fail),
        .scrub_fail             (scrub_fail),
        .state                  (state),
        .committed              (committed),
        .epoch                  (epoch),
        .not_restorable         (not_restorable),
        .not_replayable         (not_replayable),
        .capture_not_replayable (capture_not_replayable),
        .replay_select          (replay_select),
        .head                   (head),
        .committed_start        (committed_start),
        .capture_start_pointer  (capture_start_pointer),
        .replay_pointer         (replay_pointer),
        .upset_rise             (upset_rise),
        .rollback_start         (rollback_start),
        .upset_no_epoch         (upset_no_epoch),
        .capture_discard        (capture_discard),
        .commit                 (commit),
        .capture_begin          (capture_begin)
    );

    wire state_idle   = (state == IDLE);
    wire in_capture   = (state == CAPTURE);
    wire rolling_back = (state == RESTORE) | (state == REPLAY);

    // Ring domain
    wire         ring_reset_n;
    wire [121:0] ring_image;
    wire         image_taken;
    wire         snapshot_load;
    wire [188:0] snapshot;
    wire         ring_core_ready;

    cre_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    cre_ring #(
        .BLOCK_ID (RING_BLOCK_ID)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .test_mode      (test_mode),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_ready     (ring_core_ready),
        .image          (ring_image),
        .image_taken    (image_taken),
        .snapshot_load  (snapshot_load),
        .snapshot       (snapshot)
    );

    // Handshakes between the domains
    wire [188:0] status_image;
    wire         loaded;
    wire         capture_enable;
    wire         scrub_enable;
    wire [9:0]   fill_level;
    wire [15:0]  scrub_interval;
    wire [1:0]   inject_target;
    wire         inject_lane;
    wire [7:0]   inject_word;
    wire [63:0]  inject_mask;
    wire [15:0]  inject_mask_check;
    wire         abort_command;
    wire         clear_command;
    wire         inject_arm;

    cre_ring_cdc u_cdc (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .ring_image        (ring_image),
        .image_taken       (image_taken),
        .snapshot_load     (snapshot_load),
        .snapshot          (snapshot),
        .ring_core_ready   (ring_core_ready),
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .test_mode         (test_mode),
        .status_image      (status_image),
        .loaded            (loaded),
        .capture_enable    (capture_enable),
        .scrub_enable      (scrub_enable),
        .fill_level        (fill_level),
        .scrub_interval    (scrub_interval),
        .inject_target     (inject_target),
        .inject_lane       (inject_lane),
        .inject_word       (inject_word),
        .inject_mask       (inject_mask),
        .inject_mask_check (inject_mask_check),
        .abort_command     (abort_command),
        .clear_command     (clear_command),
        .inject_arm        (inject_arm)
    );

    // Capture
    wire         inject_armed;
    wire         capture_injected;
    wire         index_injected;
    wire         log_injected;
    wire         store_write;
    wire         store_write_epoch;
    wire [7:0]   store_write_address;
    wire [63:0]  capture_data0;
    wire [14:0]  capture_check0;
    wire [63:0]  capture_data1;
    wire [14:0]  capture_check1;
    wire         index_write;
    wire         index_write_epoch;
    wire [5:0]   index_write_address;
    wire [55:0]  index_record;

    cre_capture u_capture (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .test_mode              (test_mode),
        .acc_cap_valid          (acc_cap_valid),
        .acc_cap_data           (acc_cap_data),
        .acc_cap_last           (acc_cap_last),
        .acc_cap_ready          (acc_cap_ready),
        .state_idle             (state_idle),
        .epoch                  (epoch),
        .upset_rise             (upset_rise),
        .rollback_start         (rollback_start),
        .commit                 (commit),
        .capture_start_pointer  (capture_start_pointer),
        .capture_not_replayable (capture_not_replayable),
        .loaded                 (loaded),
        .capture_enable         (capture_enable),
        .abort_command          (abort_command),
        .inject_armed           (inject_armed),
        .inject_target          (inject_target),
        .inject_lane            (inject_lane),
        .inject_word            (inject_word),
        .inject_mask            (inject_mask),
        .inject_mask_check      (inject_mask_check[14:0]),
        .inject_applied         (capture_injected),
        .capture_start          (capture_start),
        .capture_abort          (capture_abort),
        .capture_commit         (capture_commit),
        .write_valid            (store_write),
        .write_epoch            (store_write_epoch),
        .write_address          (store_write_address),
        .lane0_data             (capture_data0),
        .lane0_check            (capture_check0),
        .lane1_data             (capture_data1),
        .lane1_check            (capture_check1),
        .index_write            (index_write),
        .index_epoch            (index_write_epoch),
        .index_address          (index_write_address),
        .index_record           (index_record)
    );

    // Restore and scrub
    wire         read_e0;
    wire         read_e1;
    wire [7:0]   read_address;
    wire         scrub_read;
    wire [7:0]   scrub_address;
    wire         scrub_grant;
    wire [63:0]  store_data [0:3];
    wire [14:0]  store_check [0:3];
    wire         index_read;
    wire         index_read_epoch;
    wire [5:0]   index_read_address;
    wire         index_read_lane;
    wire         record_valid;
    wire         record_lane;
    wire [55:0]  record_data;
    wire         record_uncorrectable;
    wire [1:0]   scrub_valid;
    wire [7:0]   scrub_word0;
    wire [7:0]   scrub_word1;
    wire [63:0]  scrub_data0;
    wire [63:0]  scrub_data1;
    wire [14:0]  scrub_check0;
    wire [14:0]  scrub_check1;
    wire [1:0]   scrub_corrected;
    wire [1:0]   scrub_uncorrectable;
    wire [1:0]   restore_corrected;
    wire         fail_store;
    wire         fail_crc;

    cre_restore #(
        .DECODERS (RESTORE_DECODERS)
    ) u_restore (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .rollback_start       (rollback_start),
        .epoch                (epoch),
        .marked               (not_restorable | not_replayable),
        .overflow             (overwrite_committed & rolling_back),
        .scrub_read           (scrub_read),
        .scrub_address        (scrub_address),
        .scrub_grant          (scrub_grant),
        .read_e0              (read_e0),
        .read_e1              (read_e1),
        .read_address         (read_address),
        .l0e0_data            (store_data[0]),
        .l0e0_check           (store_check[0]),
        .l0e1_data            (store_data[1]),
        .l0e1_check           (store_check[1]),
        .l1e0_data            (store_data[2]),
        .l1e0_check           (store_check[2]),
        .l1e1_data            (store_data[3]),
        .l1e1_check           (store_check[3]),
        .index_read           (index_read),
        .index_epoch          (index_read_epoch),
        .index_address        (index_read_address),
        .index_lane           (index_read_lane),
        .record_valid         (record_valid),
        .record_lane          (record_lane),
        .record_data          (record_data),
        .record_uncorrectable (record_uncorrectable),
        .acc_rollback         (acc_rollback),
        .acc_restore_valid    (acc_restore_valid),
        .acc_restore_data     (acc_restore_data),
        .acc_restore_last     (acc_restore_last),
        .acc_restore_error    (acc_restore_error),
        .scrub_valid          (scrub_valid),
        .scrub_word0          (scrub_word0),
        .scrub_word1          (scrub_word1),
        .scrub_data0          (scrub_data0),
        .scrub_data1          (scrub_data1),
        .scrub_check0         (scrub_check0),
        .scrub_check1         (scrub_check1),
        .scrub_corrected      (scrub_corrected),
        .scrub_uncorrectable  (scrub_uncorrectable),
        .restore_launch       (restore_launch),
        .rollback_fail        (restore_fail),
        .restore_corrected    (restore_corrected),
        .fail_store           (fail_store),
        .fail_crc             (fail_crc)
    );

    wire [1:0]  repair;
    wire        repair_epoch;
    wire [7:0]  repair_address0;
    wire [7:0]  repair_address1;
    wire [63:0] repair_data0;
    wire [63:0] repair_data1;
    wire [14:0] repair_check0;
    wire [14:0] repair_check1;
    wire [1:0]  scrub_fixed;

    cre_scrub u_scrub (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scrub_enable         (scrub_enable),
        .scrub_interval       (scrub_interval),
        .allowed              (state_idle & committed & ~rollback_start),
        .epoch                (epoch),
        .rollback_start       (rollback_start),
        .scrub_read           (scrub_read),
        .scrub_address        (scrub_address),
        .scrub_grant          (scrub_grant),
        .result_valid         (scrub_valid),
        .result_word0         (scrub_word0),
        .result_word1         (scrub_word1),
        .result_data0         (scrub_data0),
        .result_data1         (scrub_data1),
        .result_check0        (scrub_check0),
        .result_check1        (scrub_check1),
        .result_corrected     (scrub_corrected),
        .result_uncorrectable (scrub_uncorrectable),
        .repair               (repair),
        .repair_epoch         (repair_epoch),
        .repair_address0      (repair_address0),
        .repair_address1      (repair_address1),
        .repair_data0         (repair_data0),
        .repair_data1         (repair_data1),
        .repair_check0        (repair_check0),
        .repair_check1        (repair_check1),
        .scrub_fixed          (scrub_fixed),
        .scrub_fail           (scrub_fail)
    );

    // Store macros; their port registers sit in cre_store_port, one per
    // lane and epoch, with the capture, restore and scrub requests muxed in
    // front of them
    wire [3:0]  sram_enable;
    wire [3:0]  sram_write;
    wire [7:0]  sram_address [0:3];
    wire [63:0] sram_data [0:3];
    wire [15:0] sram_check [0:3];
    wire [63:0] sram_read_data [0:3];
    wire [15:0] sram_read_check [0:3];

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            localparam [0:0] LANE  = port / 2;
            localparam [0:0] EPOCH = port % 2;

            cre_store_port u_port (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .read            (EPOCH ? read_e1 : read_e0),
                .read_address    (read_address),
                .capture         (store_write & (store_write_epoch == EPOCH)),
                .capture_address (store_write_address),
                .capture_data    (LANE ? capture_data1 : capture_data0),
                .capture_check   (LANE ? capture_check1 : capture_check0),
                .repair          (repair[LANE] & (repair_epoch == EPOCH)),
                .repair_address  (LANE ? repair_address1 : repair_address0),
                .repair_data     (LANE ? repair_data1 : repair_data0),
                .repair_check    (LANE ? repair_check1 : repair_check0),
                .sram_enable     (sram_enable[port]),
                .sram_write      (sram_write[port]),
                .sram_address    (sram_address[port]),
                .sram_data       (sram_data[port]),
                .sram_check      (sram_check[port]),
                .sram_read_data  (sram_read_data[port]),
                .sram_read_check (sram_read_check[port]),
                .read_data       (store_data[port]),
                .read_check      (store_check[port])
            );
        end
    endgenerate

    cre_sram_1p_256x64 u_store_l0_e0_data (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (sram_data[0]),
        .read_data  (sram_read_data[0])
    );

    cre_sram_1p_256x64 u_store_l0_e1_data (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (sram_data[1]),
        .read_data  (sram_read_data[1])
    );

    cre_sram_1p_256x64 u_store_l1_e0_data (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[2]),
        .write_data (sram_data[2]),
        .read_data  (sram_read_data[2])
    );

    cre_sram_1p_256x64 u_store_l1_e1_data (
        .clk        (clk),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[3]),
        .write_data (sram_data[3]),
        .read_data  (sram_read_data[3])
    );

    cre_sram_1p_256x16 u_store_l0_e0_check (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (sram_check[0]),
        .read_data  (sram_read_check[0])
    );

    cre_sram_1p_256x16 u_store_l0_e1_check (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (sram_check[1]),
        .read_data  (sram_read_check[1])
    );

    cre_sram_1p_256x16 u_store_l1_e0_check (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[2]),
        .write_data (sram_check[2]),
        .read_data  (sram_read_check[2])
    );

    cre_sram_1p_256x16 u_store_l1_e1_check (
        .clk        (clk),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[3]),
        .write_data (sram_check[3]),
        .read_data  (sram_read_check[3])
    );

    // Index
    wire        index_e0_enable;
    wire        index_e0_write;
    wire [5:0]  index_e0_address;
    wire        index_e1_enable;
    wire        index_e1_write;
    wire [5:0]  index_e1_address;
    wire [63:0] index_write_data;
    wire [63:0] index_e0_read_data;
    wire [63:0] index_e1_read_data;

    cre_index u_index (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .write                (index_write),
        .write_epoch          (index_write_epoch),
        .write_address        (index_write_address),
        .write_record         (index_record),
        .read                 (index_read),
        .read_epoch           (index_read_epoch),
        .read_address         (index_read_address),
        .read_lane            (index_read_lane),
        .inject_armed         (inject_armed),
        .inject_target        (inject_target),
        .inject_word          (inject_word[5:0]),
        .inject_mask          (inject_mask),
        .inject_applied       (index_injected),
        .e0_enable            (index_e0_enable),
        .e0_write             (index_e0_write),
        .e0_address           (index_e0_address),
        .e1_enable            (index_e1_enable),
        .e1_write             (index_e1_write),
        .e1_address           (index_e1_address),
        .write_data           (index_write_data),
        .e0_read_data         (index_e0_read_data),
        .e1_read_data         (index_e1_read_data),
        .result_valid         (record_valid),
        .result_lane          (record_lane),
        .result_data          (record_data),
        .result_uncorrectable (record_uncorrectable)
    );

    cre_sram_1p_64x64 u_index_e0 (
        .clk        (clk),
        .enable     (index_e0_enable),
        .write      (index_e0_write),
        .address    (index_e0_address),
        .write_data (index_write_data),
        .read_data  (index_e0_read_data)
    );

    cre_sram_1p_64x64 u_index_e1 (
        .clk        (clk),
        .enable     (index_e1_enable),
        .write      (index_e1_write),
        .address    (index_e1_address),
        .write_data (index_write_data),
        .read_data  (index_e1_read_data)
    );

    // Logger
    wire        log_write_e0;
    wire        log_write_e1;
    wire [7:0]  log_write_address;
    wire [47:0] log_write_data;
    wire        log_read_e0;
    wire        log_read_e1;
    wire [7:0]  log_read_address;
    wire [31:0] log_e0_sample;
    wire [15:0] log_e0_tag;
    wire [31:0] log_e1_sample;
    wire [15:0] log_e1_tag;
    wire        replay_corrected;
    wire        tag_mismatch;
    wire [9:0]  fill;

    cre_logger u_logger (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .fe_valid            (fe_valid),
        .fe_data             (fe_data),
        .fe_tag              (fe_tag),
        .acc_sample_valid    (acc_sample_valid),
        .acc_sample_data     (acc_sample_data),
        .acc_sample_tag      (acc_sample_tag),
        .acc_sample_replay   (acc_sample_replay),
        .acc_sample_error    (acc_sample_error),
        .head                (head),
        .replay_pointer      (replay_pointer),
        .replay_select       (replay_select),
        .committed           (committed),
        .in_capture          (in_capture),
        .rollback_start      (rollback_start),
        .capture_begin       (capture_begin),
        .commit              (commit),
        .restore_launch      (restore_launch),
        .restore_error       (acc_restore_error),
        .inject_armed        (inject_armed),
        .inject_target       (inject_target),
        .inject_mask_low     (inject_mask[31:0]),
        .inject_mask_check   (inject_mask_check),
        .inject_applied      (log_injected),
        .write_e0            (log_write_e0),
        .write_e1            (log_write_e1),
        .write_address       (log_write_address),
        .write_data          (log_write_data),
        .read_e0             (log_read_e0),
        .read_e1             (log_read_e1),
        .read_address        (log_read_address),
        .e0_read_sample      (log_e0_sample),
        .e0_read_tag         (log_e0_tag),
        .e1_read_sample      (log_e1_sample),
        .e1_read_tag         (log_e1_tag),
        .log_write           (log_write),
        .log_written         (log_written),
        .overwrite_committed (overwrite_committed),
        .overwrite_capture   (overwrite_capture),
        .replay_read         (replay_read),
        .replay_end          (replay_end),
        .sample_fail         (sample_fail),
        .replay_corrected    (replay_corrected),
        .tag_mismatch        (tag_mismatch),
        .fill                (fill)
    );

    cre_sram_2p_256x32 u_log_e0_sample (
        .clk           (clk),
        .write         (log_write_e0),
        .write_address (log_write_address),
        .write_data    (log_write_data[31:0]),
        .read          (log_read_e0),
        .read_address  (log_read_address),
        .read_data     (log_e0_sample)
    );

    cre_sram_2p_256x32 u_log_e1_sample (
        .clk           (clk),
        .write         (log_write_e1),
        .write_address (log_write_address),
        .write_data    (log_write_data[31:0]),
        .read          (log_read_e1),
        .read_address  (log_read_address),
        .read_data     (log_e1_sample)
    );

    cre_sram_2p_256x16 u_log_e0_tag (
        .clk           (clk),
        .write         (log_write_e0),
        .write_address (log_write_address),
        .write_data    (log_write_data[47:32]),
        .read          (log_read_e0),
        .read_address  (log_read_address),
        .read_data     (log_e0_tag)
    );

    cre_sram_2p_256x16 u_log_e1_tag (
        .clk           (clk),
        .write         (log_write_e1),
        .write_address (log_write_address),
        .write_data    (log_write_data[47:32]),
        .read          (log_read_e1),
        .read_address  (log_read_address),
        .read_data     (log_e1_tag)
    );

    // Status
    cre_status u_status (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .clear             (clear_command),
        .fill_level        (fill_level),
        .state             (state),
        .committed         (committed),
        .epoch             (epoch),
        .not_restorable    (not_restorable),
        .not_replayable    (not_replayable),
        .head              (head),
        .committed_start   (committed_start),
        .fill              (fill),
        .commit            (commit),
        .capture_discard   (capture_discard),
        .rollback_start    (rollback_start),
        .upset_no_epoch    (upset_no_epoch),
        .restore_fail      (restore_fail),
        .sample_fail       (sample_fail),
        .fail_store        (fail_store),
        .fail_crc          (fail_crc),
        .restore_corrected (restore_corrected),
        .replay_corrected  (replay_corrected),
        .scrub_fixed       (scrub_fixed),
        .scrub_fail        (scrub_fail),
        .tag_mismatch      (tag_mismatch),
        .inject_arm        (inject_arm),
        .inject_applied    (capture_injected | index_injected | log_injected),
        .inject_armed      (inject_armed),
        .acc_ckpt_request  (acc_ckpt_request),
        .status_image      (status_image)
    );

endmodule
