// ============================================================================
// free_cells.v  Clock gate model for proofs
// ============================================================================
`default_nettype none

// Clock gate as a gate. The proof scripts turn every flop behind it into
// an enable flop on clk, which is how a glitch-free gate behaves.
module ICGx1_ASAP7_75t_R (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    assign GCLK = CLK & (ENA | SE);

endmodule

`default_nettype wire
