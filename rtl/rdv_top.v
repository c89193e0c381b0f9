// ============================================================================
// rdv_top.v  Top level of the rendezvous tracking engine
// ============================================================================

`default_nettype none

module rdv_top (
  input  wire        clk,
  input  wire        clk_axi,
  input  wire        rst_n,
  input  wire        rst_axi_n,

  input  wire        evt_valid,
  input  wire [47:0] evt_data,
  output wire        evt_ready,

  output wire        sts_valid,
  output wire [31:0] sts_data,

  output wire        rtx_valid,
  output wire [39:0] rtx_data,
  input  wire        rtx_ready,

  // Addresses are taken as whole words and no register has writable bits
  // above bit 15, so the low address bits and the upper data lanes are unused.
  input  wire        axi_awvalid,
  output wire        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        axi_wvalid,
  output wire        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  input  wire        scan_mode,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [18:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_gate_n;
  wire core_notice_n;
  wire core_logic_n;
  wire axi_gate_n;
  wire axi_logic_n;

  // The core logic is reset two edges after core_notice_n falls. The AXI
  // readies sample core_notice_n, so they close at a clk_axi edge before
  // the core registers reset, and rst_n never reaches the AXI slave.
  rdv_reset_sync #(
    .HOLD_STAGES (2)
  ) u_core_reset (
    .clk          (clk),
    .rst_in_n     (rst_n),
    .scan_mode    (scan_mode),
    .rst_gate_n   (core_gate_n),
    .rst_notice_n (core_notice_n),
    .rst_logic_n  (core_logic_n)
  );

  rdv_reset_sync u_axi_reset (
    .clk          (clk_axi),
    .rst_in_n     (rst_axi_n),
    .scan_mode    (scan_mode),
    .rst_gate_n   (axi_gate_n),
    .rst_notice_n (),
    .rst_logic_n  (axi_logic_n)
  );

  // ==========================================================================
  // West strip
  // ==========================================================================

  wire        head_valid;
  wire [47:0] head_data;
  wire        head_pop;
  wire        slices_ready;
  wire        accept_hold;
  wire [7:0]  dist_valid;
  wire [47:0] dist_data;
  wire [7:0]  slice_bubble;
  wire [7:0]  slice_init_done;

  rdv_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_logic_n),
    .port_gate_n  (core_gate_n),
    .scan_en      (scan_en),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (evt_ready),
    .slices_ready (slices_ready),
    .accept_hold  (accept_hold),
    .head_pop     (head_pop),
    .head_valid   (head_valid),
    .head_data    (head_data)
  );

  rdv_distributor u_distributor (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .slice_bubble    (slice_bubble),
    .slice_init_done (slice_init_done),
    .slices_ready    (slices_ready),
    .accept_hold     (accept_hold),
    .dist_valid      (dist_valid),
    .dist_data       (dist_data)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  wire [7:0]   slice_sts_valid;
  wire [255:0] slice_sts_data;
  wire [7:0]   slice_rtx_req;
  wire [7:0]   slice_rtx_grant;
  wire [7:0]   slice_rtx_valid;
  wire [319:0] slice_rtx_data;
  wire [7:0]   slice_sweep_done;
  wire [15:0]  slice_scan_out;
  wire         cfg_scan_enable;
  wire [15:0]  cfg_timeout;
  wire [7:0]   cfg_path_mask;
  wire [2:0]   cfg_retry_limit;

  rdv_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (slice_scan_out[1:0]),
    .evt_valid       (dist_valid[0]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[0]),
    .sts_data        (slice_sts_data[31:0]),
    .rtx_req         (slice_rtx_req[0]),
    .rtx_grant       (slice_rtx_grant[0]),
    .rtx_valid       (slice_rtx_valid[0]),
    .rtx_data        (slice_rtx_data[39:0]),
    .bubble          (slice_bubble[0]),
    .init_done       (slice_init_done[0]),
    .sweep_done      (slice_sweep_done[0]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (slice_scan_out[3:2]),
    .evt_valid       (dist_valid[1]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[1]),
    .sts_data        (slice_sts_data[63:32]),
    .rtx_req         (slice_rtx_req[1]),
    .rtx_grant       (slice_rtx_grant[1]),
    .rtx_valid       (slice_rtx_valid[1]),
    .rtx_data        (slice_rtx_data[79:40]),
    .bubble          (slice_bubble[1]),
    .init_done       (slice_init_done[1]),
    .sweep_done      (slice_sweep_done[1]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (slice_scan_out[5:4]),
    .evt_valid       (dist_valid[2]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[2]),
    .sts_data        (slice_sts_data[95:64]),
    .rtx_req         (slice_rtx_req[2]),
    .rtx_grant       (slice_rtx_grant[2]),
    .rtx_valid       (slice_rtx_valid[2]),
    .rtx_data        (slice_rtx_data[119:80]),
    .bubble          (slice_bubble[2]),
    .init_done       (slice_init_done[2]),
    .sweep_done      (slice_sweep_done[2]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (slice_scan_out[7:6]),
    .evt_valid       (dist_valid[3]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[3]),
    .sts_data        (slice_sts_data[127:96]),
    .rtx_req         (slice_rtx_req[3]),
    .rtx_grant       (slice_rtx_grant[3]),
    .rtx_valid       (slice_rtx_valid[3]),
    .rtx_data        (slice_rtx_data[159:120]),
    .bubble          (slice_bubble[3]),
    .init_done       (slice_init_done[3]),
    .sweep_done      (slice_sweep_done[3]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice4 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (slice_scan_out[9:8]),
    .evt_valid       (dist_valid[4]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[4]),
    .sts_data        (slice_sts_data[159:128]),
    .rtx_req         (slice_rtx_req[4]),
    .rtx_grant       (slice_rtx_grant[4]),
    .rtx_valid       (slice_rtx_valid[4]),
    .rtx_data        (slice_rtx_data[199:160]),
    .bubble          (slice_bubble[4]),
    .init_done       (slice_init_done[4]),
    .sweep_done      (slice_sweep_done[4]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice5 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (slice_scan_out[11:10]),
    .evt_valid       (dist_valid[5]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[5]),
    .sts_data        (slice_sts_data[191:160]),
    .rtx_req         (slice_rtx_req[5]),
    .rtx_grant       (slice_rtx_grant[5]),
    .rtx_valid       (slice_rtx_valid[5]),
    .rtx_data        (slice_rtx_data[239:200]),
    .bubble          (slice_bubble[5]),
    .init_done       (slice_init_done[5]),
    .sweep_done      (slice_sweep_done[5]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice6 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (slice_scan_out[13:12]),
    .evt_valid       (dist_valid[6]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[6]),
    .sts_data        (slice_sts_data[223:192]),
    .rtx_req         (slice_rtx_req[6]),
    .rtx_grant       (slice_rtx_grant[6]),
    .rtx_valid       (slice_rtx_valid[6]),
    .rtx_data        (slice_rtx_data[279:240]),
    .bubble          (slice_bubble[6]),
    .init_done       (slice_init_done[6]),
    .sweep_done      (slice_sweep_done[6]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  rdv_slice u_slice7 (
    .clk             (clk),
    .rst_n           (core_logic_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (slice_scan_out[15:14]),
    .evt_valid       (dist_valid[7]),
    .evt_data        (dist_data),
    .sts_valid       (slice_sts_valid[7]),
    .sts_data        (slice_sts_data[255:224]),
    .rtx_req         (slice_rtx_req[7]),
    .rtx_grant       (slice_rtx_grant[7]),
    .rtx_valid       (slice_rtx_valid[7]),
    .rtx_data        (slice_rtx_data[319:280]),
    .bubble          (slice_bubble[7]),
    .init_done       (slice_init_done[7]),
    .sweep_done      (slice_sweep_done[7]),
    .cfg_scan_enable (cfg_scan_enable),
    .cfg_timeout     (cfg_timeout),
    .cfg_path_mask   (cfg_path_mask),
    .cfg_retry_limit (cfg_retry_limit)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  wire        gather_sts_valid;
  wire [31:0] gather_sts_data;
  wire        gather_rtx_valid;
  wire [39:0] gather_rtx_data;

  rdv_gather u_gather (
    .slice_sts_valid (slice_sts_valid),
    .slice_sts_data  (slice_sts_data),
    .slice_rtx_valid (slice_rtx_valid),
    .slice_rtx_data  (slice_rtx_data),
    .sts_valid       (gather_sts_valid),
    .sts_data        (gather_sts_data),
    .rtx_valid       (gather_rtx_valid),
    .rtx_data        (gather_rtx_data)
  );

  // ==========================================================================
  // East strip
  // ==========================================================================

  wire        count_sts_valid;
  wire [3:0]  count_sts_code;
  wire        count_rtx_take;
  wire        count_rtx_abort;

  rdv_egress u_egress (
    .clk              (clk),
    .rst_n            (core_logic_n),
    .port_gate_n      (core_gate_n),
    .scan_en          (scan_en),
    .gather_sts_valid (gather_sts_valid),
    .gather_sts_data  (gather_sts_data),
    .gather_rtx_valid (gather_rtx_valid),
    .gather_rtx_data  (gather_rtx_data),
    .slice_rtx_req    (slice_rtx_req),
    .slice_rtx_grant  (slice_rtx_grant),
    .sts_valid        (sts_valid),
    .sts_data         (sts_data),
    .rtx_valid        (rtx_valid),
    .rtx_data         (rtx_data),
    .rtx_ready        (rtx_ready),
    .count_sts_valid  (count_sts_valid),
    .count_sts_code   (count_sts_code),
    .count_rtx_take   (count_rtx_take),
    .count_rtx_abort  (count_rtx_abort)
  );

  wire        counter_clear;
  wire [31:0] count_events;
  wire [31:0] count_completions;
  wire [31:0] count_drops;
  wire [31:0] count_resends;
  wire [31:0] count_aborts;
  wire [15:0] sweep_last;
  wire [15:0] sweep_max;
  wire        counters_saturated;

  rdv_counters u_counters (
    .clk              (clk),
    .rst_n            (core_logic_n),
    .scan_en          (scan_en),
    .clear            (counter_clear),
    .sts_valid        (count_sts_valid),
    .sts_code         (count_sts_code),
    .rtx_take         (count_rtx_take),
    .rtx_abort        (count_rtx_abort),
    .sweep_enable     (cfg_scan_enable),
    .slice_sweep_done (slice_sweep_done),
    .events           (count_events),
    .completions      (count_completions),
    .drops            (count_drops),
    .resends          (count_resends),
    .aborts           (count_aborts),
    .sweep_last       (sweep_last),
    .sweep_max        (sweep_max),
    .saturated        (counters_saturated)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  wire        write_request;
  wire [9:0]  write_word;
  wire [15:0] write_data;
  wire [1:0]  write_strobe;
  wire        core_ready;
  wire        axi_core_ready;
  wire        memories_cleared;
  wire        reg_scan_enable;
  wire [15:0] reg_timeout;
  wire [7:0]  reg_path_mask;
  wire [2:0]  reg_retry_limit;

  rdv_regs u_regs (
    .clk              (clk),
    .rst_n            (core_logic_n),
    .scan_en          (scan_en),
    .write_request    (write_request),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .slices_ready     (slices_ready),
    .core_ready       (core_ready),
    .memories_cleared (memories_cleared),
    .counter_clear    (counter_clear),
    .scan_enable      (reg_scan_enable),
    .timeout          (reg_timeout),
    .path_mask        (reg_path_mask),
    .retry_limit      (reg_retry_limit),
    .cfg_scan_enable  (cfg_scan_enable),
    .cfg_timeout      (cfg_timeout),
    .cfg_path_mask    (cfg_path_mask),
    .cfg_retry_limit  (cfg_retry_limit)
  );

  assign axi_core_ready = core_ready & core_notice_n;

  rdv_axi_slave u_axi_slave (
    .clk_axi              (clk_axi),
    .rst_n                (axi_logic_n),
    .axi_gate_n           (axi_gate_n),
    .core_ready           (axi_core_ready),
    .scan_en              (scan_en),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr[11:2]),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata[15:0]),
    .axi_wstrb            (axi_wstrb[1:0]),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr[11:2]),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .write_request        (write_request),
    .write_word           (write_word),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .reg_scan_enable      (reg_scan_enable),
    .reg_memories_cleared (memories_cleared),
    .reg_timeout          (reg_timeout),
    .reg_path_mask        (reg_path_mask),
    .reg_retry_limit      (reg_retry_limit),
    .reg_events           (count_events),
    .reg_completions      (count_completions),
    .reg_drops            (count_drops),
    .reg_resends          (count_resends),
    .reg_aborts           (count_aborts),
    .reg_sweep_last       (sweep_last),
    .reg_sweep_max        (sweep_max),
    .reg_saturated        (counters_saturated)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains 0 to 15 pass through the slices. The top's own chains are tied
  // low until they are stitched.
  assign scan_out = {3'b000, slice_scan_out};

endmodule

`default_nettype wire
