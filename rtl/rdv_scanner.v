// ============================================================================
// rdv_scanner.v  Timeout sweep, pending resends and retransmit port
// ============================================================================
`default_nettype none

module rdv_scanner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Configuration
    input  wire         cfg_scan_enable,
    input  wire [15:0]  cfg_timeout,
    input  wire [7:0]   cfg_path_mask,
    input  wire [2:0]   cfg_retry_limit,

    input  wire         init_done,
    output reg  [15:0]  now,

    // Events in flight
    input  wire         in_valid,
    input  wire [8:0]   in_index,
    input  wire         a_valid,
    input  wire [8:0]   a_index,
    input  wire         r_valid,
    input  wire [8:0]   r_index,
    input  wire         m_valid,
    input  wire [8:0]   m_index,
    input  wire         meta_valid,
    input  wire [2:0]   slice_number,

    // Metadata banks
    output wire         sweep_request,
    output reg  [7:0]   sweep_address,
    input  wire         sweep_grant,
    input  wire [31:0]  meta_rdata0,
    input  wire [31:0]  meta_rdata1,
    output wire [1:0]   refresh_request,
    output wire [31:0]  refresh_word0,
    output wire [31:0]  refresh_word1,
    input  wire [1:0]   refresh_grant,
    output reg          held_valid,
    output reg          held_bank,
    output reg  [7:0]   held_address,
    output wire [31:0]  held_word,
    input  wire         held_grant,

    // Activity flip-flops
    input  wire [1:0]   activity_bits,
    output wire [1:0]   activity_clear,

    // Record fetch
    output wire         fetch_request,
    output wire         fetch_bank,
    output wire [7:0]   fetch_address,
    input  wire         fetch_grant,
    input  wire         fetch_denied,
    input  wire [63:0]  record_head0,
    input  wire [63:0]  record_head1,

    // Write buffer
    input  wire [1:0]   buffer_valid,
    input  wire [8:0]   buffer_index0,
    input  wire [8:0]   buffer_index1,
    input  wire [63:0]  buffer_head0,
    input  wire [63:0]  buffer_head1,
    input  wire         abort_room,
    output wire         abort_valid,
    output wire [8:0]   abort_index,
    output wire         drain_urgent,

    // Retransmit port
    output reg          rtx_req,
    input  wire         rtx_grant,
    output reg          rtx_valid,
    output reg  [39:0]  rtx_data,

    output reg          bubble,
    output reg          sweep_done
);

    // ------------------------------------------------------------------------
    // Configuration, registered at the spine edge
    // ------------------------------------------------------------------------

    reg         scan_enable;
    reg  [15:0] timeout;
    reg  [7:0]  path_mask;
    reg  [2:0]  retry_limit;

    always @(posedge clk) begin
        scan_enable <= cfg_scan_enable;
        timeout     <= cfg_timeout;
        path_mask   <= cfg_path_mask;
        retry_limit <= cfg_retry_limit;
    end

    // ------------------------------------------------------------------------
    // Tick counter and age window
    // ------------------------------------------------------------------------

    reg  [7:0]  prescale;
    reg  [15:0] fresh_low;
    reg  [15:0] fresh_high;
    reg         fresh_wrap;
    reg         timeout_off;

    wire [16:0] window_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            prescale <= 8'd0;
            now      <= 16'd0;
        end else begin
            prescale <= prescale + 8'd1;
            if (prescale == 8'd255) begin
                now <= now + 16'd1;
            end
        end
    end

    // An entry is fresh while its timestamp lies in the last TIMEOUT ticks.
    // The window is registered, so ages are taken one cycle late.
    assign window_start = {1'b0, now} + 17'd1 - {1'b0, timeout};

    always @(posedge clk) begin
        fresh_low   <= window_start[15:0];
        fresh_wrap  <= window_start[16];
        fresh_high  <= now;
        timeout_off <= (timeout == 16'd0);
    end

    // ------------------------------------------------------------------------
    // Visit: read both metadata banks, then decide
    // ------------------------------------------------------------------------

    reg         visit_read;
    reg         visit_decide;
    reg  [1:0]  visit_hit;
    reg  [1:0]  visit_released;
    reg  [1:0]  visit_active;
    reg  [31:0] meta0;
    reg  [31:0] meta1;

    wire [1:0]  hit_in;
    wire [1:0]  hit_a;
    wire [1:0]  hit_r;
    wire [1:0]  hit_m;
    wire [1:0]  in_flight;
    wire        meta_clk;

    assign sweep_request = scan_enable & init_done & ~visit_read & ~visit_decide & ~held_valid;

    assign hit_in = {2{in_valid & (in_index[8:1] == sweep_address)}} & {in_index[0], ~in_index[0]};
    assign hit_a  = {2{a_valid  & (a_index[8:1]  == sweep_address)}} & {a_index[0],  ~a_index[0]};
    assign hit_r  = {2{r_valid  & (r_index[8:1]  == sweep_address)}} & {r_index[0],  ~r_index[0]};
    assign hit_m  = {2{m_valid  & (m_index[8:1]  == sweep_address)}} & {m_index[0],  ~m_index[0]};

    // An event of the index anywhere from the input register to the merge
    // register, or past the merge register since the read, cancels the visit.
    // So does a release of the index since the read, because the metadata
    // read before its held write would list the index again.
    assign in_flight = visit_hit | visit_released | hit_in | hit_a | hit_r | hit_m;

    rdv_clock_gate u_meta_gate (
        .clk     (clk),
        .enable  (visit_read),
        .scan_en (scan_en),
        .gclk    (meta_clk)
    );

    always @(posedge meta_clk) begin
        meta0 <= meta_rdata0;
        meta1 <= meta_rdata1;
    end

    // Decision per bank
    wire [1:0]  open_entry;
    wire [1:0]  complete_entry;
    wire [1:0]  live;
    wire [1:0]  above_low;
    wire [1:0]  below_high;
    wire [1:0]  fresh;
    wire [1:0]  listed;
    wire [1:0]  refresh;
    wire [1:0]  stall;
    wire [7:0]  allowed0;
    wire [7:0]  allowed1;
    wire [2:0]  path0;
    wire [2:0]  path1;
    wire        found0;
    wire        found1;
    wire [1:0]  give_up;

    assign open_entry     = {meta1[31], meta0[31]};
    assign complete_entry = {meta1[30], meta0[30]};
    assign live           = {2{visit_decide}} & open_entry & ~complete_entry;

    assign above_low[0]  = (meta0[15:0] >= fresh_low);
    assign above_low[1]  = (meta1[15:0] >= fresh_low);
    assign below_high[0] = (meta0[15:0] <= fresh_high);
    assign below_high[1] = (meta1[15:0] <= fresh_high);
    assign fresh         = fresh_wrap ? (above_low | below_high) : (above_low & below_high);

    assign refresh = live & visit_active & ~in_flight;
    assign stall   = live & ~visit_active & ~fresh & {2{~timeout_off}} & ~in_flight & ~listed;

    assign refresh_request = refresh;
    assign refresh_word0   = {2'b10, 3'd0, meta0[26:16], now};
    assign refresh_word1   = {2'b10, 3'd0, meta1[26:16], now};

    // Next path after the last one, in both masks
    assign allowed0 = meta0[23:16] & path_mask;
    assign allowed1 = meta1[23:16] & path_mask;

    rdv_slice_path u_path0 (
        .allowed (allowed0),
        .last    (meta0[26:24]),
        .path    (path0),
        .found   (found0)
    );

    rdv_slice_path u_path1 (
        .allowed (allowed1),
        .last    (meta1[26:24]),
        .path    (path1),
        .found   (found1)
    );

    assign give_up[0] = (meta0[29:27] >= retry_limit) | ~found0;
    assign give_up[1] = (meta1[29:27] >= retry_limit) | ~found1;

    // ------------------------------------------------------------------------
    // Refresh placement
    // ------------------------------------------------------------------------

    // A refresh that finds its bank taken waits in the held write; if that is
    // taken too, or a grant may need it, the visit is made again.
    wire [1:0] unplaced;
    wire       held_takes_refresh;
    wire       held_refresh_bank;
    wire [1:0] placed;
    wire       visit_again;
    wire       visit_end;

    assign unplaced           = refresh & ~refresh_grant;
    assign held_takes_refresh = (unplaced != 2'b00) & (unplaced != 2'b11) & ~held_valid & ~rtx_grant;
    assign held_refresh_bank  = unplaced[1];
    assign placed             = refresh_grant | (unplaced & {2{held_takes_refresh}});
    assign visit_again        = (unplaced != 2'b00) & ~held_takes_refresh;
    assign visit_end          = visit_decide & ~visit_again;

    assign activity_clear = placed;

    always @(posedge clk) begin
        if (!rst_n) begin
            visit_read    <= 1'b0;
            visit_decide  <= 1'b0;
            sweep_address <= 8'd0;
            sweep_done    <= 1'b0;
        end else begin
            visit_read   <= sweep_grant;
            visit_decide <= visit_read;
            sweep_done   <= visit_end & (sweep_address == 8'd255);
            if (visit_end) begin
                sweep_address <= sweep_address + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (sweep_grant) begin
            visit_active <= activity_bits;
            visit_hit    <= hit_m;
        end else begin
            visit_hit    <= visit_hit | hit_m;
        end
    end

    // ------------------------------------------------------------------------
    // Pending-resend list, oldest first
    // ------------------------------------------------------------------------

    reg  [3:0]  entry_valid;
    reg  [3:0]  entry_formed;
    reg  [3:0]  entry_hit;
    wire [8:0]  entry_index   [0:3];
    wire [2:0]  entry_retry   [0:3];
    wire [2:0]  entry_path    [0:3];
    wire        entry_abort   [0:3];
    wire [7:0]  entry_mask    [0:3];
    wire [15:0] entry_prefix  [0:3];
    wire [7:0]  entry_count   [0:3];
    reg  [1:0]  head;
    reg  [2:0]  count;
    reg  [2:0]  formed_count;

    wire [1:0]  tail;
    wire [1:0]  after_tail;
    wire [1:0]  next_head;
    wire [1:0]  fetch_slot;
    wire [2:0]  room;
    wire        insert0;
    wire        insert1;
    wire [3:0]  insert_first;
    wire [3:0]  insert_second;
    wire        first_bank;
    wire [3:0]  match_m;

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_match
            assign match_m[slot] = entry_valid[slot] & m_valid & (entry_index[slot] == m_index);
        end
    endgenerate

    assign listed[0] = |(entry_valid & {(entry_index[3] == {sweep_address, 1'b0}),
                                        (entry_index[2] == {sweep_address, 1'b0}),
                                        (entry_index[1] == {sweep_address, 1'b0}),
                                        (entry_index[0] == {sweep_address, 1'b0})});
    assign listed[1] = |(entry_valid & {(entry_index[3] == {sweep_address, 1'b1}),
                                        (entry_index[2] == {sweep_address, 1'b1}),
                                        (entry_index[1] == {sweep_address, 1'b1}),
                                        (entry_index[0] == {sweep_address, 1'b1})});

    // ------------------------------------------------------------------------
    // Release at a grant
    // ------------------------------------------------------------------------

    wire        granted;
    wire [8:0]  head_index;
    wire        head_ready;
    wire        head_in_flight;
    wire        head_dead;
    wire        held_free;
    wire        pop;
    wire        next_ready;
    wire [39:0] head_word;
    wire [30:0] head_meta;
    wire [1:0]  hit_release;

    assign head_index     = entry_index[head];
    assign head_ready     = entry_valid[head] & entry_formed[head];
    assign head_in_flight = (in_valid & (in_index == head_index))
                          | (a_valid  & (a_index  == head_index))
                          | (r_valid  & (r_index  == head_index))
                          | (m_valid  & (m_index  == head_index));
    assign head_dead      = head_ready & (entry_hit[head] | head_in_flight);
    assign held_free      = ~held_valid | held_grant;

    assign granted = rtx_grant & head_ready & ~head_dead & held_free & (~entry_abort[head] | abort_room);
    assign pop     = granted | head_dead;

    assign head_word = entry_abort[head] ? {head_index, slice_number, entry_prefix[head], 12'd1} :
                                           {head_index, slice_number, entry_prefix[head],
                                            entry_count[head], entry_path[head], 1'b0};

    // Metadata word of the release, without its complete flag
    assign head_meta = entry_abort[head] ? 31'd0 :
                       {1'b1, entry_retry[head] + 3'd1, entry_path[head], entry_mask[head], now};

    assign abort_valid  = granted & entry_abort[head];
    assign hit_release  = {2{granted & (head_index[8:1] == sweep_address)}} & {head_index[0], ~head_index[0]};
    assign abort_index  = head_index;
    assign drain_urgent = head_ready & entry_abort[head] & ~entry_hit[head];

    assign next_head  = head + 2'd1;
    assign next_ready = pop ? (entry_valid[next_head] & entry_formed[next_head] & ~entry_hit[next_head] & ~match_m[next_head]) :
                              (head_ready & ~head_dead);

    // A visit's decision is taken two edges after its read; releases of the
    // visited address in between are gathered here.
    always @(posedge clk) begin
        if (sweep_grant) begin
            visit_released <= hit_release;
        end else begin
            visit_released <= visit_released | hit_release;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rtx_req   <= 1'b0;
            rtx_valid <= 1'b0;
            rtx_data  <= 40'd0;
        end else begin
            rtx_req   <= next_ready;
            rtx_valid <= granted;
            rtx_data  <= granted ? head_word : 40'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Held metadata write
    // ------------------------------------------------------------------------

    reg  [30:0] held_bits;

    wire held_cancel;
    wire held_load;

    // A held word never has the complete flag set
    assign held_word = {held_bits[30], 1'b0, held_bits[29:0]};

    // An event write of the same index replaces the whole word
    assign held_cancel = held_valid & meta_valid & (m_index == {held_address, held_bank});
    assign held_load   = granted | held_takes_refresh;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= held_load | (held_valid & ~held_grant & ~held_cancel);
        end
    end

    always @(posedge clk) begin
        if (granted) begin
            held_bank    <= head_index[0];
            held_address <= head_index[8:1];
            held_bits    <= head_meta;
        end else if (held_takes_refresh) begin
            held_bank    <= held_refresh_bank;
            held_address <= sweep_address;
            held_bits    <= held_refresh_bank ? {refresh_word1[31], refresh_word1[29:0]} : {refresh_word0[31], refresh_word0[29:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Insertion of stalled entries
    // ------------------------------------------------------------------------

    assign tail        = head + count[1:0];
    assign after_tail  = tail + 2'd1;
    assign room        = 3'd4 - count;
    assign insert0     = stall[0] & (room != 3'd0);
    assign insert1     = stall[1] & (room > {2'd0, insert0});
    assign first_bank  = ~stall[0];

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_insert
            assign insert_first[slot]  = (insert0 | insert1) & (tail == slot);
            assign insert_second[slot] = insert0 & insert1 & (after_tail == slot);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Record fetch and request forming
    // ------------------------------------------------------------------------

    localparam [1:0] FETCH_IDLE    = 2'd0;
    localparam [1:0] FETCH_REQUEST = 2'd1;
    localparam [1:0] FETCH_WAIT    = 2'd2;
    localparam [1:0] FETCH_FORM    = 2'd3;

    reg  [1:0]  fetch_state;
    reg  [8:0]  target_index;
    reg  [31:0] fetched;

    wire        unformed;
    wire        target_dead;
    wire        buffer_hit0;
    wire        buffer_hit1;
    wire        requesting;
    wire        skip;
    wire        from_buffer;
    wire        fetched_clk;
    wire        fetched_load;
    wire [3:0]  form;
    wire [63:0] fetch_head;
    wire [15:0] gap_end;
    wire [15:0] gap;
    wire [7:0]  gap_count;

    // The oldest unformed entry is taken one cycle before its request
    assign fetch_slot   = head + formed_count[1:0];
    assign unformed     = (formed_count != count);
    assign requesting   = (fetch_state == FETCH_REQUEST);
    assign target_dead  = entry_hit[fetch_slot] | (m_valid & (m_index == target_index));
    assign buffer_hit0  = buffer_valid[0] & (buffer_index0 == target_index);
    assign buffer_hit1  = buffer_valid[1] & (buffer_index1 == target_index);

    // An entry already judged dead is formed without a read
    assign skip          = requesting & target_dead;
    assign from_buffer   = requesting & ~target_dead & (buffer_hit0 | buffer_hit1);
    assign fetch_request = requesting & ~target_dead & ~buffer_hit0 & ~buffer_hit1;
    assign fetch_bank    = target_index[0];
    assign fetch_address = target_index[8:1];

    always @(posedge clk) begin
        if ((fetch_state == FETCH_IDLE) & unformed) begin
            target_index <= entry_index[fetch_slot];
        end
    end

    assign fetched_load = from_buffer | (fetch_state == FETCH_WAIT);

    rdv_clock_gate u_fetched_gate (
        .clk     (clk),
        .enable  (fetched_load),
        .scan_en (scan_en),
        .gclk    (fetched_clk)
    );

    assign fetch_head = (fetch_state == FETCH_WAIT) ? (target_index[0] ? record_head1 : record_head0) :
                        buffer_hit0                 ? buffer_head0 :
                                                      buffer_head1;

    // The gap ends at the first extent, or at the length when none is used
    assign gap_end = (fetch_head[31:16] != fetch_head[15:0]) ? fetch_head[31:16] : fetch_head[63:48];

    always @(posedge fetched_clk) begin
        fetched <= {gap_end, fetch_head[47:32]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_state <= FETCH_IDLE;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    if (unformed) begin
                        fetch_state <= FETCH_REQUEST;
                    end
                end
                FETCH_REQUEST: begin
                    if (skip) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (from_buffer) begin
                        fetch_state <= FETCH_FORM;
                    end else if (fetch_grant) begin
                        fetch_state <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    fetch_state <= FETCH_FORM;
                end
                default: begin
                    fetch_state <= FETCH_IDLE;
                end
            endcase
        end
    end

    assign gap       = fetched[31:16] - fetched[15:0];
    assign gap_count = (gap[15:8] != 8'd0) ? 8'd255 : gap[7:0];

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_form
            assign form[slot] = ((fetch_state == FETCH_FORM) | skip) & (fetch_slot == slot);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // List state
    // ------------------------------------------------------------------------

    wire [3:0] popped;
    wire [2:0] inserted;
    wire       formed_now;

    assign popped     = {4{pop}} & (4'd1 << head);
    assign inserted   = {2'd0, insert0} + {2'd0, insert1};
    assign formed_now = (fetch_state == FETCH_FORM) | skip;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid  <= 4'd0;
            entry_formed <= 4'd0;
            entry_hit    <= 4'd0;
            head         <= 2'd0;
            count        <= 3'd0;
            formed_count <= 3'd0;
        end else begin
            entry_valid  <= (entry_valid & ~popped) | insert_first | insert_second;
            entry_formed <= (entry_formed & ~popped & ~insert_first & ~insert_second) | form;
            entry_hit    <= ((entry_hit | match_m) & ~popped & ~insert_first & ~insert_second);
            head         <= pop ? next_head : head;
            count        <= count - {2'd0, pop} + inserted;
            formed_count <= formed_count - {2'd0, pop} + {2'd0, formed_now};
        end
    end

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire        entry_clk;
            wire        form_clk;
            wire        second;
            reg  [8:0]  index;
            reg  [2:0]  retry;
            reg  [2:0]  path;
            reg         abort;
            reg  [7:0]  mask;
            reg  [15:0] prefix;
            reg  [7:0]  blocks;

            // Bank 1 data unless this is the tail slot and bank 0 stalled
            assign second = (tail != slot);

            rdv_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (insert_first[slot] | insert_second[slot]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            rdv_clock_gate u_form_gate (
                .clk     (clk),
                .enable  (form[slot]),
                .scan_en (scan_en),
                .gclk    (form_clk)
            );

            always @(posedge entry_clk) begin
                index <= {sweep_address, second | first_bank};
                retry <= (second | first_bank) ? meta1[29:27] : meta0[29:27];
                path  <= (second | first_bank) ? path1 : path0;
                abort <= (second | first_bank) ? give_up[1] : give_up[0];
                mask  <= (second | first_bank) ? meta1[23:16] : meta0[23:16];
            end

            always @(posedge form_clk) begin
                prefix <= fetched[15:0];
                blocks <= gap_count;
            end

            assign entry_index[slot]  = index;
            assign entry_retry[slot]  = retry;
            assign entry_path[slot]   = path;
            assign entry_abort[slot]  = abort;
            assign entry_mask[slot]   = mask;
            assign entry_prefix[slot] = prefix;
            assign entry_count[slot]  = blocks;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scan slot request
    // ------------------------------------------------------------------------

    // A fetch refused at two edges in a row asks for a scan slot. The next
    // request waits until the slot has passed the read stage.
    reg        denied_before;
    reg [3:0]  holdoff;

    wire       bubble_next;

    assign bubble_next = fetch_denied & denied_before & (holdoff == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            denied_before <= 1'b0;
            holdoff       <= 4'd0;
            bubble        <= 1'b0;
        end else begin
            denied_before <= fetch_denied;
            bubble        <= bubble_next;
            if (bubble_next) begin
                holdoff <= 4'd10;
            end else if (holdoff != 4'd0) begin
                holdoff <= holdoff - 4'd1;
            end
        end
    end

endmodule

`default_nettype wire
