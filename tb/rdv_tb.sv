// ============================================================================
// rdv_tb.sv  Self-checking testbench of rdv_top
// ============================================================================

module rdv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdv_ref_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real      period_ns;
  realtime  high_ns;
  realtime  low_ns;

  logic clk;
  logic clk_axi;

  // clk_axi is clk divided by two, rising with every other rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(low_ns * 1ns);
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n;
  logic        rst_axi_n;
  logic        evt_valid;
  logic [47:0] evt_data;
  wire         evt_ready;
  wire         sts_valid;
  wire  [31:0] sts_data;
  wire         rtx_valid;
  wire  [39:0] rtx_data;
  logic        rtx_ready;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        scan_mode;
  logic        scan_en;
  logic [18:0] scan_in;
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  tracker model;
  prng    rng;
  prng    pin_rng;
  string  test;
  int     seed;
  int     errors;
  bit     verbose;

  // cyc is the index of the coming rising edge of clk, stable at that edge
  int     cyc;
  bit     judging;
  int     stop_cycle;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cyc, msg);
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  // --------------------------------------------------------------------------
  // Event port
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit        valid;
    bit [47:0] data;
  } slot_t;

  slot_t       offer_q[$];
  bit          offer_on;
  bit [47:0]   offer_data;
  bit          scramble;
  int          gen_mode;

  localparam int GEN_OFF      = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_HOT      = 2;

  // events accepted and waiting for their status
  bit [47:0]   fl_data[$];
  int          fl_accept[$];

  int          last_issue;
  int          last_issue_slice;
  int          last_issue_id;
  int          last_accept_id;
  int          last_accept_slice;
  bit [47:0]   last_accept_word;

  int          n_accept;
  int          n_status;
  int          n_code[16];
  int          lat_min;
  int          lat_max;
  int          lat_waiting;
  int          n_resend;
  int          n_abort;

  // totals after every edge, for counter reads
  int          tot_hist[5][256];
  int          tot_before_reset[5];
  int          core_fall_edge;

  // rate measurement window
  bit          meas_on;
  int          meas_cycles;
  int          meas_accepts;
  int          meas_offered;

  // --------------------------------------------------------------------------
  // Retransmit port
  // --------------------------------------------------------------------------

  int          rtx_mode;
  int          rtx_permille;
  bit          rtx_hold;
  bit [39:0]   rtx_last;
  int          rtx_empty_edge;
  int          hs_edge[8];
  int          hs_count;
  int          rtx_low_cycles;
  bit          rtx_clean;
  int          rtx_prev_slice;

  localparam int RTX_ON     = 0;
  localparam int RTX_RANDOM = 1;
  localparam int RTX_OFF    = 2;

  bit [39:0]   word_log[$];
  int          word_edge[$];
  int          words_of[IDS];
  int          aborts_of[IDS];
  int          last_word_edge[IDS];
  int          slice_words[8];
  int          near_miss;

  // words that reach an empty port, released three edges earlier
  int          pres_id[16];
  int          pres_edge[16];
  bit [39:0]   pres_word[16];
  int          pres_count;
  int          present_count[IDS];
  int          last_present_edge[IDS];
  bit          last_present_abort[IDS];
  int          issue_of[IDS];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  bit          slot_watch;
  bit          ready_was;
  int          slot_start;

  bit          core_in_reset;
  int          core_release_edge;
  bit          axi_in_reset;
  int          evt_ready_rise;
  int          ready_edge_min;
  int          ready_edge_max;

  // clk edges of the last rst_n assertion (c1 onward) and release (r1 onward)
  int          edge_count_cyc;
  int          core_low_edge;
  int          core_high_edge;

  // ==========================================================================
  // Falling edge: drive the clk-domain inputs
  // ==========================================================================

  always @(negedge clk) begin
    cyc = cyc + 1;
    evt_valid = offer_on;
    if (offer_on && scramble && evt_ready !== 1'b1)
      evt_data = {pin_rng.next(), pin_rng.next()};
    else if (offer_on)
      evt_data = offer_data;
    else
      evt_data = scramble ? {pin_rng.next(), pin_rng.next()} : 48'd0;
    case (rtx_mode)
      RTX_ON:     rtx_ready = 1'b1;
      RTX_RANDOM: rtx_ready = pin_rng.chance(rtx_permille);
      default:    rtx_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Rising edge: monitors, model and the next offer
  // ==========================================================================

  function automatic int slice_of(bit [47:0] w);
    return int'(w[36:34]);
  endfunction

  function automatic int make_id(int slice, int bank, int addr);
    return ((addr & 255) << 4) | ((bank & 1) << 3) | (slice & 7);
  endfunction

  // in-flight events of one ID old enough to have merged before an abort was read
  function automatic int inflight_before(int id, int at);
    int n;
    n = 0;
    for (int i = 0; i < fl_data.size(); i++)
      if (word_id(fl_data[i]) == id && fl_accept[i] <= at - 7)
        n++;
    return n;
  endfunction

  function automatic void core_reset_seen();
    fl_data.delete();
    fl_accept.delete();
    model.reset_all(cyc);
    last_issue = -100;
    last_issue_slice = -1;
    last_issue_id = -1;
    last_accept_id = -1;
    last_accept_slice = -1;
    rtx_hold = 0;
    rtx_clean = 0;
    rtx_prev_slice = -1;
    rtx_empty_edge = cyc;
    pres_count = 0;
    for (int i = 0; i < 8; i++)
      hs_edge[i] = cyc;
    hs_count = 0;
    n_status = 0;
    n_resend = 0;
    n_abort = 0;
    for (int i = 0; i < 16; i++)
      n_code[i] = 0;
    // The history before c1 stays, for reads taken just before the reset.
    for (int k = 0; k < 5; k++)
      tot_before_reset[k] = tot_hist[k][(cyc + 255) % 256];
    core_fall_edge = cyc;
    gen_reset();
  endfunction

  // the distributor rule: one edge later when the slice took another ID at the edge before
  function automatic int predicted_issue(bit [47:0] w, int accept);
    int pred;
    pred = accept + 1;
    if (pred < last_issue + 1)
      pred = last_issue + 1;
    if (pred == last_issue + 1 && slice_of(w) == last_issue_slice && word_id(w) != last_issue_id)
      pred++;
    return pred;
  endfunction

  // Reset edge count
  // Called at rising clk edges by every monitor that needs it, so it counts
  // once per edge whatever order the monitors run in. The bench never
  // changes rst_n on a rising clk edge.
  function automatic void count_reset_edges();
    if (edge_count_cyc == cyc)
      return;
    edge_count_cyc = cyc;
    if (rst_n !== 1'b1) begin
      core_low_edge++;
      core_high_edge = 0;
    end else begin
      if (core_low_edge > 0)
        core_high_edge = 1;
      else if (core_high_edge > 0 && core_high_edge < 100000)
        core_high_edge++;
      core_low_edge = 0;
    end
  endfunction

  // edges c5 to r9, at which no AXI request may be taken
  function automatic bit axi_closed_edge();
    return core_low_edge >= 5 || (core_high_edge >= 1 && core_high_edge <= 9);
  endfunction

  function automatic string reset_edge_name();
    if (core_low_edge > 0)
      return $sformatf("c%0d", core_low_edge);
    return $sformatf("r%0d", core_high_edge);
  endfunction

  always @(posedge clk) begin : port_monitor
    bit        accepted;
    bit [47:0] w;
    int        accept;
    int        pred;
    int        seen_issue;
    bit        waiting;
    int        id;
    int        start;
    bit [39:0] word;

    count_reset_edges();
    if (rst_n !== 1'b1) begin
      if (judging && (evt_ready !== 1'b0 || sts_valid !== 1'b0 || rtx_valid !== 1'b0))
        fail($sformatf("port active while rst_n is low: evt_ready %b sts_valid %b rtx_valid %b",
                       evt_ready, sts_valid, rtx_valid));
      if (!core_in_reset) begin
        core_reset_seen();
      end
      if (!core_in_reset && verbose)
        $display("note: cycle %0d rst_n low", cyc);
      core_in_reset = 1;
      evt_ready_rise = -1;
    end else begin
      if (core_in_reset) begin
        core_release_edge = cyc;
        core_in_reset = 0;
      end

      if (judging) begin

        // unknown control outputs
        if ($isunknown({evt_ready, sts_valid, rtx_valid}))
          fail($sformatf("unknown control output: evt_ready %b sts_valid %b rtx_valid %b",
                         evt_ready, sts_valid, rtx_valid));
        if (evt_ready === 1'b1 && evt_ready_rise < 0) begin
          evt_ready_rise = cyc;
          if (core_high_edge < ready_edge_min)
            ready_edge_min = core_high_edge;
          if (core_high_edge > ready_edge_max)
            ready_edge_max = core_high_edge;
          if (cyc - core_release_edge < 256)
            fail($sformatf("evt_ready rose %0d cycles after rst_n was released, before the banks can be cleared",
                           cyc - core_release_edge));
        end

        // With one slice asking, scan slots start at least ten edges apart.
        if (slot_watch && evt_ready === 1'b0 && ready_was) begin
          if (cyc - slot_start < 10)
            fail($sformatf("scan slots of one slice start at %0d and %0d", slot_start, cyc));
          slot_start = cyc;
        end
        ready_was = (evt_ready === 1'b1);

        // retransmit port
        if (rtx_valid === 1'b1) begin
          if ($isunknown(rtx_data))
            fail($sformatf("rtx_data unknown while valid: %h", rtx_data));
          if (rtx_empty_edge == cyc - 1 && !$isunknown(rtx_data)) begin
            id = int'(rtx_data[39:28]);
            pres_id[pres_count % 16] = id;
            pres_edge[pres_count % 16] = cyc;
            pres_word[pres_count % 16] = rtx_data;
            pres_count++;
            present_count[id]++;
            last_present_edge[id] = cyc;
            last_present_abort[id] = rtx_data[0];
          end
          if (rtx_hold && rtx_data !== rtx_last)
            fail($sformatf("rtx_data changed from %010h to %010h while waiting for rtx_ready", rtx_last, rtx_data));
          if (rtx_ready === 1'b1) begin
            word = rtx_data;
            start = hs_edge[(hs_count + 2) % 8] - 2;
            if (rtx_empty_edge - 2 > start)
              start = rtx_empty_edge - 2;
            id = int'(word[39:28]);
            for (int i = 0; i < fl_data.size(); i++)
              if (word_id(fl_data[i]) == id && fl_accept[i] >= cyc - 12)
                near_miss++;
            if (verbose)
              $display("note: cycle %0d word %010h id %0d", cyc, word, id);
            void'(model.on_word(cyc, start, word, inflight_before(id, cyc)));
            if (rtx_clean && hs_count > 0 && hs_edge[(hs_count + 7) % 8] == cyc - 1 && rtx_prev_slice == id % 8)
              fail($sformatf("slice %0d granted at two consecutive edges (words at %0d and %0d)", id % 8, cyc - 1, cyc));
            rtx_prev_slice = id % 8;
            hs_edge[hs_count % 8] = cyc;
            hs_count++;
            if (word[0]) begin
              n_abort++;
              aborts_of[id]++;
            end else
              n_resend++;
            words_of[id]++;
            last_word_edge[id] = cyc;
            slice_words[id % 8]++;
            word_log.push_back(word);
            word_edge.push_back(cyc);
            if (word_log.size() > 20000) begin
              void'(word_log.pop_front());
              void'(word_edge.pop_front());
            end
            word_seen(word);
          end else begin
            rtx_low_cycles++;
            rtx_clean = 0;
          end
        end else begin
          if (rtx_data !== 40'd0)
            fail($sformatf("rtx_data %010h while rtx_valid is low", rtx_data));
          if (rtx_hold)
            fail($sformatf("rtx_valid fell before rtx_ready took word %010h", rtx_last));
          rtx_empty_edge = cyc;
          if (rtx_ready === 1'b1)
            rtx_clean = 1;
        end
        if (rtx_ready !== 1'b1) begin
          rtx_clean = 0;
        end
        rtx_hold = (rtx_valid === 1'b1) && (rtx_ready !== 1'b1);
        rtx_last = rtx_data;

        // status port
        if (sts_valid === 1'b1) begin
          if ($isunknown(sts_data))
            fail($sformatf("sts_data unknown while valid: %h", sts_data));
          if (fl_data.size() == 0)
            fail($sformatf("status word %08h with no event waiting", sts_data));
          else begin
            w = fl_data.pop_front();
            accept = fl_accept.pop_front();
            pred = predicted_issue(w, accept);
            waiting = pred > accept + 1;
            seen_issue = cyc - 8;
            if (seen_issue != pred && !(waiting && seen_issue > pred && seen_issue <= pred + 4))
              fail($sformatf("status of %s accepted at %0d came after %0d cycles, expected %0d",
                             event_name(w), accept, cyc - accept, pred + 8 - accept));
            if (waiting)
              lat_waiting++;
            else begin
              if (cyc - accept < lat_min)
                lat_min = cyc - accept;
              if (cyc - accept > lat_max)
                lat_max = cyc - accept;
            end
            last_issue = seen_issue;
            last_issue_slice = slice_of(w);
            last_issue_id = word_id(w);
            issue_of[word_id(w)] = seen_issue;

            // An entry is dropped when an event of its ID is in the input, access, read or merge
            // register at release, so no such word may leave 4 to 7 edges after the event's input edge.
            for (int i = 0; i < 16 && i < pres_count; i++)
              if (pres_id[i] == word_id(w) && pres_edge[i] >= seen_issue + 5 && pres_edge[i] <= seen_issue + 8)
                fail($sformatf("word %010h left at %0d with %s in the slice, input register at %0d",
                               pres_word[i], pres_edge[i], event_name(w), seen_issue + 1));
            void'(model.on_status(cyc, accept, seen_issue, w, sts_data));
            n_status++;
            n_code[sts_data[19:16]]++;
            status_seen(w, sts_data);
          end
        end else begin
          if (sts_data !== 32'd0)
            fail($sformatf("sts_data %08h while sts_valid is low", sts_data));
          if (fl_data.size() != 0) begin
            pred = predicted_issue(fl_data[0], fl_accept[0]);
            waiting = pred > fl_accept[0] + 1;
            if (cyc - 8 > pred + (waiting ? 4 : 0)) begin
              fail($sformatf("no status for %s accepted at %0d", event_name(fl_data[0]), fl_accept[0]));
              model.inflight[word_id(fl_data[0])]--;
              void'(fl_data.pop_front());
              void'(fl_accept.pop_front());
              last_issue = pred;
              last_issue_slice = -1;
            end
          end
        end
      end

      // event acceptance
      accepted = offer_on && (evt_ready === 1'b1);
      if (accepted && judging) begin
        fl_data.push_back(offer_data);
        fl_accept.push_back(cyc);
        model.on_accept(word_id(offer_data));
        n_accept++;
        last_accept_id = word_id(offer_data);
        last_accept_slice = slice_of(offer_data);
        last_accept_word = offer_data;
      end
      if (meas_on) begin
        meas_cycles++;
        if (offer_on)
          meas_offered++;
        if (accepted)
          meas_accepts++;
      end

      // next offer
      if (!offer_on || accepted) begin
        if (offer_q.size() != 0) begin
          slot_t s;
          s = offer_q.pop_front();
          offer_on = s.valid;
          offer_data = s.data;
        end else if (gen_mode != GEN_OFF) begin
          offer_on = 1;
          offer_data = gen_next();
        end else
          offer_on = 0;
      end
    end

    tot_hist[0][cyc % 256] = n_status;
    tot_hist[1][cyc % 256] = n_code[COMPLETE];
    tot_hist[2][cyc % 256] = n_code[DROPPED];
    tot_hist[3][cyc % 256] = n_resend;
    tot_hist[4][cyc % 256] = n_abort;

    if (stop_cycle > 0 && cyc > stop_cycle) begin
      errors++;
      stop_cycle = 0;
      $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", cyc, test);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs change only at rising clock edges
  // --------------------------------------------------------------------------

  function automatic logic [74:0] core_output_bits();
    return {evt_ready, sts_valid, sts_data, rtx_valid, rtx_data};
  endfunction

  function automatic logic [40:0] axi_output_bits();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  // Inputs change at the falling edge, so a path from an input shows between
  // the samples. The AXI outputs are judged under rst_n too, because only
  // rst_axi_n may move them between clk_axi edges.
  always @(posedge clk) begin : output_hold
    logic [74:0] core_early;
    logic [74:0] core_late;
    logic [40:0] axi_early;
    logic [40:0] axi_late;
    bit core_quiet;
    bit axi_quiet;
    #(high_ns * 0.5 * 1ns);
    core_early = core_output_bits();
    axi_early = axi_output_bits();
    core_quiet = (rst_n === 1'b1) && (rst_axi_n === 1'b1);
    axi_quiet = (rst_axi_n === 1'b1);
    @(negedge clk);
    #(low_ns * 0.5 * 1ns);
    core_late = core_output_bits();
    axi_late = axi_output_bits();
    if (judging && core_quiet && rst_n === 1'b1 && rst_axi_n === 1'b1 && core_late !== core_early)
      fail($sformatf("outputs changed between clock edges: %h to %h", core_early, core_late));
    if (judging && axi_quiet && rst_axi_n === 1'b1 && axi_late !== axi_early)
      fail($sformatf("AXI outputs changed between clock edges, rst_n %b: %h to %h", rst_n, axi_early, axi_late));
  end

  // AXI outputs move only at rising clk_axi edges
  realtime axi_edge_time;

  always @(posedge clk_axi)
    axi_edge_time = $realtime;

  always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata
           or axi_rresp) begin
    if (judging && rst_axi_n === 1'b1 && $realtime != axi_edge_time)
      fail($sformatf("AXI output changed at %0t, between clk_axi edges, rst_n %b: awready %b wready %b bvalid %b arready %b rvalid %b",
                     $realtime, rst_n, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
  end

  // ==========================================================================
  // AXI4-Lite master and register mirror
  // ==========================================================================

  // inputs change a quarter clk_axi period after its rising edge
  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (clk_axi !== 1'b1);
  endtask

  // mirror of the core registers, as applied
  int          m_scan;
  int          m_timeout;
  int          m_pmask;
  int          m_limit;
  int          p_scan;
  int          p_timeout;
  int          p_pmask;
  int          p_limit;
  int          w_edge_scan;
  int          w_edge_timeout;
  int          w_edge_pmask;
  int          w_edge_limit;
  int          clear_edge;
  int          clear_base_lo[5];
  int          clear_base_hi[5];
  bit          clear_pending;
  int          old_base[5];

  // write and read in progress, as seen by the monitor
  bit          mw_aw;
  bit          mw_w;
  bit [11:0]   mw_addr;
  bit [31:0]   mw_data;
  bit [3:0]    mw_strb;
  bit          mw_done;
  bit [1:0]    mw_resp_exp;
  bit          mr_on;
  int          mr_edge;
  bit [11:0]   mr_addr;
  bit [31:0]   mr_expect;
  bit          mr_check;
  bit          mr_core_low;
  bit          prev_bvalid;
  bit          prev_bready;
  bit [1:0]    prev_bresp;
  bit          prev_rvalid;
  bit          prev_rready;
  bit [31:0]   prev_rdata;
  bit [1:0]    prev_rresp;
  int          axi_reads_checked;

  function automatic void regs_core_reset();
    m_scan = 1;
    m_timeout = 16'h0010;
    m_pmask = 8'hFF;
    m_limit = 3;
    p_scan = m_scan;
    p_timeout = m_timeout;
    p_pmask = m_pmask;
    p_limit = m_limit;
    w_edge_scan = -1000;
    w_edge_timeout = -1000;
    w_edge_pmask = -1000;
    w_edge_limit = -1000;
    clear_edge = -100000;
    clear_pending = 0;
    for (int k = 0; k < 5; k++) begin
      clear_base_lo[k] = 0;
      clear_base_hi[k] = 0;
      old_base[k] = 0;
    end
  endfunction

  function automatic bit in_map(bit [11:0] a);
    case (a)
      REG_ID, REG_CTRL, REG_STATUS, REG_TIMEOUT, REG_PATH_MASK, REG_RETRY_LIMIT,
      REG_EVENTS, REG_COMPLETIONS, REG_DROPS, REG_RESENDS, REG_ABORTS,
      REG_SWEEP_LAST, REG_SWEEP_MAX:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  function automatic int counter_index(bit [11:0] a);
    case (a)
      REG_EVENTS:      return 0;
      REG_COMPLETIONS: return 1;
      REG_DROPS:       return 2;
      REG_RESENDS:     return 3;
      REG_ABORTS:      return 4;
      default:         return -1;
    endcase
  endfunction

  function automatic int strobed(int old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] r;
    r = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        r[b*8 +: 8] = data[b*8 +: 8];
    return int'(r);
  endfunction

  // A write taken after rst_n fell still lands, but the core registers are reset behind it, and
  // the model was reset at c1, so only the mirror takes it.
  function automatic void apply_write(int at, bit [11:0] a, bit [31:0] d, bit [3:0] s, bit to_model);
    int v;
    case (a)
      REG_CTRL: begin
        v = strobed(m_scan, d, s);
        p_scan = m_scan;
        m_scan = v & 1;
        w_edge_scan = at;
        if (s[0] && d[1]) begin
          for (int k = 0; k < 5; k++)
            old_base[k] = clear_base_lo[k];
          clear_edge = at;
          clear_pending = 1;
        end
      end
      REG_TIMEOUT: begin
        v = strobed(m_timeout, d, s);
        p_timeout = m_timeout;
        m_timeout = v & 16'hFFFF;
        w_edge_timeout = at;
        if (to_model)
          model.set_timeout(at, m_timeout);
      end
      REG_PATH_MASK: begin
        v = strobed(m_pmask, d, s);
        p_pmask = m_pmask;
        m_pmask = v & 8'hFF;
        w_edge_pmask = at;
        if (to_model)
          model.set_path_mask(at, m_pmask);
      end
      REG_RETRY_LIMIT: begin
        v = strobed(m_limit, d, s);
        p_limit = m_limit;
        m_limit = v & 7;
        w_edge_limit = at;
        if (to_model)
          model.set_retry_limit(at, m_limit);
      end
      default: ;
    endcase
  endfunction

  function automatic int pick(int at, int cur, int prev, int wedge);
    return (wedge == at) ? prev : cur;
  endfunction

  function automatic int tot_at(int k, int at);
    return tot_hist[k][at % 256];
  endfunction

  always @(posedge clk_axi) begin : axi_monitor
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    int k;
    int lo;
    int hi;

    count_reset_edges();
    if (rst_axi_n !== 1'b1) begin
      if (judging && ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'd0))
        fail($sformatf("AXI port active while rst_axi_n is low: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      mw_aw = 0;
      mw_w = 0;
      mw_done = 0;
      mr_on = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
      axi_in_reset = 1;
    end else if (judging) begin
      if (axi_in_reset) begin
        axi_in_reset = 0;
      end
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

      // Under rst_n the slave keeps its state and answers what it took. The readies are closed
      // from c5 to r9, while the core registers are reset, and the mirror follows that reset.
      if (axi_closed_edge() && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        fail($sformatf("AXI request ready at clk edge %s of rst_n: awready %b wready %b arready %b",
                       reset_edge_name(), axi_awready, axi_wready, axi_arready));
      if (axi_closed_edge())
        regs_core_reset();

      aw_hs = axi_awvalid && axi_awready === 1'b1;
      w_hs = axi_wvalid && axi_wready === 1'b1;
      b_hs = axi_bvalid === 1'b1 && axi_bready;
      ar_hs = axi_arvalid && axi_arready === 1'b1;
      r_hs = axi_rvalid === 1'b1 && axi_rready;

      // response channels hold until taken
      if (prev_bvalid && !prev_bready && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp)) begin
        fail($sformatf("bvalid or bresp changed before bready, write of %03h", mw_addr));
        if (axi_bvalid !== 1'b1) begin
          mw_aw = 0;
          mw_w = 0;
          mw_done = 0;
        end
      end
      if (prev_rvalid && !prev_rready && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rresp !== prev_rresp)) begin
        fail($sformatf("rvalid, rdata or rresp changed before rready, read of %03h", mr_addr));
        if (axi_rvalid !== 1'b1)
          mr_on = 0;
      end
      if (axi_bvalid === 1'b1 && !mw_done)
        fail("bvalid without a complete write");
      if (axi_rvalid === 1'b1 && !mr_on)
        fail("rvalid without a read");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        fail("bresp unknown");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        fail("rdata or rresp unknown");

      // write response
      if (b_hs) begin
        if (axi_bresp !== mw_resp_exp)
          fail($sformatf("write of %03h answered %b, expected %b", mw_addr, axi_bresp, mw_resp_exp));
        mw_aw = 0;
        mw_w = 0;
        mw_done = 0;
      end

      // write address and data
      if (aw_hs) begin
        if (mw_aw)
          fail("second write address accepted while a write is outstanding");
        mw_aw = 1;
        mw_addr = {axi_awaddr[11:2], 2'b00};
      end
      if (w_hs) begin
        if (mw_w)
          fail("second write data accepted while a write is outstanding");
        mw_w = 1;
        mw_data = axi_wdata;
        mw_strb = axi_wstrb;
      end
      if (mw_aw && mw_w && !mw_done && (aw_hs || w_hs) && verbose)
        $display("note: cycle %0d write of %03h data %08h strobes %h accepted, rst_n %b", cyc, mw_addr, mw_data, mw_strb, rst_n);
      if (mw_aw && mw_w && !mw_done && (aw_hs || w_hs)) begin
        mw_done = 1;
        mw_resp_exp = in_map(mw_addr) ? 2'b00 : 2'b10;
        if (in_map(mw_addr))
          apply_write(cyc, mw_addr, mw_data, mw_strb, core_low_edge == 0);
      end

      // read data
      if (r_hs) begin
        if (axi_rresp !== (in_map(mr_addr) ? 2'b00 : 2'b10))
          fail($sformatf("read of %03h answered %b", mr_addr, axi_rresp));
        else if (in_map(mr_addr)) begin
          k = counter_index(mr_addr);
          if (mr_check && axi_rdata !== mr_expect)
            fail($sformatf("read of %03h accepted at %0d returned %08h, expected %08h",
                           mr_addr, mr_edge, axi_rdata, mr_expect));
          // The counters still count behind the closed event ports until c5, so a read taken
          // at c1 to c4 has only its lower bound.
          if (k >= 0 && mr_core_low) begin
            lo = tot_before_reset[k] - clear_base_hi[k];
            if (mr_edge < clear_edge || mr_edge - clear_edge <= 4)
              lo = 0;
            if (int'(axi_rdata) < lo)
              fail($sformatf("counter %03h read at %0d, rst_n low, returned %0d, expected at least %0d",
                             mr_addr, mr_edge, axi_rdata, lo));
          end else if (k >= 0) begin
            if (mr_edge - clear_edge <= 4 && mr_edge - clear_edge >= -2) begin
              lo = 0;
              hi = tot_at(k, mr_edge + 1) - old_base[k];
            end else if (mr_edge < clear_edge) begin
              lo = tot_at(k, mr_edge - 1) - old_base[k];
              hi = tot_at(k, mr_edge + 1) - old_base[k];
            end else begin
              lo = tot_at(k, mr_edge - 1) - clear_base_hi[k];
              hi = tot_at(k, mr_edge + 1) - clear_base_lo[k];
            end
            if (mr_edge + 1 == core_fall_edge)
              hi = tot_before_reset[k] - ((mr_edge < clear_edge) ? old_base[k] : clear_base_lo[k]);
            if (lo < 0)
              lo = 0;
            if (int'(axi_rdata) < lo || int'(axi_rdata) > hi)
              fail($sformatf("counter %03h read at %0d returned %0d, expected %0d to %0d",
                             mr_addr, mr_edge, axi_rdata, lo, hi));
          end
          if (mr_addr == REG_STATUS) begin
            if (axi_rdata[31:1] != 0)
              fail($sformatf("STATUS read %08h", axi_rdata));
            if (evt_ready_rise >= 0 && mr_edge > evt_ready_rise + 4 && axi_rdata[0] !== 1'b1)
              fail("STATUS bit 0 low after the event port opened");
            if (mr_edge < core_release_edge + 256 && axi_rdata[0] !== 1'b0)
              fail($sformatf("STATUS bit 0 high %0d cycles after rst_n was released", mr_edge - core_release_edge));
          end
          if ((mr_addr == REG_SWEEP_LAST || mr_addr == REG_SWEEP_MAX) && axi_rdata[31:16] != 0)
            fail($sformatf("sweep register %03h read %08h, above 16 bits", mr_addr, axi_rdata));
          if ((mr_addr == REG_SWEEP_LAST || mr_addr == REG_SWEEP_MAX) && axi_rdata != 0 && axi_rdata < 256)
            fail($sformatf("sweep register %03h read %0d cycles, below the 256 addresses", mr_addr, axi_rdata));
          axi_reads_checked++;
        end
        mr_on = 0;
      end

      // read address
      if (ar_hs && verbose)
        $display("note: cycle %0d read of %03h accepted, rst_n %b", cyc, axi_araddr, rst_n);
      if (ar_hs) begin
        if (mr_on)
          fail("second read address accepted while a read is outstanding");
        mr_on = 1;
        mr_edge = cyc;
        mr_core_low = (core_low_edge > 0);
        mr_addr = {axi_araddr[11:2], 2'b00};
        mr_check = 1;
        case (mr_addr)
          REG_ID:          mr_expect = ID_VALUE;
          REG_CTRL:        mr_expect = pick(cyc, m_scan, p_scan, w_edge_scan);
          REG_TIMEOUT:     mr_expect = pick(cyc, m_timeout, p_timeout, w_edge_timeout);
          REG_PATH_MASK:   mr_expect = pick(cyc, m_pmask, p_pmask, w_edge_pmask);
          REG_RETRY_LIMIT: mr_expect = pick(cyc, m_limit, p_limit, w_edge_limit);
          default:         mr_check = 0;
        endcase
      end

      // counter clear bases, once the edges around the clear are recorded
      if (clear_pending && cyc >= clear_edge + 4) begin
        for (k = 0; k < 5; k++) begin
          clear_base_lo[k] = tot_at(k, clear_edge - 1);
          clear_base_hi[k] = tot_at(k, clear_edge + 3);
        end
        clear_pending = 0;
      end

      prev_bvalid = axi_bvalid === 1'b1;
      prev_bready = axi_bready;
      prev_bresp = axi_bresp;
      prev_rvalid = axi_rvalid === 1'b1;
      prev_rready = axi_rready;
      prev_rdata = axi_rdata;
      prev_rresp = axi_rresp;
    end
  end

  // --------------------------------------------------------------------------
  // Master tasks
  // --------------------------------------------------------------------------

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit lost,
                           input int aw_wait = 0, input int w_wait = 0, input int b_wait = 0);
    bit aw_done;
    bit w_done;
    bit b_done;
    int n;
    int after;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    lost = 0;
    resp = 2'b11;
    n = 0;
    after = 0;
    axi_drive_point();
    while (!b_done) begin
      if (rst_axi_n !== 1'b1) begin
        lost = 1;
        break;
      end
      axi_awvalid = !aw_done && n >= aw_wait;
      axi_awaddr = addr;
      axi_wvalid = !w_done && n >= w_wait;
      axi_wdata = data;
      axi_wstrb = strb;
      axi_bready = aw_done && w_done && after >= b_wait;
      @(posedge clk_axi);
      if (rst_axi_n !== 1'b1) begin
        lost = 1;
        break;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        aw_done = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        w_done = 1;
      if (axi_bready && axi_bvalid === 1'b1) begin
        b_done = 1;
        resp = axi_bresp;
      end
      if (aw_done && w_done)
        after++;
      n++;
      if (n > 400) begin
        fail($sformatf("write of %03h not answered", addr));
        mw_aw = 0;
        mw_w = 0;
        mw_done = 0;
        lost = 1;
        break;
      end
      axi_drive_point();
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit lost, input int ar_wait = 0, input int r_wait = 0);
    bit ar_done;
    bit r_done;
    int n;
    int after;
    ar_done = 0;
    r_done = 0;
    lost = 0;
    resp = 2'b11;
    data = 0;
    n = 0;
    after = 0;
    axi_drive_point();
    while (!r_done) begin
      if (rst_axi_n !== 1'b1) begin
        lost = 1;
        break;
      end
      axi_arvalid = !ar_done && n >= ar_wait;
      axi_araddr = addr;
      axi_rready = ar_done && after >= r_wait;
      @(posedge clk_axi);
      if (rst_axi_n !== 1'b1) begin
        lost = 1;
        break;
      end
      if (axi_arvalid && axi_arready === 1'b1)
        ar_done = 1;
      if (axi_rready && axi_rvalid === 1'b1) begin
        r_done = 1;
        data = axi_rdata;
        resp = axi_rresp;
      end
      if (ar_done)
        after++;
      n++;
      if (n > 400) begin
        fail($sformatf("read of %03h not answered", addr));
        mr_on = 0;
        lost = 1;
        break;
      end
      axi_drive_point();
    end
    axi_arvalid = 0;
    axi_rready = 0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit lost;
    axi_write(addr, data, strb, resp, lost);
    if (lost)
      fail($sformatf("write of %03h lost", addr));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit lost;
    axi_read(addr, data, resp, lost);
    if (lost)
      fail($sformatf("read of %03h lost", addr));
  endtask

  // ==========================================================================
  // Event tasks
  // ==========================================================================

  function automatic int junk();
    return int'(rng.next());
  endfunction

  task automatic offer(bit [47:0] w);
    slot_t s;
    s.valid = 1;
    s.data = w;
    offer_q.push_back(s);
  endtask

  task automatic idle(int n);
    slot_t s;
    s.valid = 0;
    s.data = 0;
    for (int i = 0; i < n; i++)
      offer_q.push_back(s);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_offers();
    int t;
    t = 0;
    while ((offer_q.size() != 0 || offer_on) && t < 200000) begin
      @(posedge clk);
      t++;
    end
  endtask

  task automatic wait_quiet();
    wait_offers();
    while (fl_data.size() != 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // wait for the port to carry n words of one ID
  task automatic wait_words(int id, int n, int limit, string what);
    int t;
    t = 0;
    while (words_of[id] < n && t < limit) begin
      @(posedge clk);
      t++;
    end
    if (words_of[id] < n)
      fail($sformatf("%s: id %0d carried %0d retransmit words in %0d cycles, expected %0d",
                     what, id, words_of[id], limit, n));
  endtask

  function automatic void clear_word_counts();
    for (int i = 0; i < IDS; i++) begin
      words_of[i] = 0;
      aborts_of[i] = 0;
      last_word_edge[i] = -1;
    end
    for (int s = 0; s < 8; s++)
      slice_words[s] = 0;
    for (int i = 0; i < IDS; i++) begin
      present_count[i] = 0;
      last_present_edge[i] = -1;
      last_present_abort[i] = 0;
      issue_of[i] = -1;
    end
  endfunction

  // ==========================================================================
  // Workload generator
  // ==========================================================================

  localparam int SLOTS     = 20;
  localparam int G_IDLE    = 0;
  localparam int G_ACTIVE  = 1;
  localparam int G_WAIT    = 2;
  localparam int G_ABANDON = 3;

  int  g_slot[8][SLOTS];
  int  g_state[IDS];
  int  g_len[IDS];
  int  g_nxt[IDS];
  int  g_stop[IDS];
  int  g_doff[IDS][4];
  int  g_dcnt[IDS][4];
  int  g_dn[IDS];
  int  g_since[IDS];
  int  g_slotk[IDS];
  int  resp_id[$];
  int  resp_off[$];
  int  resp_cnt[$];
  int  resp_due[$];
  bit  g_spread;
  int  g_abandon_permille;
  int  g_error_permille;
  int  g_opened;
  int  g_closed;
  int  g_abandoned;

  // hot transfer
  int  h_id;
  int  h_len;
  int  h_nxt;
  int  h_chunk;
  int  h_held_off;
  int  h_held_cnt;

  function automatic void gen_reset();
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < SLOTS; k++)
        g_slot[s][k] = -1;
    for (int i = 0; i < IDS; i++) begin
      g_state[i] = G_IDLE;
      g_dn[i] = 0;
      g_slotk[i] = -1;
    end
    resp_id.delete();
    resp_off.delete();
    resp_cnt.delete();
    resp_due.delete();
  endfunction

  function automatic void gen_release(int id);
    int s;
    s = id % 8;
    if (g_slotk[id] >= 0)
      g_slot[s][g_slotk[id]] = -1;
    g_slotk[id] = -1;
    g_state[id] = G_IDLE;
    for (int i = resp_id.size() - 1; i >= 0; i--)
      if (resp_id[i] == id) begin
        resp_id.delete(i);
        resp_off.delete(i);
        resp_cnt.delete(i);
        resp_due.delete(i);
      end
  endfunction

  function automatic bit id_in_use(int id);
    if (g_state[id] != G_IDLE)
      return 1;
    for (int i = 0; i < resp_id.size(); i++)
      if (resp_id[i] == id)
        return 1;
    return 0;
  endfunction

  // next chunk of an active transfer; 0 when it has nothing to send now
  function automatic bit gen_chunk(int id, output bit [47:0] w);
    int c;
    int k;
    int r;
    for (int tries = 0; tries < 4; tries++) begin
      if (g_dn[id] > 0 && (rng.chance(350) || g_nxt[id] >= g_len[id])) begin
        k = rng.below(g_dn[id]);
        w = chunk_word(id, g_doff[id][k], g_dcnt[id][k], junk());
        g_doff[id][k] = g_doff[id][g_dn[id] - 1];
        g_dcnt[id][k] = g_dcnt[id][g_dn[id] - 1];
        g_dn[id]--;
        return 1;
      end
      if (g_nxt[id] >= g_len[id]) begin
        g_state[id] = G_WAIT;
        g_since[id] = cyc;
        return 0;
      end
      if (g_stop[id] > 0 && g_nxt[id] >= g_stop[id]) begin
        g_state[id] = G_ABANDON;
        g_since[id] = cyc;
        g_abandoned++;
        return 0;
      end
      c = rng.chance(100) ? rng.range(13, 64) : rng.range(1, 12);
      if (c > g_len[id] - g_nxt[id])
        c = g_len[id] - g_nxt[id];
      if (g_nxt[id] > 0 && rng.chance(40)) begin
        r = rng.below(g_nxt[id]);
        if (r + c > g_nxt[id])
          c = g_nxt[id] - r;
        w = chunk_word(id, r, c, junk());
        return 1;
      end
      if (g_dn[id] < 4 && rng.chance(220)) begin
        g_doff[id][g_dn[id]] = g_nxt[id];
        g_dcnt[id][g_dn[id]] = c;
        g_dn[id]++;
        g_nxt[id] += c;
      end else if (rng.chance(25)) begin
        g_nxt[id] += c;
      end else begin
        w = chunk_word(id, g_nxt[id], c, junk());
        g_nxt[id] += c;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit [47:0] gen_open(int s, int k);
    int id;
    int len;
    int mask;
    for (int tries = 0; tries < 16; tries++) begin
      id = make_id(s, rng.below(2), rng.below(256));
      if (!id_in_use(id))
        break;
      id = -1;
    end
    if (id < 0)
      return gen_filler(s);
    case (rng.below(10))
      0:       len = rng.range(1, 16);
      1:       len = rng.range(600, 4000);
      default: len = rng.range(16, 400);
    endcase
    mask = rng.chance(300) ? (1 << rng.below(8)) : rng.range(1, 255);
    g_state[id] = G_ACTIVE;
    g_len[id] = len;
    g_nxt[id] = 0;
    g_dn[id] = 0;
    g_stop[id] = rng.chance(g_abandon_permille) ? rng.range(0, len - 1) : 0;
    g_since[id] = cyc;
    g_slot[s][k] = id;
    g_slotk[id] = k;
    g_opened++;
    return open_word(id, len, mask, junk());
  endfunction

  // errors and repeats that change nothing, kept off stalled transfers
  function automatic bit [47:0] gen_filler(int s);
    int id;
    int k;
    int len;
    id = make_id(s, rng.below(2), rng.below(256));
    k = rng.below(SLOTS);
    if (g_slot[s][k] >= 0 && g_state[g_slot[s][k]] == G_ACTIVE && rng.chance(600)) begin
      id = g_slot[s][k];
      len = g_len[id];
      case (rng.below(6))
        0:       return open_word(id, rng.range(0, 65535), rng.below(256), junk());
        1:       return chunk_word(id, rng.below(len), 0, junk());
        2:       return chunk_word(id, len - rng.below(2), rng.range(2, 9), junk());
        3:       return badop_word(id, junk());
        default: return chunk_word(id, 0, 1, junk());
      endcase
    end
    if (id_in_use(id))
      return badop_word(make_id(s, 0, 0) ^ (1 << 11), junk());
    case (rng.below(5))
      0:       return chunk_word(id, rng.below(100), rng.range(1, 9), junk());
      1:       return close_word(id, junk());
      2:       return badop_word(id, junk());
      3:       return open_word(id, 0, rng.range(1, 255), junk());
      default: return open_word(id, rng.range(1, 99), 0, junk());
    endcase
  endfunction

  function automatic bit [47:0] hot_next();
    bit [47:0] w;
    int c;
    if (h_held_cnt > 0 && rng.chance(500)) begin
      w = chunk_word(h_id, h_held_off, h_held_cnt, junk());
      h_held_cnt = 0;
      return w;
    end
    if (h_nxt >= h_len) begin
      if (h_held_cnt > 0) begin
        w = chunk_word(h_id, h_held_off, h_held_cnt, junk());
        h_held_cnt = 0;
        return w;
      end
      return chunk_word(h_id, rng.below(h_len - 8), rng.range(1, 8), junk());
    end
    c = h_chunk;
    if (c > h_len - h_nxt)
      c = h_len - h_nxt;
    if (h_held_cnt == 0 && rng.chance(80)) begin
      h_held_off = h_nxt;
      h_held_cnt = c;
      h_nxt += c;
      if (h_nxt >= h_len)
        return chunk_word(h_id, 0, 1, junk());
      c = h_chunk;
      if (c > h_len - h_nxt)
        c = h_len - h_nxt;
    end
    if (rng.chance(20))
      return chunk_word(h_id, rng.below(h_nxt + 1), 1, junk());
    w = chunk_word(h_id, h_nxt, c, junk());
    h_nxt += c;
    return w;
  endfunction

  function automatic bit [47:0] gen_next();
    bit [47:0] w;
    int s;
    int k;
    int id;

    if (gen_mode == GEN_HOT)
      return hot_next();

    // follower of the event just accepted
    if (last_accept_id >= 0 && g_state[last_accept_id] == G_ACTIVE && last_accept_word[47:46] == 2'd1
        && rng.chance(150))
      if (gen_chunk(last_accept_id, w))
        return w;

    if (!g_spread || last_accept_slice < 0)
      s = rng.below(8);
    else
      s = (last_accept_slice + 1 + rng.below(7)) % 8;

    // resends answered on another path
    for (int i = 0; i < resp_id.size(); i++)
      if (resp_id[i] % 8 == s && resp_due[i] <= cyc) begin
        w = chunk_word(resp_id[i], resp_off[i], resp_cnt[i], junk());
        resp_id.delete(i);
        resp_off.delete(i);
        resp_cnt.delete(i);
        resp_due.delete(i);
        return w;
      end

    if (rng.chance(g_error_permille))
      return gen_filler(s);

    k = rng.below(SLOTS);
    id = g_slot[s][k];
    if (id < 0)
      return gen_open(s, k);
    case (g_state[id])
      G_ACTIVE: begin
        if (gen_chunk(id, w))
          return w;
      end
      G_WAIT: begin
        if (rec_complete(model.rec[id]) || rng.chance(4) || cyc - g_since[id] > 40000) begin
          gen_release(id);
          g_closed++;
          return close_word(id, junk());
        end
      end
      default: ;
    endcase
    return gen_filler(s);
  endfunction

  function automatic void status_seen(bit [47:0] w, bit [31:0] sts);
    int id;
    id = word_id(w);
    if (gen_mode == GEN_WORKLOAD && g_state[id] != G_IDLE && model.cut[id] == CUT_OWED)
      gen_release(id);
  endfunction

  function automatic void word_seen(bit [39:0] word);
    int id;
    id = int'(word[39:28]);
    if (gen_mode != GEN_WORKLOAD)
      return;
    if (word[0]) begin
      if (g_state[id] != G_IDLE)
        gen_release(id);
    end else if (g_state[id] == G_ACTIVE || g_state[id] == G_WAIT) begin
      resp_id.push_back(id);
      resp_off.push_back(int'(word[27:12]));
      resp_cnt.push_back(int'(word[11:4]));
      resp_due.push_back(cyc + rng.range(4, 40));
    end
  endfunction

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  // both resets at their minimum length, from whatever state the design starts in
  task automatic start_resets(int core_cycles, int axi_cycles);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(3 + rng.below(5));
    @(negedge clk);
    judging = 1;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2 * axi_cycles) @(negedge clk);
        rst_axi_n = 1'b1;
      end
    join
  endtask

  task automatic wait_ready();
    int t;
    t = 0;
    while (evt_ready !== 1'b1 && t < 2000) begin
      @(posedge clk);
      t++;
    end
    if (evt_ready !== 1'b1)
      fail("evt_ready did not rise after reset");
  endtask

  task automatic init_run(int core_cycles = 8, int axi_cycles = 6);
    start_resets(core_cycles, axi_cycles);
    wait_ready();
    wait_cycles(4);
  endtask

  task automatic set_config(int timeout, int pmask, int limit);
    reg_write(REG_TIMEOUT, timeout);
    reg_write(REG_PATH_MASK, pmask);
    reg_write(REG_RETRY_LIMIT, limit);
    wait_cycles(8);
  endtask

  task automatic read_sweep(output int last, output int max);
    bit [31:0] d;
    reg_read(REG_SWEEP_LAST, d);
    last = d;
    reg_read(REG_SWEEP_MAX, d);
    max = d;
  endtask

  // every counter read once, checked by the monitor against the port tallies
  task automatic read_counters();
    bit [31:0] d;
    reg_read(REG_EVENTS, d);
    reg_read(REG_COMPLETIONS, d);
    reg_read(REG_DROPS, d);
    reg_read(REG_RESENDS, d);
    reg_read(REG_ABORTS, d);
  endtask

  task automatic check_sweep_bound(string what);
    int last;
    int max;
    read_sweep(last, max);
    if (max == 0)
      fail($sformatf("%s: SWEEP_MAX is 0, no sweep measured", what));
    if (max * 1.111 > 2000.0)
      fail($sformatf("%s: SWEEP_MAX %0d cycles, %0d ns, over 2 us", what, max, $rtoi(max * 1.111)));
    if (last > max)
      fail($sformatf("%s: SWEEP_LAST %0d above SWEEP_MAX %0d", what, last, max));
    $display("note: %s sweep last %0d max %0d cycles", what, last, max);
  endtask

  // wait until every owed abort has reached the port
  task automatic drain_words(int limit);
    int t;
    t = 0;
    while (model.owed_count() != 0 && t < limit) begin
      @(posedge clk);
      t++;
    end
    if (model.owed_count() != 0) begin
      int id;
      int since;
      since = model.oldest_owed(id);
      fail($sformatf("%0d aborts seen by events never reached the port (oldest id %0d, since %0d)",
                     model.owed_count(), id, since));
    end
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int rate;
    int last;
    int max;
    stop_cycle = 60000;
    init_run();
    set_config(4, 8'hFF, 3);
    g_spread = 1;
    gen_mode = GEN_WORKLOAD;
    rtx_mode = RTX_RANDOM;
    rtx_permille = 920;
    wait_cycles(2500);

    // the measured window starts with cleared counters
    reg_write(REG_CTRL, 32'h3);
    lat_min = 1 << 30;
    lat_max = 0;
    lat_waiting = 0;
    meas_on = 1;
    wait_cycles(27000);
    meas_on = 0;
    read_counters();
    read_sweep(last, max);
    gen_mode = GEN_OFF;
    rtx_mode = RTX_ON;
    wait_quiet();
    drain_words(4000);
    read_counters();

    rate = meas_accepts * 1000 / meas_cycles;
    $display("FIGURE event_rate_permille %0d", rate);
    if (rate < 990)
      fail($sformatf("event rate %0d permille over %0d cycles with an event offered every cycle", rate, meas_cycles));
    if (lat_waiting != 0 || lat_min != lat_max || lat_max != 9)
      fail($sformatf("latency %0d to %0d cycles, %0d events waited", lat_min, lat_max, lat_waiting));
    $display("FIGURE latency_cycles %0d", lat_max);
    $display("FIGURE sweep_ns %0d", $rtoi(max * 1.111 + 0.5));
    if (max == 0 || max * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles under the workload", max));
    $display("note: workload opened %0d, closed %0d, abandoned %0d; codes opened %0d progress %0d complete %0d duplicate %0d dropped %0d closed %0d not_open %0d already_open %0d bad_range %0d bad_op %0d",
             g_opened, g_closed, g_abandoned, n_code[OPENED], n_code[PROGRESS], n_code[COMPLETE], n_code[DUPLICATE],
             n_code[DROPPED], n_code[CLOSED], n_code[NOT_OPEN], n_code[ALREADY_OPEN], n_code[BAD_RANGE], n_code[BAD_OP]);
    for (int c = 0; c <= 9; c++)
      if (n_code[c] == 0)
        fail($sformatf("workload gave no %s status", code_name(c)));
    if (n_resend == 0 || n_abort == 0)
      fail("workload gave no resend or no abort");
  endtask

  // ==========================================================================
  // Test: one hot transfer, with stalled entries in its bank
  // ==========================================================================

  task automatic test_hot();
    int stalled[6];
    int prior[6];
    int rate;
    int during;
    int last;
    int max;
    stop_cycle = 40000;
    init_run();
    set_config(1, 8'hFF, 3);
    h_id = make_id(5, 1, 77);
    for (int i = 0; i < 6; i++) begin
      stalled[i] = make_id(5, 1, 10 + 37 * i);
      offer(open_word(stalled[i], 200, rng.range(1, 255), junk()));
      idle(1);
      offer(chunk_word(stalled[i], 0, 3, junk()));
      idle(1);
    end
    offer(open_word(h_id, 60000, 8'h3C, junk()));
    wait_quiet();
    reg_write(REG_CTRL, 32'h3);
    for (int i = 0; i < 6; i++)
      prior[i] = words_of[stalled[i]];

    h_len = 60000;
    h_nxt = 0;
    h_chunk = 6;
    h_held_cnt = 0;
    lat_min = 1 << 30;
    lat_max = 0;
    lat_waiting = 0;
    gen_mode = GEN_HOT;
    wait_cycles(20);
    meas_on = 1;
    wait_cycles(9000);
    meas_on = 0;
    read_sweep(last, max);
    gen_mode = GEN_OFF;
    wait_quiet();

    during = 0;
    for (int i = 0; i < 6; i++) begin
      during += words_of[stalled[i]] - prior[i];
      if (words_of[stalled[i]] != 4 || aborts_of[stalled[i]] != 1)
        fail($sformatf("stalled id %0d in the hot bank carried %0d words, %0d aborts; expected 3 resends and an abort",
                       stalled[i], words_of[stalled[i]], aborts_of[stalled[i]]));
    end
    if (during < 12)
      fail($sformatf("only %0d retransmit words of the hot bank during the hot window", during));
    rate = meas_accepts * 1000 / meas_cycles;
    $display("FIGURE hot_rate_permille %0d", rate);
    if (meas_accepts != meas_cycles)
      fail($sformatf("hot transfer took %0d of %0d cycles", meas_accepts, meas_cycles));
    if (lat_waiting != 0 || lat_min != lat_max || lat_max != 9)
      fail($sformatf("hot latency %0d to %0d cycles, %0d events waited", lat_min, lat_max, lat_waiting));
    $display("FIGURE hot_sweep_ns %0d", $rtoi(max * 1.111 + 0.5));
    if (max == 0 || max * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles under the hot transfer", max));
    offer(close_word(h_id, junk()));
    wait_quiet();

    // stalled entries of a bank read at every other cycle
    set_config(1, 8'hFF, 7);
    for (int p = 0; p < 4; p++)
      single_refusals(p, p + 4, 1000);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic reset_core(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_axi(int cycles);
    @(negedge clk);
    rst_axi_n = 1'b0;
    repeat (2 * cycles) @(negedge clk);
    rst_axi_n = 1'b1;
  endtask

  task automatic check_reg(bit [11:0] addr, bit [31:0] wanted, string what);
    bit [31:0] d;
    reg_read(addr, d);
    if (d !== wanted)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, d, wanted));
  endtask

  task automatic reset_in_transfer(int kind, bit write, int offset, int value);
    bit [1:0] resp;
    bit lost;
    bit [31:0] d;
    axi_drive_point();
    fork
      begin
        if (write)
          axi_write(REG_TIMEOUT, value, 4'hF, resp, lost, offset % 3, (offset / 3) % 2, 2);
        else
          axi_read(REG_TIMEOUT, d, resp, lost, offset % 2, 2);
      end
      begin
        repeat (offset) @(negedge clk);
        if (kind == 0) begin
          rst_axi_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_axi_n = 1'b1;
        end else if (kind == 1) begin
          rst_n = 1'b0;
          repeat (6) @(negedge clk);
          rst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          rst_axi_n = 1'b0;
          repeat (6) @(negedge clk);
          rst_n = 1'b1;
          repeat (2) @(negedge clk);
          rst_axi_n = 1'b1;
        end
      end
    join
    if (kind == 1 && (lost || resp !== 2'b00))
      fail($sformatf("%s across rst_n at offset %0d: lost %b, response %b", write ? "write" : "read", offset, lost, resp));

    // an access in the first cycle after the reset
    reg_read(REG_TIMEOUT, d);
    if (kind != 0)
      wait_ready();
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone across held transfers
  // --------------------------------------------------------------------------

  // rst_n low for 24 to 44 quarter points, 6 to 11 clk cycles
  int          held_lengths[5] = '{24, 25, 26, 31, 44};
  int          held_rounds;
  int          first_take_min;
  int          first_take_max;
  bit          held_reset_done;

  // From a rising clk edge, wait to one of four points of each clk cycle:
  // just after the rising edge, mid high, on the falling edge, or just
  // before the next rising edge. A change exactly on a rising edge would
  // race the flops in the simulator, so 1 ps stands in for it on either side.
  task automatic quarter_point(int quarters);
    repeat (quarters / 4) @(posedge clk);
    case (quarters % 4)
      0: #1ps;
      1: #(high_ns * 0.5 * 1ns);
      2: @(negedge clk);
      3: begin
        @(negedge clk);
        #(low_ns * 1ns - 1ps);
      end
    endcase
  endtask

  // started at a rising clk_axi edge
  task automatic held_reset(int fall, int length);
    fork
      begin
        quarter_point(fall);
        rst_n = 1'b0;
      end
      begin
        quarter_point(fall + length);
        rst_n = 1'b1;
      end
    join
    held_reset_done = 1;
  endtask

  // A read of TIMEOUT and a write of PATH_MASK are answered and held, with
  // a second read and a write of RETRY_LIMIT offered behind them. rst_n then
  // falls fall quarters after the next clk_axi edge, and the first responses
  // are taken take clk_axi edges after it. Split 1 offers the second write's
  // data and split 2 its address only after the reset.
  task automatic held_transfers(int fall, int length, int take, int split, bit [15:0] value);
    int        edge_index;
    int        n;
    int        ar_count;
    int        r_count;
    int        aw_count;
    int        w_count;
    int        b_count;
    int        late;
    bit        seen_low;
    bit        after;
    bit        first_after;
    bit        read_after;
    bit        address_after;
    bit        data_after;
    bit        write_after;
    bit [31:0] r_data[2];
    bit [1:0]  r_resp[2];
    bit [1:0]  b_resp[2];

    reg_write(REG_TIMEOUT, value);
    held_reset_done = 0;
    edge_index = -1;
    n = 0;
    ar_count = 0;
    r_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    late = length / 8 + 8;
    seen_low = 0;
    first_after = 0;
    read_after = 0;
    address_after = 0;
    data_after = 0;
    r_data = '{0, 0};
    r_resp = '{3, 3};
    b_resp = '{3, 3};

    axi_drive_point();
    while (!(r_count == 2 && b_count == 2 && held_reset_done) && n < 200) begin

      // requests and response readies for the coming edge
      axi_arvalid = ar_count < 2;
      axi_araddr = REG_TIMEOUT;
      axi_rready = (r_count == 0 && edge_index >= take) || (r_count == 1 && ar_count == 2);
      axi_awvalid = aw_count == 0 || (aw_count == 1 && (split != 2 || edge_index >= late));
      axi_awaddr = (aw_count == 0) ? REG_PATH_MASK : REG_RETRY_LIMIT;
      axi_wvalid = w_count == 0 || (w_count == 1 && (split != 1 || edge_index >= late));
      axi_wdata = (w_count == 0) ? 32'h5A : 32'h5;
      axi_wstrb = 4'hF;
      axi_bready = (b_count == 0 && edge_index >= take) || (b_count == 1 && aw_count == 2 && w_count == 2);
      @(posedge clk_axi);
      count_reset_edges();
      if (edge_index >= 0 && core_low_edge > 0)
        seen_low = 1;
      after = seen_low && core_low_edge == 0;

      // handshakes
      if (after && !first_after && axi_arvalid && axi_arready === 1'b1) begin
        first_after = 1;
        if (core_high_edge < first_take_min)
          first_take_min = core_high_edge;
        if (core_high_edge > first_take_max)
          first_take_max = core_high_edge;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        if (ar_count == 1)
          read_after = after;
        ar_count++;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        if (aw_count == 1)
          address_after = after;
        aw_count++;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        if (w_count == 1)
          data_after = after;
        w_count++;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        r_data[r_count] = axi_rdata;
        r_resp[r_count] = axi_rresp;
        r_count++;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        b_resp[b_count] = axi_bresp;
        b_count++;
      end

      // rst_n starts once both first responses wait
      if (edge_index >= 0)
        edge_index++;
      else if (r_count == 0 && b_count == 0 && axi_rvalid === 1'b1 && axi_bvalid === 1'b1) begin
        edge_index = 0;
        fork
          held_reset(fall, length);
        join_none
      end
      n++;
      axi_drive_point();
    end
    axi_arvalid = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_rready = 0;
    axi_bready = 0;
    wait (held_reset_done);
    held_rounds++;
    write_after = address_after || data_after;

    // the held responses, the requests behind them and the registers after
    if (r_count < 2 || b_count < 2)
      fail($sformatf("rst_n at quarter %0d for %0d quarters: %0d of 2 reads and %0d of 2 writes answered",
                     fall, length, r_count, b_count));
    if (r_data[0] !== {16'd0, value} || r_resp[0] !== 2'b00)
      fail($sformatf("read held across rst_n at quarter %0d returned %08h %b, expected %08h",
                     fall, r_data[0], r_resp[0], value));
    if (r_count == 2 && (r_data[1] !== (read_after ? 32'h10 : {16'd0, value}) || r_resp[1] !== 2'b00))
      fail($sformatf("read offered through rst_n at quarter %0d, taken %s the reset, returned %08h %b",
                     fall, read_after ? "after" : "before", r_data[1], r_resp[1]));
    if (b_resp[0] !== 2'b00 || (b_count == 2 && b_resp[1] !== 2'b00))
      fail($sformatf("writes across rst_n at quarter %0d answered %b and %b", fall, b_resp[0], b_resp[1]));
    check_reg(REG_PATH_MASK, 32'hFF, "write held across rst_n");
    check_reg(REG_RETRY_LIMIT, write_after ? 32'h5 : 32'h3, write_after ? "write completed after rst_n" : "write completed before rst_n");
    if (verbose)
      $display("note: rst_n at quarter %0d for %0d, take %0d, split %0d: read %s, address %s, data %s the reset",
               fall, length, take, split, read_after ? "after" : "before", address_after ? "after" : "before",
               data_after ? "after" : "before");
  endtask

  task automatic test_reset();
    bit [31:0] d;
    bit [1:0] resp;
    bit lost;
    int q;
    stop_cycle = 80000;
    held_rounds = 0;
    first_take_min = 100000;
    first_take_max = 0;

    // minimum-length resets together from the start state, with an access right after each
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(3 + rng.below(5));
    @(negedge clk);
    judging = 1;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    q = make_id(2, 0, 40);
    fork
      begin
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        offer(open_word(q, 50, 8'h11, junk()));
      end
      begin
        repeat (8) @(negedge clk);
        rst_axi_n = 1'b1;
        axi_read(REG_TIMEOUT, d, resp, lost);
        if (lost || d !== 32'h10)
          fail($sformatf("first read after reset: TIMEOUT %08h", d));
      end
    join
    wait_ready();
    wait_quiet();

    // rst_n alone in mid-traffic, with non-default configuration
    set_config(1, 8'h7F, 5);
    g_spread = 1;
    gen_mode = GEN_WORKLOAD;
    rtx_mode = RTX_RANDOM;
    rtx_permille = 800;
    wait_cycles(2500);
    gen_mode = GEN_OFF;
    wait_offers();
    offer(open_word(q + 8, 20, 8'h01, junk()));
    idle(3);
    gen_mode = GEN_WORKLOAD;
    wait_cycles(40 + rng.below(16));
    fork
      begin
        wait_cycles(rng.below(3));
        axi_read(REG_PATH_MASK, d, resp, lost);
        if (lost)
          fail("read of PATH_MASK lost to rst_n");
      end
      begin
        reset_core(6);
      end
    join
    gen_mode = GEN_OFF;
    wait_offers();
    offer(open_word(q + 8, 30, 8'h01, junk()));
    wait_ready();
    check_reg(REG_TIMEOUT, 32'h10, "after rst_n");
    check_reg(REG_PATH_MASK, 32'hFF, "after rst_n");
    check_reg(REG_RETRY_LIMIT, 32'h3, "after rst_n");
    check_reg(REG_CTRL, 32'h1, "after rst_n");
    read_counters();
    wait_quiet();

    // rst_n alone with responses waiting, held until taken after the release
    reg_write(REG_RETRY_LIMIT, 32'h6);
    fork
      axi_read(REG_RETRY_LIMIT, d, resp, lost, 0, 12);
      begin
        wait_cycles(8);
        reset_core(6);
      end
    join
    if (lost || resp !== 2'b00 || d !== 32'h6)
      fail($sformatf("read response across rst_n: lost %b, response %b, data %08h, expected 00000006", lost, resp, d));
    check_reg(REG_RETRY_LIMIT, 32'h3, "after rst_n");
    fork
      axi_write(REG_TIMEOUT, 32'h2, 4'hF, resp, lost, 0, 0, 12);
      begin
        wait_cycles(8);
        reset_core(6);
      end
    join
    if (lost || resp !== 2'b00)
      fail($sformatf("write response across rst_n: lost %b, response %b", lost, resp));
    check_reg(REG_TIMEOUT, 32'h10, "write accepted before rst_n");
    wait_ready();

    // rst_n alone at every phase and at several lengths from the minimum, the
    // held responses taken around the fall in the first pass and later in the second
    for (int pass = 0; pass < 2; pass++)
      for (int length = 0; length < 5; length++)
        for (int fall = 0; fall < 8; fall++) begin
          held_transfers(fall, held_lengths[length],
                         (pass == 0) ? (fall + length) % 3 : 3 + (5 * fall + 3 * length) % 9,
                         (fall + 2 * length + pass) % 3, 16'h0200 + 16'(64 * pass + 8 * length + fall));
          wait_ready();
        end
    $display("note: %0d rst_n pulses across held transfers, first read taken after it at r%0d to r%0d",
             held_rounds, first_take_min, first_take_max);

    // rst_axi_n alone in mid-traffic, with responses waiting
    set_config(1, 8'h3F, 4);
    gen_mode = GEN_WORKLOAD;
    wait_cycles(1500);
    fork
      axi_read(REG_RETRY_LIMIT, d, resp, lost, 0, 12);
      begin
        wait_cycles(8);
        reset_axi(4);
      end
    join
    if (!lost)
      fail("read response survived rst_axi_n");
    check_reg(REG_PATH_MASK, 32'h3F, "after rst_axi_n");
    fork
      axi_write(REG_TIMEOUT, 32'h2, 4'hF, resp, lost, 0, 0, 12);
      begin
        wait_cycles(8);
        reset_axi(4);
      end
    join
    check_reg(REG_TIMEOUT, 32'h2, "write accepted before rst_axi_n");
    wait_cycles(500);
    gen_mode = GEN_OFF;
    rtx_mode = RTX_ON;
    wait_quiet();

    // resets in every cycle of a write and of a read
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 12; offset++) begin
          if (verbose)
            $display("note: cycle %0d reset kind %0d in %s at offset %0d", cyc, kind, write ? "write" : "read", offset);
          reset_in_transfer(kind, write, offset, 100 + kind * 32 + write * 16 + offset);
          if (kind != 0) begin
            offer(open_word(make_id(offset % 8, 1, kind), 10, 8'h80, junk()));
            idle(1);
            offer(chunk_word(make_id(offset % 8, 1, kind), 0, 10, junk()));
          end
          wait_quiet();
        end

    // overlapping resets, released in either order
    @(negedge clk);
    rst_axi_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_axi_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check_reg(REG_ID, ID_VALUE, "after overlapping resets");
    wait_ready();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_axi_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    rst_axi_n = 1'b1;
    check_reg(REG_ID, ID_VALUE, "after overlapping resets");
    wait_ready();
    offer(chunk_word(q, 0, 1, junk()));
    offer(open_word(q, 9, 8'h01, junk()));
    offer(chunk_word(q, 0, 9, junk()));
    wait_quiet();
  endtask

  // ==========================================================================
  // Test: registers and the ordering of requests
  // ==========================================================================

  task automatic test_registers();
    bit [31:0] d;
    bit [31:0] v;
    bit [1:0] resp;
    bit lost;
    int last;
    int max;
    bit [11:0] bad[6];
    bit [11:0] ro[9];
    stop_cycle = 60000;
    init_run(6, 4);

    // reset values
    check_reg(REG_ID, ID_VALUE, "reset");
    check_reg(REG_CTRL, 32'h1, "reset");
    check_reg(REG_STATUS, 32'h1, "reset");
    check_reg(REG_TIMEOUT, 32'h10, "reset");
    check_reg(REG_PATH_MASK, 32'hFF, "reset");
    check_reg(REG_RETRY_LIMIT, 32'h3, "reset");
    read_counters();
    read_sweep(last, max);

    // unused bits and byte strobes
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    check_reg(REG_TIMEOUT, 32'h0000_FFFF, "unused bits");
    reg_write(REG_PATH_MASK, 32'hFFFF_FF5A);
    check_reg(REG_PATH_MASK, 32'h0000_005A, "unused bits");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFFE);
    check_reg(REG_RETRY_LIMIT, 32'h0000_0006, "unused bits");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    check_reg(REG_CTRL, 32'h1, "unused bits");
    for (int s = 0; s < 16; s++) begin
      v = rng.next();
      reg_write(REG_TIMEOUT, v, s[3:0]);
      reg_read(REG_TIMEOUT, d);
      reg_write(REG_PATH_MASK, v, s[3:0]);
      reg_read(REG_PATH_MASK, d);
      reg_write(REG_RETRY_LIMIT, v, s[3:0]);
      reg_read(REG_RETRY_LIMIT, d);
    end
    reg_write(REG_CTRL, 32'h0, 4'hE);
    check_reg(REG_CTRL, 32'h1, "strobes");

    // read-only registers ignore writes
    ro[0] = REG_ID;
    ro[1] = REG_STATUS;
    ro[2] = REG_EVENTS;
    ro[3] = REG_COMPLETIONS;
    ro[4] = REG_DROPS;
    ro[5] = REG_RESENDS;
    ro[6] = REG_ABORTS;
    ro[7] = REG_SWEEP_LAST;
    ro[8] = REG_SWEEP_MAX;
    for (int i = 0; i < 9; i++) begin
      axi_write(ro[i], rng.next(), 4'hF, resp, lost);
      if (resp !== 2'b00)
        fail($sformatf("write to read-only %03h answered %b", ro[i], resp));
      reg_read(ro[i], d);
    end
    check_reg(REG_ID, ID_VALUE, "after writes");

    // addresses outside the map
    bad[0] = 12'h018;
    bad[1] = 12'h01C;
    bad[2] = 12'h03C;
    bad[3] = 12'h040;
    bad[4] = 12'h100;
    bad[5] = 12'hFFC;
    for (int i = 0; i < 6; i++) begin
      axi_write(bad[i], 32'h0, 4'hF, resp, lost);
      if (resp !== 2'b10)
        fail($sformatf("write to %03h answered %b, expected SLVERR", bad[i], resp));
      axi_read(bad[i], d, resp, lost);
      if (resp !== 2'b10)
        fail($sformatf("read of %03h answered %b, expected SLVERR", bad[i], resp));
    end
    reg_read(REG_TIMEOUT, d);
    reg_read(REG_PATH_MASK, d);
    reg_read(REG_RETRY_LIMIT, d);

    // address bits 1:0 ignored
    reg_write(REG_TIMEOUT | 12'h3, 32'h0000_1234);
    check_reg(REG_TIMEOUT | 12'h1, 32'h0000_1234, "unaligned");
    reg_write(REG_PATH_MASK | 12'h2, 32'h0000_00A5);
    check_reg(REG_PATH_MASK | 12'h3, 32'h0000_00A5, "unaligned");
    reg_write(REG_RETRY_LIMIT | 12'h1, 32'h0000_0005);
    check_reg(REG_RETRY_LIMIT | 12'h2, 32'h0000_0005, "unaligned");
    check_reg(REG_ID | 12'h3, ID_VALUE, "unaligned");
    axi_write(12'h01A, 32'h0, 4'hF, resp, lost);
    if (resp !== 2'b10)
      fail($sformatf("write to 01a answered %b, expected SLVERR", resp));
    axi_read(12'h03D, d, resp, lost);
    if (resp !== 2'b10)
      fail($sformatf("read of 03d answered %b, expected SLVERR", resp));

    // channel order and response delays
    axi_write(REG_TIMEOUT, 32'h21, 4'hF, resp, lost, 3, 0, 0);
    reg_read(REG_TIMEOUT, d);
    axi_write(REG_TIMEOUT, 32'h22, 4'hF, resp, lost, 0, 4, 3);
    reg_read(REG_TIMEOUT, d);
    axi_write(REG_TIMEOUT, 32'h23, 4'hF, resp, lost, 2, 2, 7);
    axi_read(REG_TIMEOUT, d, resp, lost, 3, 6);

    // a second write and a second read wait for the first response
    one_outstanding();

    // a write and a read at one edge, then at later edges
    for (int k = 0; k < 6; k++) begin
      fork
        axi_write(REG_PATH_MASK, 32'h10 + k, 4'hF, resp, lost, 0, k % 2, 0);
        axi_read(REG_PATH_MASK, d, resp, lost, k / 2, 0);
      join
      fork
        axi_write(REG_RETRY_LIMIT, k, 4'hF, resp, lost, k % 3, 0, 0);
        axi_read(REG_RETRY_LIMIT, d, resp, lost, k % 2, 0);
      join
    end
    reg_read(REG_PATH_MASK, d);

    // counters read under traffic, and cleared
    set_config(2, 8'hFF, 3);
    gen_mode = GEN_WORKLOAD;
    rtx_mode = RTX_RANDOM;
    rtx_permille = 700;
    for (int k = 0; k < 12; k++) begin
      read_counters();
      wait_cycles(rng.below(300));
    end
    reg_write(REG_CTRL, 32'h3);
    check_reg(REG_CTRL, 32'h1, "after counter clear");
    for (int k = 0; k < 12; k++) begin
      read_counters();
      if (k == 6)
        fork
          reg_write(REG_CTRL, 32'h3);
          read_counters();
        join
      wait_cycles(rng.below(200));
    end
    gen_mode = GEN_OFF;
    rtx_mode = RTX_ON;
    wait_quiet();
    drain_words(4000);
    read_counters();

    // scanner enable
    scanner_enable();
    read_counters();
  endtask

  task automatic one_outstanding();
    int t;
    bit aw1;
    bit w1;
    bit b1;
    bit aw2;
    bit w2;
    bit b2;
    bit ar1;
    bit r1;
    bit ar2;
    bit r2;

    // first write, its response held by bready low
    axi_drive_point();
    axi_awaddr = REG_TIMEOUT;
    axi_wdata = 32'h31;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 0;
    aw1 = 0;
    w1 = 0;
    t = 0;
    while (!(aw1 && w1) && t < 100) begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready === 1'b1)
        aw1 = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        w1 = 1;
      axi_drive_point();
      axi_awvalid = !aw1;
      axi_wvalid = !w1;
      t++;
    end

    // a second write offered while the first response waits
    axi_wdata = 32'h32;
    axi_awvalid = 1;
    axi_wvalid = 1;
    aw2 = 0;
    w2 = 0;
    b1 = 0;
    b2 = 0;
    for (t = 0; t < 200 && !b2; t++) begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready === 1'b1)
        aw2 = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        w2 = 1;
      if (axi_bready && axi_bvalid === 1'b1) begin
        if (b1)
          b2 = 1;
        b1 = 1;
      end
      if (t < 8 && axi_bvalid !== 1'b1)
        fail("first write response not held while bready is low");
      axi_drive_point();
      axi_awvalid = !aw2;
      axi_wvalid = !w2;
      axi_bready = (t >= 8);
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    if (!b2)
      fail("second write not answered");
    check_reg(REG_TIMEOUT, 32'h32, "second write");

    // the same for reads
    axi_drive_point();
    axi_araddr = REG_ID;
    axi_arvalid = 1;
    axi_rready = 0;
    ar1 = 0;
    t = 0;
    while (!ar1 && t < 100) begin
      @(posedge clk_axi);
      if (axi_arvalid && axi_arready === 1'b1)
        ar1 = 1;
      axi_drive_point();
      axi_arvalid = !ar1;
      t++;
    end
    axi_araddr = REG_TIMEOUT;
    axi_arvalid = 1;
    ar2 = 0;
    r1 = 0;
    r2 = 0;
    for (t = 0; t < 200 && !r2; t++) begin
      @(posedge clk_axi);
      if (axi_arvalid && axi_arready === 1'b1)
        ar2 = 1;
      if (axi_rready && axi_rvalid === 1'b1) begin
        if (r1)
          r2 = 1;
        r1 = 1;
      end
      if (t < 8 && axi_rvalid !== 1'b1)
        fail("first read response not held while rready is low");
      axi_drive_point();
      axi_arvalid = !ar2;
      axi_rready = (t >= 8);
    end
    axi_arvalid = 0;
    axi_rready = 0;
    if (!r2)
      fail("second read not answered");
  endtask

  task automatic scanner_enable();
    int ids[16];
    int l1;
    int l2;
    int m1;
    int m2;
    int prior;
    set_config(1, 8'hFF, 3);
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(1500);
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(400);
    for (int i = 0; i < 16; i++) begin
      ids[i] = make_id(i % 8, i / 8, 200 + i);
      offer(close_word(ids[i], junk()));
      offer(open_word(ids[i], 40, 8'hFF, junk()));
      offer(chunk_word(ids[i], 0, 1, junk()));
    end
    wait_quiet();
    prior = n_resend + n_abort;
    read_sweep(l1, m1);
    wait_cycles(3000);
    read_sweep(l2, m2);
    if (n_resend + n_abort != prior)
      fail($sformatf("%0d retransmit words with the scanners stopped", n_resend + n_abort - prior));
    if (l1 != l2)
      fail($sformatf("SWEEP_LAST moved from %0d to %0d with the scanners stopped", l1, l2));
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 16; i++)
      wait_words(ids[i], 1, 4000, "scanner resumed");
    wait_cycles(1500);
    read_sweep(l2, m2);
    if (m2 * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles after the scanners resumed, the stop was counted", m2));
    for (int i = 0; i < 16; i++)
      wait_words(ids[i], 4, 6000, "scanner resumed");
  endtask

  // ==========================================================================
  // Test: result codes, merges, full records and dropped chunks
  // ==========================================================================

  task automatic send(bit [47:0] w);
    offer(w);
    idle(1);
  endtask

  task automatic code_sequence(int t, bit back_to_back);
    bit [47:0] seq[$];
    seq.push_back(chunk_word(t, 0, 1, junk()));
    seq.push_back(close_word(t, junk()));
    seq.push_back(badop_word(t, junk()));
    seq.push_back(open_word(t, 0, 5, junk()));
    seq.push_back(open_word(t, 10, 0, junk()));
    seq.push_back(open_word(t, 100, 8'h0F, junk()));
    seq.push_back(open_word(t, 0, 0, junk()));
    seq.push_back(chunk_word(t, 0, 0, junk()));
    seq.push_back(chunk_word(t, 95, 6, junk()));
    seq.push_back(chunk_word(t, 100, 1, junk()));
    seq.push_back(chunk_word(t, 16'hFFFF, 16'hFFFF, junk()));
    seq.push_back(chunk_word(t, 99, 1, junk()));
    seq.push_back(chunk_word(t, 0, 10, junk()));
    seq.push_back(chunk_word(t, 20, 5, junk()));
    seq.push_back(chunk_word(t, 40, 5, junk()));
    seq.push_back(chunk_word(t, 60, 5, junk()));
    seq.push_back(chunk_word(t, 30, 2, junk()));
    seq.push_back(chunk_word(t, 25, 15, junk()));
    seq.push_back(chunk_word(t, 60, 5, junk()));
    seq.push_back(chunk_word(t, 22, 3, junk()));
    seq.push_back(badop_word(t, junk()));
    seq.push_back(chunk_word(t, 10, 10, junk()));
    seq.push_back(chunk_word(t, 45, 15, junk()));
    seq.push_back(chunk_word(t, 65, 34, junk()));
    seq.push_back(chunk_word(t, 0, 1, junk()));
    seq.push_back(chunk_word(t, 50, 50, junk()));
    seq.push_back(chunk_word(t, 0, 0, junk()));
    seq.push_back(open_word(t, 7, 8'h01, junk()));
    seq.push_back(close_word(t, junk()));
    seq.push_back(chunk_word(t, 0, 1, junk()));
    seq.push_back(open_word(t, 65535, 8'hFF, junk()));
    seq.push_back(chunk_word(t, 65534, 1, junk()));
    seq.push_back(chunk_word(t, 65534, 2, junk()));
    seq.push_back(chunk_word(t, 1, 65533, junk()));
    seq.push_back(chunk_word(t, 0, 1, junk()));
    seq.push_back(close_word(t, junk()));
    for (int i = 0; i < seq.size(); i++)
      if (back_to_back)
        offer(seq[i]);
      else
        send(seq[i]);
  endtask

  task automatic random_merges(int count, int n_ids, bit back_to_back);
    int ids[64];
    int lens[64];
    int k;
    int off;
    int cnt;
    for (int i = 0; i < n_ids; i++) begin
      ids[i] = make_id(rng.below(8), rng.below(2), 128 + rng.below(128));
      lens[i] = rng.range(8, 60);
      offer(close_word(ids[i], junk()));
      offer(open_word(ids[i], lens[i], 8'hFF, junk()));
    end
    k = 0;
    for (int n = 0; n < count; n++) begin
      if (!back_to_back || rng.chance(300))
        k = rng.below(n_ids);
      off = rng.below(lens[k] + 2);
      cnt = rng.chance(50) ? 0 : rng.range(1, 6);
      if (rng.chance(20))
        offer(rng.chance(500) ? close_word(ids[k], junk()) : open_word(ids[k], lens[k], 8'hFF, junk()));
      else
        offer(chunk_word(ids[k], off, cnt, junk()));
      if (!back_to_back && rng.chance(500))
        idle(rng.below(3));
    end
    for (int i = 0; i < n_ids; i++)
      offer(close_word(ids[i], junk()));
  endtask

  // Extents whose bounds differ in one bit, from bit 8 to bit 15, in transfers of 65,535 blocks.
  // The first round places them in ascending order with events apart. The second places them in
  // descending order, each from two halves, with events back to back, so that they merge as
  // followers.
  task automatic high_extents(int address);
    int id;
    int width;
    int n;
    int starts[3];
    int s;
    int e;
    for (int b = 8; b < 16; b++)
      for (int round = 0; round < 2; round++) begin
        id = make_id(b - 8, round, address);
        width = 1 << b;
        n = 0;
        for (int k = 0; k < 3; k++)
          if (100 + 2 * k * width + width <= 65535) begin
            starts[k] = 100 + 2 * k * width;
            n++;
          end
        send(open_word(id, 65535, 8'hFF, junk()));

        // extents in place
        if (round == 0) begin
          for (int k = 0; k < n; k++)
            send(chunk_word(id, starts[k], width, junk()));
        end else begin
          for (int k = n - 1; k >= 0; k--) begin
            offer(chunk_word(id, starts[k] + width / 2, width / 2, junk()));
            offer(chunk_word(id, starts[k], width / 2, junk()));
          end
        end

        // duplicates inside each extent and at its bounds
        for (int k = 0; k < n; k++) begin
          s = starts[k];
          e = s + width;
          if (round == 0) begin
            send(chunk_word(id, s, width, junk()));
            send(chunk_word(id, s + width / 2, 1, junk()));
            send(chunk_word(id, e - 1, 1, junk()));
          end else begin
            offer(chunk_word(id, s, width, junk()));
            offer(chunk_word(id, e - 1, 1, junk()));
          end
        end

        // chunks that join an extent, fall just short of it or land one high bit away
        for (int k = n - 1; k >= 0; k--) begin
          s = starts[k];
          e = s + width;
          offer(chunk_word(id, e ^ (1 << rng.range(8, 15)), 1, junk()));
          offer(chunk_word(id, e, 1, junk()));
          offer(chunk_word(id, s - 3, 3, junk()));
          if (round == 0)
            idle(1);
          offer(chunk_word(id, s - 6, 2, junk()));
          offer(chunk_word(id, s ^ (1 << rng.range(8, 15)), 2, junk()));
        end

        // the prefix takes the extents one by one
        for (int k = 0; k < n; k++) begin
          send(chunk_word(id, 0, starts[k], junk()));
          send(chunk_word(id, 0, starts[k] + width + 1, junk()));
        end
        send(chunk_word(id, 0, 65535, junk()));
        send(close_word(id, junk()));
      end
  endtask

  task automatic test_records();
    stop_cycle = 40000;
    init_run();
    set_config(0, 8'hFF, 3);
    code_sequence(make_id(1, 0, 5), 0);
    wait_quiet();
    code_sequence(make_id(2, 1, 6), 1);
    wait_quiet();
    code_sequence(make_id(3, 0, 7), 0);
    code_sequence(make_id(4, 1, 7), 1);
    wait_quiet();
    for (int c = 0; c <= 9; c++)
      if (n_code[c] == 0)
        fail($sformatf("no %s status in the code sequences", code_name(c)));
    high_extents(40);
    wait_quiet();
    scramble = 1;
    random_merges(2500, 24, 0);
    wait_quiet();
    random_merges(2500, 6, 1);
    wait_quiet();
    random_merges(1500, 64, 0);
    wait_quiet();
    scramble = 0;
  endtask

  // ==========================================================================
  // Test: resends, retry limit, aborts and path choice
  // ==========================================================================

  task automatic stall_open(int id, int len, int mask, int chunk_off = 0, int chunk_cnt = 0);
    send(open_word(id, len, mask, junk()));
    if (chunk_cnt > 0)
      send(chunk_word(id, chunk_off, chunk_cnt, junk()));
  endtask

  task automatic expect_done(int id, int resends, int limit, string what);
    wait_words(id, resends + 1, limit, what);
    if (aborts_of[id] != 1 || words_of[id] != resends + 1)
      fail($sformatf("%s: id %0d carried %0d words and %0d aborts, expected %0d resends and an abort",
                     what, id, words_of[id], aborts_of[id], resends));
  endtask

  // Chunks of two transfers on bank 1 of a slice, every other cycle, hold a result in the write
  // buffer at each bank-1 read and fill it at the edges between. The abort of a bank-0 transfer
  // then has room only at a read edge, beside that result, and a later chunk finds it not open.
  task automatic busy_abort(int s0, int s1, int cycles);
    int x[2][2];
    int nxt[2][2];
    int a[2];
    int stream_end;
    for (int k = 0; k < 2; k++) begin
      a[k] = make_id(k ? s1 : s0, 0, 150);
      for (int j = 0; j < 2; j++) begin
        x[k][j] = make_id(k ? s1 : s0, 1, 200 + j);
        nxt[k][j] = 0;
        send(open_word(x[k][j], 4000, 8'hFF, junk()));
      end
    end
    reg_write(REG_CTRL, 32'h0);
    for (int k = 0; k < 2; k++)
      send(open_word(a[k], 64, 8'hFF, junk()));
    wait_quiet();
    wait_cycles(300);
    for (int n = 0; n < cycles; n++)
      for (int k = 0; k < 2; k++) begin
        offer(chunk_word(x[k][n % 2], nxt[k][n % 2], 1, junk()));
        nxt[k][n % 2]++;
      end
    reg_write(REG_CTRL, 32'h1);
    wait_offers();
    stream_end = cyc;
    for (int k = 0; k < 2; k++) begin
      if (aborts_of[a[k]] != 1 || last_word_edge[a[k]] > stream_end)
        fail($sformatf("id %0d: %0d aborts while bank 1 of its slice was read every other cycle",
                       a[k], aborts_of[a[k]]));
      send(chunk_word(a[k], 0, 1, junk()));
      for (int j = 0; j < 2; j++)
        send(close_word(x[k][j], junk()));
    end
    wait_quiet();
  endtask

  // Followers of one transfer read no bank and coalesce into one buffer entry, so only the
  // merge register's result is counted, none can need a new entry, and an abort of their slice
  // has room at every grant.
  task automatic follower_abort(int s, int cycles);
    int z;
    int b;
    int stream_end;
    z = make_id(s, 1, 220);
    b = make_id(s, 1, 160);
    send(open_word(z, 4000, 8'hFF, junk()));
    send(chunk_word(z, 0, 8, junk()));
    reg_write(REG_CTRL, 32'h0);
    send(open_word(b, 64, 8'hFF, junk()));
    wait_quiet();
    wait_cycles(300);
    for (int n = 0; n < cycles; n++)
      offer(chunk_word(z, 8 + n, 1, junk()));
    reg_write(REG_CTRL, 32'h1);
    wait_offers();
    stream_end = cyc;
    if (aborts_of[b] != 1 || last_word_edge[b] > stream_end)
      fail($sformatf("id %0d: %0d aborts during %0d followers in its slice", b, aborts_of[b], cycles));
    send(close_word(z, junk()));
    wait_quiet();
  endtask

  task automatic test_retry();
    int a;
    int b;
    int c;
    int e;
    int f;
    int g;
    int h;
    int i0;
    int j;
    int k;
    int l;
    int m;
    int four[4];
    int drop[2];
    int first;
    stop_cycle = 120000;
    init_run();
    set_config(1, 8'hFF, 3);
    clear_word_counts();

    // isolated resends of one transfer, every word checked, then a chunk after the abort
    a = make_id(3, 0, 9);
    stall_open(a, 100, 8'hFF, 0, 10);
    send(chunk_word(a, 20, 10, junk()));
    b = make_id(4, 1, 200);
    stall_open(b, 64, 8'h21, 0, 1);
    c = make_id(6, 0, 3);
    stall_open(c, 1000, 8'h80);
    l = make_id(7, 0, 50);
    stall_open(l, 16, 8'hFF, 0, 16);
    m = make_id(7, 1, 51);
    stall_open(m, 16, 8'hFF, 0, 3);
    send(close_word(m, junk()));

    // a dropped chunk changes nothing, so the full record is still resent
    for (int n = 0; n < 2; n++) begin
      drop[n] = make_id(0, n, 70 + n);
      stall_open(drop[n], 100, 8'hFF, 10, 2);
      send(chunk_word(drop[n], 20, 2, junk()));
      send(chunk_word(drop[n], 30, 2, junk()));
      send(chunk_word(drop[n], 40, 2, junk()));
    end
    wait_quiet();
    expect_done(a, 3, 8000, "isolated resends");
    expect_done(b, 3, 8000, "mask 21");
    expect_done(c, 3, 8000, "gap over 255");
    for (int n = 0; n < 2; n++)
      expect_done(drop[n], 3, 8000, "after a dropped chunk");
    send(chunk_word(a, 10, 10, junk()));
    send(open_word(a, 30, 8'h01, junk()));
    send(close_word(a, junk()));
    wait_quiet();
    wait_cycles(1500);
    if (words_of[a] != 4 || words_of[l] != 0 || words_of[m] != 0)
      fail($sformatf("words after the abort or for complete and closed transfers: %0d %0d %0d",
                     words_of[a], words_of[l], words_of[m]));

    // a path out of service
    reg_write(REG_PATH_MASK, 32'hDF);
    e = make_id(1, 1, 33);
    stall_open(e, 64, 8'h21, 0, 2);
    expect_done(e, 3, 8000, "path 5 out of service");

    // retry limits 0, 1 and 7, and progress restarting the count
    reg_write(REG_PATH_MASK, 32'hFF);
    reg_write(REG_RETRY_LIMIT, 32'h0);
    f = make_id(2, 0, 60);
    stall_open(f, 64, 8'hFF, 0, 2);
    expect_done(f, 0, 8000, "retry limit 0");
    reg_write(REG_RETRY_LIMIT, 32'h1);
    g = make_id(2, 1, 61);
    stall_open(g, 64, 8'h0F, 0, 2);
    expect_done(g, 1, 8000, "retry limit 1");
    reg_write(REG_RETRY_LIMIT, 32'h7);
    h = make_id(5, 0, 62);
    stall_open(h, 64, 8'h5A, 0, 2);
    expect_done(h, 7, 20000, "retry limit 7");
    reg_write(REG_RETRY_LIMIT, 32'h2);
    i0 = make_id(0, 1, 63);
    stall_open(i0, 64, 8'hFF, 0, 2);
    wait_words(i0, 1, 8000, "progress restart");
    send(chunk_word(i0, 2, 3, junk()));
    expect_done(i0, 3, 12000, "progress restart");

    // no allowed path aborts at once and frees the list
    reg_write(REG_RETRY_LIMIT, 32'h3);
    for (int n = 0; n < 4; n++) begin
      four[n] = make_id(2, n % 2, 100 + n);
      stall_open(four[n], 64, 8'h04, 0, 1);
    end
    j = make_id(2, 0, 110);
    stall_open(j, 64, 8'h05, 0, 1);
    wait_quiet();
    reg_write(REG_PATH_MASK, 32'hFB);
    for (int n = 0; n < 4; n++)
      expect_done(four[n], 0, 8000, "no allowed path");
    expect_done(j, 3, 8000, "beside transfers with no path");

    // a timeout of 0 stalls nothing
    reg_write(REG_PATH_MASK, 32'hFF);
    reg_write(REG_TIMEOUT, 32'h0);
    wait_cycles(100);
    k = make_id(4, 0, 120);
    stall_open(k, 64, 8'hFF, 0, 1);
    first = n_resend + n_abort;
    wait_cycles(4000);
    if (n_resend + n_abort != first)
      fail($sformatf("%0d retransmit words with TIMEOUT 0", n_resend + n_abort - first));
    reg_write(REG_TIMEOUT, 32'h1);
    expect_done(k, 3, 8000, "timeout restored");

    // aborts beside a busy and beside an idle write buffer
    wait_quiet();
    set_config(1, 8'hFF, 0);
    for (int p = 0; p < 4; p++)
      busy_abort(p, p + 4, 1300);
    for (int p = 0; p < 8; p++)
      follower_abort(p, 1300);
  endtask

  // ==========================================================================
  // Test: rtx_ready held low, saturated banks, a failed path
  // ==========================================================================

  localparam int SLOT_CYCLES = 1600;

  function automatic int slot_stalled(int s, int i);
    return make_id(s, 0, 80 + i);
  endfunction

  function automatic int slot_active(int s, int i);
    return make_id(s, 0, 2 + 4 * i);
  endfunction

  function automatic int slot_spread(int s, int i);
    return make_id(s, 0, 150 + 7 * i);
  endfunction

  function automatic int slot_witness(int s);
    return make_id(s, 1, 90);
  endfunction

  function automatic void slot_opens(int s, ref bit [47:0] side[$]);
    for (int i = 0; i < 6; i++) begin
      side.push_back(open_word(slot_stalled(s, i), 90, 8'hFF, junk()));
      side.push_back(chunk_word(slot_stalled(s, i), 0, 1, junk()));
    end
    for (int i = 0; i < 4; i++) begin
      side.push_back(open_word(slot_spread(s, i), 90, 8'hFF, junk()));
      side.push_back(chunk_word(slot_spread(s, i), 0, 1, junk()));
    end
    side.push_back(open_word(slot_witness(s), 90, 8'hFF, junk()));
    side.push_back(chunk_word(slot_witness(s), 0, 1, junk()));
    for (int i = 0; i < 16; i++)
      side.push_back(open_word(slot_active(s, i), 4000, 8'hFF, junk()));
  endfunction

  function automatic void slot_closes(int s, ref bit [47:0] side[$]);
    for (int i = 0; i < 6; i++)
      side.push_back(close_word(slot_stalled(s, i), junk()));
    for (int i = 0; i < 4; i++)
      side.push_back(close_word(slot_spread(s, i), junk()));
    side.push_back(close_word(slot_witness(s), junk()));
    for (int i = 0; i < 16; i++)
      side.push_back(close_word(slot_active(s, i), junk()));
  endfunction

  // Bank 0 of one slice at a time is read at every other cycle and its write buffer kept full, so
  // each fetch of a stalled entry there waits for a scan slot. Entries listed one by one, seven
  // addresses apart, ask for slots that the watch keeps ten edges apart. Entries listed together,
  // at consecutive addresses, stay unformed behind the head, and each word of one of them sends a
  // chunk of the transfer listed three places later, which drops that entry before it is formed.
  // The slice must go on releasing afterwards, as a stalled transfer in its other bank shows. The
  // odd cycles open the next slice's transfers and close the previous one's.
  task automatic slot_slices(int cycles);
    bit [47:0] side[$];
    int seen[6];
    int chunk_at[6];
    int after[8];
    int nxt;
    int dup;
    int dups;
    bit odd;
    slot_opens(0, side);
    while (side.size() != 0)
      send(side.pop_front());
    wait_quiet();
    wait_cycles(300);

    for (int s = 0; s < 8; s++) begin
      if (s < 7)
        slot_opens(s + 1, side);
      for (int i = 0; i < 6; i++) begin
        seen[i] = words_of[slot_stalled(s, i)];
        chunk_at[i] = 1;
      end

      // saturated bank, a chunk aimed behind each released entry
      dup = -1;
      dups = 0;
      nxt = 0;
      odd = 0;
      slot_start = -100;
      slot_watch = 1;
      for (int t = 0; t < cycles; t++) begin
        @(posedge clk);
        for (int i = 0; i < 6; i++)
          if (words_of[slot_stalled(s, i)] != seen[i]) begin
            seen[i] = words_of[slot_stalled(s, i)];
            dup = (i + 3) % 6;
          end
        while (offer_q.size() < 2) begin
          if (odd) begin
            if (side.size() != 0)
              offer(side.pop_front());
            else
              offer(chunk_word(make_id((s + 1) % 8, 0, 9), t, 1, junk()));
          end else if (dup >= 0) begin
            offer(chunk_word(slot_stalled(s, dup), chunk_at[dup], 1, junk()));
            chunk_at[dup]++;
            dup = -1;
            dups++;
          end else begin
            offer(chunk_word(slot_active(s, nxt % 16), nxt / 16, 1, junk()));
            nxt++;
          end
          odd = !odd;
        end
      end
      wait_offers();
      slot_watch = 0;
      if (dups == 0)
        fail($sformatf("slice %0d released no stalled entry while its bank was saturated", s));
      after[s] = words_of[slot_witness(s)];

      // the previous slice still releases
      if (s > 0) begin
        if (words_of[slot_witness(s - 1)] == after[s - 1])
          fail($sformatf("slice %0d sent no word for id %0d in the %0d cycles after entries were dropped",
                         s - 1, slot_witness(s - 1), cycles));
        slot_closes(s - 1, side);
      end
    end

    wait_words(slot_witness(7), after[7] + 1, cycles, "slice 7 after dropped entries");
    slot_closes(7, side);
    while (side.size() != 0)
      send(side.pop_front());
    wait_quiet();
  endtask

  task automatic test_backpressure();
    int ids[64];
    int stalled[8];
    int active[40];
    int z;
    int l1;
    int m1;
    int l2;
    int m2;
    int done;
    int failed[288];
    int n;
    stop_cycle = 150000;
    init_run();
    set_config(1, 8'hFF, 2);
    clear_word_counts();

    // Four transfers fill the rtx_ queue first, so that two stalled transfers a slice then stay
    // in their lists from the first slot on, each listed once however often it is visited.
    for (int i = 0; i < 4; i++)
      stall_open(make_id(4 + i, 1, 200), 80, 8'hFF, 0, 1);
    wait_quiet();
    rtx_mode = RTX_OFF;
    wait_cycles(1600);
    for (int i = 0; i < 16; i++)
      stall_open(make_id(i % 8, i / 8, 150 + i), 80, 8'hFF, 0, 1);
    wait_cycles(2500);
    clear_word_counts();
    rtx_mode = RTX_ON;
    wait_cycles(100);
    for (int i = 0; i < 16; i++)
      if (words_of[make_id(i % 8, i / 8, 150 + i)] != 1)
        fail($sformatf("id %0d sent %0d words after rtx_ready rose, expected its one listed entry",
                       make_id(i % 8, i / 8, 150 + i), words_of[make_id(i % 8, i / 8, 150 + i)]));
    for (int i = 0; i < 16; i++)
      send(close_word(make_id(i % 8, i / 8, 150 + i), junk()));
    for (int i = 0; i < 4; i++)
      send(close_word(make_id(4 + i, 1, 200), junk()));
    wait_quiet();
    drain_words(3000);
    clear_word_counts();

    // rtx_ready held low while sweeps go on
    for (int i = 0; i < 48; i++) begin
      ids[i] = make_id(i % 8, (i / 8) % 2, 20 + i);
      offer(open_word(ids[i], 80, rng.range(1, 255), junk()));
      offer(chunk_word(ids[i], 0, 1 + rng.below(4), junk()));
    end
    wait_quiet();
    rtx_mode = RTX_OFF;
    done = n_resend + n_abort;
    wait_cycles(1500);
    read_sweep(l1, m1);
    wait_cycles(2500);
    read_sweep(l2, m2);
    if (n_resend + n_abort != done)
      fail("words taken with rtx_ready low");
    if (m2 * 1.111 > 2000.0 || l2 == 0)
      fail($sformatf("sweeps with rtx_ready low: last %0d max %0d", l2, m2));

    // Every slice has six stalled transfers, so its list is full of four when rtx_ready rises.
    for (int s = 0; s < 8; s++)
      slice_words[s] = 0;
    rtx_mode = RTX_ON;
    wait_cycles(100);
    for (int s = 0; s < 8; s++)
      if (slice_words[s] < 4)
        fail($sformatf("slice %0d sent %0d words in the 100 cycles after rtx_ready rose, its list holds four",
                       s, slice_words[s]));
    rtx_mode = RTX_RANDOM;
    rtx_permille = 300;
    wait_cycles(1000);
    rtx_mode = RTX_ON;
    for (int i = 0; i < 48; i++)
      expect_done(ids[i], 2, 12000, "after rtx_ready low");
    wait_quiet();

    // one bank saturated by other transfers, with stalled entries in it
    reg_write(REG_RETRY_LIMIT, 32'h3);
    clear_word_counts();
    for (int i = 0; i < 8; i++) begin
      stalled[i] = make_id(0, 0, 200 + 7 * i);
      send(open_word(stalled[i], 90, 8'hFF, junk()));
      send(chunk_word(stalled[i], 0, 1, junk()));
    end
    for (int i = 0; i < 40; i++) begin
      active[i] = make_id(0, 0, 2 + 4 * i);
      send(open_word(active[i], 4000, 8'hFF, junk()));
    end
    z = make_id(1, 0, 9);
    send(open_word(z, 65000, 8'h01, junk()));
    wait_quiet();
    reg_write(REG_CTRL, 32'h3);
    lat_min = 1 << 30;
    lat_max = 0;
    lat_waiting = 0;
    for (int t = 0; t < 9000; t++) begin
      if (t % 2 == 0)
        offer(chunk_word(active[(t / 2) % 40], (t / 80), 1, junk()));
      else
        offer(chunk_word(z, t / 2, 1, junk()));
    end
    slot_start = -100;
    slot_watch = 1;
    wait_offers();
    slot_watch = 0;
    read_sweep(l1, m1);
    wait_quiet();
    for (int i = 0; i < 8; i++)
      if (words_of[stalled[i]] != 4 || aborts_of[stalled[i]] != 1)
        fail($sformatf("stalled id %0d in the saturated bank carried %0d words, %0d aborts",
                       stalled[i], words_of[stalled[i]], aborts_of[stalled[i]]));
    if (lat_waiting != 0 || lat_min != 9 || lat_max != 9)
      fail($sformatf("saturated bank latency %0d to %0d, %0d events waited", lat_min, lat_max, lat_waiting));
    if (m1 == 0 || m1 * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles with a saturated bank", m1));
    $display("note: saturated bank sweep max %0d cycles", m1);
    for (int i = 0; i < 40; i++)
      send(close_word(active[i], junk()));
    send(close_word(z, junk()));
    wait_quiet();

    // scan slots and dropped entries in every slice
    reg_write(REG_RETRY_LIMIT, 32'h7);
    slot_slices(SLOT_CYCLES);

    // a failed path: every open transfer stalls in one sweep
    // The scanners stop while the transfers are loaded, so that none times
    // out before its first chunk, whatever the tick phase.
    set_config(2, 8'hFF, 2);
    reg_write(REG_CTRL, 32'h0);
    clear_word_counts();
    n = 0;
    for (int i = 0; i < 288; i++) begin
      failed[i] = make_id(i % 8, (i / 8) % 2, 40 + i / 16);
      offer(open_word(failed[i], 50, (i % 9 == 0) ? 8'h02 : 8'h06, junk()));
    end
    for (int i = 0; i < 288; i++)
      offer(chunk_word(failed[i], 0, 1, junk()));
    wait_quiet();
    reg_write(REG_PATH_MASK, 32'hFD);
    reg_write(REG_CTRL, 32'h3);
    rtx_mode = RTX_RANDOM;
    rtx_permille = 850;
    wait_cycles(3000);
    read_sweep(l1, m1);
    rtx_mode = RTX_ON;
    for (int i = 0; i < 288; i++)
      expect_done(failed[i], (i % 9 == 0) ? 0 : 2, 20000, "failed path");
    if (m1 == 0 || m1 * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles after a failed path", m1));
    $display("note: failed path sweep max %0d cycles", m1);
    check_sweep_bound("failed path");
  endtask

  // ==========================================================================
  // Test: forwarding between a read and its merge
  // ==========================================================================

  task automatic xyx(int spacing, int variant, bit same_bank, int base, bit follow);
    int x;
    int y;
    int wv[4];
    x = make_id(0, 0, base);
    y = make_id(0, same_bank ? 0 : 1, base + 1);
    for (int i = 0; i < 4; i++)
      wv[i] = make_id(0, 0, base + 2 + i);
    send(open_word(x, 64, 8'hFF, junk()));
    send(open_word(y, 64, 8'hFF, junk()));
    for (int i = 0; i < 4; i++)
      send(open_word(wv[i], 64, 8'hFF, junk()));
    idle(6);

    // traffic ahead that moves the write-buffer drain
    case (variant)
      1, 2, 3: begin
        for (int i = 0; i < variant; i++) begin
          offer(chunk_word(wv[i], 0, 2, junk()));
          idle(1);
        end
      end
      4, 5: begin
        for (int i = 0; i < variant - 3; i++) begin
          offer(chunk_word(wv[i], 0, 2, junk()));
          offer(chunk_word(wv[i], 2, 2, junk()));
          idle(1);
        end
      end
      6: begin
        offer(chunk_word(x, 40, 2, junk()));
        idle(1);
      end
      7: begin
        offer(chunk_word(wv[0], 0, 2, junk()));
        idle(2);
        offer(chunk_word(wv[1], 0, 2, junk()));
        idle(2);
      end
      default: ;
    endcase

    offer(chunk_word(x, 0, 4, junk()));
    if (follow)
      offer(chunk_word(x, 4, 4, junk()));
    idle(spacing - 1);
    offer(chunk_word(y, 0, 4, junk()));
    idle(spacing - 1);
    offer(chunk_word(x, follow ? 8 : 4, 4, junk()));
    idle(spacing - 1);
    offer(chunk_word(y, 4, 4, junk()));
    idle(spacing - 1);
    offer(chunk_word(x, follow ? 12 : 8, 4, junk()));
    idle(spacing - 1);
    offer(chunk_word(wv[0], 10, 2, junk()));
    idle(8);
    send(chunk_word(x, 0, 16, junk()));
    send(chunk_word(y, 0, 8, junk()));
    send(close_word(x, junk()));
    send(close_word(y, junk()));
    for (int i = 0; i < 4; i++)
      send(close_word(wv[i], junk()));
  endtask

  // Metadata writes three edges apart in a slice, with a fourth edge after every tenth, keep
  // moving the sweep's read phase against them. A refresh that meets an event write on its bank
  // goes into the held write, so with no release a visit takes at most five edges (a wait for
  // the read, three for the visit, one for the held write) and a sweep at most 1,280 cycles.
  task automatic refresh_churn(int first, int count, int cycles);
    int last;
    int max;
    reg_write(REG_TIMEOUT, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    for (int a = 0; a < 120; a++)
      for (int k = 0; k < count; k++)
        offer(open_word(make_id(first + k, 1, a), 4000, 8'hFF, junk()));
    for (int a = 0; a < 120; a++)
      for (int k = 0; k < count; k++)
        offer(chunk_word(make_id(first + k, 1, a), 0, 1, junk()));
    wait_quiet();

    // the counters restart with the scanners, which then meet 120 activity bits
    for (int n = 0; n < cycles / 3; n++) begin
      for (int k = 0; k < 3; k++)
        if (k >= count)
          idle(1);
        else if ((n / 56) % 2 == 0)
          offer(open_word(make_id(first + k, 1, 200 + n % 56), 64, 8'hFF, junk()));
        else
          offer(close_word(make_id(first + k, 1, 200 + n % 56), junk()));
      if (n % 10 == 9)
        idle(1);
    end
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(cycles - 300);
    read_sweep(last, max);
    if (max == 0 || max > 1280)
      fail($sformatf("SWEEP_MAX %0d cycles during metadata writes three edges apart in slices %0d to %0d, expected 1 to 1280",
                     max, first, first + count - 1));
    wait_offers();
    wait_cycles(1000);
    read_sweep(last, max);
    $display("note: sweep last %0d max %0d cycles after metadata writes three edges apart in slices %0d to %0d",
             last, max, first, first + count - 1);
    if (max > 1280)
      fail($sformatf("SWEEP_MAX %0d cycles after metadata writes three edges apart in slices %0d to %0d, expected at most 1280",
                     max, first, first + count - 1));
    for (int k = 0; k < count; k++) begin
      for (int a = 0; a < 120; a++)
        offer(close_word(make_id(first + k, 1, a), junk()));
      for (int a = 200; a < 256; a++)
        offer(close_word(make_id(first + k, 1, a), junk()));
    end
    wait_quiet();
    reg_write(REG_TIMEOUT, 32'h1);
  endtask

  // Reads of one bank at every other cycle refuse a record fetch at most once in a row, so no
  // scan slot is due, and an event offered at every cycle is accepted at every cycle.
  task automatic single_refusals(int s0, int s1, int cycles);
    reg_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      send(open_word(make_id(s0, 0, 20 + 29 * i), 64, 8'hFF, junk()));
      send(open_word(make_id(s1, 0, 20 + 29 * i), 64, 8'hFF, junk()));
    end
    wait_quiet();
    wait_cycles(300);
    for (int n = 0; n < cycles / 2; n++) begin
      offer(chunk_word(make_id(s0, 0, 250 + n % 2), 0, 1, junk()));
      offer(chunk_word(make_id(s1, 0, 250 + n % 2), 0, 1, junk()));
    end
    meas_cycles = 0;
    meas_accepts = 0;
    meas_offered = 0;
    meas_on = 1;
    reg_write(REG_CTRL, 32'h1);
    wait_offers();
    meas_on = 0;
    if (meas_accepts != meas_offered)
      fail($sformatf("%0d of %0d events offered beside single fetch refusals in slices %0d and %0d were not taken at once",
                     meas_offered - meas_accepts, meas_offered, s0, s1));
    for (int i = 0; i < 8; i++) begin
      send(close_word(make_id(s0, 0, 20 + 29 * i), junk()));
      send(close_word(make_id(s1, 0, 20 + 29 * i), junk()));
    end
    wait_quiet();
  endtask

  task automatic test_forward();
    int base;
    int s;
    stop_cycle = 60000;
    init_run();
    set_config(1, 8'hFF, 7);
    for (int pass = 0; pass < 2; pass++) begin

      // stalled entries in both banks of the slice keep its scanner reading records
      if (pass == 1)
        for (int i = 0; i < 12; i++) begin
          send(open_word(make_id(0, i % 2, 240 + i), 300, 8'hFF, junk()));
          send(chunk_word(make_id(0, i % 2, 240 + i), 0, 1, junk()));
        end
      base = 0;
      for (int spacing = 2; spacing <= 4; spacing++)
        for (int variant = 0; variant < 8; variant++)
          for (int same = 0; same < 2; same++)
            for (int follow = 0; follow < 2; follow++) begin
              xyx(spacing, variant, same, base, follow);
              base = (base + 7) % 230;
              wait_offers();
            end
      wait_quiet();
    end

    // the same few transfers again and again on a saturated bank, which keeps both buffer entries full
    begin
      int set[5];
      int nxt[5];
      int z;
      int k;
      int prior;
      z = make_id(1, 1, 3);
      send(open_word(z, 60000, 8'h01, junk()));
      for (int i = 0; i < 5; i++) begin
        set[i] = make_id(0, 0, 100 + 9 * i);
        nxt[i] = 0;
        send(open_word(set[i], 60000, 8'hFF, junk()));
      end
      wait_quiet();
      prior = -1;
      for (int t = 0; t < 6000; t++) begin
        if (t % 2 == 1)
          offer(chunk_word(z, t / 2, 1, junk()));
        else begin
          do
            k = rng.below(rng.chance(500) ? 2 : 5);
          while (k == prior);
          prior = k;
          if (rng.chance(150)) begin
            offer(chunk_word(set[k], nxt[k] + 2, 1, junk()));
          end else begin
            offer(chunk_word(set[k], nxt[k], 1 + rng.below(2), junk()));
            nxt[k] += 2;
          end
        end
      end
      wait_quiet();
      for (int i = 0; i < 5; i++)
        send(close_word(set[i], junk()));
      send(close_word(z, junk()));
    end

    for (int i = 0; i < 12; i++)
      send(close_word(make_id(0, i % 2, 240 + i), junk()));
    wait_quiet();

    // refresh placement against metadata writes
    refresh_churn(0, 3, 4200);
    refresh_churn(3, 3, 4200);
    refresh_churn(6, 2, 4200);
  endtask

  // ==========================================================================
  // Test: events racing the scanner
  // ==========================================================================

  // Each stalled transfer is resent once a sweep, so the next release can be predicted from
  // the last two words, and a record-changing event is aimed a few cycles ahead of it.
  task automatic aimed_races(int cycles, int base);
    int ids[64];
    int count[64];
    int w1[64];
    int w2[64];
    int aim[64];
    int kind[64];
    int nxt[64];
    int shift;
    int aimed;
    int period;
    set_config(1, 8'hFF, 7);
    for (int i = 0; i < 64; i++) begin
      ids[i] = make_id(i % 8, (i / 8) % 2, base + i / 16);
      offer(close_word(ids[i], junk()));
      offer(open_word(ids[i], 4000, 8'hFF, junk()));
      offer(chunk_word(ids[i], 0, 1, junk()));
      count[i] = words_of[ids[i]];
      w1[i] = -1;
      w2[i] = -1;
      aim[i] = -1;
      nxt[i] = 1;
    end
    shift = 0;
    aimed = 0;
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      for (int i = 0; i < 64; i++) begin
        if (words_of[ids[i]] != count[i]) begin
          count[i] = words_of[ids[i]];
          w1[i] = w2[i];
          w2[i] = last_word_edge[ids[i]];
          if (aborts_of[ids[i]] != 0 && word_log[word_log.size() - 1][0] && word_log[word_log.size() - 1][39:28] == ids[i]) begin
            offer(open_word(ids[i], 4000, 8'hFF, junk()));
            offer(chunk_word(ids[i], 0, 1, junk()));
            nxt[i] = 1;
            w1[i] = -1;
            w2[i] = -1;
            aim[i] = -1;
          end
        end
        period = w2[i] - w1[i];
        if (aim[i] < 0 && w1[i] >= 0 && period > 250 && period < 2000) begin
          aim[i] = w2[i] + period - 2 - shift;
          kind[i] = rng.below(10);
          shift = (shift + 1) % 24;
        end
        if (aim[i] >= 0 && cyc >= aim[i]) begin
          aimed++;
          if (kind[i] < 7) begin
            offer(chunk_word(ids[i], nxt[i], 1, junk()));
            nxt[i]++;
          end else if (kind[i] < 8) begin
            offer(chunk_word(ids[i], 0, 4000, junk()));
            offer(close_word(ids[i], junk()));
            offer(open_word(ids[i], 4000, 8'hFF, junk()));
            offer(chunk_word(ids[i], 0, 1, junk()));
            nxt[i] = 1;
          end else begin
            offer(close_word(ids[i], junk()));
            offer(open_word(ids[i], 3000, 8'h10 << kind[i] % 2, junk()));
            offer(chunk_word(ids[i], 0, 1, junk()));
            nxt[i] = 1;
          end
          w1[i] = -1;
          w2[i] = -1;
          aim[i] = -1;
        end
      end
    end
    wait_quiet();
    for (int i = 0; i < 64; i++)
      offer(close_word(ids[i], junk()));
    wait_quiet();
    $display("note: %0d events aimed at predicted releases", aimed);
  endtask

  task automatic test_race();
    int n;
    int grp;
    int order[256];
    int t;
    int id;
    int ids[48];
    int decisive[48];
    int kind[48];
    int done[48];
    int rr[8];
    bit [47:0] w;
    stop_cycle = 200000;
    init_run();
    clear_word_counts();

    // refresh visits against completion, close and reopen
    set_config(4, 8'hFF, 3);
    n = 1024;
    for (grp = 0; grp < n / 256; grp++) begin
      for (int i = 0; i < 256; i++)
        offer(open_word(grp * 256 + i, 64, 8'h01, junk()));
      for (int i = 0; i < 256; i++) begin
        offer(chunk_word(grp * 256 + i, 0, 1, junk()));
        order[i] = i;
      end
      for (int i = 255; i > 0; i--) begin
        t = rng.below(i + 1);
        id = order[i];
        order[i] = order[t];
        order[t] = id;
      end
      for (int i = 0; i < 256; i++) begin
        id = grp * 256 + order[i];
        case (id % 4)
          0: offer(chunk_word(id, 1, 63, junk()));
          1: offer(close_word(id, junk()));
          2: begin
            offer(close_word(id, junk()));
            offer(open_word(id, 48, 8'h80, junk()));
          end
          default: offer(chunk_word(id, 1, 1, junk()));
        endcase
      end
    end
    wait_quiet();
    reg_write(REG_TIMEOUT, 32'h1);
    for (int i = 0; i < n; i++)
      if (i % 4 == 2 || i % 4 == 3)
        wait_words(i, 4, 12000, "after the refresh race");
    wait_cycles(2000);
    for (int i = 0; i < n; i++)
      if ((i % 4 == 0 || i % 4 == 1) && words_of[i] != 0)
        fail($sformatf("id %0d carried %0d words after its %s", i, words_of[i], (i % 4 == 0) ? "completion" : "close"));
    for (int i = 0; i < n; i += 4)
      offer(close_word(i, junk()));
    wait_quiet();

    // pending resends and aborts against events of their transfer
    for (int round = 0; round < 8; round++) begin
      set_config(1, 8'hFF, (round % 2 == 0) ? 0 : 7);
      for (int i = 0; i < 48; i++) begin
        ids[i] = make_id(i % 8, (i / 8) % 2, 100 + (i / 16) + 3 * round);
        offer(open_word(ids[i], 32, 8'hFF, junk()));
        offer(chunk_word(ids[i], 0, 1, junk()));
        decisive[i] = rng.range(150, 900);
        kind[i] = rng.below(4);
        done[i] = 0;
      end
      for (int s = 0; s < 8; s++)
        rr[s] = 0;
      for (t = 0; t < 1000; t++) begin
        int s;
        int k;
        s = t % 8;
        k = s + 8 * rr[s];
        rr[s] = (rr[s] + 1) % 6;
        if (!done[k] && t >= decisive[k]) begin
          done[k] = 1;
          case (kind[k])
            0: offer(chunk_word(ids[k], 1, 31, junk()));
            1: offer(close_word(ids[k], junk()));
            2: begin
              offer(close_word(ids[k], junk()));
              offer(open_word(ids[k], 16, 8'h10, junk()));
            end
            default: offer(chunk_word(ids[k], 1, 2, junk()));
          endcase
        end else if (!done[k])
          offer(chunk_word(ids[k], 0, 1, junk()));
        else
          idle(1);
      end
      wait_quiet();
      wait_cycles(3000);
      for (int i = 0; i < 48; i++) begin
        send(chunk_word(ids[i], 0, 1, junk()));
        send(close_word(ids[i], junk()));
      end
      wait_quiet();
      drain_words(3000);
    end
    // events aimed at resends about to be released
    aimed_races(24000, 180);

    $display("note: race words with an event of the same id within 12 cycles %0d, aborts seen first by events %0d, events resolved before an abort %0d",
             near_miss, model.aborts_inferred, model.cut_resolved_pre);
  endtask

  // ==========================================================================
  // Test: event windows of a release and of a refresh
  // ==========================================================================

  // One stalled transfer per slice, far apart in address, is resent once a sweep. From the last
  // two words the next one is predicted, and one duplicate chunk is placed at a chosen offset
  // from it. A release probe expects the word to be dropped when the duplicate is in the slice
  // at release. A refresh probe first sets the activity bit, so that the visit refreshes
  // instead of stalling, and a duplicate in the refresh window keeps the bit set, which moves
  // the next resend one sweep later.
  localparam int W_ANCHOR0 = 0;
  localparam int W_ANCHOR1 = 1;
  localparam int W_RELEASE = 2;
  localparam int W_REFRESH = 3;
  localparam int W_DONE    = 4;
  localparam int W_LEFT    = 5;

  task automatic window_probes(bit refresh, int first, int last, int rounds,
                               ref int hits[128], ref int runs[128]);
    int x[8];
    int state[8];
    int seen[8];
    int h1[8];
    int h2[8];
    int pred[8];
    int nxt[8];
    int aim[8];
    int step[8];
    int progress_at[8];
    int dup_at[8];
    int done;
    int t;
    int o;
    int hp;
    int period;
    for (int i = 0; i < 8; i++) begin
      x[i] = make_id(i, 0, 10 + 31 * i);
      send(open_word(x[i], 4000, 8'hFF, junk()));
      send(chunk_word(x[i], 0, 2, junk()));
      state[i] = W_ANCHOR0;
      seen[i] = present_count[x[i]];
      nxt[i] = 2;
      step[i] = i;
      progress_at[i] = -1;
      dup_at[i] = -1;
    end
    done = 0;
    t = 0;
    while (done < 8 && t < 200000) begin
      @(posedge clk);
      t++;
      for (int i = 0; i < 8; i++) begin

        // scheduled events
        if (cyc == progress_at[i]) begin
          offer(chunk_word(x[i], nxt[i], 1, junk()));
          nxt[i]++;
        end
        if (cyc == dup_at[i])
          offer(chunk_word(x[i], 0, 1, junk()));

        // release probe outcome, once the duplicate has its status
        if ((state[i] == W_RELEASE || state[i] == W_LEFT) && cyc > pred[i] + 40) begin
          o = issue_of[x[i]] + 1 - pred[i];
          if (o >= -64 && o < 64) begin
            runs[o + 64]++;
            if (state[i] == W_LEFT)
              hits[o + 64]++;
          end
          state[i] = (state[i] == W_LEFT) ? W_ANCHOR1 : W_ANCHOR0;
        end
        if (state[i] == W_ANCHOR0 && step[i] >= rounds * 8 + i) begin
          state[i] = W_DONE;
          done++;
        end

        if (present_count[x[i]] == seen[i] || state[i] == W_DONE)
          continue;
        seen[i] = present_count[x[i]];
        hp = last_present_edge[x[i]];

        // reopen after an abort
        if (last_present_abort[x[i]]) begin
          send(open_word(x[i], 4000, 8'hFF, junk()));
          send(chunk_word(x[i], 0, 2, junk()));
          nxt[i] = 2;
          state[i] = W_ANCHOR0;
          continue;
        end

        case (state[i])
          W_RELEASE: begin
            h1[i] = hp;
            state[i] = (hp <= pred[i] + 2) ? W_LEFT : W_ANCHOR1;
          end
          W_REFRESH: begin
            o = issue_of[x[i]] + 1 - pred[i];
            if (o >= -64 && o < 64) begin
              runs[o + 64]++;
              if (hp > pred[i] + (h2[i] - h1[i]) * 3 / 2)
                hits[o + 64]++;
            end
            h1[i] = hp;
            state[i] = W_ANCHOR1;
          end
          W_ANCHOR0: begin
            h1[i] = hp;
            state[i] = W_ANCHOR1;
          end
          default: begin
            h2[i] = hp;
            period = h2[i] - h1[i];
            if (period < 600 || period > 1200 || step[i] >= rounds * 8 + i) begin
              h1[i] = hp;
              state[i] = (step[i] >= rounds * 8 + i) ? W_ANCHOR0 : W_ANCHOR1;
            end else begin
              aim[i] = first + (step[i] % (last - first + 1));
              step[i] += 8;
              pred[i] = h2[i] + period;
              dup_at[i] = pred[i] + aim[i] - 4;
              if (refresh) begin
                progress_at[i] = h2[i] + period / 2;
                state[i] = W_REFRESH;
              end else
                state[i] = W_RELEASE;
            end
          end
        endcase
      end
    end
    if (done < 8)
      fail($sformatf("window probes: %0d of 8 slices finished", done));
    for (int i = 0; i < 8; i++)
      send(close_word(x[i], junk()));
    wait_quiet();
  endtask

  task automatic test_window();
    int hits[128];
    int runs[128];
    int cancel[128];
    int tries[128];
    int low;
    string line;
    stop_cycle = 80000;
    init_run();
    set_config(1, 8'hFF, 7);
    clear_word_counts();

    // every activity bit set, refreshed and stalled
    // Each batch spreads its addresses over the sweep, so that the pending lists keep up. An
    // address holds one open transfer at a time, so every refresh writes one bank alone.
    for (int b = 0; b < 8; b++) begin
      for (int a = b; a < 256; a += 8)
        for (int i = 0; i < 16; i++)
          offer(open_word(make_id(i % 8, i / 8, (a + 4 * (i / 8)) % 256), 64, 8'hFF, junk()));
      for (int a = b; a < 256; a += 8)
        for (int i = 0; i < 16; i++)
          offer(chunk_word(make_id(i % 8, i / 8, (a + 4 * (i / 8)) % 256), 0, 1, junk()));
      wait_quiet();
      for (int a = b; a < 256; a += 8)
        for (int i = 0; i < 16; i++)
          wait_words(make_id(i % 8, i / 8, (a + 4 * (i / 8)) % 256), 1, 4000, "activity bit");
      for (int a = b; a < 256; a += 8)
        for (int i = 0; i < 16; i++)
          offer(close_word(make_id(i % 8, i / 8, (a + 4 * (i / 8)) % 256), junk()));
      wait_quiet();
    end
    drain_words(3000);
    clear_word_counts();

    // release probes
    for (int k = 0; k < 128; k++) begin
      hits[k] = 0;
      runs[k] = 0;
      cancel[k] = 0;
      tries[k] = 0;
    end
    window_probes(0, -23, 5, 4, hits, runs);
    line = "";
    for (int k = 64 - 24; k < 64 + 6; k++)
      line = {line, $sformatf(" %0d:%0d/%0d", k - 64, hits[k], runs[k])};
    $display("note: release probes, offset:sent/probes%s", line);
    if (runs[64 - 4] == 0 || runs[64 - 3] == 0)
      fail("release probes missed the input register at release");
    for (int o = -3; o <= 4; o++)
      if (hits[o + 64] != runs[o + 64])
        fail($sformatf("word dropped with a duplicate that entered the slice %0d edges after release", o + 3));
    low = -4;
    while (low > -60 && runs[low - 1 + 64] > 0 && hits[low - 1 + 64] == 0)
      low--;
    if (runs[low - 1 + 64] == 0)
      fail("release probes did not reach the start of the window");

    // The refresh window opens at the scanner's read, as the release window does, and ends with
    // the event that enters the input register at the refresh write, six edges in all.
    window_probes(1, -23, -3, 3, cancel, tries);
    line = "";
    for (int k = 64 - 24; k < 64 - 2; k++)
      line = {line, $sformatf(" %0d:%0d/%0d", k - 64, cancel[k], tries[k])};
    $display("note: refresh probes, offset:cancelled/probes%s", line);
    for (int o = low - 1; o <= low + 6; o++)
      if (tries[o + 64] == 0)
        fail($sformatf("no refresh probe at offset %0d", o));
      else if ((o >= low && o <= low + 5) != (cancel[o + 64] != 0))
        fail($sformatf("refresh with a duplicate at offset %0d %s, window expected from %0d to %0d",
                       o, cancel[o + 64] ? "cancelled" : "placed", low, low + 5));
  endtask

  // ==========================================================================
  // Test: contention, random back-pressure and configuration changes
  // ==========================================================================

  task automatic test_mixed();
    stop_cycle = 60000;
    init_run();
    set_config(1, 8'hFF, 3);
    g_spread = 0;
    g_abandon_permille = 150;
    g_error_permille = 60;
    scramble = 1;
    gen_mode = GEN_WORKLOAD;
    rtx_mode = RTX_RANDOM;
    rtx_permille = 600;
    for (int k = 0; k < 8; k++) begin
      wait_cycles(1200);
      case (k % 4)
        0: reg_write(REG_PATH_MASK, rng.range(1, 255));
        1: reg_write(REG_RETRY_LIMIT, rng.range(1, 5));
        2: reg_write(REG_TIMEOUT, rng.range(1, 3));
        default: reg_write(REG_PATH_MASK, 8'hFF);
      endcase
    end
    gen_mode = GEN_OFF;
    rtx_mode = RTX_ON;
    wait_quiet();
    drain_words(6000);
    read_counters();
    scramble = 0;
  endtask

  // ==========================================================================
  // Test: every open transfer stalled in one sweep, at full event load
  // ==========================================================================

  // Bank 0 of every slice holds 256 transfers, opened with the scanners stopped and never given a
  // chunk, so that all of them are stalled when the scanners resume and again at every later
  // sweep until their retry limit. Opens and closes in bank 1 write metadata at every other
  // cycle in two slices at a time, the pair moving on after each window, while the pending lists
  // release at the grant rate. A last phase stalls slice 0 alone, which is then granted at every
  // third edge.
  localparam int STALL_WINDOW = 2100;

  task automatic stall_load(int slices);
    clear_word_counts();
    reg_write(REG_CTRL, 32'h0);
    for (int a = 0; a < 256; a++)
      for (int s = 0; s < slices; s++)
        offer(open_word(make_id(s, 0, a), 4000, 8'hFF, junk()));
    wait_quiet();
    wait_cycles(800);
  endtask

  task automatic stall_close(int slices);
    for (int a = 0; a < 256; a++)
      for (int s = 0; s < slices; s++)
        offer(close_word(make_id(s, 0, a), junk()));
    wait_quiet();
    drain_words(4000);
  endtask

  task automatic stall_churn(int pairs, int window);
    int s;
    int n[8];
    int a;
    for (int k = 0; k < 8; k++)
      n[k] = 0;
    for (int pair = 0; pair < pairs; pair++)
      for (int t = 0; t < window; t++) begin
        s = 2 * pair + t % 2;
        a = 64 + n[s] % 16 + 16 * (n[s] / 32 % 8);
        if ((n[s] / 16) % 2 == 0)
          offer(open_word(make_id(s, 1, a), 64, 8'hFF, junk()));
        else
          offer(close_word(make_id(s, 1, a), junk()));
        n[s]++;
      end
    wait_offers();
  endtask

  task automatic test_stall();
    int last;
    int high_max;
    int toggle_max;
    int one_max;
    int silent;
    stop_cycle = 60000;
    init_run();
    set_config(2, 8'hFF, 7);

    // every slice, rtx_ready high
    stall_load(8);
    reg_write(REG_CTRL, 32'h3);
    stall_churn(4, STALL_WINDOW);
    read_sweep(last, high_max);
    silent = 0;
    for (int a = 0; a < 256; a++)
      for (int s = 0; s < 8; s++)
        if (words_of[make_id(s, 0, a)] == 0)
          silent++;
    for (int s = 0; s < 8; s++)
      if (slice_words[s] < 256)
        fail($sformatf("slice %0d sent %0d words with all its transfers stalled", s, slice_words[s]));

    // every slice, rtx_ready toggling
    reg_write(REG_CTRL, 32'h3);
    rtx_mode = RTX_RANDOM;
    rtx_permille = 500;
    stall_churn(4, STALL_WINDOW);
    read_sweep(last, toggle_max);
    rtx_mode = RTX_ON;
    stall_close(8);
    $display("note: mass stall, transfers without a word while rtx_ready was high %0d of 2048, %0d resends, %0d aborts",
             silent, n_resend, n_abort);

    // slice 0 alone
    stall_load(1);
    reg_write(REG_CTRL, 32'h3);
    stall_churn(1, 2 * STALL_WINDOW);
    read_sweep(last, one_max);
    if (slice_words[0] < 2 * STALL_WINDOW / 8)
      fail($sformatf("slice 0 sent %0d words in %0d cycles, stalled alone", slice_words[0], 2 * STALL_WINDOW));
    $display("note: slice 0 stalled alone sent %0d words in %0d cycles", slice_words[0], 2 * STALL_WINDOW);
    stall_close(1);

    $display("note: mass stall sweep max %0d cycles with rtx_ready high, %0d toggling, %0d with slice 0 alone",
             high_max, toggle_max, one_max);
    $display("FIGURE stall_sweep_ns %0d", $rtoi(high_max * 1.111 + 0.5));
    $display("FIGURE stall_toggle_sweep_ns %0d", $rtoi(toggle_max * 1.111 + 0.5));
    $display("FIGURE stall_one_sweep_ns %0d", $rtoi(one_max * 1.111 + 0.5));
    if (high_max == 0 || high_max * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles with every transfer stalled, rtx_ready high", high_max));
    if (toggle_max == 0 || toggle_max * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles with every transfer stalled, rtx_ready toggling", toggle_max));
    if (one_max == 0 || one_max * 1.111 > 2000.0)
      fail($sformatf("SWEEP_MAX %0d cycles with slice 0 stalled alone", one_max));
  endtask

  // ==========================================================================
  // Test: event rate with stalled transfers in the busy record bank
  // ==========================================================================

  // Slices 2 and 5 each hold +stalled=N transfers on record bank 0 that never get a chunk, so
  // that they are resent at every sweep up to their retry limit, and eight long transfers on the
  // same bank. Single-block chunks of the sixteen long transfers then alternate between the two
  // slices at every edge, which leaves bank 0 of both without a free cycle. With +hot the first
  // long transfer of slice 2 is the only one opened and takes every chunk. The rate is a
  // measurement, so only a wrong word fails the test.
  localparam int BANKSTALL_EDGES = 20000;
  localparam int BANKSTALL_LONG  = 248;

  task automatic test_bankstall();
    int    slices[2];
    int    stalled;
    bit    hot;
    string load;
    int    long_ids[$];
    int    next_offset[16];
    int    turn;
    int    index;
    int    resends;
    int    aborts;
    int    words;
    int    last_word_at;
    int    accepted_at;
    int    tenths;
    int    last;
    int    max;

    if (!$value$plusargs("stalled=%d", stalled))
      stalled = 248;
    if (stalled < 0 || stalled > BANKSTALL_LONG) begin
      fail($sformatf("+stalled=%0d outside 0 to %0d", stalled, BANKSTALL_LONG));
      return;
    end
    hot = $test$plusargs("hot");
    load = "spread";
    if (hot)
      load = "hot";
    slices[0] = 2;
    slices[1] = 5;
    stop_cycle = 80000;
    init_run();
    set_config(1, 8'hFF, 7);
    reg_write(REG_CTRL, 32'h1);

    // stalled and long transfers, the two slices in turn
    for (int address = 0; address < stalled; address++)
      for (int k = 0; k < 2; k++)
        offer(open_word(make_id(slices[k], 0, address), 100, 8'hFF, junk()));
    for (int address = BANKSTALL_LONG; address < 256; address++)
      for (int k = 0; k < 2; k++)
        if (!hot || long_ids.size() == 0) begin
          long_ids.push_back(make_id(slices[k], 0, address));
          offer(open_word(long_ids[$], 65535, 8'hFF, junk()));
        end
    wait_quiet();
    for (int j = 0; j < 16; j++)
      next_offset[j] = 0;

    // measured window, counters and SWEEP_MAX cleared first
    reg_write(REG_CTRL, 32'h3);
    resends = n_resend;
    aborts = n_abort;
    meas_cycles = 0;
    meas_accepts = 0;
    meas_offered = 0;
    turn = 0;
    words = n_resend + n_abort;
    last_word_at = 0;
    accepted_at = 0;
    @(negedge clk);
    meas_on = 1;
    while (meas_offered < BANKSTALL_EDGES) begin
      if (n_resend + n_abort != words) begin
        words = n_resend + n_abort;
        last_word_at = meas_cycles;
        accepted_at = meas_accepts;
      end
      while (offer_q.size() < 4) begin
        index = turn % long_ids.size();
        offer(chunk_word(long_ids[index], next_offset[index], 1, junk()));
        next_offset[index]++;
        turn++;
      end
      @(negedge clk);
    end
    meas_on = 0;
    read_sweep(last, max);
    resends = n_resend - resends;
    aborts = n_abort - aborts;

    tenths = (meas_accepts * 10000 + meas_offered / 2) / meas_offered;
    $display("RATE bankstall stalled=%0d load=%s offered=%0d accepted=%0d permille=%0d.%0d sweep_max=%0d",
             stalled, load, meas_offered, meas_accepts, tenths / 10, tenths % 10, max);
    $display("note: bankstall window of %0d edges, %0d resends and %0d aborts taken, the last at edge %0d with %0d events accepted, sweep last %0d",
             meas_cycles, resends, aborts, last_word_at, accepted_at, last);
    if (max == 0)
      fail("SWEEP_MAX is 0 after the bankstall window");

    // every transfer closed, owed aborts drained
    wait_quiet();
    for (int address = 0; address < stalled; address++)
      for (int k = 0; k < 2; k++)
        offer(close_word(make_id(slices[k], 0, address), junk()));
    foreach (long_ids[j])
      offer(close_word(long_ids[j], junk()));
    wait_quiet();
    drain_words(4000);
  endtask

  // ==========================================================================
  // Test: no unknown control output after minimum-length resets
  // ==========================================================================

  task automatic test_xcheck();
    bit [31:0] d;
    stop_cycle = 5000;
    start_resets(6, 4);
    wait_ready();
    for (int i = 0; i < 16; i++) begin
      offer(open_word(i, 8, 8'hFF, junk()));
      offer(chunk_word(i, 0, 4, junk()));
    end
    reg_write(REG_TIMEOUT, 32'h1);
    reg_read(REG_TIMEOUT, d);
    reg_read(REG_EVENTS, d);
    wait_cycles(600);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    pin_rng = new(seed * 7 + 3);

    cyc = 0;
    judging = 0;
    errors = 0;
    stop_cycle = 400000;
    offer_on = 0;
    offer_data = 0;
    scramble = 0;
    gen_mode = GEN_OFF;
    g_spread = 1;
    g_abandon_permille = 80;
    g_error_permille = 20;
    g_opened = 0;
    g_closed = 0;
    g_abandoned = 0;
    rtx_mode = RTX_ON;
    rtx_permille = 1000;
    rtx_hold = 0;
    rtx_low_cycles = 0;
    near_miss = 0;
    n_accept = 0;
    lat_min = 1 << 30;
    lat_max = 0;
    lat_waiting = 0;
    meas_on = 0;
    meas_cycles = 0;
    meas_accepts = 0;
    meas_offered = 0;
    core_in_reset = 0;
    slot_watch = 0;
    ready_was = 0;
    slot_start = -100;
    axi_in_reset = 0;
    core_release_edge = 0;
    evt_ready_rise = -1;
    mr_on = 0;
    mw_aw = 0;
    mw_w = 0;
    mw_done = 0;
    prev_bvalid = 0;
    prev_rvalid = 0;
    axi_reads_checked = 0;
    h_held_cnt = 0;
    edge_count_cyc = -1;
    core_low_edge = 0;
    core_high_edge = 100000;
    ready_edge_min = 100000;
    ready_edge_max = 0;
    clear_word_counts();
    core_reset_seen();
    regs_core_reset();

    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    evt_valid = 1'b0;
    evt_data = 48'd0;
    rtx_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_rready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 19'd0;

    case (test)
      "workload":     test_workload();
      "hot":          test_hot();
      "reset":        test_reset();
      "registers":    test_registers();
      "records":      test_records();
      "retry":        test_retry();
      "backpressure": test_backpressure();
      "forward":      test_forward();
      "race":         test_race();
      "mixed":        test_mixed();
      "window":       test_window();
      "stall":        test_stall();
      "bankstall":    test_bankstall();
      "xcheck":       test_xcheck();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet();
    wait_cycles(20);
    if (model.owed_count() != 0)
      drain_words(4000);
    $display("FIGURE cycles %0d", cyc);
    if (ready_edge_max > 0)
      $display("note: evt_ready first high at clk edge r%0d to r%0d after rst_n rose", ready_edge_min, ready_edge_max);
    $display("note: %0d events, %0d status words, %0d resends, %0d aborts, %0d AXI reads checked",
             n_accept, n_status, n_resend, n_abort, axi_reads_checked);
    if (total_errors() != 0)
      $display("BENCH FAIL %0d errors in test %s", total_errors(), test);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
