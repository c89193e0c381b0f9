// ============================================================================
// rdv_status_tb.sv  Directed test of STATUS.SATURATED on the top
// ============================================================================

module rdv_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT     = 12'h00C;
  localparam bit [11:0] ADDR_PATH_MASK   = 12'h010;
  localparam bit [11:0] ADDR_RETRY_LIMIT = 12'h014;
  localparam bit [11:0] ADDR_UNMAPPED    = 12'h018;
  localparam bit [11:0] ADDR_COUNTERS    = 12'h020;
  localparam bit [11:0] ADDR_SWEEP_LAST  = 12'h034;
  localparam bit [11:0] ADDR_SWEEP_MAX   = 12'h038;

  localparam bit [31:0] BLOCK_ID         = 32'h4E52_4456;
  localparam bit [31:0] TOP              = 32'hFFFF_FFFF;
  localparam bit [1:0]  OKAY             = 2'b00;
  localparam bit [1:0]  SLVERR           = 2'b10;

  // Sweep values deposited before each full read, with bit 1 clear
  localparam bit [15:0] SWEEP_LAST_MARK  = 16'h1230;
  localparam bit [15:0] SWEEP_MAX_MARK   = 16'h4560;

  localparam bit [1:0]  OP_OPEN          = 2'd0;
  localparam bit [1:0]  OP_CHUNK         = 2'd1;
  localparam bit [1:0]  OP_CLOSE         = 2'd2;

  localparam bit [3:0]  CODE_OPENED      = 4'd0;
  localparam bit [3:0]  CODE_PROGRESS    = 4'd1;
  localparam bit [3:0]  CODE_COMPLETE    = 4'd2;
  localparam bit [3:0]  CODE_DROPPED     = 4'd4;
  localparam bit [3:0]  CODE_CLOSED      = 4'd5;
  localparam bit [3:0]  CODE_NOT_OPEN    = 4'd6;

  localparam int        EVENTS           = 0;
  localparam int        COMPLETIONS      = 1;
  localparam int        DROPS            = 2;
  localparam int        RESENDS          = 3;
  localparam int        ABORTS           = 4;

  localparam int        CYCLE_LIMIT      = 200000;

  // Transfer IDs by use
  localparam bit [11:0] ID_UNOPENED      = 12'hF00;
  localparam bit [11:0] ID_COMPLETE      = 12'h100;
  localparam bit [11:0] ID_DROP          = 12'h200;
  localparam bit [11:0] ID_STALL         = 12'h400;
  localparam int        STALLED          = 24;

  string names [5] = '{"EVENTS", "COMPLETIONS", "DROPS", "RESENDS", "ABORTS"};

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk     = 1'b0;
  logic clk_axi = 1'b0;

  // clk_axi rises with every other rising edge of clk
  always begin
    #0.556;
    clk     = 1'b1;
    clk_axi = ~clk_axi;
    #0.556;
    clk     = 1'b0;
  end

  logic        rst_n       = 1'b0;
  logic        rst_axi_n   = 1'b0;
  logic        evt_valid   = 1'b0;
  logic [47:0] evt_data    = '0;
  wire         evt_ready;
  wire         sts_valid;
  wire  [31:0] sts_data;
  wire         rtx_valid;
  wire  [39:0] rtx_data;
  logic        rtx_ready   = 1'b0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [11:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  wire         axi_bvalid;
  logic        axi_bready  = 1'b0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [11:0] axi_araddr  = '0;
  wire         axi_rvalid;
  logic        axi_rready  = 1'b0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire  [18:0] scan_out;

  rdv_top dut (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .sts_valid   (sts_valid),
    .sts_data    (sts_data),
    .rtx_valid   (rtx_valid),
    .rtx_data    (rtx_data),
    .rtx_ready   (rtx_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    errors;
  string first_error = "";

  function automatic void fail(input string message);
    $error("%s", message);
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  // ==========================================================================
  // Port monitor and counter model
  // ==========================================================================

  // Inputs change at the falling edge of clk. The monitor samples at the
  // rising edge, before the design's registers update.
  int          cycle;
  int          reads;
  int          saturated_reads;
  bit [31:0]   expected [5];
  bit [47:0]   statuses [$];

  always @(posedge clk) begin : monitor
    bit [4:0] steps;

    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("STATUS FAIL: no end after %0d cycles", CYCLE_LIMIT);
      $fatal(1, "cycle limit");
    end

    steps[EVENTS]      = (sts_valid === 1'b1);
    steps[COMPLETIONS] = steps[EVENTS] && sts_data[19:16] == CODE_COMPLETE;
    steps[DROPS]       = steps[EVENTS] && sts_data[19:16] == CODE_DROPPED;
    steps[RESENDS]     = (rtx_valid === 1'b1) && rtx_ready && !rtx_data[0];
    steps[ABORTS]      = (rtx_valid === 1'b1) && rtx_ready && rtx_data[0];

    foreach (expected[c]) begin
      if (steps[c] && expected[c] != TOP) expected[c] = expected[c] + 32'd1;
    end

    if (steps[EVENTS]) begin
      statuses.push_back({cycle[15:0], sts_data});
    end
  end

  function automatic bit model_saturated();
    bit result;

    result = 1'b0;
    foreach (expected[c]) result |= (expected[c] == TOP);
    return result;
  endfunction

  // ==========================================================================
  // Expected registers
  // ==========================================================================

  bit        cfg_scan_enable;
  bit [15:0] cfg_timeout;
  bit [7:0]  cfg_path_mask;
  bit [2:0]  cfg_retry_limit;
  bit [15:0] sweep_last;
  bit [15:0] sweep_max;

  task automatic reset_config();
    cfg_scan_enable = 1'b1;
    cfg_timeout     = 16'h0010;
    cfg_path_mask   = 8'hFF;
    cfg_retry_limit = 3'd3;
    foreach (expected[c]) expected[c] = 32'd0;
  endtask

  // STATUS bit 0 comes from the core's own flop, which the testbench does not
  // model, so it is sampled with the counts at the accepting edge.
  function automatic bit [31:0] register_value(input bit [11:0] address);
    case (address)
      ADDR_ID:          return BLOCK_ID;
      ADDR_CTRL:        return {31'd0, cfg_scan_enable};
      ADDR_STATUS:      return {30'd0, model_saturated(), dut.u_regs.memories_cleared};
      ADDR_TIMEOUT:     return {16'd0, cfg_timeout};
      ADDR_PATH_MASK:   return {24'd0, cfg_path_mask};
      ADDR_RETRY_LIMIT: return {29'd0, cfg_retry_limit};
      ADDR_SWEEP_LAST:  return {16'd0, sweep_last};
      ADDR_SWEEP_MAX:   return {16'd0, sweep_max};
      default: begin
        if (address >= ADDR_COUNTERS && address < ADDR_SWEEP_LAST) return expected[(address - ADDR_COUNTERS) / 4];
        return 32'd0;
      end
    endcase
  endfunction

  function automatic string register_name(input bit [11:0] address);
    case (address)
      ADDR_ID:          return "ID";
      ADDR_CTRL:        return "CTRL";
      ADDR_STATUS:      return "STATUS";
      ADDR_TIMEOUT:     return "TIMEOUT";
      ADDR_PATH_MASK:   return "PATH_MASK";
      ADDR_RETRY_LIMIT: return "RETRY_LIMIT";
      ADDR_SWEEP_LAST:  return "SWEEP_LAST";
      ADDR_SWEEP_MAX:   return "SWEEP_MAX";
      default: begin
        if (address >= ADDR_COUNTERS && address < ADDR_SWEEP_LAST) return names[(address - ADDR_COUNTERS) / 4];
        return $sformatf("unmapped %03h", address);
      end
    endcase
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Half a clk cycle before a rising edge of clk_axi
  task automatic axi_point();
    do begin
      @(negedge clk);
    end while (clk_axi !== 1'b0);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [15:0] data);
    bit address_taken;
    bit data_taken;

    axi_point();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = {16'd0, data};
    axi_wstrb   = 4'h3;
    axi_wvalid  = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken    = axi_wvalid && axi_wready === 1'b1;
      axi_point();
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end

    axi_bready = 1'b1;
    while (axi_bvalid !== 1'b1) axi_point();
    if (axi_bresp !== OKAY) fail($sformatf("write of %03h: response %b", address, axi_bresp));
    axi_point();
    axi_bready = 1'b0;
  endtask

  // The read is offered at the next clk_axi edge and held until accepted.
  // The expected value is taken from the model in the half cycle before the
  // accepting edge.
  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [31:0] value,
                          output bit [1:0] response);
    axi_point();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1) axi_point();
    value = register_value(address);
    axi_point();
    axi_arvalid = 1'b0;

    axi_rready = 1'b1;
    while (axi_rvalid !== 1'b1) axi_point();
    data     = axi_rdata;
    response = axi_rresp;
    axi_point();
    axi_rready = 1'b0;
    reads++;
  endtask

  task automatic check_register(input bit [11:0] address, input string label);
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0]  response;
    bit [1:0]  expected_response;

    axi_read(address, data, value, response);
    expected_response = (address == ADDR_UNMAPPED) ? SLVERR : OKAY;
    if (data !== value || response !== expected_response) begin
      fail($sformatf("%s, %s reads %08h response %b, expected %08h response %b",
                     label, register_name(address), data, response, value, expected_response));
    end
    if (address == ADDR_STATUS && value[1]) saturated_reads++;
  endtask

  task automatic check_status(input string label);
    check_register(ADDR_STATUS, label);
    $display("cycle %6d  STATUS %08h  %s", cycle, axi_rdata, label);
  endtask

  // ==========================================================================
  // Register writes
  // ==========================================================================

  task automatic write_ctrl(input bit scan_enable, input bit clear);
    axi_write(ADDR_CTRL, {14'd0, clear, scan_enable});
    cfg_scan_enable = scan_enable;
  endtask

  task automatic write_config(input bit [11:0] address, input bit [15:0] data);
    axi_write(address, data);
    case (address)
      ADDR_TIMEOUT:     cfg_timeout     = data;
      ADDR_PATH_MASK:   cfg_path_mask   = data[7:0];
      ADDR_RETRY_LIMIT: cfg_retry_limit = data[2:0];
      default:          fail($sformatf("write_config of %03h", address));
    endcase
  endtask

  // No step is in flight, so the clear is the only change
  task automatic clear_counters(input string label);
    write_ctrl(cfg_scan_enable, 1'b1);
    repeat (8) @(negedge clk);
    foreach (expected[c]) expected[c] = 32'd0;
    check_status(label);
  endtask

  // ==========================================================================
  // Full read of the map
  // ==========================================================================

  // The scanners stop first, so that no sweep lands during the reads, and
  // both sweep registers are deposited with bit 1 clear.
  task automatic read_all(input string label);
    bit scanning;

    scanning = cfg_scan_enable;
    if (scanning) write_ctrl(1'b0, 1'b0);
    repeat (24) @(negedge clk);
    dut.u_counters.sweep_last = SWEEP_LAST_MARK;
    dut.u_counters.sweep_max  = SWEEP_MAX_MARK;
    sweep_last = SWEEP_LAST_MARK;
    sweep_max  = SWEEP_MAX_MARK;

    check_register(ADDR_ID, label);
    check_register(ADDR_CTRL, label);
    check_register(ADDR_STATUS, label);
    check_register(ADDR_TIMEOUT, label);
    check_register(ADDR_PATH_MASK, label);
    check_register(ADDR_RETRY_LIMIT, label);
    check_register(ADDR_UNMAPPED, label);
    for (int counter = 0; counter < 5; counter++) begin
      check_register(ADDR_COUNTERS + 12'(4 * counter), label);
    end
    check_register(ADDR_SWEEP_LAST, label);
    check_register(ADDR_SWEEP_MAX, label);
    $display("cycle %6d  map read, SATURATED %0d  %s", cycle, model_saturated(), label);

    if (scanning) write_ctrl(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Counter presets
  // ==========================================================================

  // Deposit into both halves while no step is pending
  task automatic preset(input int counter, input bit [31:0] value);
    @(negedge clk);
    case (counter)
      0: begin dut.u_counters.g_word[0].low = value[15:0]; dut.u_counters.g_word[0].high = value[31:16]; end
      1: begin dut.u_counters.g_word[1].low = value[15:0]; dut.u_counters.g_word[1].high = value[31:16]; end
      2: begin dut.u_counters.g_word[2].low = value[15:0]; dut.u_counters.g_word[2].high = value[31:16]; end
      3: begin dut.u_counters.g_word[3].low = value[15:0]; dut.u_counters.g_word[3].high = value[31:16]; end
      4: begin dut.u_counters.g_word[4].low = value[15:0]; dut.u_counters.g_word[4].high = value[31:16]; end
    endcase
    expected[counter] = value;
    check_register(ADDR_COUNTERS + 12'(4 * counter), $sformatf("%s preset", names[counter]));
  endtask

  // ==========================================================================
  // Event port
  // ==========================================================================

  function automatic bit [47:0] event_word(input bit [1:0] op, input bit [11:0] id,
                                           input bit [15:0] first, input bit [15:0] second);
    return {op, id, 2'b00, first, second};
  endfunction

  task automatic send_event(input bit [47:0] word, input bit [3:0] code);
    bit [47:0] status;

    do @(negedge clk); while (evt_ready !== 1'b1);
    evt_valid = 1'b1;
    evt_data  = word;
    @(negedge clk);
    evt_valid = 1'b0;
    evt_data  = '0;

    repeat (40) begin
      if (statuses.size() != 0) break;
      @(negedge clk);
    end
    if (statuses.size() == 0) begin
      fail($sformatf("no status word for event %012h", word));
      return;
    end
    status = statuses.pop_front();
    if (status[31:20] !== word[45:34] || status[19:16] !== code) begin
      fail($sformatf("event %012h: status %08h, expected code %0d", word, status[31:0], code));
    end
  endtask

  // ==========================================================================
  // Retransmit port
  // ==========================================================================

  // Takes request words until one with the given abort flag is taken
  task automatic take_request(input bit abort);
    bit taken;

    taken = 1'b0;
    while (!taken) begin
      do @(negedge clk); while (rtx_valid !== 1'b1);
      taken = (rtx_data[0] == abort);
      if (!taken) $display("cycle %6d  request %010h taken on the way", cycle, rtx_data);
      rtx_ready = 1'b1;
      @(negedge clk);
      rtx_ready = 1'b0;
    end
  endtask

  // ==========================================================================
  // Steps of each counter
  // ==========================================================================

  int completed;
  int unopened;

  task automatic step(input int counter);
    case (counter)
      EVENTS: begin
        send_event(event_word(OP_CHUNK, ID_UNOPENED + 12'(unopened % 256), 16'd0, 16'd1), CODE_NOT_OPEN);
        unopened++;
      end
      COMPLETIONS: begin
        send_event(event_word(OP_OPEN, ID_COMPLETE + 12'(completed), 16'd1, 16'h0001), CODE_OPENED);
        send_event(event_word(OP_CHUNK, ID_COMPLETE + 12'(completed), 16'd0, 16'd1), CODE_COMPLETE);
        completed++;
      end
      DROPS: begin
        send_event(event_word(OP_CHUNK, ID_DROP, 16'd40, 16'd1), CODE_DROPPED);
      end
      RESENDS: take_request(1'b0);
      ABORTS:  take_request(1'b1);
    endcase
  endtask

  task automatic step_and_check(input int counter, input bit [31:0] value, input string label);
    step(counter);
    check_register(ADDR_COUNTERS + 12'(4 * counter), label);
    if (expected[counter] !== value) fail($sformatf("%s: port model %08h, planned %08h", label, expected[counter], value));
    check_status(label);
  endtask

  // Each half alone at all ones, then into saturation from just below the
  // top, a full read on either side, and a clear
  task automatic saturate(input int counter);
    string name;

    name = names[counter];
    preset(counter, 32'hFFFE_FFFF);
    check_status({name, " at FFFEFFFF"});
    step_and_check(counter, 32'hFFFF_0000, {name, " stepped to FFFF0000"});
    preset(counter, 32'hFFFF_0000);
    check_status({name, " at FFFF0000"});

    preset(counter, 32'hFFFF_FFFD);
    read_all({name, " at FFFFFFFD"});
    step_and_check(counter, 32'hFFFF_FFFE, {name, " stepped to FFFFFFFE"});
    step_and_check(counter, TOP, {name, " stepped to FFFFFFFF"});
    step_and_check(counter, TOP, {name, " held at FFFFFFFF"});
    read_all({name, " saturated"});

    clear_counters({name, " cleared"});
    read_all({name, " after the clear"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic await_ready();
    while (evt_ready !== 1'b1) @(negedge clk);
  endtask

  // Both resets from the start of the run
  task automatic reset_core();
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    reset_config();
    await_ready();
  endtask

  // Pulses the chosen resets, releases them together and offers a STATUS
  // read at the first clk_axi edge after the release. The read is accepted
  // once the slave and the core are out of reset.
  task automatic pulse_reset(input bit core, input bit axi, input string label);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axi) rst_axi_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    if (core) reset_config();
    check_status(label);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_main
    reset_core();
    read_all("after reset");

    // Status word counters
    saturate(EVENTS);
    saturate(COMPLETIONS);

    // Three extents fill the record, so every further gap is dropped
    send_event(event_word(OP_OPEN, ID_DROP, 16'd64, 16'h0001), CODE_OPENED);
    send_event(event_word(OP_CHUNK, ID_DROP, 16'd10, 16'd1), CODE_PROGRESS);
    send_event(event_word(OP_CHUNK, ID_DROP, 16'd20, 16'd1), CODE_PROGRESS);
    send_event(event_word(OP_CHUNK, ID_DROP, 16'd30, 16'd1), CODE_PROGRESS);
    saturate(DROPS);
    send_event(event_word(OP_CLOSE, ID_DROP, 16'd0, 16'd0), CODE_CLOSED);

    // Request word counters, from transfers that stall after one tick. A
    // retry limit of 5 keeps bit 1 of RETRY_LIMIT clear.
    write_config(ADDR_RETRY_LIMIT, 16'd5);
    write_config(ADDR_TIMEOUT, 16'd1);
    for (int transfer = 0; transfer < STALLED; transfer++) begin
      send_event(event_word(OP_OPEN, ID_STALL + 12'(transfer), 16'd16, 16'h00FF), CODE_OPENED);
    end
    saturate(RESENDS);

    // With a retry limit of 0 every stalled transfer is aborted
    write_config(ADDR_RETRY_LIMIT, 16'd0);
    saturate(ABORTS);

    // Every register but ID with bit 1 clear while a count is saturated
    write_ctrl(1'b0, 1'b0);
    repeat (32) @(negedge clk);
    clear_counters("before the bit 1 sweep");
    write_config(ADDR_TIMEOUT, 16'h0010);
    write_config(ADDR_PATH_MASK, 16'h00F1);
    write_config(ADDR_RETRY_LIMIT, 16'd4);
    for (int counter = 0; counter < 5; counter++) begin
      preset(counter, TOP);
      read_all({names[counter], " alone saturated"});
      preset(counter, 32'd0);
    end

    // rst_axi_n alone leaves the counts, rst_n clears them
    preset(COMPLETIONS, TOP);
    pulse_reset(1'b0, 1'b1, "first read after rst_axi_n alone");
    read_all("after rst_axi_n alone");
    pulse_reset(1'b1, 1'b0, "first read after rst_n alone");
    await_ready();
    read_all("after rst_n alone");
    preset(ABORTS, TOP);
    check_status("ABORTS saturated again");
    pulse_reset(1'b1, 1'b1, "first read after both resets");
    await_ready();
    read_all("after both resets");

    if (errors != 0) begin
      $display("STATUS FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "directed run failed");
    end
    $display("STATUS PASS: 5 counters saturated and cleared, 3 resets, %0d reads (%0d of STATUS with SATURATED 1), %0d cycles",
             reads, saturated_reads, cycle);
    $finish;
  end

endmodule
