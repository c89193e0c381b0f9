// ============================================================================
// power_miter.sv  Slice with gated bank clocks against release 1.4
// ============================================================================
`default_nettype none

// Both slices take the same inputs and start from the same state, the one
// after the bank clear, with every register that the clear leaves unknown
// free. Every output port is compared at every edge. The rdv_*_release
// modules are release 1.4's units, renamed by release_units.
//
// Gate model. Each clock gate is read as CLK & (ENA | SE), and every flop
// behind it becomes an enable flop on clk (gate_to_enable.py). This is exact
// for the kit's latch gate as long as ENA | SE is set up before each rising
// edge of clk, which timing sign-off checks at every gate. The latch is open
// while clk is low, when the AND holds the gated clock low, and closed while
// clk is high, so the gated clock rises exactly at the edges before which
// ENA | SE was high and has no other edge. The banks' gates are the same
// cell as the pipe's, and are modelled alike.
//
// Bank model. Each bank's array is shared by both slices and written from
// the release slice's bank port. Each side keeps its own read register on
// its own bank clock, and counts the write edges of that clock. Until the
// first difference at a bank port or in the write edges, which fails an
// assertion, the shared array equals two separate ones.
module power_miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    input  wire        evt_valid,
    input  wire [47:0] evt_data,
    input  wire        rtx_grant,
    input  wire        cfg_scan_enable,
    input  wire [15:0] cfg_timeout,
    input  wire [7:0]  cfg_path_mask,
    input  wire [2:0]  cfg_retry_limit
);

    // ========================================================================
    // Slices
    // ========================================================================

    wire [1:0]  release_scan_out;
    wire        release_sts_valid;
    wire [31:0] release_sts_data;
    wire        release_rtx_req;
    wire        release_rtx_valid;
    wire [39:0] release_rtx_data;
    wire        release_bubble;
    wire        release_init_done;
    wire        release_sweep_done;

    wire [1:0]  head_scan_out;
    wire        head_sts_valid;
    wire [31:0] head_sts_data;
    wire        head_rtx_req;
    wire        head_rtx_valid;
    wire [39:0] head_rtx_data;
    wire        head_bubble;
    wire        head_init_done;
    wire        head_sweep_done;

    rdv_slice_release u_release (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (release_scan_out),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .sts_valid       (release_sts_valid),
        .sts_data        (release_sts_data),
        .rtx_req         (release_rtx_req),
        .rtx_grant       (rtx_grant),
        .rtx_valid       (release_rtx_valid),
        .rtx_data        (release_rtx_data),
        .bubble          (release_bubble),
        .init_done       (release_init_done),
        .sweep_done      (release_sweep_done),
        .cfg_scan_enable (cfg_scan_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (cfg_path_mask),
        .cfg_retry_limit (cfg_retry_limit)
    );

    rdv_slice u_head (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (head_scan_out),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .sts_valid       (head_sts_valid),
        .sts_data        (head_sts_data),
        .rtx_req         (head_rtx_req),
        .rtx_grant       (rtx_grant),
        .rtx_valid       (head_rtx_valid),
        .rtx_data        (head_rtx_data),
        .bubble          (head_bubble),
        .init_done       (head_init_done),
        .sweep_done      (head_sweep_done),
        .cfg_scan_enable (cfg_scan_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_path_mask   (cfg_path_mask),
        .cfg_retry_limit (cfg_retry_limit)
    );

    // ========================================================================
    // Shared banks
    // ========================================================================

    shared_bank #(
        .WIDTH (128)
    ) u_record0 (
        .clk                 (clk),
        .release_ce          (u_release.u_rec_bank0.u_ram.ce_in),
        .release_we          (u_release.u_rec_bank0.u_ram.we_in),
        .release_address     (u_release.u_rec_bank0.u_ram.addr_in),
        .release_data        (u_release.u_rec_bank0.u_ram.wd_in),
        .release_read        (u_release.u_rec_bank0.u_ram.rd_out),
        .release_write_edges (u_release.u_rec_bank0.u_ram.write_edges),
        .head_ce             (u_head.u_rec_bank0.u_ram.ce_in),
        .head_we             (u_head.u_rec_bank0.u_ram.we_in),
        .head_address        (u_head.u_rec_bank0.u_ram.addr_in),
        .head_data           (u_head.u_rec_bank0.u_ram.wd_in),
        .head_read           (u_head.u_rec_bank0.u_ram.rd_out),
        .head_write_edges    (u_head.u_rec_bank0.u_ram.write_edges),
        .release_stored      (u_release.u_rec_bank0.u_ram.stored),
        .head_stored         (u_head.u_rec_bank0.u_ram.stored)
    );

    shared_bank #(
        .WIDTH (128)
    ) u_record1 (
        .clk                 (clk),
        .release_ce          (u_release.u_rec_bank1.u_ram.ce_in),
        .release_we          (u_release.u_rec_bank1.u_ram.we_in),
        .release_address     (u_release.u_rec_bank1.u_ram.addr_in),
        .release_data        (u_release.u_rec_bank1.u_ram.wd_in),
        .release_read        (u_release.u_rec_bank1.u_ram.rd_out),
        .release_write_edges (u_release.u_rec_bank1.u_ram.write_edges),
        .head_ce             (u_head.u_rec_bank1.u_ram.ce_in),
        .head_we             (u_head.u_rec_bank1.u_ram.we_in),
        .head_address        (u_head.u_rec_bank1.u_ram.addr_in),
        .head_data           (u_head.u_rec_bank1.u_ram.wd_in),
        .head_read           (u_head.u_rec_bank1.u_ram.rd_out),
        .head_write_edges    (u_head.u_rec_bank1.u_ram.write_edges),
        .release_stored      (u_release.u_rec_bank1.u_ram.stored),
        .head_stored         (u_head.u_rec_bank1.u_ram.stored)
    );

    shared_bank #(
        .WIDTH (32)
    ) u_meta0 (
        .clk                 (clk),
        .release_ce          (u_release.u_meta_bank0.u_ram.ce_in),
        .release_we          (u_release.u_meta_bank0.u_ram.we_in),
        .release_address     (u_release.u_meta_bank0.u_ram.addr_in),
        .release_data        (u_release.u_meta_bank0.u_ram.wd_in),
        .release_read        (u_release.u_meta_bank0.u_ram.rd_out),
        .release_write_edges (u_release.u_meta_bank0.u_ram.write_edges),
        .head_ce             (u_head.u_meta_bank0.u_ram.ce_in),
        .head_we             (u_head.u_meta_bank0.u_ram.we_in),
        .head_address        (u_head.u_meta_bank0.u_ram.addr_in),
        .head_data           (u_head.u_meta_bank0.u_ram.wd_in),
        .head_read           (u_head.u_meta_bank0.u_ram.rd_out),
        .head_write_edges    (u_head.u_meta_bank0.u_ram.write_edges),
        .release_stored      (u_release.u_meta_bank0.u_ram.stored),
        .head_stored         (u_head.u_meta_bank0.u_ram.stored)
    );

    shared_bank #(
        .WIDTH (32)
    ) u_meta1 (
        .clk                 (clk),
        .release_ce          (u_release.u_meta_bank1.u_ram.ce_in),
        .release_we          (u_release.u_meta_bank1.u_ram.we_in),
        .release_address     (u_release.u_meta_bank1.u_ram.addr_in),
        .release_data        (u_release.u_meta_bank1.u_ram.wd_in),
        .release_read        (u_release.u_meta_bank1.u_ram.rd_out),
        .release_write_edges (u_release.u_meta_bank1.u_ram.write_edges),
        .head_ce             (u_head.u_meta_bank1.u_ram.ce_in),
        .head_we             (u_head.u_meta_bank1.u_ram.we_in),
        .head_address        (u_head.u_meta_bank1.u_ram.addr_in),
        .head_data           (u_head.u_meta_bank1.u_ram.wd_in),
        .head_read           (u_head.u_meta_bank1.u_ram.rd_out),
        .head_write_edges    (u_head.u_meta_bank1.u_ram.write_edges),
        .release_stored      (u_release.u_meta_bank1.u_ram.stored),
        .head_stored         (u_head.u_meta_bank1.u_ram.stored)
    );

    // ========================================================================
    // Start state
    // ========================================================================

    // The state at the first edge with init_done high. Registers that the
    // reset and the clear leave unknown are free, and so are the tick
    // counter, the registered configuration and every bank word. The pair
    // assumptions of pair_registers.py give the head slice the same state.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    genvar group;

    generate
        for (group = 0; group < 16; group = group + 1) begin : g_cleared
            always @* begin
                if (!started) begin
                    assume (u_release.u_activity.g_group[group].flags == 32'd0);
                end
            end
        end
    endgenerate

    always @* begin
        if (!started) begin
            assume (u_release.u_ingress.in_valid == 1'b0);
            assume (u_release.u_pipe.a_valid == 1'b0);
            assume (u_release.u_pipe.r_valid == 1'b0);
            assume (u_release.u_pipe.m_valid == 1'b0);
            assume (u_release.u_pipe.sts_valid == 1'b0);
            assume (u_release.u_pipe.sts_data == 32'd0);
            assume (u_release.u_buffer.entry_valid == 2'b00);
            assume (u_release.u_buffer.older == 1'b0);
            assume (u_release.u_arbiter.init_done == 1'b1);
            assume (u_release.u_arbiter.init_address == 8'd0);
            assume (u_release.u_scanner.visit_read == 1'b0);
            assume (u_release.u_scanner.visit_decide == 1'b0);
            assume (u_release.u_scanner.sweep_address == 8'd0);
            assume (u_release.u_scanner.sweep_done == 1'b0);
            assume (u_release.u_scanner.rtx_req == 1'b0);
            assume (u_release.u_scanner.rtx_valid == 1'b0);
            assume (u_release.u_scanner.rtx_data == 40'd0);
            assume (u_release.u_scanner.held_valid == 1'b0);
            assume (u_release.u_scanner.entry_valid == 4'd0);
            assume (u_release.u_scanner.entry_formed == 4'd0);
            assume (u_release.u_scanner.entry_hit == 4'd0);
            assume (u_release.u_scanner.head == 2'd0);
            assume (u_release.u_scanner.count == 3'd0);
            assume (u_release.u_scanner.formed_count == 3'd0);
            assume (u_release.u_scanner.fetch_state == 2'd0);
            assume (u_release.u_scanner.denied_before == 1'b0);
            assume (u_release.u_scanner.holdoff == 4'd0);
            assume (u_release.u_scanner.bubble == 1'b0);
        end
    end

    // ========================================================================
    // Modes of the cover and planted-error tasks
    // ========================================================================

    // The proof leaves every input free. The other tasks run in functional
    // mode without a reset, and the covers at the smallest timeout, 1 tick.
`ifdef FUNCTIONAL
    always @* begin
        assume (!scan_en);
        assume (rst_n);
    end
