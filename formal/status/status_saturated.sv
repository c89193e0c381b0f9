// ============================================================================
// status_saturated.sv  STATUS.SATURATED against the five word counters
// ============================================================================
`default_nettype none

// clk toggles at every step of the model from a free phase, and clk_axi
// toggles at every rising edge of clk, so the two rise together at every
// other edge of clk. Every other input is free at every step. A flop takes
// its input from the step before its clock's edge, and the checks below
// take the handshake and the counts from that same step.
module status_saturated (
    input  wire        rst_n,
    input  wire        rst_axi_n,
    input  wire        axi_gate_n,
    input  wire        core_ready,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        sts_valid,
    input  wire [3:0]  sts_code,
    input  wire        rtx_take,
    input  wire        rtx_abort,
    input  wire        sweep_enable,
    input  wire [7:0]  slice_sweep_done,
    input  wire        axi_awvalid,
    input  wire [11:2] axi_awaddr,
    input  wire        axi_wvalid,
    input  wire [15:0] axi_wdata,
    input  wire [1:0]  axi_wstrb,
    input  wire        axi_bready,
    input  wire        axi_arvalid,
    input  wire [11:2] axi_araddr,
    input  wire        axi_rready,
    input  wire        reg_scan_enable,
    input  wire        reg_memories_cleared,
    input  wire [15:0] reg_timeout,
    input  wire [7:0]  reg_path_mask,
    input  wire [2:0]  reg_retry_limit
);

    localparam [31:0] TOP         = 32'hFFFF_FFFF;
    localparam [9:0]  WORD_STATUS = 10'h002;

    // ========================================================================
    // Clocks
    // ========================================================================

    wire clk;
    reg  clk_axi;

    step_clock u_clock (
        .clk (clk)
    );

    always @(posedge clk) begin
        clk_axi <= ~clk_axi;
    end

    // Functional mode
    always @* begin
        assume (!scan_en);
    end

    // ========================================================================
    // Counters and slave
    // ========================================================================

    wire [31:0] events;
    wire [31:0] completions;
    wire [31:0] drops;
    wire [31:0] resends;
    wire [31:0] aborts;
    wire [15:0] sweep_last;
    wire [15:0] sweep_max;
    wire        saturated;
    wire        axi_arready;
    wire [31:0] axi_rdata;

    // Release 1.3 has no SATURATED port, and the read of bit 1 then stays 0
`ifdef SATURATED_PORTS
    rdv_counters u_counters (
        .saturated        (saturated),
`else
    assign saturated = 1'b0;

    rdv_counters u_counters (
`endif
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .clear            (clear),
        .sts_valid        (sts_valid),
        .sts_code         (sts_code),
        .rtx_take         (rtx_take),
        .rtx_abort        (rtx_abort),
        .sweep_enable     (sweep_enable),
        .slice_sweep_done (slice_sweep_done),
        .events           (events),
        .completions      (completions),
        .drops            (drops),
        .resends          (resends),
        .aborts           (aborts),
        .sweep_last       (sweep_last),
        .sweep_max        (sweep_max)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    rdv_axi_slave u_axi_slave (
`ifdef SATURATED_PORTS
        .reg_saturated        (saturated),
`endif
        .clk_axi              (clk_axi),
        .rst_n                (rst_axi_n),
        .axi_gate_n           (axi_gate_n),
        .core_ready           (core_ready),
        .scan_en              (scan_en),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (),
        .axi_awaddr           (axi_awaddr),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_bvalid           (),
        .axi_bready           (axi_bready),
        .axi_bresp            (),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_araddr           (axi_araddr),
        .axi_rvalid           (),
        .axi_rready           (axi_rready),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (),
        .write_request        (),
        .write_word           (),
        .write_data           (),
        .write_strobe         (),
        .reg_scan_enable      (reg_scan_enable),
        .reg_memories_cleared (reg_memories_cleared),
        .reg_timeout          (reg_timeout),
        .reg_path_mask        (reg_path_mask),
        .reg_retry_limit      (reg_retry_limit),
        .reg_events           (events),
        .reg_completions      (completions),
        .reg_drops            (drops),
        .reg_resends          (resends),
        .reg_aborts           (aborts),
        .reg_sweep_last       (sweep_last),
        .reg_sweep_max        (sweep_max)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Expected bit from the counts at the accepting edge
    // ========================================================================

    wire [4:0] at_top;
    wire       status_read;

    assign at_top = {aborts == TOP, resends == TOP, drops == TOP, completions == TOP, events == TOP};
    assign status_read = axi_arvalid & axi_arready & (axi_araddr == WORD_STATUS);

    // The checks are clocked by clk_axi itself, so each one sees the step
    // before the edge, as the slave's read data flops do.
    reg  [1:0] edges = 2'd0;
    reg        accepted;
    reg        expected;
    reg  [4:0] tops_seen;

    always @(posedge clk_axi) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
        accepted  <= status_read;
        expected  <= |at_top;
        tops_seen <= at_top;
    end

    // ========================================================================
    // Property
    // ========================================================================

    always @* begin
        if (edges == 2'd2 && accepted) begin
            saturated_read: assert (axi_rdata[1] == expected);
        end
    end

    // Each counter alone at the top, and none
    genvar counter;

    generate
        for (counter = 0; counter < 5; counter = counter + 1) begin : g_cover
            always @* begin
                if (edges == 2'd2 && accepted) begin
                    alone_seen: cover (tops_seen == 5'd1 << counter);
                end
            end
        end
    endgenerate

    always @* begin
        if (edges == 2'd2 && accepted) begin
            none_seen: cover (tops_seen == 5'd0);
        end
    end

endmodule

`default_nettype wire
