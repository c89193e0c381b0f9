// ============================================================================
// rdv_axi_slave.v  AXI4-Lite slave of the register block
// ============================================================================

`default_nettype none

module rdv_axi_slave (
  input  wire        clk_axi,
  input  wire        rst_n,
  input  wire        axi_gate_n,
  input  wire        core_ready,
  input  wire        scan_en,

  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [11:2] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [15:0] axi_wdata,
  input  wire [1:0]  axi_wstrb,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [11:2] axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  output reg         write_request,
  output reg  [9:0]  write_word,
  output reg  [15:0] write_data,
  output reg  [1:0]  write_strobe,

  input  wire        reg_scan_enable,
  input  wire        reg_memories_cleared,
  input  wire [15:0] reg_timeout,
  input  wire [7:0]  reg_path_mask,
  input  wire [2:0]  reg_retry_limit,
  input  wire [31:0] reg_events,
  input  wire [31:0] reg_completions,
  input  wire [31:0] reg_drops,
  input  wire [31:0] reg_resends,
  input  wire [31:0] reg_aborts,
  input  wire [15:0] reg_sweep_last,
  input  wire [15:0] reg_sweep_max,
  input  wire        reg_saturated
);

  localparam [31:0] BLOCK_ID = 32'h4E524456;
  localparam [1:0]  OKAY     = 2'b00;
  localparam [1:0]  SLVERR   = 2'b10;

  reg  awready_q;
  reg  wready_q;
  reg  arready_q;
  reg  bvalid_q;
  reg  rvalid_q;
  reg  address_held;
  reg  data_held;
  reg  write_error;
  reg  [31:0] read_data;
  reg  read_error;

  wire accept_gate_n;
  wire address_take;
  wire data_take;
  wire read_take;
  wire address_ready;
  wire data_ready;
  wire write_go;
  wire address_held_next;
  wire data_held_next;
  wire bvalid_next;
  wire rvalid_next;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Requests are taken only as the ports show them. The reset gates fall
  // asynchronously, so only the flops of this section see them, and each
  // decides alone whether a handshake happened.
  assign accept_gate_n = axi_gate_n;

  assign address_take = axi_awvalid & awready_q & accept_gate_n;
  assign data_take    = axi_wvalid & wready_q & accept_gate_n;
  assign read_take    = axi_arvalid & arready_q & accept_gate_n;

  assign address_ready     = address_held | address_take;
  assign data_ready        = data_held | data_take;
  assign write_go          = address_ready & data_ready;
  assign address_held_next = address_ready & ~write_go;
  assign data_held_next    = data_ready & ~write_go;
  assign bvalid_next       = (bvalid_q & ~axi_bready) | write_go;
  assign rvalid_next       = (rvalid_q & ~axi_rready) | read_take;

  always @(posedge clk_axi) begin
    if (!rst_n) begin
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      write_request <= 1'b0;
    end else begin
      awready_q     <= core_ready & ~address_held_next & ~bvalid_next;
      wready_q      <= core_ready & ~data_held_next & ~bvalid_next;
      arready_q     <= core_ready & ~rvalid_next;
      bvalid_q      <= bvalid_next;
      rvalid_q      <= rvalid_next;
      address_held  <= address_held_next;
      data_held     <= data_held_next;
      write_request <= write_go;
    end
  end

  assign axi_awready = awready_q & accept_gate_n;
  assign axi_wready  = wready_q & accept_gate_n;
  assign axi_arready = arready_q & accept_gate_n;
  assign axi_bvalid  = bvalid_q & axi_gate_n;
  assign axi_rvalid  = rvalid_q & axi_gate_n;
  assign axi_bresp   = write_error ? SLVERR : OKAY;
  assign axi_rresp   = read_error ? SLVERR : OKAY;
  assign axi_rdata   = read_data;

  // ==========================================================================
  // Write request registers
  // ==========================================================================

  // Loaded whenever the ready flop is high, and held while it is low. The
  // core reads them while write_request is high.
  reg  address_valid;
  wire address_gclk;
  wire data_gclk;

  always @(*) begin
    case (axi_awaddr[11:2])
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005,
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E:
        address_valid = 1'b1;
      default:
        address_valid = 1'b0;
    endcase
  end

  rdv_clock_gate u_address_gate (
    .clk     (clk_axi),
    .enable  ((axi_awvalid & awready_q) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (address_gclk)
  );

  always @(posedge address_gclk) begin
    write_word  <= axi_awaddr[11:2];
    write_error <= ~address_valid;
  end

  rdv_clock_gate u_data_gate (
    .clk     (clk_axi),
    .enable  ((axi_wvalid & wready_q) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always @(posedge data_gclk) begin
    write_data   <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Core registers are sampled at the accepting edge, which is also a core
  // edge, so a counter is read whole and a write accepted at the same edge
  // is not yet visible.
  reg  [31:0] read_value;
  reg         read_valid;
  wire        read_gclk;

  always @(*) begin
    read_valid = 1'b1;
    case (axi_araddr[11:2])
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {31'd0, reg_scan_enable};
      10'h002: read_value = {30'd0, reg_saturated, reg_memories_cleared};
      10'h003: read_value = {16'd0, reg_timeout};
      10'h004: read_value = {24'd0, reg_path_mask};
      10'h005: read_value = {29'd0, reg_retry_limit};
      10'h008: read_value = reg_events;
      10'h009: read_value = reg_completions;
      10'h00A: read_value = reg_drops;
      10'h00B: read_value = reg_resends;
      10'h00C: read_value = reg_aborts;
      10'h00D: read_value = {16'd0, reg_sweep_last};
      10'h00E: read_value = {16'd0, reg_sweep_max};
      default: begin
        read_value = 32'd0;
        read_valid = 1'b0;
      end
    endcase
  end

  rdv_clock_gate u_read_gate (
    .clk     (clk_axi),
    .enable  ((axi_arvalid & arready_q) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always @(posedge read_gclk) begin
    read_data  <= read_value;
    read_error <= ~read_valid;
  end

endmodule

`default_nettype wire
