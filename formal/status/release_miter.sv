// ============================================================================
// release_miter.sv  Counters and slave against release 1.3
// ============================================================================
`default_nettype none

// Both pairs start from the same state and take the same inputs. Outputs
// are compared at every step, except bit 1 of read data loaded from STATUS.
// The state of each pair is also compared, so that the proof closes by
// induction. The rdv_*_release modules are release 1.3's files, renamed by
// release_rtl.
module release_miter (
    input  wire        rst_n,
    input  wire        rst_axi_n,
    input  wire        axi_gate_n,
    input  wire        core_ready,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        sts_valid,
    input  wire [3:0]  sts_code,
    input  wire        rtx_take,
    input  wire        rtx_abort,
    input  wire        sweep_enable,
    input  wire [7:0]  slice_sweep_done,
    input  wire        axi_awvalid,
    input  wire [11:2] axi_awaddr,
    input  wire        axi_wvalid,
    input  wire [15:0] axi_wdata,
    input  wire [1:0]  axi_wstrb,
    input  wire        axi_bready,
    input  wire        axi_arvalid,
    input  wire [11:2] axi_araddr,
    input  wire        axi_rready,
    input  wire        reg_scan_enable,
    input  wire        reg_memories_cleared,
    input  wire [15:0] reg_timeout,
    input  wire [7:0]  reg_path_mask,
    input  wire [2:0]  reg_retry_limit
);

    localparam [9:0] WORD_STATUS = 10'h002;

    // ========================================================================
    // Clocks
    // ========================================================================

    wire clk;
    reg  clk_axi;

    step_clock u_clock (
        .clk (clk)
    );

    always @(posedge clk) begin
        clk_axi <= ~clk_axi;
    end

    // Functional mode
    always @* begin
        assume (!scan_en);
    end

    // ========================================================================
    // Pair under test
    // ========================================================================

    wire [159:0] counts;
    wire [31:0]  sweeps;
    wire         saturated;
    wire [4:0]   write_channel;
    wire [3:0]   read_channel;
    wire [28:0]  write_request;
    wire [31:0]  read_data;

`ifdef SATURATED_PORTS
    rdv_counters u_counters (
        .saturated        (saturated),
`else
    assign saturated = 1'b0;

    rdv_counters u_counters (
`endif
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
        .events           (counts[31:0]),
        .completions      (counts[63:32]),
        .drops            (counts[95:64]),
        .resends          (counts[127:96]),
        .aborts           (counts[159:128]),
        .sweep_last       (sweeps[15:0]),
        .sweep_max        (sweeps[31:16])
    );

    rdv_axi_slave u_axi_slave (
`ifdef SATURATED_PORTS
        .reg_saturated        (saturated),
`endif
        .clk_axi              (clk_axi),
        .rst_n                (rst_axi_n),
        .axi_gate_n           (axi_gate_n),
        .core_ready           (core_ready),
        .scan_en              (scan_en),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (write_channel[0]),
        .axi_awaddr           (axi_awaddr),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (write_channel[1]),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_bvalid           (write_channel[2]),
        .axi_bready           (axi_bready),
        .axi_bresp            (write_channel[4:3]),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (read_channel[0]),
        .axi_araddr           (axi_araddr),
        .axi_rvalid           (read_channel[1]),
        .axi_rready           (axi_rready),
        .axi_rdata            (read_data),
        .axi_rresp            (read_channel[3:2]),
        .write_request        (write_request[0]),
        .write_word           (write_request[10:1]),
        .write_data           (write_request[26:11]),
        .write_strobe         (write_request[28:27]),
        .reg_scan_enable      (reg_scan_enable),
        .reg_memories_cleared (reg_memories_cleared),
        .reg_timeout          (reg_timeout),
        .reg_path_mask        (reg_path_mask),
        .reg_retry_limit      (reg_retry_limit),
        .reg_events           (counts[31:0]),
        .reg_completions      (counts[63:32]),
        .reg_drops            (counts[95:64]),
        .reg_resends          (counts[127:96]),
        .reg_aborts           (counts[159:128]),
        .reg_sweep_last       (sweeps[15:0]),
        .reg_sweep_max        (sweeps[31:16])
    );

    // ========================================================================
    // Release 1.3 pair
    // ========================================================================

    wire [159:0] release_counts;
    wire [31:0]  release_sweeps;
    wire [4:0]   release_write_channel;
    wire [3:0]   release_read_channel;
    wire [28:0]  release_write_request;
    wire [31:0]  release_read_data;

    rdv_counters_release u_release_counters (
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
        .events           (release_counts[31:0]),
        .completions      (release_counts[63:32]),
        .drops            (release_counts[95:64]),
        .resends          (release_counts[127:96]),
        .aborts           (release_counts[159:128]),
        .sweep_last       (release_sweeps[15:0]),
        .sweep_max        (release_sweeps[31:16])
    );

    rdv_axi_slave_release u_release_slave (
        .clk_axi              (clk_axi),
        .rst_n                (rst_axi_n),
        .axi_gate_n           (axi_gate_n),
        .core_ready           (core_ready),
        .scan_en              (scan_en),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (release_write_channel[0]),
        .axi_awaddr           (axi_awaddr),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (release_write_channel[1]),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_bvalid           (release_write_channel[2]),
        .axi_bready           (axi_bready),
        .axi_bresp            (release_write_channel[4:3]),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (release_read_channel[0]),
        .axi_araddr           (axi_araddr),
        .axi_rvalid           (release_read_channel[1]),
        .axi_rready           (axi_rready),
        .axi_rdata            (release_read_data),
        .axi_rresp            (release_read_channel[3:2]),
        .write_request        (release_write_request[0]),
        .write_word           (release_write_request[10:1]),
        .write_data           (release_write_request[26:11]),
        .write_strobe         (release_write_request[28:27]),
        .reg_scan_enable      (reg_scan_enable),
        .reg_memories_cleared (reg_memories_cleared),
        .reg_timeout          (reg_timeout),
        .reg_path_mask        (reg_path_mask),
        .reg_retry_limit      (reg_retry_limit),
        .reg_events           (release_counts[31:0]),
        .reg_completions      (release_counts[63:32]),
        .reg_drops            (release_counts[95:64]),
        .reg_resends          (release_counts[127:96]),
        .reg_aborts           (release_counts[159:128]),
        .reg_sweep_last       (release_sweeps[15:0]),
        .reg_sweep_max        (release_sweeps[31:16])
    );

    // ========================================================================
    // State of each pair
    // ========================================================================

    // counter_state PAIR: every register of rdv_counters, by name
