// ============================================================================
// free_cells.v  Clock gate and free-data SRAM models for proofs
// ============================================================================
`default_nettype none

// Latch-based clock gate, as the cell behaves
module ICGx1_ASAP7_75t_R (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Record macro with free read data. A read loads any word, which covers
// every content the bank can hold.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    (* anyseq *) wire [127:0] any_word;

    always @(posedge clk) begin
        if (ce_in & ~we_in) begin
            rd_out <= any_word;
        end
    end

endmodule

// Metadata macro with free read data
module fakeram7_256x32 (
    output reg  [31:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [31:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    (* anyseq *) wire [31:0] any_word;

    always @(posedge clk) begin
        if (ce_in & ~we_in) begin
            rd_out <= any_word;
        end
    end

endmodule

`default_nettype wire
