// ============================================================================
// frame_timer.sv : output frame start, UI shift and event number
// ============================================================================
module frame_timer
  import l1t_pkg::*;
#(
  // Board time from a captured frame start to the output register that
  // takes beat 0, in reference periods and UI, so that frame bit 0 leaves
  // the pin 840 UI after the frame start
  parameter int TARGET_PERIODS = 2,
  parameter int TARGET_FINE    = 3,
  // The event number sampled at a frame start is that of the event three
  // periods later, as numbered at its start
  parameter int NUMBER_LEAD    = 2
) (
  // Engine domain, each stable for many cycles around its use
  input  logic       board_toggle,
  input  logic       phase_toggle,
  input  logic [8:0] phase_time,
  input  logic [7:0] event_number,

  input  logic       tx_clk,
  input  logic       tx_reset,
  input  logic       reference_marker,
  output logic       frame_start,
  output logic [1:0] shift,
  output logic [7:0] frame_number,
  output logic       idle_request
);

  localparam int FINE_UI = 14;
  localparam int PERIODS = 18;

  // ==========================================================================
  // Board time
  // ==========================================================================
  // Each tx_sclk edge is labelled with its board time, a reference period
  // (0 to 17) and the UI into it (0 to 13), as in the receive sides
  logic [4:0] period;
  logic [3:0] fine;
  logic       label_valid;

  board_time #(
    .FINE_UI (FINE_UI),
    .PERIODS (PERIODS)
  ) board (
    .clk              (tx_clk),
    .reset            (tx_reset),
    .reference_marker (reference_marker),
    .board_toggle     (board_toggle),
    .period           (period),
    .fine             (fine),
    .label_valid      (label_valid)
  );

  // ==========================================================================
  // Phase
  // ==========================================================================
  logic [2:0] phase_sample;
  logic [1:0] first_frames;
  logic       phase_seen, phase_known;

  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset)
      phase_sample <= '0;
    else
      phase_sample <= {phase_sample[1:0], phase_toggle};

  assign phase_seen = phase_sample[1] != phase_sample[2];

  function automatic logic [8:0] target_of(input logic [8:0] frame_start_time);
    logic [4:0] fine_value;
    logic [5:0] period_value;
    fine_value   = 5'(frame_start_time[3:0]) + 5'(TARGET_FINE);
    period_value = 6'(frame_start_time[8:4]) + 6'(TARGET_PERIODS);
    if (fine_value >= 5'(FINE_UI)) begin
      fine_value   = fine_value - 5'(FINE_UI);
      period_value = period_value + 6'd1;
    end
    if (period_value >= 6'(PERIODS))
      period_value = period_value - 6'(PERIODS);
    return {period_value[4:0], fine_value[3:0]};
  endfunction

  // phase_time was written a cycle before its toggle moved. The copy is
  // kept by name, so that the crossing check finds its first stage.
  (* keep *) logic [8:0] phase_copy;

  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) begin
      phase_known <= 1'b0;
      phase_copy  <= '0;
    end else if (phase_seen) begin
      phase_known <= 1'b1;
      phase_copy  <= phase_time;
    end

  // The target is registered a cycle after the copy and its bounds a cycle
  // after that, so that no adder lies on the frame start's path
  logic [4:0] target_period, target_before, target_high;
  logic [3:0] target_fine, target_low;

  always_ff @(posedge tx_clk) begin
    {target_period, target_fine} <= target_of(phase_copy);
    target_before <= target_period == '0 ? 5'(PERIODS - 1) : target_period - 1'b1;
    target_low    <= target_fine >= 4'd3 ? target_fine - 4'd3 : '0;
    target_high   <= 5'(target_fine) + 5'd11;
  end

  // ==========================================================================
  // Frame start
  // ==========================================================================
  // The frame starts on the edge whose label lies 0 to 3 UI before the
  // target, and the lanes delay the frame by the rest. A start that falls
  // inside a running frame, as after a phase change, waits for the next.
  logic       same_period, next_period, hit, adjacent, fits, begin_frame;
  logic [1:0] distance, start_shift;
  logic [5:0] count;

  assign same_period = period == target_period && fine >= target_low && fine <= target_fine;
  assign next_period = period == target_before && 5'(fine) >= target_high;
  assign distance    = target_fine[1:0] - fine[1:0] + (same_period ? 2'd0 : 2'd2);
  assign hit         = phase_known && label_valid && (same_period || next_period);

  // A frame may follow the one before without an idle cycle only at the
  // same shift. Another shift would cut the last UIs of the frame before or
  // send them twice, so such a start waits for the next slot.
  assign fits        = !adjacent || distance == shift;
  assign begin_frame = count == '1 && (!phase_known || hit && fits);

  // Frames run from the end of reset, so idle frames go out before the
  // phase is known. The shift moves on the edge that puts beat 0 on the
  // lanes, one cycle after frame_start.
  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) begin
      count       <= '1;
      adjacent    <= 1'b0;
      frame_start <= 1'b0;
      start_shift <= '0;
      shift       <= '0;
    end else begin
      frame_start <= begin_frame;
      adjacent    <= count == 6'(EVENT_LINK_CYCLES - 1);
      if (begin_frame) begin
        count <= 6'd1;
        if (hit)
          start_shift <= distance;
      end else if (count != '1)
        count <= count == 6'(EVENT_LINK_CYCLES - 1) && !phase_known ? '1 : count + 1'b1;
      if (frame_start)
        shift <= start_shift;
    end

  // ==========================================================================
  // Event number
  // ==========================================================================
  // The number changes once per event period, far from the frame start, so
  // it is taken through two stages without a handshake
  logic [7:0] number_meta, number_sync, number_last;
  logic       advanced;

  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) begin
      number_meta <= '0;
      number_sync <= '0;
    end else begin
      number_meta <= event_number;
      number_sync <= number_meta;
    end

  assign advanced = number_sync == number_last + 1'b1;

  // The first events on a new phase miss their first words, so the first
  // three frames stay idle
  always_ff @(posedge tx_clk or posedge tx_reset)
    if (tx_reset) begin
      number_last  <= '0;
      frame_number <= '0;
      idle_request <= 1'b1;
      first_frames <= '0;
    end else if (begin_frame) begin
      number_last  <= number_sync;
      frame_number <= number_sync - 8'(NUMBER_LEAD);
      idle_request <= !(phase_known && advanced && first_frames == 2'd3);
      if (phase_known && first_frames != 2'd3)
        first_frames <= first_frames + 1'b1;
    end

endmodule
