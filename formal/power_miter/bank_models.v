// ============================================================================
// bank_models.v  Bank macros around a shared array, for the miter
// ============================================================================
`default_nettype none

// Each model keeps the macro's read register on its own clock pin, gated or
// not. The array itself is the miter's, which drives stored with the word at
// addr_in. write_edges toggles at every write that the macro's own clock
// takes, so a write that one side loses shows as a difference.
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [127:0] rd_out;
    input  wire [7:0]   addr_in;
    input  wire         we_in;
    input  wire [127:0] wd_in;
    input  wire         clk;
    input  wire         ce_in;

    wire [127:0] stored;
    reg          write_edges;

    always @(posedge clk) begin
        if (ce_in & we_in) begin
            write_edges <= ~write_edges;
        end
        if (ce_in & ~we_in) begin
            rd_out <= stored;
        end
    end

endmodule

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [31:0]  rd_out;
    input  wire [7:0]   addr_in;
    input  wire         we_in;
    input  wire [31:0]  wd_in;
    input  wire         clk;
    input  wire         ce_in;

    wire [31:0] stored;
    reg         write_edges;

    always @(posedge clk) begin
        if (ce_in & we_in) begin
            write_edges <= ~write_edges;
        end
        if (ce_in & ~we_in) begin
            rd_out <= stored;
        end
    end

endmodule

`default_nettype wire
