// ============================================================================
// rdv_reset_sync.v  Reset synchronizer with port gate output
// ============================================================================

`default_nettype none

module rdv_reset_sync #(
  parameter HOLD_STAGES = 0
) (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_gate_n,
  output wire rst_notice_n,
  output wire rst_logic_n
);

  wire stage1_qn;
  wire stage2_qn;
  reg  logic_meta_n;
  reg  logic_sync_n;

  // Asynchronous assertion stages. The cell's output is QN, so stage 1 is
  // held by RESETN (QN high) and stage 2 by SETN (QN low). The chain then
  // needs no inverter, and stage 2's QN is the active-low gate.
  DFFASRHQNx1_ASAP7_75t_R u_gate_stage1 (
    .D      (1'b1),
    .CLK    (clk),
    .SETN   (1'b1),
    .RESETN (rst_in_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_gate_stage2 (
    .D      (stage1_qn),
    .CLK    (clk),
    .SETN   (rst_in_n),
    .RESETN (1'b1),
    .QN     (stage2_qn)
  );

  wire logic_out_n;

  // Logic reset, both edges synchronous
  always @(posedge clk) begin
    logic_meta_n <= stage2_qn;
    logic_sync_n <= logic_meta_n;
  end

  // Hold stages
  // rst_notice_n falls HOLD_STAGES edges before the logic reset, so that a
  // port of another clock can close before the logic behind it is reset.
  generate
    if (HOLD_STAGES == 0) begin : g_direct
      assign logic_out_n = logic_sync_n;
    end else begin : g_hold
      reg [HOLD_STAGES:1] hold_n;
      integer stage;

      always @(posedge clk) begin
        hold_n[1] <= logic_sync_n;
        for (stage = 2; stage <= HOLD_STAGES; stage = stage + 1) begin
          hold_n[stage] <= hold_n[stage - 1];
        end
      end

      assign logic_out_n = hold_n[HOLD_STAGES];
    end
  endgenerate

  // Test bypass
  assign rst_gate_n   = stage2_qn | scan_mode;
  assign rst_notice_n = logic_sync_n | scan_mode;
  assign rst_logic_n  = logic_out_n | scan_mode;

endmodule

`default_nettype wire
