// ============================================================================
// slice_search.sv  Random slice traffic aimed at scanner races
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module slice_search;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         evt_valid = 1'b0;
    reg  [47:0] evt_data = 48'd0;
    reg         rtx_grant = 1'b0;
    reg  [15:0] cfg_timeout = 16'd1;
    reg  [2:0]  cfg_retry_limit = 3'd0;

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
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (8'hff),
        .cfg_retry_limit (cfg_retry_limit)
    );

    // ------------------------------------------------------------------------
    // Twin slice with the stuck term, driven alike
    // ------------------------------------------------------------------------

`ifdef STUCK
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
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (8'hff),
        .cfg_retry_limit (cfg_retry_limit)
    );

    wire [118:0] ports      = {sts_valid, sts_data, rtx_req, rtx_valid, rtx_data, bubble, init_done, sweep_done};
    wire [118:0] twin_ports = {twin_sts_valid, twin_sts_data, twin_rtx_req, twin_rtx_valid, twin_rtx_data,
                               twin_bubble, twin_init_done, twin_sweep_done};
`endif

    // ------------------------------------------------------------------------
    // Stimulus record
    // ------------------------------------------------------------------------

    localparam integer KEPT = 40;

    integer     cycle = 0;
    integer     hits = 0;
    reg  [48:0] kept_event [0:KEPT-1];
    reg         kept_rst   [0:KEPT-1];
    reg         kept_grant [0:KEPT-1];
    integer     slot;

    task show_window;
        integer back;
        integer index;
        begin
            $display("cycle  rst_n  evt_valid  op  index  word      rtx_grant");
            for (back = KEPT - 1; back >= 0; back = back - 1) begin
                index = (cycle - back) % KEPT;
                if (cycle - back >= 0) begin
                    $display("%5d  %b      %b          %0d   %3d    %08h  %b", cycle - back, kept_rst[index],
                             kept_event[index][48], kept_event[index][47:46], kept_event[index][45:37],
                             kept_event[index][31:0], kept_grant[index]);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks at each edge
    // ------------------------------------------------------------------------

    wire forward0 = dut.u_scanner.requesting & ~dut.u_scanner.target_dead & dut.u_scanner.buffer_hit0;
    wire forward1 = dut.u_scanner.requesting & ~dut.u_scanner.target_dead & dut.u_scanner.buffer_hit1;

    // An entry listed again within two edges of its own release
    integer    forwards1 = 0;
    integer    dead_matches = 0;
    integer    relisted = 0;
    integer    released = 0;
    integer    since_pop = 99;
    reg  [8:0] popped_index;

    always @(posedge clk) begin
        if (dut.u_scanner.granted) begin
            released = released + 1;
            since_pop = 0;
            popped_index = dut.u_scanner.head_index;
        end else begin
            since_pop = since_pop + 1;
        end
        if ((dut.u_scanner.insert0 | dut.u_scanner.insert1) & (since_pop <= 2)
            & ({dut.u_scanner.sweep_address, dut.u_scanner.first_bank} == popped_index
               | ({dut.u_scanner.sweep_address, 1'b1} == popped_index & dut.u_scanner.insert1))) begin
            relisted = relisted + 1;
        end
        if (forward1) begin
            forwards1 = forwards1 + 1;
        end

        // Edges at which only the merge-register match makes the target dead
        if (dut.u_scanner.requesting & dut.m_valid & (dut.m_index == dut.u_scanner.target_index)
            & ~dut.u_scanner.entry_hit[dut.u_scanner.fetch_slot]) begin
            dead_matches = dead_matches + 1;
        end
    end

    always @(posedge clk) begin
        slot = cycle % KEPT;
        kept_event[slot] = {evt_valid, evt_data};
        kept_rst[slot]   = rst_n;
        kept_grant[slot] = rtx_grant;
`ifdef STUCK
        if (ports !== twin_ports) begin
            $display("port difference at cycle %0d", cycle);
            $display("  slice  sts %b %08h rtx_req %b rtx %b %010h bubble %b sweep_done %b", sts_valid, sts_data,
                     rtx_req, rtx_valid, rtx_data, bubble, sweep_done);
            $display("  twin   sts %b %08h rtx_req %b rtx %b %010h bubble %b sweep_done %b", twin_sts_valid,
                     twin_sts_data, twin_rtx_req, twin_rtx_valid, twin_rtx_data, twin_bubble, twin_sweep_done);
            show_window();
            $finish;
        end
`else
        if (forward0) begin
            hits = hits + 1;
            $display("buffer_hit0 forward at cycle %0d, target %0d", cycle, dut.u_scanner.target_index);
            show_window();
            $finish;
        end
`endif
        cycle = cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    integer    seed;
    integer    limit;
    integer    pool;
    integer    rate;
    integer    quiet;
    reg        even;
    reg        last_valid;
    reg [11:0] last_id;
    reg [8:0]  index;
    reg [1:0]  op;
    reg [15:0] first;
    reg [15:0] count;
    reg        race;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
        if (!$value$plusargs("pool=%d", pool)) pool = 8;
        if (!$value$plusargs("rate=%d", rate)) rate = 50;
        if (!$value$plusargs("quiet=%d", quiet)) quiet = 2;
        even = $test$plusargs("even");
        if (!$value$plusargs("retry=%d", cfg_retry_limit)) cfg_retry_limit = 3'd0;
        void'($urandom(seed));
        last_valid = 1'b0;
        last_id = 12'd0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (init_done);

        while (cycle < limit) begin
            @(negedge clk);

            // Busy IDs from 32 up take most events. Quiet IDs below the pool
            // size are only opened, so that they stall and get listed.
            if (last_valid & ($urandom % 3 == 0)) begin
                evt_valid = 1'b1;
                op = ($urandom % 4 == 0) ? 2'd0 : 2'd1;
                index = last_id[11:3];
            end else if (!last_valid & ($urandom % 100 < rate)) begin
                evt_valid = 1'b1;
                if ($urandom % 100 < quiet) begin
                    index = ($urandom % pool) & ~{8'd0, even};
                    op = 2'd0;
                end else begin
                    index = (9'd32 + $urandom % 8) & ~{8'd0, even};
                    case ($urandom % 5)
                        0, 1:    op = 2'd0;
                        2, 3:    op = 2'd1;
                        default: op = 2'd2;
                    endcase
                end
            end else begin
                evt_valid = 1'b0;
            end
            first = $urandom % 8;
            count = 1 + $urandom % 4;
            evt_data = evt_valid ? {op, index, 3'd1, 2'd0,
                                    (op == 2'd0) ? {16'd8, 8'd0, 8'h0f} : {first, count}} : 48'd0;
            last_valid = evt_valid;
            last_id = {index, 3'd1};

            // Grant mostly where a visit reads the head entry's address
            race = (dut.u_scanner.sweep_grant | dut.u_scanner.visit_read)
                 & (dut.u_scanner.sweep_address == dut.u_scanner.head_index[8:1]);
            rtx_grant = rtx_req & ((race & ($urandom % 2 == 0)) | ($urandom % 3000 == 0));
        end
`ifdef STUCK
        $display("no port difference in %0d cycles, seed %0d: %0d releases, %0d edges with the dead match alone",
                 cycle, seed, released, dead_matches);
`else
        $display("no hit in %0d cycles, seed %0d: %0d releases, %0d listed again, %0d entry-1 forwards",
                 cycle, seed, released, relisted, forwards1);
`endif
        $finish;
    end

endmodule

`default_nettype wire
