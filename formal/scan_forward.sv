// ============================================================================
// scan_forward.sv  Scanner record fetch against the write buffer
// ============================================================================
`default_nettype none

module scan_forward_props (
    input wire clk,
    input wire rst_n,
    input wire requesting,
    input wire target_dead,
    input wire buffer_hit0,
    input wire buffer_hit1,
    input wire fetch_request
);

    // REACH_FETCH and REACH_HIT1 are reached, so their tasks must fail
    always @(posedge clk) begin
        if (rst_n) begin
`ifdef REACH_FETCH
            assert (!fetch_request);
`elsif REACH_HIT1
            assert (!(requesting & ~target_dead & buffer_hit1));
`elsif HIT0
            assert (!(requesting & ~target_dead & buffer_hit0));
`endif
        end
    end

endmodule

bind rdv_scanner scan_forward_props u_scan_forward_props (
    .clk           (clk),
    .rst_n         (rst_n),
    .requesting    (requesting),
    .target_dead   (target_dead),
    .buffer_hit0   (buffer_hit0),
    .buffer_hit1   (buffer_hit1),
    .fetch_request (fetch_request)
);

`default_nettype wire
