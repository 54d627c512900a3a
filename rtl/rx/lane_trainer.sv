// ============================================================================
// lane_trainer.sv : delay eye search shared by a region's lanes
// ============================================================================
module lane_trainer
  import l1t_pkg::*;
  import rx_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int TAPS          = 128,
  parameter int PASS_FRAMES   = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        retrain,

  input  link_count_t                 cycle,
  input  logic [INPUT_LANES-1:0][3:0] lane_raw,

  output logic [INPUT_LANES-1:0]      delay_loadn,
  output logic [INPUT_LANES-1:0]      delay_move,
  output logic [INPUT_LANES-1:0]      delay_direction,
  input  logic [INPUT_LANES-1:0]      delay_cflag,

  output logic [INPUT_LANES-1:0]      align_load,
  output logic [1:0]                  align_offset
);

  localparam logic DIRECTION_UP   = 1'b0;
  localparam logic DIRECTION_DOWN = 1'b1;
  localparam int   SEARCH_CYCLES  = EVENT_LINK_CYCLES + 2;
  localparam int   FRAME_BITS     = PASS_FRAMES > 2 ? $clog2(PASS_FRAMES) : 1;

  // --------------------------------------------------------------------------
  // Shift-register counts
  // --------------------------------------------------------------------------
  // The settle and search timer and the run lengths only count up and are
  // only compared for equality, so they run as maximal shift registers
  // (x^7 + x^6 + 1, 127 states, and x^8 + x^6 + x^5 + x^4 + 1, 255 states)
  // and need no adder. Count k has the value timer_count(k) or
  // length_count(k).
  typedef logic [6:0] timer_t;
  typedef logic [7:0] length_t;

  function automatic timer_t timer_next(input timer_t count);
    return {count[5:0], count[6] ^ count[5]};
  endfunction

  function automatic timer_t timer_count(input int cycles);
    timer_t count;
    count = 7'd1;
    for (int step = 0; step < cycles; step++)
      count = timer_next(count);
    return count;
  endfunction

  function automatic length_t length_next(input length_t count);
    return {count[6:0], count[7] ^ count[5] ^ count[4] ^ count[3]};
  endfunction

  function automatic length_t length_count(input int taps);
    length_t count;
    count = 8'd1;
    for (int step = 0; step < taps; step++)
      count = length_next(count);
    return count;
  endfunction

  localparam timer_t SETTLE_END = timer_count(SETTLE_CYCLES - 1);
  localparam timer_t SEARCH_END = timer_count(SEARCH_CYCLES - 1);

  if (SETTLE_CYCLES > 127 || TAPS > 128) begin : g_limits
    $error("lane_trainer: the timer holds 127 cycles and the tap count 128 taps");
  end

  typedef enum logic [2:0] {
    LOAD, SETTLE, SEARCH, CHECK, STEP, CENTRE, DONE
  } state_t;

  state_t                 state;
  logic [INPUT_LANES-1:0] lane;   // one-hot
  timer_t                 wait_count;
  logic [FRAME_BITS-1:0]  frames;
  logic                   confirming;
  logic                   expected;
  logic                   loadn, move, direction, cflag;

  logic [5:0]             position;
  logic [1:0]             offset;
  logic [3:0]             offset_match;   // offset, one-hot
  logic [6:0]             tap;
  logic [7:0]             best_position;

  // ==========================================================================
  // Lane being trained
  // ==========================================================================
  // The lane mux is registered to keep it out of the sync match, so the
  // trainer sees every group one link cycle after the lanes do.
  logic [3:0] selected, raw, raw_last;

  always_comb begin
    selected = '0;
    for (int index = 0; index < INPUT_LANES; index++)
      if (lane[index])
        selected |= lane_raw[index];
  end

  always_ff @(posedge clk) begin
    raw      <= selected;
    raw_last <= raw;
    cflag    <= |(delay_cflag & lane);
  end

  always_comb
    for (int index = 0; index < INPUT_LANES; index++) begin
      delay_loadn[index]     = !lane[index] || loadn;
      delay_move[index]      = lane[index] && move;
      delay_direction[index] = direction;
    end

  // ==========================================================================
  // Sync search
  // ==========================================================================
  // Sync at bit offset c covers bits c to 7 of the last two groups and bits
  // 0 to c - 1 of this one. The older part is compared a cycle ahead, so a
  // short compare of the newest group is all that is left before the tap
  // result. After a lane change the groups are those of the previous lane
  // for three cycles, which LOAD and SETTLE cover. The pattern has no
  // self-overlap at shifts of 1 to 7 bits, so at most one offset matches at
  // a time and no shifted copy of the sync can pass.
  function automatic logic newest_ok(input logic [3:0] group, input int candidate);
    return ((group ^ 4'(SYNC_GROUPS >> (8 - candidate))) & 4'((1 << candidate) - 1)) == '0;
  endfunction

  logic [3:0] early_next, early_match, early_last, match, match_last;
  logic       early_here, late_here, sync_seen, sync_here;

  always_comb
    for (int candidate = 0; candidate < 4; candidate++)
      early_next[candidate] = ((({raw, raw_last} ^ (SYNC_GROUPS << candidate)) >> candidate) == '0);

  always_ff @(posedge clk) begin
    early_match <= early_next;
    early_last  <= early_match;
    early_here  <= |(early_next & offset_match);
  end

  always_comb begin
    late_here = 1'b0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      match[candidate]      = early_match[candidate] && newest_ok(raw, candidate);
      match_last[candidate] = early_last[candidate] && newest_ok(raw_last, candidate);
      if (offset_match[candidate] && newest_ok(raw, candidate))
        late_here = 1'b1;
    end
  end

  // Sync at any offset, and sync at the recorded one
  assign sync_seen = match != '0;
  assign sync_here = early_here && late_here;

  // Candidate data can hold the sync pattern at any bit, so an open search
  // in traffic often starts from a false match and fails its tap. After a
  // passing tap, and for the confirmation at the centre, the search looks
  // only at the recorded position. If the pattern is not there within a
  // frame, the same tap is searched again in the open.
  logic search_hit, expected_hit, expected_miss, at_position;

  assign search_hit    = state == SEARCH && !expected && sync_seen;
  assign expected_hit  = state == SEARCH && expected && at_position && sync_here;
  assign expected_miss = state == SEARCH && expected && !expected_hit && wait_count == SEARCH_END;

  // The offset is taken a cycle after the sync is seen, from the kept groups.
  // It is first used at the check, 63 cycles on.
  logic       seen_last, centred;
  logic [1:0] found_offset;

  always_comb begin
    found_offset = '0;
    for (int candidate = 3; candidate >= 0; candidate--)
      if (match_last[candidate])
        found_offset = 2'(candidate);
  end

  always_ff @(posedge clk) begin
    seen_last <= search_hit;
    if (seen_last) begin
      offset       <= found_offset;
      offset_match <= match_last;
    end else if (centred) begin
      offset       <= best_position[1:0];
      offset_match <= 4'd1 << best_position[1:0];
    end
  end

  // ==========================================================================
  // Tap result
  // ==========================================================================
  logic tap_done, tap_pass, scan_end, at_top, check, last_frame;

  // The tap last moved in STEP, at least two cycles before its result
  always_ff @(posedge clk)
    at_top <= tap == 7'(TAPS - 1);

  assign scan_end = at_top || cflag;

  // The check falls on the link cycle recorded with the sync. It is known a
  // cycle ahead, and a new position never comes round in the next cycle.
  always_ff @(posedge clk)
    at_position <= !search_hit && link_next(cycle) == position;

  assign check      = state == CHECK && at_position;
  assign last_frame = frames == FRAME_BITS'(PASS_FRAMES - 1);
  assign tap_pass   = check && sync_here && last_frame;
  assign tap_done   = (state == SEARCH && !expected && !sync_seen && wait_count == SEARCH_END)
                   || (check && (!sync_here || last_frame));

  // ==========================================================================
  // Lane activity
  // ==========================================================================
  // The sync comes once a frame, so a sending lane has a transition in every
  // search window. A lane with none for a whole window has stopped, whatever
  // the trainer is doing, and a run that began or ended at the stop would not
  // lie at an edge of the eye. The count runs through every state and across
  // the steps between taps, and a stop sends the trainer back to LOAD, so the
  // scan starts again at tap 0. A gap that leaves a transition in every
  // window fails the taps whose sync it covers, as a bit error does.
  localparam timer_t STOP_END = timer_count(SEARCH_CYCLES);

  timer_t silence;
  logic   stop;

  always_ff @(posedge clk)
    if (state == LOAD || has_transition(raw, raw_last[3]))
      silence <= timer_count(0);
    else if (silence != STOP_END)
      silence <= timer_next(silence);

  assign stop = silence == STOP_END && !(state inside {LOAD, DONE});

  // ==========================================================================
  // Eye
  // ==========================================================================
  // A run is a set of consecutive passing taps at one bit position, and the
  // eye is the first longest run. The best run is never shorter than the
  // current one, so a run that grows beats it exactly when the two were level,
  // and an equality test replaces the comparison. The centre of a run of
  // length n is its first tap plus (n - 1) / 2, so it moves up on every second
  // tap.
  logic       run_active, run_odd, best_found, best_grown, new_best;
  length_t    run_length, best_length, next_length;
  logic [7:0] run_position;
  logic [6:0] run_centre, best_centre, next_centre;
  logic       extend, scan_pass, scan_fail;

  assign extend      = run_active && run_position == {position, offset};
  assign centred     = state == CENTRE && best_found && tap == best_centre;
  assign next_length = extend ? length_next(run_length) : length_count(1);
  assign next_centre = extend ? run_centre + 7'(!run_odd) : tap;

  // Nothing that the test reads changes in the 63 cycles before a check, so
  // it is registered.
  always_ff @(posedge clk)
    new_best <= extend ? run_length == best_length : !best_found;

  // CENTRE reads the best run in the cycle after the tap result, so it is
  // updated at once. The current run is next read at the following tap, so
  // it is updated a cycle late, which keeps the sync out of its enables.
  // Nothing that it depends on changes in between.
  always_ff @(posedge clk)
    if (state == LOAD)
      best_found <= 1'b0;
    else if (tap_pass && !confirming && new_best) begin
      best_found    <= 1'b1;
      best_centre   <= next_centre;
      best_position <= {position, offset};
    end

  always_ff @(posedge clk) begin
    scan_pass  <= state != LOAD && tap_pass && !confirming;
    scan_fail  <= state != LOAD && tap_done && !tap_pass && !confirming;
    best_grown <= state != LOAD && tap_pass && !confirming && new_best;
  end

  always_ff @(posedge clk)
    if (state == LOAD || scan_fail)
      run_active <= 1'b0;
    else if (scan_pass) begin
      run_active   <= 1'b1;
      run_odd      <= !extend || !run_odd;
      run_length   <= next_length;
      run_position <= {position, offset};
      run_centre   <= next_centre;
    end

  always_ff @(posedge clk)
    if (best_grown)
      best_length <= next_length;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The timer is cleared on entry to every state that reads it. The clear is
  // registered and the timer reads as zero in the cycle after it, which keeps
  // the tap result out of the timer's own enables.
  timer_t timer;
  logic   restart;

  always_ff @(posedge clk) begin
    restart <= reset || retrain || stop || tap_done || expected_miss || state == STEP
            || (state inside {LOAD, SETTLE, CENTRE} && wait_count == SETTLE_END)
            || (state == CENTRE && (!best_found || tap == best_centre));
    timer   <= timer_next(wait_count);
  end

  assign wait_count = restart ? timer_count(0) : timer;

  // One adder steps the tap up in STEP and down in CENTRE
  always_ff @(posedge clk)
    if (state == LOAD)
      tap <= '0;
    else if (state == STEP || (state == CENTRE && best_found && tap != best_centre
                               && wait_count == SETTLE_END))
      tap <= tap + (state == CENTRE ? 7'h7f : 7'h01);

  always_ff @(posedge clk) begin
    if (state == LOAD)
      confirming <= 1'b0;
    else if (centred)
      confirming <= 1'b1;

    if (state == LOAD || expected_miss)
      expected <= 1'b0;
    else if (tap_done)
      expected <= tap_pass;
    else if (centred)
      expected <= 1'b1;

    if (search_hit)
      position <= cycle;
    else if (centred)
      position <= best_position[7:2];

    if (search_hit || expected_hit)
      frames <= FRAME_BITS'(1);
    else if (check && sync_here)
      frames <= frames + 1'b1;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state      <= LOAD;
      lane       <= INPUT_LANES'(1);
      loadn      <= 1'b0;
      move       <= 1'b0;
      direction  <= DIRECTION_UP;
      align_load <= '0;
    end else if (retrain || stop) begin
      state      <= LOAD;
      if (retrain)
        lane     <= INPUT_LANES'(1);
      loadn      <= 1'b0;
      move       <= 1'b0;
      align_load <= '0;
    end else begin
      move       <= 1'b0;
      align_load <= '0;

      case (state)
        LOAD: begin
          loadn     <= 1'b0;
          direction <= DIRECTION_UP;
          if (wait_count == SETTLE_END) begin
            loadn <= 1'b1;
            state <= SETTLE;
          end
        end

        SETTLE:
          if (wait_count == SETTLE_END)
            state <= SEARCH;

        SEARCH:
          if (search_hit || expected_hit)
            state <= CHECK;

        CHECK: ;

        STEP: begin
          move      <= 1'b1;
          direction <= DIRECTION_UP;
          state     <= SETTLE;
        end

        // Walk down from the top of the scan, one MOVE pulse per settle time
        CENTRE:
          if (!best_found)
            state <= LOAD;
          else if (tap == best_centre)
            state <= SETTLE;
          else if (wait_count == SETTLE_END) begin
            move      <= 1'b1;
            direction <= DIRECTION_DOWN;
          end

        DONE: ;

        default: state <= LOAD;
      endcase

      if (tap_done) begin
        if (confirming && tap_pass) begin
          align_load <= lane;
          if (lane[INPUT_LANES-1])
            state <= DONE;
          else begin
            lane  <= lane << 1;
            state <= LOAD;
          end
        end else if (confirming)
          state <= LOAD;
        else if (scan_end) begin
          state     <= CENTRE;
          direction <= DIRECTION_DOWN;
        end else
          state <= STEP;
      end
    end

  assign align_offset = offset;

endmodule
