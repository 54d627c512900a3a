// ============================================================================
// frame_start.sv : frame start of one region in board time
// ============================================================================
module frame_start
  import rx_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [3:0] lane_raw,
  input  logic [2:0] arrival_offset,
  input  logic       report,

  input  logic [4:0] period,
  input  logic [3:0] fine,
  input  logic       label_valid,

  output logic       capture_toggle,
  output logic       capture_valid,
  output logic [8:0] capture_time
);

  // ==========================================================================
  // Sync search on lane 0
  // ==========================================================================
  // The pattern is kept for seven cycles. The report comes 5 - A(r) cycles
  // after it, or 6 - A(r) for a lane 0 read from its delayed copy.
  logic [3:0]      word_last, word_before;
  logic [10:0]     window;
  logic [3:0]      match;
  logic [1:0]      offset;
  logic            found, report_last, report_rise;
  logic [6:0][2:0] history;
  logic [2:0]      near, far;

  assign window = {lane_raw[2:0], word_last, word_before};

  always_comb begin
    offset = '0;
    for (int candidate = 0; candidate < 4; candidate++)
      match[candidate] = window[candidate +: 8] == SYNC_GROUPS;
    for (int candidate = 3; candidate >= 0; candidate--)
      if (match[candidate])
        offset = 2'(candidate);
  end

  assign found       = match != '0;
  assign near        = history[5 - int'(arrival_offset)];
  assign far         = history[6 - int'(arrival_offset)];
  assign report_rise = report && !report_last;

  always_ff @(posedge clk) begin
    word_last   <= lane_raw;
    word_before <= word_last;
    history     <= {history[5:0], {found, offset}};
    report_last <= report;
  end

  // ==========================================================================
  // Board time of frame bit 0
  // ==========================================================================
  // Label of the report cycle plus the bit position, less 4 UI for the
  // delayed copy. A region reports MARKER_BEAT link cycles after its own
  // view of the event phase, so the label already leaves out the 4 A(r) UI
  // of its arrival offset. The label and the match are registered, then
  // summed, then wrapped into the period, because the history taps lie
  // beside the lane and the capture beside the crossing.
  logic              hit_taken, early_taken, hit_summed;
  logic [1:0]        offset_taken;
  logic [4:0]        period_taken, period_summed, period_before, period_after;
  logic [3:0]        fine_taken;
  logic signed [5:0] fine_sum;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      hit_taken  <= 1'b0;
      hit_summed <= 1'b0;
    end else begin
      hit_taken  <= report_rise && label_valid && (near[2] || far[2]);
      hit_summed <= hit_taken;
    end

  always_ff @(posedge clk) begin
    early_taken   <= !near[2];
    offset_taken  <= near[2] ? near[1:0] : far[1:0];
    period_taken  <= period;
    fine_taken    <= fine;
    fine_sum      <= 6'(fine_taken) + 6'(offset_taken) - (early_taken ? 6'd4 : 6'd0);
    period_summed <= period_taken;
    period_before <= period_taken == '0 ? 5'(EVENT_PERIODS - 1) : period_taken - 1'b1;
    period_after  <= next_period(period_taken);
  end

  // ==========================================================================
  // Capture towards the engine
  // ==========================================================================
  // The time and the valid bit are written a cycle before the toggle moves.
  // A reset clears the toggle together with the valid bit, so the engine
  // sees that change as no capture.
  logic flip;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      flip           <= 1'b0;
      capture_toggle <= 1'b0;
      capture_valid  <= 1'b0;
      capture_time   <= '0;
    end else begin
      flip <= hit_summed;
      if (flip)
        capture_toggle <= !capture_toggle;
      if (hit_summed) begin
        capture_valid <= 1'b1;
        if (fine_sum < 6'sd0)
          capture_time <= {period_before, 4'(fine_sum + 6'(PERIOD_UI))};
        else if (fine_sum >= 6'(PERIOD_UI))
          capture_time <= {period_after, 4'(fine_sum - 6'(PERIOD_UI))};
        else
          capture_time <= {period_summed, fine_sum[3:0]};
      end
    end

endmodule