`define counter_state(PAIR) { \
        PAIR.g_word[0].low, PAIR.g_word[0].high, PAIR.g_word[1].low, PAIR.g_word[1].high, \
        PAIR.g_word[2].low, PAIR.g_word[2].high, PAIR.g_word[3].low, PAIR.g_word[3].high, \
        PAIR.g_word[4].low, PAIR.g_word[4].high, \
        PAIR.sweep_pulse, PAIR.sweep_armed, PAIR.sweep_pending, PAIR.cycle_now, PAIR.picked, \
        PAIR.length_valid, PAIR.length, PAIR.sweep_last, PAIR.sweep_max, \
        PAIR.g_stamp[0].sweep_start, PAIR.g_stamp[0].sweep_end, PAIR.g_stamp[1].sweep_start, PAIR.g_stamp[1].sweep_end, \
        PAIR.g_stamp[2].sweep_start, PAIR.g_stamp[2].sweep_end, PAIR.g_stamp[3].sweep_start, PAIR.g_stamp[3].sweep_end, \
        PAIR.g_stamp[4].sweep_start, PAIR.g_stamp[4].sweep_end, PAIR.g_stamp[5].sweep_start, PAIR.g_stamp[5].sweep_end, \
        PAIR.g_stamp[6].sweep_start, PAIR.g_stamp[6].sweep_end, PAIR.g_stamp[7].sweep_start, PAIR.g_stamp[7].sweep_end}

    // slave_state PAIR: every register of rdv_axi_slave but the read data
`define slave_state(PAIR) { \
        PAIR.awready_q, PAIR.wready_q, PAIR.arready_q, PAIR.bvalid_q, PAIR.rvalid_q, \
        PAIR.address_held, PAIR.data_held, PAIR.write_request, PAIR.write_word, PAIR.write_error, \
        PAIR.write_data, PAIR.write_strobe, PAIR.read_error}

    wire [512:0] counter_state;
    wire [512:0] release_counter_state;
    wire [37:0]  slave_state;
    wire [37:0]  release_slave_state;

    assign counter_state         = `counter_state(u_counters);
    assign release_counter_state = `counter_state(u_release_counters);
    assign slave_state           = `slave_state(u_axi_slave);
    assign release_slave_state   = `slave_state(u_release_slave);

    // Same state until the first edge of clk
    reg  started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (counter_state == release_counter_state);
            assume (slave_state == release_slave_state);
            assume (u_axi_slave.read_data == u_release_slave.read_data);
        end
    end

    // ========================================================================
    // Source of the read data
    // ========================================================================

    // Flags the read data flops as last loaded from STATUS. The enable is the
    // read gate's, so a load outside a handshake, such as in reset, counts.
    reg  status_loaded = 1'b0;
    reg  read_taken    = 1'b0;
    reg  read_status;

    always @(posedge clk_axi) begin
        if ((axi_arvalid & u_release_slave.arready_q) | ~rst_axi_n) begin
            status_loaded <= (axi_araddr == WORD_STATUS);
        end
        read_taken  <= axi_arvalid & release_read_channel[0];
        read_status <= (axi_araddr == WORD_STATUS);
    end

    // ========================================================================
    // Properties
    // ========================================================================

    always @* begin
        count_outputs:    assert (counts == release_counts);
        sweep_outputs:    assert (sweeps == release_sweeps);
        write_outputs:    assert (write_channel == release_write_channel);
        request_outputs:  assert (write_request == release_write_request);
        read_handshake:   assert (read_channel == release_read_channel);
        read_other_bits:  assert ((read_data & ~32'h2) == (release_read_data & ~32'h2));
        read_bit1_held:   assert (status_loaded || read_data[1] == release_read_data[1]);
        counter_registers: assert (counter_state == release_counter_state);
        slave_registers:  assert (slave_state == release_slave_state);
        if (read_taken && !read_status) begin
            read_bit1:    assert (read_data[1] == release_read_data[1]);
        end
    end

    // A STATUS read that differs, and bit 1 of another register at 1
    always @* begin
        if (read_taken) begin
            status_differs:  cover (read_status && read_data[1] != release_read_data[1]);
            other_bit1_seen: cover (!read_status && read_data[1]);
        end
    end

endmodule

`default_nettype wire
