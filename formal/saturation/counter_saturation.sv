// ============================================================================
// counter_saturation.sv  Saturation properties of the five word counters
// ============================================================================
`default_nettype none

// The counters keep their own clock gates, with the latch model of the gate
// cell, and the proof runs in multiclock mode: clk is a free input and every
// edge of clk and of each gated clock is modelled. No cycle model of the gate
// is assumed, so a half clocked at the wrong edge or from a wrong enable
// shows in the checks, which compare each counter after an edge of clk with
// its value and inputs just before that edge.
module counter_saturation #(
    parameter int COUNTER = -1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        sts_valid,
    input  wire [3:0]  sts_code,
    input  wire        rtx_take,
    input  wire        rtx_abort,
    input  wire        sweep_enable,
    input  wire [7:0]  slice_sweep_done
);

    localparam [3:0]  CODE_COMPLETE = 4'd2;
    localparam [3:0]  CODE_DROPPED  = 4'd4;
    localparam [31:0] TOP           = 32'hFFFF_FFFF;

    // ========================================================================
    // Counters under test
    // ========================================================================

    wire [31:0] events;
    wire [31:0] completions;
    wire [31:0] drops;
    wire [31:0] resends;
    wire [31:0] aborts;

    /* verilator lint_off PINCONNECTEMPTY */
    rdv_counters u_counters (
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
        .sweep_last       (),
        .sweep_max        ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Functional mode
    always @* begin
        assume (!scan_en);
    end

    // ========================================================================
    // Steps from the port meaning of each register
    // ========================================================================

    wire [159:0] counts;
    wire [4:0]   steps;

    assign counts = {aborts, resends, drops, completions, events};

    assign steps[0] = sts_valid;
    assign steps[1] = sts_valid & (sts_code == CODE_COMPLETE);
    assign steps[2] = sts_valid & (sts_code == CODE_DROPPED);
    assign steps[3] = rtx_take & ~rtx_abort;
    assign steps[4] = rtx_take & rtx_abort;

    // ========================================================================
    // State before the latest edge
    // ========================================================================

    // Checks start at the second edge, because the first edge of a trace can
    // sample registers that no earlier edge has written.
    reg  [1:0]   edges = 2'd0;
    reg  [159:0] counts_before;
    reg  [4:0]   steps_before;
    reg          clear_before;
    reg          reset_before;
    wire         checked;

    always @(posedge clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
        counts_before <= counts;
        steps_before  <= steps;
        clear_before  <= clear;
        reset_before  <= ~rst_n;
    end

    assign checked = (edges == 2'd2);

    // ========================================================================
    // Properties of each counter
    // ========================================================================

    // COUNTER selects one counter, or all five at -1. The pdr engine takes
    // one counter at a time, because together they take it many times longer.
    genvar counter;

    generate
        for (counter = 0; counter < 5; counter = counter + 1) begin : g_check
            if (COUNTER < 0 || COUNTER == counter) begin : g_selected
                wire [31:0] old_count;
                wire [31:0] new_count;
                wire        stepped;
                wire        counting;

                assign old_count = counts_before[counter*32 +: 32];
                assign new_count = counts[counter*32 +: 32];
                assign stepped   = steps_before[counter];
                assign counting  = checked & ~reset_before & ~clear_before;

                always @* begin
                    if (checked) begin
                        reset_zero: assert (!reset_before || new_count == 32'd0);
                        clear_zero: assert (reset_before || !clear_before || new_count == 32'd0);
                    end
                    if (counting) begin
                        idle_hold:  assert (stepped || new_count == old_count);
                        step_one:   assert (!stepped || old_count == TOP || new_count == old_count + 32'd1);
                        low_wrap:   assert (!stepped || old_count != 32'h0000_FFFF || new_count == 32'h0001_0000);
                        high_step:  assert (!stepped || old_count != 32'hFFFE_FFFF || new_count == 32'hFFFF_0000);
                        top_reach:  assert (!stepped || old_count != 32'hFFFF_FFFE || new_count == TOP);
                        top_hold:   assert (!stepped || old_count != TOP || new_count == TOP);
                    end
                end

                // Antecedents reached by the cover task
                always @* begin
                    if (checked) begin
                        reset_seen:      cover (reset_before);
                        clear_step_seen: cover (!reset_before && clear_before && stepped && old_count != 32'd0);
                    end
                    if (counting) begin
                        idle_seen:       cover (!stepped && old_count != 32'd0);
                        step_seen:       cover (stepped && old_count == 32'h1234_5678);
                        low_wrap_seen:   cover (stepped && old_count == 32'h0000_FFFF);
                        high_step_seen:  cover (stepped && old_count == 32'hFFFE_FFFF);
                        top_reach_seen:  cover (stepped && old_count == 32'hFFFF_FFFE);
                        top_hold_seen:   cover (stepped && old_count == TOP);
                    end
                end
            end
        end
    endgenerate

endmodule

`default_nettype wire
