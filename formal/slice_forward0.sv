// ============================================================================
// slice_forward0.sv  Release met by its own visit, slice ports
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module slice_forward0 #(
    // 0 releases the target as an abort, 7 as a resend
    parameter [2:0] RETRY_LIMIT = 3'd0
);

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
        .cfg_retry_limit (RETRY_LIMIT)
    );

    // ------------------------------------------------------------------------
    // Cycle count and port record
    // ------------------------------------------------------------------------

    localparam [8:0] FIRST  = 9'd20;
    localparam [8:0] SECOND = 9'd22;
    localparam [8:0] TARGET = 9'd80;
    localparam [8:0] LATE   = 9'd78;
    localparam [8:0] NEVER  = 9'd200;

    // Cycle n ends at the n-th rising edge after the start. Inputs are set at
    // the falling edge inside the cycle in which they are sampled.
    integer cycle = 0;
    integer forwards = 0;
    integer copies = 0;

    wire forward0 = dut.u_scanner.requesting & ~dut.u_scanner.target_dead & dut.u_scanner.buffer_hit0;

    always @(posedge clk) begin
        if (evt_valid | rtx_grant | rtx_valid) begin
            $display("%6d  evt %b op %0d id %4d  rtx_grant %b  rtx_req %b  rtx_valid %b %010h", cycle, evt_valid,
                     evt_data[47:46], evt_data[45:34], rtx_grant, rtx_req, rtx_valid, rtx_data);
        end
        if (rtx_valid & (rtx_data[39:31] == TARGET)) begin
            copies = copies + 1;
        end
        if (forward0) begin
            forwards = forwards + 1;
            $display("%6d  buffer_hit0 forward of index %0d from write-buffer entry 0", cycle,
                     dut.u_scanner.target_index);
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

        // Three transfers that stall and are listed as aborts in one sweep
        send(2'd0, FIRST);
        @(negedge clk);
        send(2'd0, SECOND);
        @(negedge clk);
        send(2'd0, TARGET);
        wait ((dut.u_scanner.count == 3'd3) && (dut.u_scanner.formed_count == 3'd3));
        @(negedge clk);
        $display("%6d  list holds %0d %0d %0d, formed", cycle, dut.u_scanner.g_entry[0].index,
                 dut.u_scanner.g_entry[1].index, dut.u_scanner.g_entry[2].index);

        // A fourth transfer, one address below the target, opened after the
        // sweep has passed it so that it is listed on the next sweep only
        send(2'd0, LATE);

        // Next visit of the late transfer's address
        forever begin
            @(negedge clk);
            if (dut.u_scanner.sweep_grant && (dut.u_scanner.sweep_address == LATE[8:1])) begin
                break;
            end
        end
        $display("%6d  sweep reads address %0d", cycle, LATE[8:1]);

        // Release the first entry and read bank 0 with an event that changes
        // nothing, so that the second release takes buffer entry 1
        rtx_grant = 1'b1;
        evt_valid = 1'b1;
        evt_data  = {2'd2, NEVER, 3'd1, 34'd0};
        @(negedge clk);
        evt_valid = 1'b0;
        evt_data  = 48'd0;
        @(negedge clk);
        rtx_grant = 1'b0;
        send(2'd2, NEVER);
        @(negedge clk);
        rtx_grant = 1'b1;
        send(2'd2, NEVER);
        rtx_grant = 1'b0;
        @(negedge clk);
        send(2'd2, NEVER);

        // Grant every request for a while and count the target's words
        repeat (60) begin
            rtx_grant = rtx_req;
            @(negedge clk);
        end
        rtx_grant = 1'b0;

        $display("%0d forwards from entry 0, %0d words for index %0d", forwards, copies, TARGET);
        if (copies != 1) begin
            $fatal(1, "index %0d left the slice %0d times in one sweep", TARGET, copies);
        end
        $finish;
    end

endmodule

`default_nettype wire
