// ============================================================================
// slice_dead_twin.sv  Slice against its stuck dead-match twin
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module slice_dead_twin;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         evt_valid = 1'b0;
    reg  [47:0] evt_data = 48'd0;
    reg         rtx_grant = 1'b0;

    wire [1:0]  scan_out;
    wire        sts_valid;
    wire [31:0] sts_data;
    wire        rtx_req;
    wire        rtx_valid;
    wire [39:0] rtx_data;
    wire        bubble;
    wire        init_done;
    wire        sweep_done;

    always #1 clk = ~clk;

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
        .cfg_scan_enable (1'b1),
        .cfg_timeout     (16'd1),
        .cfg_path_mask   (8'hff),
        .cfg_retry_limit (3'd0)
    );

    // ------------------------------------------------------------------------
    // Twin with the dead match stuck at 0
    // ------------------------------------------------------------------------

    wire [1:0]  twin_scan_out;
    wire        twin_sts_valid;
    wire [31:0] twin_sts_data;
    wire        twin_rtx_req;
    wire        twin_rtx_valid;
    wire [39:0] twin_rtx_data;
    wire        twin_bubble;
    wire        twin_init_done;
    wire        twin_sweep_done;

    rdv_slice_stuck twin (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (2'b00),
        .scan_out        (twin_scan_out),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .sts_valid       (twin_sts_valid),
        .sts_data        (twin_sts_data),
        .rtx_req         (twin_rtx_req),
        .rtx_grant       (rtx_grant),
        .rtx_valid       (twin_rtx_valid),
        .rtx_data        (twin_rtx_data),
        .bubble          (twin_bubble),
        .init_done       (twin_init_done),
        .sweep_done      (twin_sweep_done),
        .cfg_scan_enable (1'b1),
        .cfg_timeout     (16'd1),
        .cfg_path_mask   (8'hff),
        .cfg_retry_limit (3'd0)
    );

    wire [118:0] ports      = {sts_valid, sts_data, rtx_req, rtx_valid, rtx_data, bubble, init_done, sweep_done};
    wire [118:0] twin_ports = {twin_sts_valid, twin_sts_data, twin_rtx_req, twin_rtx_valid, twin_rtx_data,
                               twin_bubble, twin_init_done, twin_sweep_done};

    // ------------------------------------------------------------------------
    // Cycle count and port record
    // ------------------------------------------------------------------------

    localparam [8:0] HEAD   = 9'd80;
    localparam [8:0] TARGET = 9'd81;
    localparam [8:0] FILLER = 9'd101;
    localparam [8:0] NEVER  = 9'd201;

    integer cycle = 0;
    integer differences = 0;

    always @(posedge clk) begin
        if (evt_valid | rtx_grant) begin
            $display("%6d  evt %b op %0d id %4d  rtx_grant %b", cycle, evt_valid, evt_data[47:46],
                     evt_data[45:34], rtx_grant);
        end
        if (ports !== twin_ports) begin
            differences = differences + 1;
            if (differences == 1) begin
                $display("%6d  first port difference", cycle);
                $display("        slice  rtx_req %b rtx_valid %b bubble %b sts %b %08h", rtx_req, rtx_valid, bubble,
                         sts_valid, sts_data);
                $display("        twin   rtx_req %b rtx_valid %b bubble %b sts %b %08h", twin_rtx_req,
                         twin_rtx_valid, twin_bubble, twin_sts_valid, twin_sts_data);
            end
        end
        cycle = cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task send (input [1:0] op, input [8:0] index);
        begin
            evt_valid = 1'b1;
            evt_data  = {op, index, 3'd1, 2'd0, 16'd8, 16'h000f};
            @(negedge clk);
            evt_valid = 1'b0;
            evt_data  = 48'd0;
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (init_done);
        @(negedge clk);

        // Two transfers at one address, both listed as aborts at one visit
        send(2'd0, HEAD);
        @(negedge clk);
        send(2'd0, TARGET);

        forever begin
            @(negedge clk);
            if (dut.u_scanner.visit_decide && (dut.u_scanner.stall == 2'b11)) begin
                break;
            end
        end
        $display("%6d  visit lists %0d and %0d", cycle, HEAD, TARGET);

        // A result on the target's bank, the target's own chunk, and a read
        // of that bank while the target's fetch waits
        @(negedge clk);
        send(2'd0, FILLER);
        @(negedge clk);
        evt_valid = 1'b1;
        evt_data  = {2'd1, TARGET, 3'd1, 2'd0, 16'd0, 16'd1};
        @(negedge clk);
        evt_valid = 1'b0;
        evt_data  = 48'd0;
        @(negedge clk);
        send(2'd2, NEVER);
        repeat (30) @(negedge clk);

        $display("%0d cycles with a port difference", differences);
        if (differences == 0) begin
            $fatal(1, "the stuck dead match changed no port");
        end
        $finish;
    end

endmodule

`default_nettype wire