`endif

`ifdef COVERS
    always @* begin
        assume (cfg_timeout == 16'd1);
        if (!started) begin
            assume (u_release.u_scanner.timeout == 16'd1);
        end
    end
`endif

    // ========================================================================
    // Ports
    // ========================================================================

    always @* begin
        scan_out:   assert (head_scan_out == release_scan_out);
        sts_valid:  assert (head_sts_valid == release_sts_valid);
        sts_data:   assert (head_sts_data == release_sts_data);
        rtx_req:    assert (head_rtx_req == release_rtx_req);
        rtx_valid:  assert (head_rtx_valid == release_rtx_valid);
        rtx_data:   assert (head_rtx_data == release_rtx_data);
        bubble:     assert (head_bubble == release_bubble);
        init_done:  assert (head_init_done == release_init_done);
        sweep_done: assert (head_sweep_done == release_sweep_done);
    end

    // ========================================================================
    // Covers
    // ========================================================================

`ifdef COVERS
    localparam [3:0] CODE_COMPLETE = 4'd2;

    always @* begin
        merge:      cover (u_head.u_pipe.r_valid && u_head.u_pipe.r_use_merge);
        forward:    cover (u_head.u_pipe.r_valid && u_head.u_pipe.r_use_forward);
        completion: cover (head_sts_valid && head_sts_data[19:16] == CODE_COMPLETE);
        resend:     cover (head_rtx_valid && !head_rtx_data[0]);
        abort:      cover (head_rtx_valid && head_rtx_data[0]);
`ifdef UNREACHED_COVER
        // A sweep passes 256 addresses at three edges each at least
        whole_sweep: cover (head_sweep_done);
`endif
    end
`endif

endmodule

// ============================================================================
// Bank shared by both slices
// ============================================================================
module shared_bank #(
    parameter int WIDTH = 128
) (
    input  wire             clk,
    input  wire             release_ce,
    input  wire             release_we,
    input  wire [7:0]       release_address,
    input  wire [WIDTH-1:0] release_data,
    input  wire [WIDTH-1:0] release_read,
    input  wire             release_write_edges,
    input  wire             head_ce,
    input  wire             head_we,
    input  wire [7:0]       head_address,
    input  wire [WIDTH-1:0] head_data,
    input  wire [WIDTH-1:0] head_read,
    input  wire             head_write_edges,
    output wire [WIDTH-1:0] release_stored,
    output wire [WIDTH-1:0] head_stored
);

    reg [WIDTH-1:0] words [0:255];

    always @(posedge clk) begin
        if (release_ce & release_we) begin
            words[release_address] <= release_data;
        end
    end

    assign release_stored = words[release_address];
    assign head_stored    = words[head_address];

    always @* begin
        enable:      assert (head_ce == release_ce);
        write_edges: assert (head_write_edges == release_write_edges);
        read_data:   assert (head_read == release_read);
        if (release_ce) begin
            write:   assert (head_we == release_we);
            address: assert (head_address == release_address);
            data:    assert (head_data == release_data);
        end
    end

endmodule

`default_nettype wire
