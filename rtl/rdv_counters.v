// ============================================================================
// rdv_counters.v  Event, resend and sweep-length counters
// ============================================================================

`default_nettype none

module rdv_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,

  input  wire        sts_valid,
  input  wire [3:0]  sts_code,
  input  wire        rtx_take,
  input  wire        rtx_abort,

  input  wire        sweep_enable,
  input  wire [7:0]  slice_sweep_done,

  output wire [31:0] events,
  output wire [31:0] completions,
  output wire [31:0] drops,
  output wire [31:0] resends,
  output wire [31:0] aborts,
  output reg  [15:0] sweep_last,
  output reg  [15:0] sweep_max,
  output wire        saturated
);

  localparam [3:0] CODE_COMPLETE = 4'd2;
  localparam [3:0] CODE_DROPPED  = 4'd4;

  // ==========================================================================
  // Word counters
  // ==========================================================================

  wire [4:0]   count_step;
  wire [159:0] count_value;
  wire [4:0]   count_top;

  assign count_step[0] = sts_valid;
  assign count_step[1] = sts_valid & (sts_code == CODE_COMPLETE);
  assign count_step[2] = sts_valid & (sts_code == CODE_DROPPED);
  assign count_step[3] = rtx_take & ~rtx_abort;
  assign count_step[4] = rtx_take & rtx_abort;

  genvar counter;

  generate
    for (counter = 0; counter < 5; counter = counter + 1) begin : g_word
      reg  [15:0] low;
      reg  [15:0] high;
      wire        low_gclk;
      wire        high_gclk;
      wire        low_full;
      wire        high_full;
      wire        at_top;

      // A count at 0xFFFFFFFF holds until a clear or reset
      assign low_full  = &low;
      assign high_full = &high;
      assign at_top    = low_full & high_full;

      // The upper half is clocked only when the lower half wraps, which keeps
      // its carry off the lower half's adder and its flops idle.
      rdv_clock_gate u_low_gate (
        .clk     (clk),
        .enable  ((count_step[counter] & ~at_top) | clear | ~rst_n),
        .scan_en (scan_en),
        .gclk    (low_gclk)
      );

      rdv_clock_gate u_high_gate (
        .clk     (clk),
        .enable  ((count_step[counter] & low_full & ~high_full) | clear | ~rst_n),
        .scan_en (scan_en),
        .gclk    (high_gclk)
      );

      // The step of the clear cycle is lost
      always @(posedge low_gclk) begin
        if (!rst_n || clear) begin
          low <= 16'd0;
        end else begin
          low <= low + 16'd1;
        end
      end

      always @(posedge high_gclk) begin
        if (!rst_n || clear) begin
          high <= 16'd0;
        end else begin
          high <= high + 16'd1;
        end
      end

      assign count_value[counter*32 +: 32] = {high, low};
      assign count_top[counter] = at_top;
    end
  endgenerate

  // STATUS.SATURATED: some word counter holds 0xFFFFFFFF
  assign saturated = |count_top;

  assign events      = count_value[31:0];
  assign completions = count_value[63:32];
  assign drops       = count_value[95:64];
  assign resends     = count_value[127:96];
  assign aborts      = count_value[159:128];

  // ==========================================================================
  // Sweep length
  // ==========================================================================

  reg  [7:0]   sweep_pulse;
  reg  [7:0]   sweep_armed;
  reg  [7:0]   sweep_pending;
  reg  [15:0]  cycle_now;
  reg  [7:0]   picked;
  reg          length_valid;
  reg  [15:0]  length;
  wire [7:0]   sweep_measured;
  wire [7:0]   pick;
  wire [255:0] sweep_stamps;
  reg  [15:0]  pick_end;
  reg  [15:0]  pick_start;

  integer slice;

  // Pulses are registered at the east end of the spine
  always @(posedge clk) begin
    sweep_pulse <= slice_sweep_done;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_now <= 16'd0;
    end else begin
      cycle_now <= cycle_now + 16'd1;
    end
  end

  // The first pulse after reset or after the scanners resume only arms the
  // slice, because the sweep before it was not timed from its start.
  assign sweep_measured = sweep_pulse & sweep_armed & {8{sweep_enable}};

  always @(posedge clk) begin
    if (!rst_n || !sweep_enable) begin
      sweep_armed <= 8'd0;
    end else begin
      sweep_armed <= sweep_armed | sweep_pulse;
    end
  end

  // Stamps of the last two pulses of each slice
  genvar stamp;

  generate
    for (stamp = 0; stamp < 8; stamp = stamp + 1) begin : g_stamp
      reg  [15:0] sweep_start;
      reg  [15:0] sweep_end;
      wire        gclk;

      rdv_clock_gate u_gate (
        .clk     (clk),
        .enable  (sweep_pulse[stamp] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        sweep_start <= sweep_end;
        sweep_end   <= cycle_now;
      end

      assign sweep_stamps[stamp*32 +: 32] = {sweep_end, sweep_start};
    end
  endgenerate

  // Slices ending a sweep at the same edge are taken one per cycle, lowest
  // first. Sweeps last at least 256 cycles, so a slice is never pending twice.
  genvar choice;

  generate
    for (choice = 0; choice < 8; choice = choice + 1) begin : g_pick
      assign pick[choice] = sweep_pending[choice] & ~|(sweep_pending & ((8'd1 << choice) - 8'd1));
    end
  endgenerate

  always @(*) begin
    pick_end   = 16'd0;
    pick_start = 16'd0;
    for (slice = 0; slice < 8; slice = slice + 1) begin
      pick_end   = pick_end | (sweep_stamps[slice*32+16 +: 16] & {16{picked[slice]}});
      pick_start = pick_start | (sweep_stamps[slice*32 +: 16] & {16{picked[slice]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      sweep_pending <= 8'd0;
      picked        <= 8'd0;
      length_valid  <= 1'b0;
    end else begin
      sweep_pending <= (sweep_pending & ~pick) | sweep_measured;
      picked        <= pick;
      length_valid  <= (picked != 8'd0);
    end
  end

  always @(posedge clk) begin
    length <= pick_end - pick_start;
  end

  // Latest and longest sweep
  wire sweep_gclk;

  rdv_clock_gate u_sweep_gate (
    .clk     (clk),
    .enable  (length_valid | clear | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sweep_gclk)
  );

  always @(posedge sweep_gclk) begin
    if (!rst_n || clear) begin
      sweep_last <= 16'd0;
      sweep_max  <= 16'd0;
    end else begin
      sweep_last <= length;
      if (length > sweep_max) begin
        sweep_max <= length;
      end
    end
  end

endmodule

`default_nettype wire
