// ============================================================================
// rdv_saturation_tb.sv  Directed test of the saturating word counters
// ============================================================================

module rdv_saturation_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT     = 12'h00C;
  localparam bit [11:0] ADDR_RETRY_LIMIT = 12'h014;
  localparam bit [11:0] ADDR_COUNTERS    = 12'h020;

  localparam bit [31:0] BLOCK_ID         = 32'h4E52_4456;
  localparam bit [31:0] TOP              = 32'hFFFF_FFFF;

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

  localparam int        STEPS            = 5;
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
  // Port monitor and counter model
  // ==========================================================================

  // Inputs change at the falling edge of clk. The monitor samples at the
  // rising edge, before the design's registers update.
  int          cycle;
  int          errors;
  int          reads;
  bit [31:0]   expected [5];
  int          clear_edge = -1;
  int          seen_clear_edge = -1;
  bit [4:0]    seen_clear_steps;
  bit [47:0]   statuses [$];

  always @(posedge clk) begin : monitor
    bit [4:0] steps;

    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "SATURATION FAIL: no end after %0d cycles", CYCLE_LIMIT);
    end

    steps[EVENTS]      = (sts_valid === 1'b1);
    steps[COMPLETIONS] = steps[EVENTS] && sts_data[19:16] == CODE_COMPLETE;
    steps[DROPS]       = steps[EVENTS] && sts_data[19:16] == CODE_DROPPED;
    steps[RESENDS]     = (rtx_valid === 1'b1) && rtx_ready && !rtx_data[0];
    steps[ABORTS]      = (rtx_valid === 1'b1) && rtx_ready && rtx_data[0];

    // The design's own clear, to confirm the planned coincidence
    if (dut.u_counters.clear === 1'b1) begin
      seen_clear_edge  = cycle;
      seen_clear_steps = steps;
    end

    if (cycle == clear_edge) begin
      foreach (expected[c]) expected[c] = 32'd0;
    end else begin
      foreach (expected[c]) begin
        if (steps[c] && expected[c] != TOP) expected[c] = expected[c] + 32'd1;
      end
    end

    if (steps[EVENTS]) begin
      statuses.push_back({cycle[15:0], sts_data});
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Half a clk cycle before a rising edge of clk_axi
  task automatic axi_point();
    do begin
      @(negedge clk);
    end while (clk_axi !== 1'b0);
  endtask

  // Returns the clk_axi edge that accepts the write (the later handshake)
  task automatic axi_write(input bit [11:0] address, input bit [15:0] data, output int accepted);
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
      if (address_taken || data_taken) accepted = cycle + 1;
      axi_point();
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end

    axi_bready = 1'b1;
    while (axi_bvalid !== 1'b1) axi_point();
    if (axi_bresp !== 2'b00) begin
      $error("write of %03h: response %b", address, axi_bresp);
      errors++;
    end
    axi_point();
    axi_bready = 1'b0;
  endtask

  // Returns the data and the model's count at the accepting edge
  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [31:0] model);
    int counter;

    counter = (address - ADDR_COUNTERS) / 4;
    axi_point();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1) axi_point();
    if (address >= ADDR_COUNTERS && counter < 5) model = expected[counter];
    axi_point();
    axi_arvalid = 1'b0;

    axi_rready = 1'b1;
    while (axi_rvalid !== 1'b1) axi_point();
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      $error("read of %03h: response %b", address, axi_rresp);
      errors++;
    end
    axi_point();
    axi_rready = 1'b0;
    reads++;
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic check_counter(input int counter, input bit [31:0] value);
    bit [31:0] data;
    bit [31:0] model;

    axi_read(ADDR_COUNTERS + 12'(4 * counter), data, model);
    if (data !== value || data !== model) begin
      $error("%s reads %08h, expected %08h (port model %08h)", names[counter], data, value, model);
      errors++;
    end else begin
      $display("cycle %6d  %08h  %s", cycle, data, names[counter]);
    end
  endtask

  task automatic check_all();
    bit [31:0] data;
    bit [31:0] model;

    for (int counter = 0; counter < 5; counter++) begin
      axi_read(ADDR_COUNTERS + 12'(4 * counter), data, model);
      if (data !== model) begin
        $error("%s reads %08h, port model %08h", names[counter], data, model);
        errors++;
      end
    end
  endtask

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
    check_counter(counter, value);
  endtask

  function automatic bit [31:0] saturated(input bit [31:0] value, input int steps);
    bit [32:0] sum;

    sum = {1'b0, value} + 33'(steps);
    return sum[32] ? TOP : sum[31:0];
  endfunction

  // ==========================================================================
  // Event port
  // ==========================================================================

  function automatic bit [47:0] event_word(input bit [1:0] op, input bit [11:0] id,
                                           input bit [15:0] first, input bit [15:0] second);
    return {op, id, 2'b00, first, second};
  endfunction

  // Offers one event at an edge where evt_ready is high and returns that edge
  task automatic offer_event(input bit [47:0] word, input bit on_axi_edge, output int accepted);
    do begin
      if (on_axi_edge) axi_point();
      else @(negedge clk);
    end while (evt_ready !== 1'b1);
    evt_valid = 1'b1;
    evt_data  = word;
    accepted  = cycle + 1;
    @(negedge clk);
    evt_valid = 1'b0;
    evt_data  = '0;
  endtask

  // Status word of the event accepted at the given edge
  task automatic await_status(input bit [47:0] word, input int accepted, input bit [3:0] code);
    bit [47:0] status;

    repeat (40) begin
      if (statuses.size() != 0) break;
      @(negedge clk);
    end
    if (statuses.size() == 0) begin
      $error("no status word for event %012h", word);
      errors++;
      return;
    end
    status = statuses.pop_front();
    if (status[31:20] !== word[45:34] || status[19:16] !== code) begin
      $error("event %012h: status %08h, expected code %0d", word, status[31:0], code);
      errors++;
    end
    if (status[47:32] !== 16'(accepted + 9)) begin
      $error("event %012h: status at edge %0d, accepted at %0d", word, status[47:32], accepted);
      errors++;
    end
  endtask

  task automatic send_event(input bit [47:0] word, input bit [3:0] code);
    int accepted;

    offer_event(word, 1'b0, accepted);
    await_status(word, accepted, code);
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

  // Leaves a word with the given abort flag waiting at the port
  task automatic await_request(input bit abort);
    forever begin
      do @(negedge clk); while (rtx_valid !== 1'b1);
      if (rtx_data[0] == abort) break;
      $display("cycle %6d  request %010h taken on the way", cycle, rtx_data);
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

  task automatic open_complete_target();
    send_event(event_word(OP_OPEN, ID_COMPLETE + 12'(completed), 16'd1, 16'h0001), CODE_OPENED);
  endtask

  task automatic step(input int counter);
    case (counter)
      EVENTS: begin
        send_event(event_word(OP_CHUNK, ID_UNOPENED + 12'(unopened % 256), 16'd0, 16'd1), CODE_NOT_OPEN);
        unopened++;
      end
      COMPLETIONS: begin
        open_complete_target();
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

  // Counts from just below each wrap of the count into saturation
  task automatic count_across(input int counter);
    bit [31:0] starts [3] = '{32'h0000_FFFD, 32'hFFFE_FFFD, 32'hFFFF_FFFD};

    foreach (starts[s]) begin
      preset(counter, starts[s]);
      for (int taken = 1; taken <= STEPS; taken++) begin
        step(counter);
        check_counter(counter, saturated(starts[s], taken));
      end
    end
    check_all();
  endtask

  // Steps once from every value with a single zero bit, which drives each
  // input of the low_full, high_full and at_top trees low on its own. One
  // counter is enough because all five share one generate body in the RTL.
  task automatic walk_zero(input int counter);
    bit [31:0] start;

    for (int k = 0; k < 32; k++) begin
      start = TOP & ~(32'd1 << k);
      preset(counter, start);
      step(counter);
      check_counter(counter, start + 32'd1);
    end
    check_all();
  endtask

  // ==========================================================================
  // Clear in the cycle of a step
  // ==========================================================================

  task automatic check_collision(input int counter, input int step_edge);
    if (seen_clear_edge != step_edge || !seen_clear_steps[counter]) begin
      $error("%s: clear at edge %0d with steps %b, step planned at edge %0d",
             names[counter], seen_clear_edge, seen_clear_steps, step_edge);
      errors++;
    end else begin
      $display("cycle %6d  clear and %s step at edge %0d", cycle, names[counter], step_edge);
    end
    check_counter(counter, 32'd0);
    check_all();
    step(counter);
    check_counter(counter, 32'd1);
  endtask

  // A status word leaves 9 edges after its event, and a write applies one
  // edge after its acceptance, so the write is accepted 8 edges after the
  // event. Both edges are clk_axi edges.
  task automatic clear_with_status(input int counter, input bit [47:0] word, input bit [3:0] code);
    int event_edge;
    int write_edge;

    offer_event(word, 1'b1, event_edge);
    repeat (3) axi_point();
    clear_edge = event_edge + 9;
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1) begin
      $error("%s: AXI slave not ready for the clear", names[counter]);
      errors++;
    end
    axi_write(ADDR_CTRL, 16'h0003, write_edge);
    if (write_edge != event_edge + 8) begin
      $error("%s: clear accepted at edge %0d, event at %0d", names[counter], write_edge, event_edge);
      errors++;
    end
    await_status(word, event_edge, code);
    check_collision(counter, event_edge + 9);
  endtask

  // The waiting request word is taken at the edge at which the clear applies
  task automatic clear_with_request(input int counter);
    int write_edge;
    int take_edge;

    await_request(counter == ABORTS);
    fork
      axi_write(ADDR_CTRL, 16'h0003, write_edge);
      begin
        axi_point();
        clear_edge = cycle + 2;
        @(negedge clk);
        if (rtx_valid !== 1'b1 || rtx_data[0] != (counter == ABORTS)) begin
          $error("%s: request word gone before the clear", names[counter]);
          errors++;
        end
        rtx_ready = 1'b1;
        take_edge = cycle + 1;
        @(negedge clk);
        rtx_ready = 1'b0;
      end
    join
    if (write_edge + 1 != take_edge || clear_edge != take_edge) begin
      $error("%s: clear accepted at edge %0d, request taken at %0d", names[counter], write_edge, take_edge);
      errors++;
    end
    check_collision(counter, take_edge);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_core();
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    while (evt_ready !== 1'b1) @(negedge clk);
    foreach (expected[c]) expected[c] = 32'd0;
  endtask

  initial begin : sequence_main
    bit [31:0] data;
    bit [31:0] model;
    int        edge_seen;

    reset_core();
    axi_read(ADDR_ID, data, model);
    if (data !== BLOCK_ID) begin
      $error("ID reads %08h", data);
      errors++;
    end
    axi_read(ADDR_STATUS, data, model);
    if (data[0] !== 1'b1) begin
      $error("STATUS reads %08h with evt_ready high", data);
      errors++;
    end
    check_all();

    // Status word counters
    count_across(EVENTS);
    walk_zero(EVENTS);
    clear_with_status(EVENTS, event_word(OP_CHUNK, ID_UNOPENED + 12'h0FF, 16'd0, 16'd1), CODE_NOT_OPEN);

    count_across(COMPLETIONS);
    open_complete_target();
    completed++;
    clear_with_status(COMPLETIONS, event_word(OP_CHUNK, ID_COMPLETE + 12'(completed - 1), 16'd0, 16'd1),
                      CODE_COMPLETE);

    // Three extents fill the record, so every further gap is dropped
    send_event(event_word(OP_OPEN, ID_DROP, 16'd64, 16'h0001), CODE_OPENED);
    send_event(event_word(OP_CHUNK, ID_DROP, 16'd10, 16'd1), CODE_PROGRESS);
    send_event(event_word(OP_CHUNK, ID_DROP, 16'd20, 16'd1), CODE_PROGRESS);
    send_event(event_word(OP_CHUNK, ID_DROP, 16'd30, 16'd1), CODE_PROGRESS);
    count_across(DROPS);
    clear_with_status(DROPS, event_word(OP_CHUNK, ID_DROP, 16'd50, 16'd1), CODE_DROPPED);
    send_event(event_word(OP_CLOSE, ID_DROP, 16'd0, 16'd0), CODE_CLOSED);

    // Request word counters, from transfers that stall after one tick
    axi_write(ADDR_RETRY_LIMIT, 16'd7, edge_seen);
    axi_write(ADDR_TIMEOUT, 16'd1, edge_seen);
    for (int transfer = 0; transfer < STALLED; transfer++) begin
      send_event(event_word(OP_OPEN, ID_STALL + 12'(transfer), 16'd16, 16'h00FF), CODE_OPENED);
    end
    count_across(RESENDS);
    clear_with_request(RESENDS);

    // With a retry limit of 0 every stalled transfer is aborted
    axi_write(ADDR_RETRY_LIMIT, 16'd0, edge_seen);
    count_across(ABORTS);
    clear_with_request(ABORTS);

    // Reset clears a saturated count
    for (int counter = 0; counter < 5; counter++) preset(counter, TOP);
    reset_core();
    for (int counter = 0; counter < 5; counter++) check_counter(counter, 32'd0);

    if (errors != 0) begin
      $fatal(1, "SATURATION FAIL: %0d errors", errors);
    end
    $display("SATURATION PASS: 5 counters counted across both half wraps into saturation, 32 walking zeros stepped, 5 clears against a step, %0d reads, %0d cycles",
             reads, cycle);
    $finish;
  end

endmodule
