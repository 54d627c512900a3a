// ============================================================================
// event_timer.sv : event phase by majority, engine timer and tag
// ============================================================================
module event_timer
  import l1t_pkg::*;
  import rx_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  output logic [1:0]                   event_tag,
  output logic [REGIONS-1:0]           retrain,

  output logic                         locked,
  output logic                         started,
  output logic [5:0]                   timer,
  output logic [1:0]                   event_count,

  input  logic                         reference_marker,
  input  logic [REGIONS-1:0]           capture_toggle,
  input  logic [REGIONS-1:0]           capture_valid,
  input  board_time_t [REGIONS-1:0]    capture_time,
  output logic                         board_toggle,
  output logic                         number_step,
  output logic                         phase_toggle,
  output board_time_t                  phase_time
);

  localparam int TAKE_PERIODS   = 16;
  localparam int RETAKE_PERIODS = 4;
  localparam int MEMORY_BITS    = 12;      // a report is kept 4,096 to 8,192 periods
  localparam int FREEZE_CYCLE   = 7;       // no read, status or tag falls here

  // The timer is released no earlier than LOOP_CLEAR cycles after the last
  // event start, so that the next start finds the region engines empty
  localparam int LOOP_CLEAR     = ENGINE_DONE_CYCLE + 1 - (EVENT_CYCLES - FREEZE_CYCLE);

  // Phase move, in cycles after the last event start on the old phase. The
  // first event on the new phase steps the board event number only if it
  // starts ROUND_STEP or later. The frame of the last event begins 115 to
  // 119 cycles after its start and the next slot 36 cycles later, and the
  // frame timer takes a move within 4 cycles, so the transmit side is moved
  // from MOVE_CYCLE on.
  localparam int ROUND_STEP     = 3 * EVENT_CYCLES + EVENT_CYCLES / 2;
  localparam int MOVE_CYCLE     = 120;

  // Event start against the captured frame start: START_PERIODS whole
  // reference periods, then the first engine edge at or after START_FINE
  localparam int START_PERIODS  = 15;
  localparam int START_FINE     = 11;

  // ==========================================================================
  // Board cycle
  // ==========================================================================
  // Even board cycles start on the engine edges that meet the reference
  // (marker high), so cycle 2 r + h starts 3 + 7 h UI into reference period r
  // of the board time. The parity is fixed once after reset.
  logic [5:0] board_cycle;
  logic [1:0] parity_sample;
  logic [1:0] board_age;
  logic       board_ready, board_wrap, slip;

  assign board_ready = board_age == 2'd2;
  assign slip        = !board_ready && !board_cycle[0] && parity_sample[1];
  assign board_wrap  = !slip && board_cycle == 6'(EVENT_CYCLES - 1);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      parity_sample <= '0;
      board_cycle   <= '0;
      board_age     <= '0;
      board_toggle  <= 1'b0;
    end else begin
      parity_sample <= {parity_sample[0], reference_marker};
      if (!slip)
        board_cycle <= board_wrap ? '0 : board_cycle + 1'b1;
      if (board_wrap) begin
        board_toggle <= !board_toggle;
        if (!board_ready)
          board_age <= board_age + 1'b1;
      end
    end

  // ==========================================================================
  // Captured frame starts
  // ==========================================================================
  // Each region's frame start is kept until its next report. A change of the
  // capture toggle is taken only outside the scan cycles, so that every
  // comparison of a period sees the same starts. The time and valid bit stay written for
  // a whole event after the toggle moves, so they are sampled directly, and a
  // change with the valid bit clear is a receive-side reset.
  logic [REGIONS-1:0][1:0]   capture_sample;
  logic [REGIONS-1:0]        capture_taken, taking, taken, valid_copy, report_seen;
  board_time_t [REGIONS-1:0] start;
  logic                      scan_hold;

  assign scan_hold = board_cycle <= 6'd6 || board_cycle == 6'(EVENT_CYCLES - 1);

  always_comb
    for (int region = 0; region < REGIONS; region++)
      taking[region] = capture_sample[region][1] != capture_taken[region] && !scan_hold;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      capture_sample <= '0;
      capture_taken  <= '0;
      taken          <= '0;
    end else
      for (int region = 0; region < REGIONS; region++) begin
        capture_sample[region] <= {capture_sample[region][0], capture_toggle[region]};
        if (taking[region])
          capture_taken[region] <= capture_sample[region][1];
        taken[region] <= taking[region];
      end

  always_ff @(posedge clk)
    for (int region = 0; region < REGIONS; region++)
      if (taking[region]) begin
        valid_copy[region] <= capture_valid[region];
        if (capture_valid[region])
          start[region] <= capture_time[region];
      end

  assign report_seen = taken & valid_copy;

  // ==========================================================================
  // Report memory
  // ==========================================================================
  // A region that aligned once and was then retrained still counts with its
  // last frame start until its memory expires
  logic [REGIONS-1:0]     fresh, stale, known;
  logic [MEMORY_BITS-1:0] memory_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      fresh        <= '0;
      stale        <= '0;
      memory_count <= '0;
    end else begin
      if (board_wrap)
        memory_count <= memory_count + 1'b1;
      if (board_wrap && memory_count == '1) begin
        stale <= fresh;
        fresh <= report_seen;
      end else
        fresh <= fresh | report_seen;
    end

  assign known = fresh | stale;

  // Regions heard in this or the last period. Only such a region is taken
  // or awaited for a frame start, while a kept start still counts in the
  // groups, so a region that is retrained goes on supporting the phase.
  logic [REGIONS-1:0] heard, heard_last, reporting;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      heard      <= '0;
      heard_last <= '0;
    end else if (board_wrap) begin
      heard      <= report_seen;
      heard_last <= heard;
    end else
      heard <= heard | report_seen;

  assign reporting = heard | heard_last;

  // ==========================================================================
  // Majority
  // ==========================================================================
  // Board cycles 1 to 6 count N(a) for region a = cycle - 1, the kept regions
  // whose start lies within 8 UI of a's. The largest N wins, ties to the
  // lower region, and the result stands at the end of the period. The best
  // of all kept regions decides a retake, and the best of the regions heard
  // lately (the pick) is the one whose report can be awaited. Cycle 7
  // compares the starts with the phase time instead, for retraining. The
  // start compared with the others is picked a cycle ahead.
  logic [2:0]         phase_region, scan_region, count, best_count, best_region, support;
  logic [2:0]         counted_region, counted, pick_count, pick_region;
  logic               scan_valid, check_cycle, counted_valid, counted_all, larger;
  logic               best_valid, best_better, pick_valid, pick_better;
  logic [REGIONS-1:0] close;
  board_time_t        reference;

  assign best_better = !best_valid || counted > best_count;
  assign pick_better = reporting[counted_region] && (!pick_valid || counted > pick_count);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      scan_valid  <= 1'b0;
      check_cycle <= 1'b0;
    end else begin
      scan_valid  <= board_cycle <= 6'd5 && known[3'(board_cycle)];
      check_cycle <= board_cycle == 6'd6;
    end

  always_ff @(posedge clk) begin
    scan_region <= 3'(board_cycle);
    reference   <= board_cycle == 6'd6 ? phase_time : start[3'(board_cycle)];
  end

  always_comb begin
    count = '0;
    for (int region = 0; region < REGIONS; region++) begin
      close[region] = known[region] && start_near(reference, start[region]);
      count         = count + 3'(close[region]);
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      counted_valid <= 1'b0;
      best_valid    <= 1'b0;
      pick_valid    <= 1'b0;
      support       <= '0;
      counted_all   <= 1'b0;
    end else begin
      counted_valid <= scan_valid;
      if (board_cycle == 6'd1)
        counted_all <= known == '1;
      if (board_wrap) begin
        best_valid <= 1'b0;
        pick_valid <= 1'b0;
        support    <= '0;
      end else if (counted_valid) begin
        if (best_better)
          best_valid <= 1'b1;
        if (pick_better)
          pick_valid <= 1'b1;
        if (counted_region == phase_region)
          support <= counted;
      end
    end

  always_ff @(posedge clk) begin
    counted        <= count;
    counted_region <= scan_region;
    if (counted_valid && best_better) begin
      best_count  <= counted;
      best_region <= counted_region;
    end
    if (counted_valid && pick_better) begin
      pick_count  <= counted;
      pick_region <= counted_region;
    end
  end

  // ==========================================================================
  // Phase
  // ==========================================================================
  // SEARCH collects reports and MEASURE waits for the chosen region's frame
  // start. A new phase in RUN is `pending` while the timer stops after its
  // last event, holds at FREEZE_CYCLE and is released on the new cycle.
  typedef enum logic [1:0] {SEARCH, MEASURE, RUN} step_t;

  // Board cycle 2 r + h starts 3 + 7 h UI into period r, so the event starts
  // on cycle 2 (r + START_PERIODS) + h, h counting the engine edges below
  // fine + START_FINE. The timer is released FREEZE_CYCLE cycles after it.
  function automatic logic [5:0] release_of(input board_time_t frame_start);
    logic [4:0] fine;
    logic [1:0] edges;
    logic [6:0] value;
    fine  = 5'(frame_start[3:0]) + 5'(START_FINE);
    edges = fine <= 5'd3 ? 2'd0 : fine <= 5'd10 ? 2'd1 : fine <= 5'd17 ? 2'd2 : 2'd3;
    value = {1'b0, frame_start[8:4], 1'b0} + 7'(2 * START_PERIODS + FREEZE_CYCLE) + 7'(edges);
    if (value >= 7'(2 * EVENT_CYCLES))
      value = value - 7'(2 * EVENT_CYCLES);
    else if (value >= 7'(EVENT_CYCLES))
      value = value - 7'(EVENT_CYCLES);
    return value[5:0];
  endfunction

  step_t       step;
  logic        awaiting, pending, stopping, frozen, publish, move_late, moving;
  logic [4:0]  take_count;
  logic [2:0]  retake_count;
  logic [5:0]  release_cycle;
  logic [6:0]  since_wrap;
  board_time_t candidate_time, next_time, capture_value;
  logic        candidate_valid, capture_hit, follow, take, retake, accept, wrap, release_now, freezing;

  assign wrap   = locked && timer == 6'(EVENT_CYCLES - 1);
  assign larger = best_valid && best_count > support && best_region != phase_region;

  assign take   = step == SEARCH && board_wrap && pick_valid &&
                  (counted_all || take_count == 5'(TAKE_PERIODS));
  assign retake = step == RUN && board_wrap && larger && retake_count == 3'(RETAKE_PERIODS - 1);

  // A frame start asked for is used at once, and a change of the running
  // region's frame start once two captures agree on it
  assign capture_hit   = report_seen[phase_region] && board_ready && step != SEARCH;
  assign follow        = awaiting && board_wrap && pick_valid && pick_count >= support &&
                         pick_region != phase_region && !capture_hit;
  assign capture_value = start[phase_region];
  assign accept        = capture_hit && !pending &&
                         (awaiting || candidate_valid && capture_value == candidate_time &&
                                      capture_value != phase_time);

  assign freezing    = !frozen && !locked && timer == 6'(FREEZE_CYCLE - 1);
  assign release_now = pending && frozen && since_wrap >= 7'(LOOP_CLEAR) && board_cycle == release_cycle;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      step            <= SEARCH;
      phase_region    <= '0;
      take_count      <= '0;
      retake_count    <= '0;
      awaiting        <= 1'b0;
      pending         <= 1'b0;
      stopping        <= 1'b0;
      moving          <= 1'b0;
      number_step     <= 1'b0;
      frozen          <= 1'b1;
      publish         <= 1'b0;
      move_late       <= 1'b0;
      candidate_valid <= 1'b0;
      locked          <= 1'b0;
      timer           <= 6'(FREEZE_CYCLE);
      since_wrap      <= '1;
      phase_toggle    <= 1'b0;
      phase_time      <= '0;
      release_cycle   <= '0;
      candidate_time  <= '0;
      next_time       <= '0;
    end else begin
      // Take and retake
      if (step == SEARCH && known != '0 && board_wrap && take_count != 5'(TAKE_PERIODS))
        take_count <= take_count + 1'b1;

      if (take) begin
        phase_region <= pick_region;
        step         <= MEASURE;
        awaiting     <= 1'b1;
      end

      // While a frame start is awaited, the choice moves to a region heard
      // lately whose group is as large, so a region that went quiet, as in
      // a reset of its receive side, is not waited for
      if (follow)
        phase_region <= pick_region;

      if (step == RUN && board_wrap)
        retake_count <= larger && !retake ? retake_count + 1'b1 : '0;

      if (retake) begin
        phase_region    <= best_region;
        candidate_valid <= 1'b0;
        awaiting        <= 1'b1;
      end

      if (capture_hit) begin
        candidate_time  <= capture_value;
        candidate_valid <= 1'b1;
      end

      if (accept) begin
        next_time     <= capture_value;
        release_cycle <= release_of(capture_value);
        awaiting      <= 1'b0;
        pending       <= 1'b1;
        step          <= RUN;
      end

      // Timer. The board event number steps once per event period. While
      // the phase moves it keeps the old cadence for three periods, and the
      // first event on the new phase adds a step only when it starts half a
      // period or more after the third, so that the number follows the input
      // periods. No step falls near the number samples of the transmit side.
      if (stopping)
        moving <= 1'b1;
      else if (wrap)
        moving <= 1'b0;
      number_step <= moving ? since_wrap == 7'(EVENT_CYCLES - 1) || since_wrap == 7'(2 * EVENT_CYCLES - 1) ||
                              since_wrap == 7'(3 * EVENT_CYCLES - 1) || wrap && since_wrap >= 7'(ROUND_STEP - 1)
                            : wrap;

      if (wrap)
        since_wrap <= '0;
      else if (since_wrap != '1)
        since_wrap <= since_wrap + 1'b1;

      stopping <= pending && locked && timer == 6'(EVENT_CYCLES - 3);
      if (stopping)
        locked <= 1'b0;

      if (release_now) begin
        timer        <= 6'(FREEZE_CYCLE + 1);
        locked       <= 1'b1;
        frozen       <= 1'b0;
        pending      <= 1'b0;
        publish      <= 1'b1;
        phase_time   <= next_time;
      end else if (!frozen) begin
        timer <= timer == 6'(EVENT_CYCLES - 1) ? '0 : timer + 1'b1;
        if (freezing)
          frozen <= 1'b1;
      end

      // The transmit side moves with the first event on the new phase, 28
      // cycles after phase_time was written, or at MOVE_CYCLE if that is
      // later. Sooner would lose the last frame on the old phase, and later
      // would start one more frame there.
      if (publish && wrap) begin
        publish   <= 1'b0;
        move_late <= moving && since_wrap < 7'(MOVE_CYCLE - 1);
      end

      if (publish && wrap && !(moving && since_wrap < 7'(MOVE_CYCLE - 1)) ||
          move_late && timer == 6'(MOVE_CYCLE - 3 * EVENT_CYCLES - 1)) begin
        move_late    <= 1'b0;
        phase_toggle <= !phase_toggle;
      end
    end

  // ==========================================================================
  // Event count and tag
  // ==========================================================================
  // The count moves at every period end that the timer runs through, also
  // the one after the last event before a hold, whose late reads take the
  // parity from it. The tag moves in every period of a locked timer, also
  // the one that ends in the first event after a hold, so that this event
  // finds its frame under the count it starts with.
  logic period_end;

  assign period_end = !frozen && timer == 6'(EVENT_CYCLES - 1);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      started     <= 1'b0;
      event_count <= 2'd3;
      event_tag   <= gray2(2'd0);
    end else begin
      // Held timers end the last event's reads, so the first event after
      // them has no previous event to read for
      if (wrap)
        started <= 1'b1;
      else if (freezing)
        started <= 1'b0;
      if (period_end)
        event_count <= event_count + 1'b1;
      if (locked && timer == 6'(TAG_CYCLE))
        event_tag <= gray2(event_count + 1'b1);
    end

  // ==========================================================================
  // Retraining
  // ==========================================================================
  // A region that reported a start more than 8 UI from the phase time is
  // retrained in board cycle 7, but only while the phase stands. After a
  // retake the phase region's next report is awaited, and the phase is then
  // already moving.
  logic                    steady;
  logic [REGIONS-1:0]      unchecked;
  logic [REGIONS-1:0][1:0] retrain_count;

  assign steady = started && locked && !awaiting && !pending && !publish;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      unchecked     <= '0;
      retrain       <= '0;
      retrain_count <= '0;
    end else begin
      unchecked <= (check_cycle ? '0 : unchecked) | report_seen;
      for (int region = 0; region < REGIONS; region++)
        if (check_cycle && steady && unchecked[region] && !close[region]) begin
          retrain[region]       <= 1'b1;
          retrain_count[region] <= 2'(RETRAIN_CYCLES - 1);
        end else if (retrain_count[region] != 0)
          retrain_count[region] <= retrain_count[region] - 1'b1;
        else
          retrain[region] <= 1'b0;
    end

endmodule
