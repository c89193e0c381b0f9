// ============================================================================
// slice_harness.sv  Slice under the top's event spacing, for proofs
// ============================================================================
`default_nettype none

module slice_harness (
    input  wire        reset_request,
    input  wire        evt_valid,
    input  wire [47:0] evt_data,
    input  wire        rtx_grant,
    input  wire        cfg_scan_enable,
    input  wire [15:0] cfg_timeout,
    input  wire [7:0]  cfg_path_mask,
    input  wire [2:0]  cfg_retry_limit
);

    // Clock and reset
    (* gclk *) wire global_clock;
    reg       clk = 1'b0;
    reg [1:0] reset_edges = 2'd0;
    reg       rst_n = 1'b0;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    // rst_n is held low over the first two rising edges, then follows
    // reset_request, which stands for a reset of the core at any time.
    always @(posedge clk) begin
        if (reset_edges != 2'd3) begin
            reset_edges <= reset_edges + 2'd1;
        end
        rst_n <= (reset_edges >= 2'd1) & ~reset_request;
    end

    // Distributor rule: a slice that took a transfer at the last edge takes
    // only the same transfer at the next edge. Inputs change at falling edges.
    reg        last_valid = 1'b0;
    reg [8:0]  last_index;

    always @(posedge clk) begin
        last_valid <= evt_valid;
        last_index <= evt_data[45:37];
    end

    always @(posedge global_clock) begin
        if (clk) begin
            assume (evt_valid == $past(evt_valid));
            assume (evt_data == $past(evt_data));
            assume (rtx_grant == $past(rtx_grant));
            assume (reset_request == $past(reset_request));
            assume (cfg_scan_enable == $past(cfg_scan_enable));
            assume (cfg_timeout == $past(cfg_timeout));
            assume (cfg_path_mask == $past(cfg_path_mask));
            assume (cfg_retry_limit == $past(cfg_retry_limit));
        end
        if (evt_valid & last_valid) begin
            assume (evt_data[45:37] == last_index);
        end
        assume (evt_data[36:34] == 3'd1);
    end

    wire [1:0]  scan_out;
    wire        sts_valid;
    wire [31:0] sts_data;
    wire        rtx_req;
    wire        rtx_valid;
    wire [39:0] rtx_data;
    wire        bubble;
    wire        init_done;
    wire        sweep_done;

    rdv_slice dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (2'b00),
        .scan_out        (scan_out),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .sts_valid       (sts_valid),
        .sts_data        (sts_data),
        .rtx_req         (rtx_req),
        .rtx_grant       (rtx_grant),
        .rtx_valid       (rtx_valid),
        .rtx_data        (rtx_data),
        .bubble          (bubble),
        .init_done       (init_done),
        .sweep_done      (sweep_done),
        .cfg_scan_enable (cfg_scan_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (cfg_path_mask),
        .cfg_retry_limit (cfg_retry_limit)
    );

endmodule

`default_nettype wire
