// ============================================================================
// dead_miter.sv  Scanner against its stuck dead-match copy
// ============================================================================
`default_nettype none

module dead_miter (
    input  wire         clk,
    input  wire         reset_request,
    input  wire          cfg_scan_enable,
    input  wire [15:0]   cfg_timeout,
    input  wire [7:0]    cfg_path_mask,
    input  wire [2:0]    cfg_retry_limit,
    input  wire          init_done,
    input  wire          in_valid,
    input  wire [8:0]    in_index,
    input  wire          a_valid,
    input  wire [8:0]    a_index,
    input  wire          r_valid,
    input  wire [8:0]    r_index,
    input  wire          m_valid,
    input  wire [8:0]    m_index,
    input  wire          meta_valid,
    input  wire [2:0]    slice_number,
    input  wire          sweep_grant,
    input  wire [31:0]   meta_rdata0,
    input  wire [31:0]   meta_rdata1,
    input  wire [1:0]    refresh_grant,
    input  wire          held_grant,
    input  wire [1:0]    activity_bits,
    input  wire          fetch_grant,
    input  wire          fetch_denied,
    input  wire [63:0]   record_head0,
    input  wire [63:0]   record_head1,
    input  wire [1:0]    buffer_valid,
    input  wire [8:0]    buffer_index0,
    input  wire [8:0]    buffer_index1,
    input  wire [63:0]   buffer_head0,
    input  wire [63:0]   buffer_head1,
    input  wire          abort_room,
    input  wire          rtx_grant
);

    reg [1:0] reset_edges = 2'd0;
    reg       rst_n = 1'b0;

    always @(posedge clk) begin
        if (reset_edges != 2'd3) begin
            reset_edges <= reset_edges + 2'd1;
        end
        rst_n <= (reset_edges >= 2'd1) & ~reset_request;
    end

    wire [15:0]   plain_now;
    wire          plain_sweep_request;
    wire [7:0]    plain_sweep_address;
    wire [1:0]    plain_refresh_request;
    wire [31:0]   plain_refresh_word0;
    wire [31:0]   plain_refresh_word1;
    wire          plain_held_valid;
    wire          plain_held_bank;
    wire [7:0]    plain_held_address;
    wire [31:0]   plain_held_word;
    wire [1:0]    plain_activity_clear;
    wire          plain_fetch_request;
    wire          plain_fetch_bank;
    wire [7:0]    plain_fetch_address;
    wire          plain_abort_valid;
    wire [8:0]    plain_abort_index;
    wire          plain_drain_urgent;
    wire          plain_rtx_req;
    wire          plain_rtx_valid;
    wire [39:0]   plain_rtx_data;
    wire          plain_bubble;
    wire          plain_sweep_done;

    wire [15:0]   stuck_now;
    wire          stuck_sweep_request;
    wire [7:0]    stuck_sweep_address;
    wire [1:0]    stuck_refresh_request;
    wire [31:0]   stuck_refresh_word0;
    wire [31:0]   stuck_refresh_word1;
    wire          stuck_held_valid;
    wire          stuck_held_bank;
    wire [7:0]    stuck_held_address;
    wire [31:0]   stuck_held_word;
    wire [1:0]    stuck_activity_clear;
    wire          stuck_fetch_request;
    wire          stuck_fetch_bank;
    wire [7:0]    stuck_fetch_address;
    wire          stuck_abort_valid;
    wire [8:0]    stuck_abort_index;
    wire          stuck_drain_urgent;
    wire          stuck_rtx_req;
    wire          stuck_rtx_valid;
    wire [39:0]   stuck_rtx_data;
    wire          stuck_bubble;
    wire          stuck_sweep_done;

    rdv_scanner u_plain (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_scan_enable (cfg_scan_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (cfg_path_mask),
        .cfg_retry_limit (cfg_retry_limit),
        .init_done       (init_done),
        .in_valid        (in_valid),
        .in_index        (in_index),
        .a_valid         (a_valid),
        .a_index         (a_index),
        .r_valid         (r_valid),
        .r_index         (r_index),
        .m_valid         (m_valid),
        .m_index         (m_index),
        .meta_valid      (meta_valid),
        .slice_number    (slice_number),
        .sweep_grant     (sweep_grant),
        .meta_rdata0     (meta_rdata0),
        .meta_rdata1     (meta_rdata1),
        .refresh_grant   (refresh_grant),
        .held_grant      (held_grant),
        .activity_bits   (activity_bits),
        .fetch_grant     (fetch_grant),
        .fetch_denied    (fetch_denied),
        .record_head0    (record_head0),
        .record_head1    (record_head1),
        .buffer_valid    (buffer_valid),
        .buffer_index0   (buffer_index0),
        .buffer_index1   (buffer_index1),
        .buffer_head0    (buffer_head0),
        .buffer_head1    (buffer_head1),
        .abort_room      (abort_room),
        .rtx_grant       (rtx_grant),
        .now             (plain_now),
        .sweep_request   (plain_sweep_request),
        .sweep_address   (plain_sweep_address),
        .refresh_request (plain_refresh_request),
        .refresh_word0   (plain_refresh_word0),
        .refresh_word1   (plain_refresh_word1),
        .held_valid      (plain_held_valid),
        .held_bank       (plain_held_bank),
        .held_address    (plain_held_address),
        .held_word       (plain_held_word),
        .activity_clear  (plain_activity_clear),
        .fetch_request   (plain_fetch_request),
        .fetch_bank      (plain_fetch_bank),
        .fetch_address   (plain_fetch_address),
        .abort_valid     (plain_abort_valid),
        .abort_index     (plain_abort_index),
        .drain_urgent    (plain_drain_urgent),
        .rtx_req         (plain_rtx_req),
        .rtx_valid       (plain_rtx_valid),
        .rtx_data        (plain_rtx_data),
        .bubble          (plain_bubble),
        .sweep_done      (plain_sweep_done)
    );

    `STUCK_SCANNER u_stuck (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_scan_enable (cfg_scan_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (cfg_path_mask),
        .cfg_retry_limit (cfg_retry_limit),
        .init_done       (init_done),
        .in_valid        (in_valid),
        .in_index        (in_index),
        .a_valid         (a_valid),
        .a_index         (a_index),
        .r_valid         (r_valid),
        .r_index         (r_index),
        .m_valid         (m_valid),
        .m_index         (m_index),
        .meta_valid      (meta_valid),
        .slice_number    (slice_number),
        .sweep_grant     (sweep_grant),
        .meta_rdata0     (meta_rdata0),
        .meta_rdata1     (meta_rdata1),
        .refresh_grant   (refresh_grant),
        .held_grant      (held_grant),
        .activity_bits   (activity_bits),
        .fetch_grant     (fetch_grant),
        .fetch_denied    (fetch_denied),
        .record_head0    (record_head0),
        .record_head1    (record_head1),
        .buffer_valid    (buffer_valid),
        .buffer_index0   (buffer_index0),
        .buffer_index1   (buffer_index1),
        .buffer_head0    (buffer_head0),
        .buffer_head1    (buffer_head1),
        .abort_room      (abort_room),
        .rtx_grant       (rtx_grant),
        .now             (stuck_now),
        .sweep_request   (stuck_sweep_request),
        .sweep_address   (stuck_sweep_address),
        .refresh_request (stuck_refresh_request),
        .refresh_word0   (stuck_refresh_word0),
        .refresh_word1   (stuck_refresh_word1),
        .held_valid      (stuck_held_valid),
        .held_bank       (stuck_held_bank),
        .held_address    (stuck_held_address),
        .held_word       (stuck_held_word),
        .activity_clear  (stuck_activity_clear),
        .fetch_request   (stuck_fetch_request),
        .fetch_bank      (stuck_fetch_bank),
        .fetch_address   (stuck_fetch_address),
        .abort_valid     (stuck_abort_valid),
        .abort_index     (stuck_abort_index),
        .drain_urgent    (stuck_drain_urgent),
        .rtx_req         (stuck_rtx_req),
        .rtx_valid       (stuck_rtx_valid),
        .rtx_data        (stuck_rtx_data),
        .bubble          (stuck_bubble),
        .sweep_done      (stuck_sweep_done)
    );

    // Every output of the two copies, compared at each edge
    always @(posedge clk) begin
        if (rst_n) begin
            assert (plain_now == stuck_now);
            assert (plain_sweep_request == stuck_sweep_request);
            assert (plain_sweep_address == stuck_sweep_address);
            assert (plain_refresh_request == stuck_refresh_request);
            assert (plain_refresh_word0 == stuck_refresh_word0);
            assert (plain_refresh_word1 == stuck_refresh_word1);
            assert (plain_held_valid == stuck_held_valid);
            assert (plain_held_bank == stuck_held_bank);
            assert (plain_held_address == stuck_held_address);
            assert (plain_held_word == stuck_held_word);
            assert (plain_activity_clear == stuck_activity_clear);
            assert (plain_fetch_request == stuck_fetch_request);
            assert (plain_fetch_bank == stuck_fetch_bank);
            assert (plain_fetch_address == stuck_fetch_address);
            assert (plain_abort_valid == stuck_abort_valid);
            assert (plain_abort_index == stuck_abort_index);
            assert (plain_drain_urgent == stuck_drain_urgent);
            assert (plain_rtx_req == stuck_rtx_req);
            assert (plain_rtx_valid == stuck_rtx_valid);
            assert (plain_rtx_data == stuck_rtx_data);
            assert (plain_bubble == stuck_bubble);
            assert (plain_sweep_done == stuck_sweep_done);
        end
    end

endmodule

`default_nettype wire
