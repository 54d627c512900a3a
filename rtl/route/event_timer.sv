// ============================================================================
// event_timer.sv : event phase by majority, engine timer and tag
// ============================================================================
module event_timer
  import l1t_pkg::*;
  import rx_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  logic [REGIONS-1:0]           marker,
  output logic [1:0]                   event_tag,
  output logic [REGIONS-1:0]           retrain,

  output logic                         locked,
  output logic                         started,
  output logic [5:0]                   timer,
  output logic [1:0]                   event_count,
  output logic [1:0][REGIONS-1:0]      window_ok,

  // Measured frame starts of the receive sides. Left at their defaults, the
  // timer takes its phase from the markers alone: from region 0's first
  // report, then from a larger group as in the exact mode.
  input  logic                         exact_enable     = 1'b0,
  input  logic [REGIONS-1:0]           first_report     = '0,
  input  logic                         reference_marker = 1'b0,
  input  logic [1:0]                   capture_toggle   = '0,
  input  logic [1:0][2:0]              capture_region   = '0,
  input  logic [1:0][8:0]              capture_time     = '0,
  output logic                         board_toggle,
  output logic                         event_skip,
  output logic [2:0]                   phase_region,
  output logic                         phase_toggle,
  output logic [8:0]                   phase_time
);

  localparam int TAKE_PERIODS   = 16;
  localparam int RETAKE_PERIODS = 4;
  localparam int MEMORY_BITS    = 12;      // a report is kept 4,096 to 8,192 periods
  localparam int FREEZE_CYCLE   = 7;       // no read, status or tag falls here
  localparam int LOOP_CLEAR     = 59;      // start to release, so 88 cycles between starts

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
  // Report synchronizers
  // ==========================================================================
  // A region reports its frame start with its marker, and once with a pulse
  // at the same beat in the first frame after it aligns. Only the marker
  // says that the region's frame of this event is in the buffer.
  logic [REGIONS-1:0] marker_meta, marker_sync, marker_last, marker_seen;
  logic [REGIONS-1:0] first_meta, first_sync, first_last, report_seen;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      marker_meta <= '0;
      marker_sync <= '0;
      marker_last <= '0;
      first_meta  <= '0;
      first_sync  <= '0;
      first_last  <= '0;
    end else begin
      marker_meta <= marker;
      marker_sync <= marker_meta;
      marker_last <= marker_sync;
      first_meta  <= first_report;
      first_sync  <= first_meta;
      first_last  <= first_sync;
    end

  assign marker_seen = marker_sync & ~marker_last;
  assign report_seen = marker_seen | first_sync & ~first_last;

  // ==========================================================================
  // Report memory
  // ==========================================================================
  // Each region's last report is replayed once per period at the board cycle
  // where it was seen, so a region that aligned once and was then retrained
  // still counts for its phase until its memory expires.
  logic [REGIONS-1:0][5:0]  report_cycle;
  logic [REGIONS-1:0]       fresh, stale, known, replay;
  logic [MEMORY_BITS-1:0]   memory_count;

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

  always_ff @(posedge clk)
    for (int region = 0; region < REGIONS; region++)
      if (report_seen[region])
        report_cycle[region] <= board_cycle;

  assign known = fresh | stale;

  always_comb
    for (int region = 0; region < REGIONS; region++)
      replay[region] = report_seen[region] || known[region] && report_cycle[region] == board_cycle;

  // ==========================================================================
  // Majority
  // ==========================================================================
  // A region is centred two cycles after its replay, and N(a) counts the
  // regions replayed up to two cycles before or after a's. Two link cycles
  // are 1.14 engine cycles, and the synchronizers add up to one more.
  logic [REGIONS-1:0] replay_1, replay_2, replay_3, replay_4, present, centre;
  logic [2:0]         count, first, best_count, best_region, period_count, period_region;
  logic [2:0]         support, period_support;
  logic               best_valid, period_valid, better, all_known;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      replay_1 <= '0;
      replay_2 <= '0;
      replay_3 <= '0;
      replay_4 <= '0;
    end else begin
      replay_1 <= replay;
      replay_2 <= replay_1;
      replay_3 <= replay_2;
      replay_4 <= replay_3;
    end

  assign present = replay | replay_1 | replay_2 | replay_3 | replay_4;
  assign centre  = replay_2;

  always_comb begin
    count = '0;
    first = '0;
    for (int region = 0; region < REGIONS; region++)
      count = count + 3'(present[region]);
    for (int region = REGIONS - 1; region >= 0; region--)
      if (centre[region])
        first = 3'(region);
  end

  assign better    = centre != '0 && (!best_valid || best_count < count ||
                                      (count == best_count && first < best_region));
  assign all_known = known == '1;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      best_valid     <= 1'b0;
      period_valid   <= 1'b0;
      support        <= '0;
      period_support <= '0;
    end else if (board_wrap) begin
      best_valid     <= 1'b0;
      period_valid   <= best_valid || better;
      support        <= '0;
      period_support <= centre[phase_region] ? count : support;
    end else begin
      if (better)
        best_valid <= 1'b1;
      if (centre[phase_region])
        support <= count;
    end

  always_ff @(posedge clk) begin
    if (better) begin
      best_count  <= count;
      best_region <= first;
    end
    if (board_wrap) begin
      period_count  <= better ? count : best_count;
      period_region <= better ? first : best_region;
    end
  end

  // ==========================================================================
  // Captured frame starts
  // ==========================================================================
  logic [1:0][2:0] capture_sample, region_copy;
  logic [1:0][8:0] time_copy;
  logic [1:0]      capture_seen, copy_ready;
  logic            capture_hit;
  logic [8:0]      capture_value;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      capture_sample <= '0;
      copy_ready     <= '0;
    end else
      for (int side = 0; side < 2; side++) begin
        capture_sample[side] <= {capture_sample[side][1:0], capture_toggle[side]};
        copy_ready[side]     <= capture_seen[side];
      end

  always_comb
    for (int side = 0; side < 2; side++)
      capture_seen[side] = capture_sample[side][2] != capture_sample[side][1];

  // The region and time were written a cycle before their toggle moved, so
  // they are taken as the change is seen and used a cycle later
  always_ff @(posedge clk)
    for (int side = 0; side < 2; side++)
      if (capture_seen[side]) begin
        region_copy[side] <= capture_region[side];
        time_copy[side]   <= capture_time[side];
      end

  always_comb begin
    capture_hit   = 1'b0;
    capture_value = time_copy[0];
    for (int side = 0; side < 2; side++)
      if (copy_ready[side] && region_copy[side] == phase_region) begin
        capture_hit   = exact_enable && board_ready;
        capture_value = time_copy[side];
      end
  end

  // Board cycle 2 r + h starts 3 + 7 h UI into period r, so the event starts
  // on cycle 2 (r + START_PERIODS) + h, h counting the engine edges below
  // fine + START_FINE. The timer is released FREEZE_CYCLE cycles after it.
  function automatic logic [5:0] release_of(input logic [8:0] frame_start);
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

  // ==========================================================================
  // Phase
  // ==========================================================================
  // SEARCH collects reports and MEASURE waits for the chosen region's frame
  // start. A new phase in RUN is `pending` while the timer stops after its
  // last event, holds at FREEZE_CYCLE and is released on the new cycle.
  typedef enum logic [1:0] {SEARCH, MEASURE, RUN} step_t;

  step_t      step;
  logic       awaiting, pending, stopping, frozen, publish, publish_wait, moving;
  logic [4:0] take_count;
  logic [2:0] retake_count;
  logic [5:0] release_cycle;
  logic [6:0] since_wrap;
  logic [8:0] candidate_time, next_time;
  logic       candidate_valid, larger, coarse, take, retake, accept, wrap, release_now, freezing;

  assign wrap   = locked && timer == 6'(EVENT_CYCLES - 1);
  assign larger = period_valid && period_count > period_support && period_region != phase_region;

  // Without measured frame starts the phase is taken at region 0's report
  assign coarse = !exact_enable && step == SEARCH && replay[0];
  assign take   = step == SEARCH && (coarse || exact_enable && board_wrap && period_valid &&
                                    (all_known || take_count == 5'(TAKE_PERIODS)));
  assign retake = step == RUN && board_wrap && larger && retake_count == 3'(RETAKE_PERIODS - 1);

  // A frame start asked for is used at once, and a change of the running
  // region's frame start once two captures agree on it
  assign accept = capture_hit && !pending &&
                  (awaiting || candidate_valid && capture_value == candidate_time &&
                               capture_value != phase_time);

  assign freezing    = !frozen && !locked && timer == 6'(FREEZE_CYCLE - 1);
  assign release_now = pending && frozen && since_wrap >= 7'(LOOP_CLEAR) &&
                       (exact_enable ? board_cycle == release_cycle : replay[phase_region]);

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
      event_skip      <= 1'b0;
      frozen          <= 1'b1;
      publish         <= 1'b0;
      publish_wait    <= 1'b0;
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
        phase_region <= coarse ? '0 : period_region;
        step         <= MEASURE;
        awaiting     <= 1'b1;
      end

      // Until the chosen region's frame start comes, the choice follows the
      // largest group, so a region that reported once and went quiet is
      // not waited for
      if (exact_enable && step == MEASURE && board_wrap && period_valid)
        phase_region <= period_region;

      if (step == RUN && board_wrap)
        retake_count <= larger && !retake ? retake_count + 1'b1 : '0;

      if (retake) begin
        phase_region    <= period_region;
        candidate_valid <= 1'b0;
        awaiting        <= exact_enable;
        pending         <= !exact_enable;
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

      // Timer. Event periods that start no event while the phase moves are
      // still counted, so that the board event number keeps one per period.
      if (stopping)
        moving <= 1'b1;
      else if (wrap)
        moving <= 1'b0;
      event_skip <= moving && !wrap &&
                    (since_wrap == 7'd35 || since_wrap == 7'd71 || since_wrap == 7'd107);

      if (wrap)
        since_wrap <= '0;
      else if (since_wrap != '1)
        since_wrap <= since_wrap + 1'b1;

      stopping <= pending && locked && timer == 6'(EVENT_CYCLES - 3);
      if (stopping)
        locked <= 1'b0;

      // A coarse take presets the timer so that region 0's marker falls at
      // MARKER_REF
      if (coarse) begin
        timer    <= 6'(MARKER_REF + 1);
        locked   <= 1'b1;
        frozen   <= 1'b0;
        awaiting <= 1'b0;
        step     <= RUN;
      end else if (release_now) begin
        timer        <= exact_enable ? 6'(FREEZE_CYCLE + 1) : 6'(MARKER_REF + 1);
        locked       <= 1'b1;
        frozen       <= 1'b0;
        pending      <= 1'b0;
        publish      <= 1'b1;
        publish_wait <= moving;
        phase_time   <= next_time;
      end else if (!frozen) begin
        timer <= timer == 6'(EVENT_CYCLES - 1) ? '0 : timer + 1'b1;
        if (freezing)
          frozen <= 1'b1;
      end

      // The transmit side moves one period after the first event on the new
      // phase, when the last frame on the old phase has started
      if (publish && wrap) begin
        publish_wait <= 1'b0;
        if (!publish_wait) begin
          publish      <= 1'b0;
          phase_toggle <= !phase_toggle;
        end
      end
    end

  // ==========================================================================
  // Event count and tag
  // ==========================================================================
  // Measured frame starts put the events a cycle earlier against the frames
  // than the markers did, so the tag moves a cycle later to keep the
  // receivers' arrival count at ARRIVAL_CYCLE
  logic [5:0] tag_cycle;

  assign tag_cycle = exact_enable ? 6'(TAG_CYCLE + 1) : 6'(TAG_CYCLE);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      started     <= 1'b0;
      event_count <= 2'd3;
      event_tag   <= gray2(2'd0);
    end else begin
      // Held timers end the last event's reads, so the first event after
      // them has no previous event to read for
      if (wrap) begin
        started     <= 1'b1;
        event_count <= event_count + 1'b1;
      end else if (freezing)
        started <= 1'b0;
      if (started && timer == tag_cycle)
        event_tag <= gray2(event_count + 1'b1);
    end

  // ==========================================================================
  // Arrival window
  // ==========================================================================
  // Retraining is asked for only while the phase stands, not while it moves
  logic [5:0] distance;
  logic       in_window, steady;

  // Measured frame starts put the markers one cycle after MARKER_REF. The
  // event start then moves by up to 6 UI against the phase region's frame,
  // so the window is one cycle wider on each side.
  logic [5:0] window_ref, window_cycles;

  assign window_ref    = exact_enable ? 6'(MARKER_REF + 1) : 6'(MARKER_REF);
  assign window_cycles = exact_enable ? 6'(WINDOW_CYCLES + 1) : 6'(WINDOW_CYCLES);
  assign distance      = timer >= window_ref ? timer - window_ref : timer + 6'(EVENT_CYCLES) - window_ref;
  assign in_window     = distance <= window_cycles || distance >= 6'(EVENT_CYCLES) - window_cycles;
  assign steady    = started && locked && !pending && !publish;

  logic [REGIONS-1:0][1:0] retrain_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      window_ok     <= '0;
      retrain       <= '0;
      retrain_count <= '0;
    end else begin
      if (started && timer == '0)
        window_ok[event_count[0]] <= '0;

      for (int region = 0; region < REGIONS; region++) begin
        if (steady && marker_seen[region]) begin
          if (in_window)
            window_ok[event_count[0]][region] <= 1'b1;
          else begin
            retrain[region]       <= 1'b1;
            retrain_count[region] <= 2'(RETRAIN_CYCLES - 1);
          end
        end else if (retrain_count[region] != 0)
          retrain_count[region] <= retrain_count[region] - 1'b1;
        else
          retrain[region] <= 1'b0;
      end
    end

endmodule
