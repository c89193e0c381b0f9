// ============================================================================
// rdv_sram_record.v  Record bank, 256 x 128
// ============================================================================
`default_nettype none

// The bank's clock runs only in cycles that enable it.  The macro does
// nothing in a clock edge with ce low (no write, read data held), so the
// gate changes no value at the ports; it saves the energy that the macro
// draws at each clock edge.  In shift the gate is open, as before.
module rdv_sram_record (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire bank_clk;

    rdv_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (ce),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    fakeram_256x128 u_ram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (bank_clk),
        .ce_in   (ce)
    );

endmodule

`default_nettype wire
