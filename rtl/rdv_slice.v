// ============================================================================
// rdv_slice.v  Tracker slice of 512 transfers
// ============================================================================
`default_nettype none

module rdv_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

    input  wire        evt_valid,
    input  wire [47:0] evt_data,

    output wire        sts_valid,
    output wire [31:0] sts_data,

    output wire        rtx_req,
    input  wire        rtx_grant,
    output wire        rtx_valid,
    output wire [39:0] rtx_data,

    output wire        bubble,
    output wire        init_done,
    output wire        sweep_done,

    input  wire        cfg_scan_enable,
    input  wire [15:0] cfg_timeout,
    input  wire [7:0]  cfg_path_mask,
    input  wire [2:0]  cfg_retry_limit
);

    localparam EXTENTS = 3;

    // Chains are stitched after placement
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire         in_valid;
    wire [1:0]   in_op;
    wire [11:0]  in_id;
    wire [31:0]  in_word;

    wire [15:0]  now;
    wire [7:0]   init_address;

    wire         read_request;
    wire         read_bank;
    wire [7:0]   read_address;

    wire         a_valid;
    wire [8:0]   a_index;
    wire         r_valid;
    wire [8:0]   r_index;
    wire         m_valid;
    wire [8:0]   m_index;
    wire [2:0]   slice_number;

    wire         result_valid;
    wire [127:0] result_record;
    wire         result_may_follow;
    wire         meta_valid;
    wire [31:0]  meta_word;
    wire         activity_valid;
    wire         activity_value;

    wire [1:0]   buffer_valid;
    wire [8:0]   buffer_index0;
    wire [8:0]   buffer_index1;
    wire [127:0] buffer_record0;
    wire [127:0] buffer_record1;

    wire         abort_valid;
    wire [8:0]   abort_index;
    wire         abort_room;
    wire         drain_urgent;
    wire [1:0]   drain_ready;
    wire         drain_first;
    wire [7:0]   drain_address0;
    wire [7:0]   drain_address1;
    wire [127:0] drain_data0;
    wire [127:0] drain_data1;
    wire [1:0]   drain_grant;

    wire         fetch_request;
    wire         fetch_bank;
    wire [7:0]   fetch_address;
    wire         fetch_grant;
    wire         fetch_denied;

    wire         held_valid;
    wire         held_bank;
    wire [7:0]   held_address;
    wire [31:0]  held_word;
    wire         held_grant;
    wire [1:0]   refresh_request;
    wire [31:0]  refresh_word0;
    wire [31:0]  refresh_word1;
    wire [1:0]   refresh_grant;
    wire         sweep_request;
    wire [7:0]   sweep_address;
    wire         sweep_grant;

    wire [1:0]   activity_bits;
    wire [1:0]   activity_clear;

    wire [1:0]   record_ce;
    wire [1:0]   record_we;
    wire [7:0]   record_address0;
    wire [7:0]   record_address1;
    wire [127:0] record_wdata0;
    wire [127:0] record_wdata1;
    wire [127:0] record_rdata0;
    wire [127:0] record_rdata1;

    wire [1:0]   meta_ce;
    wire [1:0]   meta_we;
    wire [7:0]   meta_address0;
    wire [7:0]   meta_address1;
    wire [31:0]  meta_wdata0;
    wire [31:0]  meta_wdata1;
    wire [31:0]  meta_rdata0;
    wire [31:0]  meta_rdata1;

    // ------------------------------------------------------------------------
    // Event path
    // ------------------------------------------------------------------------

    rdv_slice_ingress u_ingress (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .evt_valid (evt_valid),
        .evt_data  (evt_data),
        .in_valid  (in_valid),
        .in_op     (in_op),
        .in_id     (in_id),
        .in_word   (in_word)
    );

    rdv_slice_pipe #(
        .EXTENTS (EXTENTS)
    ) u_pipe (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (in_valid),
        .in_op             (in_op),
        .in_id             (in_id),
        .in_word           (in_word),
        .now               (now),
        .read_request      (read_request),
        .read_bank         (read_bank),
        .read_address      (read_address),
        .bank0_rdata       (record_rdata0),
        .bank1_rdata       (record_rdata1),
        .buffer_valid      (buffer_valid),
        .buffer_index0     (buffer_index0),
        .buffer_index1     (buffer_index1),
        .buffer_record0    (buffer_record0),
        .buffer_record1    (buffer_record1),
        .a_valid           (a_valid),
        .a_index           (a_index),
        .r_valid           (r_valid),
        .r_index           (r_index),
        .m_valid           (m_valid),
        .m_index           (m_index),
        .slice_number      (slice_number),
        .result_valid      (result_valid),
        .result_record     (result_record),
        .result_may_follow (result_may_follow),
        .meta_valid        (meta_valid),
        .meta_word         (meta_word),
        .activity_valid    (activity_valid),
        .activity_value    (activity_value),
        .sts_valid         (sts_valid),
        .sts_data          (sts_data)
    );

    rdv_write_buffer u_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .result_valid      (result_valid),
        .result_index      (m_index),
        .result_record     (result_record),
        .result_may_follow (result_may_follow),
        .read_request      (read_request),
        .abort_valid       (abort_valid),
        .abort_index       (abort_index),
        .abort_room        (abort_room),
        .drain_urgent      (drain_urgent),
        .drain_ready       (drain_ready),
        .drain_first       (drain_first),
        .drain_address0    (drain_address0),
        .drain_address1    (drain_address1),
        .drain_data0       (drain_data0),
        .drain_data1       (drain_data1),
        .drain_grant       (drain_grant),
        .entry_valid       (buffer_valid),
        .entry_index0      (buffer_index0),
        .entry_index1      (buffer_index1),
        .entry_record0     (buffer_record0),
        .entry_record1     (buffer_record1)
    );

    // ------------------------------------------------------------------------
    // Bank cycles
    // ------------------------------------------------------------------------

    rdv_bank_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .init_done       (init_done),
        .init_address    (init_address),
        .read_request    (read_request),
        .read_bank       (read_bank),
        .read_address    (read_address),
        .drain_ready     (drain_ready),
        .drain_first     (drain_first),
        .drain_address0  (drain_address0),
        .drain_address1  (drain_address1),
        .drain_data0     (drain_data0),
        .drain_data1     (drain_data1),
        .drain_grant     (drain_grant),
        .fetch_request   (fetch_request),
        .fetch_bank      (fetch_bank),
        .fetch_address   (fetch_address),
        .fetch_grant     (fetch_grant),
        .fetch_denied    (fetch_denied),
        .meta_valid      (meta_valid),
        .meta_bank       (m_index[0]),
        .meta_address    (m_index[8:1]),
        .meta_word       (meta_word),
        .held_valid      (held_valid),
        .held_bank       (held_bank),
        .held_address    (held_address),
        .held_word       (held_word),
        .held_grant      (held_grant),
        .refresh_request (refresh_request),
        .refresh_address (sweep_address),
        .refresh_word0   (refresh_word0),
        .refresh_word1   (refresh_word1),
        .refresh_grant   (refresh_grant),
        .sweep_request   (sweep_request),
        .sweep_address   (sweep_address),
        .sweep_grant     (sweep_grant),
        .record_ce       (record_ce),
        .record_we       (record_we),
        .record_address0 (record_address0),
        .record_address1 (record_address1),
        .record_wdata0   (record_wdata0),
        .record_wdata1   (record_wdata1),
        .meta_ce         (meta_ce),
        .meta_we         (meta_we),
        .meta_address0   (meta_address0),
        .meta_address1   (meta_address1),
        .meta_wdata0     (meta_wdata0),
        .meta_wdata1     (meta_wdata1)
    );

    // ------------------------------------------------------------------------
    // Timeout scanner
    // ------------------------------------------------------------------------

    rdv_slice_activity u_activity (
        .clk           (clk),
        .scan_en       (scan_en),
        .init_done     (init_done),
        .init_address  (init_address),
        .event_valid   (activity_valid),
        .event_index   (m_index),
        .event_value   (activity_value),
        .clear         (activity_clear),
        .clear_address (sweep_address),
        .read_address  (sweep_address),
        .read_bits     (activity_bits)
    );

    rdv_scanner u_scanner (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_scan_enable (cfg_scan_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (cfg_path_mask),
        .cfg_retry_limit (cfg_retry_limit),
        .init_done       (init_done),
        .now             (now),
        .in_valid        (in_valid),
        .in_index        (in_id[11:3]),
        .a_valid         (a_valid),
        .a_index         (a_index),
        .r_valid         (r_valid),
        .r_index         (r_index),
        .m_valid         (m_valid),
        .m_index         (m_index),
        .meta_valid      (meta_valid),
        .slice_number    (slice_number),
        .sweep_request   (sweep_request),
        .sweep_address   (sweep_address),
        .sweep_grant     (sweep_grant),
        .meta_rdata0     (meta_rdata0),
        .meta_rdata1     (meta_rdata1),
        .refresh_request (refresh_request),
        .refresh_word0   (refresh_word0),
        .refresh_word1   (refresh_word1),
        .refresh_grant   (refresh_grant),
        .held_valid      (held_valid),
        .held_bank       (held_bank),
        .held_address    (held_address),
        .held_word       (held_word),
        .held_grant      (held_grant),
        .activity_bits   (activity_bits),
        .activity_clear  (activity_clear),
        .fetch_request   (fetch_request),
        .fetch_bank      (fetch_bank),
        .fetch_address   (fetch_address),
        .fetch_grant     (fetch_grant),
        .fetch_denied    (fetch_denied),
        .record_head0    (record_rdata0[127:64]),
        .record_head1    (record_rdata1[127:64]),
        .buffer_valid    (buffer_valid),
        .buffer_index0   (buffer_index0),
        .buffer_index1   (buffer_index1),
        .buffer_head0    (buffer_record0[127:64]),
        .buffer_head1    (buffer_record1[127:64]),
        .abort_room      (abort_room),
        .abort_valid     (abort_valid),
        .abort_index     (abort_index),
        .drain_urgent    (drain_urgent),
        .rtx_req         (rtx_req),
        .rtx_grant       (rtx_grant),
        .rtx_valid       (rtx_valid),
        .rtx_data        (rtx_data),
        .bubble          (bubble),
        .sweep_done      (sweep_done)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    rdv_sram_record u_rec_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (record_ce[0]),
        .we      (record_we[0]),
        .addr    (record_address0),
        .wdata   (record_wdata0),
        .rdata   (record_rdata0)
    );

    rdv_sram_record u_rec_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (record_ce[1]),
        .we      (record_we[1]),
        .addr    (record_address1),
        .wdata   (record_wdata1),
        .rdata   (record_rdata1)
    );

    rdv_sram_meta u_meta_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (meta_ce[0]),
        .we      (meta_we[0]),
        .addr    (meta_address0),
        .wdata   (meta_wdata0),
        .rdata   (meta_rdata0)
    );

    rdv_sram_meta u_meta_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (meta_ce[1]),
        .we      (meta_we[1]),
        .addr    (meta_address1),
        .wdata   (meta_wdata1),
        .rdata   (meta_rdata1)
    );

endmodule

`default_nettype wire
