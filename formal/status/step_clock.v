// ============================================================================
// step_clock.v  Clock toggling at every step of the multiclock model
// ============================================================================
`default_nettype none

// Read by the Verilog frontend, which takes the global clock. The start
// phase is free.
module step_clock (
    output reg clk
);

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule

`default_nettype wire
