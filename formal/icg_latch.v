// ============================================================================
// icg_latch.v  Latch clock gate model for the slice searches
// ============================================================================
`default_nettype none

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

`default_nettype wire
