// ============================================================================
// region_engine.sv : seeded-cone loop and constituent sums of one region
// ============================================================================
module region_engine
  import l1t_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              event_start,
  input  logic              event_bank,
  input  logic [12:0]       r2_bank [2],

  input  logic              load_valid,
  input  logic [4:0]        load_index,
  input  slot_t             load_slot [GROUPS],

  input  logic              good_valid,
  input  logic [GROUPS-1:0] region_good,

  output logic              jets_valid,
  output engine_jet_t       jets [ENGINE_JETS],
  output logic [WORDS-1:0]  owner_mask
);

  // ==========================================================================
  // Schedule, in cycles after the event_start cycle
  // ==========================================================================
  // Even events run the loop in slot pair 0 and odd events in slot pair 1,
  // PAIR_OFFSET cycles later. The pass starts at the odd events' time, so D is
  // the same for both.
  localparam int CONTEXTS         = 3;
  localparam int PAIR_OFFSET      = 2;
  localparam int LOAD_FIRST_CYCLE = load_cycle(0);
  localparam int LOAD_LAST_CYCLE  = load_cycle(WORDS - 1);
  localparam int FIRST_SEED_CYCLE = GOOD_CYCLE;
  localparam int LAST_SEED_CYCLE  = FIRST_SEED_CYCLE + PAIR_OFFSET + (ITERATIONS - 1) * LOOP_PERIOD;
  localparam int PASS_LANES       = 8;
  localparam int PASS_ROWS        = SLOTS / PASS_LANES;
  localparam int PASS_START_CYCLE = LAST_SEED_CYCLE - 1;
  localparam int DONE_CYCLE       = PASS_START_CYCLE + 1 + PASS_ROWS + 3 + PASS_LANES;

  // The event timer spaces a phase change by the same figure
  if (DONE_CYCLE != ENGINE_DONE_CYCLE) begin : g_done_check
    $error("region_engine: DONE_CYCLE %0d differs from ENGINE_DONE_CYCLE", DONE_CYCLE);
  end

  localparam logic [9:0] R2_LIMIT   = 10'(R2_NARROW_MAX);
  localparam logic [7:0] LEFT_LIMIT = 8'd76;     // u < 304
  localparam int         BUSES      = 4;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic signed [9:0] eta;
    logic [7:0]        phi;
  } position_t;

  // A key is the pt of a slot that may seed, and zero for any other slot
  typedef struct packed {
    logic [13:0] key;
    logic [4:0]  index;
    position_t   position;
  } candidate_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] context_id;
    logic       parity;
    logic [1:0] group;
    logic [3:0] iteration;
  } pass_tag_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] slot;
  } jet_seed_t;

  // Comparisons with a constant are spelled out bit by bit, so that they map
  // to a few LUTs instead of a carry chain.
  function automatic logic above(input logic [12:0] value, input logic [12:0] limit);
    logic result = 1'b0;
    for (int b = 0; b < 13; b++)
      result = limit[b] ? value[b] && result : value[b] || result;
    return result;
  endfunction

  // Slot number 24 g + i
  function automatic logic [6:0] slot_number(input logic [1:0] group, input logic [4:0] index);
    logic [3:0] upper;
    case (group)
      2'd0:    upper = 4'(index[4:3]);
      2'd1:    upper = 4'(index[4:3]) + 4'd3;
      default: upper = 4'(index[4:3]) + 4'd6;
    endcase
    return {upper, index[2:0]};
  endfunction

  function automatic logic [1:0] which(input logic [CONTEXTS-1:0] hit);
    logic [1:0] index = 2'd0;
    for (int c = 0; c < CONTEXTS; c++)
      if (hit[c])
        index = 2'(c);
    return index;
  endfunction

  // ==========================================================================
  // Event contexts
  // ==========================================================================
  // Cycle a of an event is 36 period + 6 sixth + loop_phase. The loop phase
  // and the sixth restart with event_start and are shared by all contexts,
  // so each context counts only its period. Events start a whole number of
  // event periods apart.
  localparam int SIXTHS = EVENT_CYCLES / LOOP_PERIOD;

  logic [CONTEXTS-1:0] active, parity;
  logic [1:0]          period [CONTEXTS];
  logic [1:0]          newest, next_context;
  logic                next_parity;
  logic [2:0]          loop_phase, sixth;
  logic                period_end;

  assign next_context = newest == 2'd2 ? 2'd0 : newest + 2'd1;
  assign period_end   = sixth == 3'(SIXTHS - 1) && loop_phase == 3'(LOOP_PERIOD - 1);

  always_ff @(posedge clk)
    if (reset || event_start) begin
      loop_phase <= 3'(!reset);
      sixth      <= 3'd0;
    end else begin
      loop_phase <= loop_phase == 3'(LOOP_PERIOD - 1) ? 3'd0 : loop_phase + 3'd1;
      if (loop_phase == 3'(LOOP_PERIOD - 1))
        sixth <= sixth == 3'(SIXTHS - 1) ? 3'd0 : sixth + 3'd1;
    end

  function automatic logic is_cycle(input logic [1:0] context_period, input int cycle);
    return context_period == 2'(cycle / EVENT_CYCLES) && sixth == 3'(cycle % EVENT_CYCLES / LOOP_PERIOD) &&
           loop_phase == 3'(cycle % LOOP_PERIOD);
  endfunction

  always_ff @(posedge clk)
    if (reset) begin
      active      <= '0;
      newest      <= 2'd2;
      next_parity <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++)
        if (event_start && next_context == 2'(c)) begin
          active[c] <= 1'b1;
          period[c] <= 2'd0;
          parity[c] <= next_parity;
        end else if (active[c]) begin
          if (period_end)
            period[c] <= period[c] + 2'd1;
          if (is_cycle(period[c], DONE_CYCLE))
            active[c] <= 1'b0;
        end
      if (event_start) begin
        newest      <= next_context;
        next_parity <= !next_parity;
      end
    end

  // R2 is limited again here, because the lanes drop any |d| of 32 or more
  // and give 31 its true square, which is exact only while R2 stays below 31
  // squared.
  (* ram_style = "distributed" *) logic [9:0] r2 [16];

  always_ff @(posedge clk)
    if (event_start)
      r2[{2'd0, next_context}] <= above(r2_bank[event_bank], 13'(R2_LIMIT)) ? R2_LIMIT : r2_bank[event_bank][9:0];

  // ==========================================================================
  // Schedule decode
  // ==========================================================================
  // Each strobe is decoded one cycle early and registered. An event's own
  // passes fall on one phase of the loop, in the sixths from its first to
  // its last iteration. Only one context can be in that span at a time.
  localparam int OWN_FIRST_EVEN = FIRST_SEED_CYCLE - 2;
  localparam int OWN_FIRST_ODD  = OWN_FIRST_EVEN + PAIR_OFFSET;

  logic [CONTEXTS-1:0] at_load_first, at_good, at_pass, at_done, own_hit;
  logic [CONTEXTS-1:0] load_soon;
  logic                at_own;
  logic [1:0]          own_pass_context;
  logic                own_pass_odd;
  logic [3:0]          own_pass_iteration;
  logic                load_open;
  logic [BUSES-1:0]    bus_open, bus_start;
  logic [1:0]          load_context;

  // Each load bus has its own copy of the load window, which keeps its write
  // path short. A copy closes for the cycle after its bus takes a word,
  // when no word can come for that bus. The copies therefore differ and are
  // not merged by synthesis.
  always_ff @(posedge clk) begin
    load_open    <= !reset && |load_soon;
    bus_open     <= {BUSES{!reset && |load_soon}} & ~bus_start;
    load_context <= which(load_soon);
  end

  // Iteration of an own pass by {odd, period, sixth}, zero outside the
  // event's own passes. Tables keep the decode in LUTs.
  function automatic logic [3:0] own_iteration_of(input logic [5:0] key);
    int first, cycle;
    first = key[5] ? OWN_FIRST_ODD : OWN_FIRST_EVEN;
    cycle = EVENT_CYCLES * int'(key[4:3]) + LOOP_PERIOD * int'(key[2:0]) + first % LOOP_PERIOD;
    return key[2:0] < 3'(SIXTHS) && cycle >= first && cycle <= first + (ITERATIONS - 1) * LOOP_PERIOD
           ? 4'((cycle - first) / LOOP_PERIOD + 1) : 4'd0;
  endfunction

  function automatic logic [255:0] own_table();
    logic [255:0] table_value;
    for (int key = 0; key < 64; key++)
      table_value[4*key +: 4] = own_iteration_of(6'(key));
    return table_value;
  endfunction

  localparam logic [255:0] OWN_TABLE = own_table();

  logic [3:0] own_iteration [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_decode
    assign own_iteration[c] = OWN_TABLE[{parity[c], period[c], sixth, 2'd0} +: 4];
    assign own_hit[c]       = active[c] && own_iteration[c] != 4'd0 &&
                              loop_phase == 3'((parity[c] ? OWN_FIRST_ODD : OWN_FIRST_EVEN) % LOOP_PERIOD);

    always_ff @(posedge clk)
      if (reset || !active[c]) begin
        {at_load_first[c], at_good[c], at_pass[c], at_done[c], load_soon[c]} <= '0;
      end else begin
        if (is_cycle(period[c], LOAD_FIRST_CYCLE - 2))
          load_soon[c] <= 1'b1;
        else if (is_cycle(period[c], LOAD_LAST_CYCLE - 1))
          load_soon[c] <= 1'b0;
        at_load_first[c] <= is_cycle(period[c], LOAD_FIRST_CYCLE - 1);
        at_good[c]       <= is_cycle(period[c], GOOD_CYCLE - 1);
        at_pass[c]       <= is_cycle(period[c], PASS_START_CYCLE - 1);
        at_done[c]       <= is_cycle(period[c], DONE_CYCLE - 2);
      end
  end

  always_ff @(posedge clk) begin
    at_own             <= !reset && |own_hit;
    own_pass_context   <= which(own_hit);
    own_pass_odd       <= parity[which(own_hit)];
    own_pass_iteration <= own_iteration[which(own_hit)];
  end

  // ==========================================================================
  // Load buses
  // ==========================================================================
  // Word i uses bus i mod 4 and writes groups 0, 1 and 2 on three successive
  // cycles. Words on one bus are at least five cycles apart, and each lane
  // RAM sees one write per cycle.
  logic load_accept;

  assign load_accept = load_valid && load_open;

  logic [BUSES-1:0] bus_pending;
  logic [2:0]       bus_word      [BUSES];
  logic [2:0]       bus_word_held [BUSES];
  logic [1:0]       bus_context   [BUSES];
  logic [1:0]       bus_group     [BUSES];
  logic [31:0]      bus_lane_data [BUSES];
  logic [35:0]      bus_copy_data [BUSES];

  // Groups 1 and 2 wait in registers shared by the two buses of a pair (word
  // i mod 2), since words of one pair are at least two cycles apart. Group 2
  // first waits one cycle in a register shared by all buses. The pair
  // registers are clear outside their cycle, so the groups meet in an OR.
  typedef struct packed {
    logic        seeds;
    logic [35:0] slot;
  } staged_t;

  // A slot that is not present gets u of 768 or more, beyond the reach of
  // any cone. The copy takes that u as well, which is harmless because the
  // slot is never labelled.
  function automatic staged_t staged_slot(input slot_t slot);
    return {slot.present && slot.allowed, slot.pt, slot.eta, slot.u[9:8] | {2{!slot.present}}, slot.u[7:0]};
  endfunction

  staged_t early;
  staged_t pair_middle [2];
  staged_t pair_last   [2];
  logic    pair_start  [2];
  logic    pair_second [2];

  always_ff @(posedge clk)
    early <= staged_slot(load_slot[2]);

  for (genvar q = 0; q < 2; q++) begin : g_pair
    assign pair_start[q] = bus_start[q] || bus_start[q + 2];

    always_ff @(posedge clk) begin
      pair_second[q] <= pair_start[q];
      pair_middle[q] <= pair_start[q] ? staged_slot(load_slot[1]) : '0;
      pair_last[q]   <= pair_second[q] ? early : '0;
    end
  end

  for (genvar b = 0; b < BUSES; b++) begin : g_bus
    logic       middle, last;
    logic [1:0] context_held;

    assign bus_start[b]   = load_valid && bus_open[b] && load_index[1:0] == 2'(b);
    assign bus_word[b]    = bus_start[b] ? load_index[4:2] : bus_word_held[b];
    assign bus_context[b] = bus_start[b] ? load_context : context_held;
    assign bus_group[b]   = {last, middle};

    always_ff @(posedge clk)
      if (reset) begin
        middle         <= 1'b0;
        last           <= 1'b0;
        bus_pending[b] <= 1'b0;
      end else begin
        middle         <= bus_start[b];
        last           <= middle;
        bus_pending[b] <= bus_start[b] || middle;
      end

    always_ff @(posedge clk)
      if (bus_start[b]) begin
        bus_word_held[b] <= load_index[4:2];
        context_held     <= load_context;
      end

    // The lanes take pt as zero when the slot cannot seed, which no seed can
    // have because a present slot is never null.
    staged_t slot;

    assign slot = bus_start[b] ? staged_slot(load_slot[0]) : pair_middle[b % 2] | pair_last[b % 2];

    assign bus_copy_data[b] = slot.slot;
    assign bus_lane_data[b] = {slot.slot[35:22] & {14{slot.seeds}}, slot.slot[21:12], slot.slot[9:2]};
  end

  // ==========================================================================
  // Running maxima of the load
  // ==========================================================================
  // The maxima restart with word 0 rather than at event_start, because the
  // odd events take their first seed after the next event has started. Words
  // arrive in index order, so a later word with the same pt never replaces
  // the maximum.
  logic       load_valid_best [GROUPS];
  candidate_t load_best       [GROUPS];
  logic       load_left;
  logic       load_restart;

  assign load_restart = |at_load_first;

  for (genvar g = 0; g < GROUPS; g++) begin : g_load_best
    slot_t slot;
    logic  better;

    assign slot   = load_slot[g];
    assign better = load_accept && slot.present && slot.allowed &&
                    (load_restart || !load_valid_best[g] || load_best[g].key < slot.pt);

    always_ff @(posedge clk)
      if (better) begin
        load_valid_best[g] <= 1'b1;
        load_best[g]       <= {slot.pt, load_index, slot.eta[11:2], slot.u[9:2]};
      end else if (load_restart) begin
        load_valid_best[g] <= 1'b0;
      end

    // Only an own slot needs its side, the halo groups have a fixed one
    if (g == 0) begin : g_side
      always_ff @(posedge clk)
        if (better)
          load_left <= !above(13'(slot.u[9:2]), 13'(LEFT_LIMIT - 8'd1));
    end
  end

  // ==========================================================================
  // Position store
  // ==========================================================================
  // The coarse positions are kept once more in two block RAMs, one for the
  // even and one for the odd words, so that the seed's position is read by
  // its index instead of travelling through the maximum tree. A 36-bit entry
  // {context, word / 2, 0} holds groups 1 and 2 and is written on arrival.
  // Entry {context, word / 2, 1} holds group 0 and is written one cycle
  // later. Group 0 keeps its side in bit 7 of u, which is always clear for an
  // own slot. Reads are 18 bits wide. A read never meets a write of the same
  // context, so no collision logic is kept.
  logic [17:0] own_position;
  logic        own_write, own_parity;
  logic [3:0]  own_row;
  logic [1:0]  own_context;
  position_t   store_position [2];
  logic [7:0]  store_read     [2];

  always_ff @(posedge clk) begin
    own_write    <= load_accept;
    own_parity   <= load_index[0];
    own_row      <= load_index[4:1];
    own_context  <= load_context;
    own_position <= {load_slot[0].eta[11:2], !above(13'(load_slot[0].u[9:2]), 13'(LEFT_LIMIT - 8'd1)), load_slot[0].u[8:2]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_store
    (* no_rw_check *) logic [17:0] store [256];

    logic        halo_write, own_entry_write;
    logic [6:0]  write_address;
    logic [17:0] write_high;

    assign halo_write      = load_accept && load_index[0] == 1'(h);
    assign own_entry_write = own_write && own_parity == 1'(h);
    assign write_address = halo_write ? {load_context, load_index[4:1], 1'b0} : {own_context, own_row, 1'b1};
    assign write_high    = halo_write ? {load_slot[1].eta[11:2], load_slot[1].u[9:2]} : own_position;

    always_ff @(posedge clk) begin
      if (halo_write || own_entry_write)
        store[{write_address, 1'b1}] <= write_high;
      if (halo_write)
        store[{write_address, 1'b0}] <= {load_slot[2].eta[11:2], load_slot[2].u[9:2]};
    end

    logic [17:0] read_data;

    always_ff @(posedge clk)
      read_data <= store[store_read[h]];

    assign store_position[h] = read_data;
  end

  // ==========================================================================
  // Pass tags
  // ==========================================================================
  // An iteration reads the own group in the cycle its seed is chosen and the
  // halo group on the seed's side in the next cycle, so the own pass tag also
  // names the event and iteration of the seed.
  pass_tag_t  p0, p1, p2, p3, p4;
  logic       first_seed, seed_update;

  // The last tag is read only for its valid, parity and group fields
  // verilator lint_off UNUSEDSIGNAL
  pass_tag_t  p5;
  // verilator lint_on UNUSEDSIGNAL

  logic [1:0] seed_side;

  assign seed_update = p0.valid && p0.group == 2'd0;
  assign first_seed  = seed_update && p0.iteration == 4'd1;

  always_ff @(posedge clk)
    if (reset)
      p0.valid <= 1'b0;
    else if (at_own)
      p0 <= {1'b1, own_pass_context, own_pass_odd, 2'd0, own_pass_iteration};
    else if (seed_update)
      p0.group <= seed_side;
    else
      p0.valid <= 1'b0;

  always_ff @(posedge clk)
    if (reset) begin
      {p1.valid, p2.valid, p3.valid, p4.valid, p5.valid} <= '0;
    end else begin
      p1 <= p0;
      p2 <= p1;
      p3 <= p2;
      p4 <= p3;
      p5 <= p4;
    end

  // ==========================================================================
  // Per-event flags
  // ==========================================================================
  // An event without good_valid at cycle 43 has every group bad. A group
  // counts as seen once a pass has tested it, and the constituent pass reads
  // the labels of seen groups only.
  logic [GROUPS-1:0] good [CONTEXTS];
  logic [GROUPS-1:0] seen [CONTEXTS];

  always_ff @(posedge clk)
    for (int c = 0; c < CONTEXTS; c++) begin
      if (at_good[c])
        good[c] <= good_valid ? region_good : '0;
      if (event_start && next_context == 2'(c))
        seen[c] <= '0;
      else if (p2.valid && p2.context_id == 2'(c))
        seen[c][p2.group] <= 1'b1;
    end

  // ==========================================================================
  // Lane controls
  // ==========================================================================
  // The first own pass of an even event reads in the cycle the flags arrive
  logic [GROUPS-1:0] pass_good;
  logic              cone_good, label_good;
  logic              label_clear, labelling;
  logic [3:0]        label_address;
  logic [3:0]        label_iteration;
  logic [5:0]        clear_delay;
  logic [9:0]        label_r2;
  logic              seed_valid;
  position_t         seed_position;

  assign pass_good = at_good[p0.context_id] ? (good_valid ? region_good : '0) : good[p0.context_id];

  always_ff @(posedge clk) begin
    cone_good       <= pass_good[p0.group];
    label_good      <= cone_good;
    labelling       <= seed_valid && p1.valid;
    label_r2        <= r2[{2'd0, p1.context_id}];
  end

  // The labels of a context are cleared group by group at the start of its
  // event, in cycles 1, 2 and 7, where no pass writes labels. A pass then
  // writes only the slots it labels, with the iteration as data.
  always_ff @(posedge clk) begin
    clear_delay <= reset ? '0 : {clear_delay[4:0], event_start};
    label_clear <= !reset && (event_start || clear_delay[0] || clear_delay[5]);
    if (p1.valid) begin
      label_address   <= {p1.context_id, p1.group};
      label_iteration <= p1.iteration;
    end else begin
      label_address   <= {event_start ? next_context : newest, event_start ? 2'd0 : clear_delay[0] ? 2'd1 : 2'd2};
      label_iteration <= 4'd0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic        lane_newly [WORDS];
  logic [3:0]  pass_address;
  logic [3:0]  pass_label [WORDS];
  logic [13:0] lane_key   [WORDS];

  for (genvar i = 0; i < WORDS; i++) begin : g_lane
    localparam int BUS = i % BUSES;

    engine_lane lane (
      .clk            (clk),
      .slot_write     ((bus_start[BUS] || bus_pending[BUS]) && bus_word[BUS] == 3'(i / BUSES)),
      .slot_address   ({bus_context[BUS], bus_group[BUS]}),
      .slot_data      (bus_lane_data[BUS]),
      .read_address   ({p0.context_id, p0.group}),
      .seed_eta       (seed_position.eta),
      .seed_phi       (seed_position.phi),
      .group_good     (label_good),
      .label_clear    (label_clear),
      .label_address  (label_address),
      .labelling      (labelling),
      .iteration      (label_iteration),
      .radius_squared (label_r2),
      .newly          (lane_newly[i]),
      .pass_address   (pass_address),
      .pass_label     (pass_label[i]),
      .key            (lane_key[i])
    );
  end

  // ==========================================================================
  // Group maximum
  // ==========================================================================
  // The tree leaves the best even and the best odd lane. Their positions are
  // read from the store in the same cycle, and both arrive one cycle later.
  logic [13:0] tree_key  [2];
  logic [3:0]  tree_slot [2];
  logic [13:0] half_key  [2];
  logic [3:0]  half_slot [2];

  engine_argmax #(
    .INPUTS   (WORDS),
    .KEY_BITS (14)
  ) tree (
    .clk       (clk),
    .key       (lane_key),
    .best_key  (tree_key),
    .best_slot (tree_slot)
  );

  // Entry and half of the store: group 0 in {1, high}, 1 in {0, high}, 2 in
  // {0, low}
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign store_read[h] = {p4.context_id, tree_slot[h], p4.group == 2'd0, p4.group != 2'd2};

    always_ff @(posedge clk) begin
      half_key[h]  <= tree_key[h];
      half_slot[h] <= tree_slot[h];
    end
  end

  // ==========================================================================
  // Own result and held halo
  // ==========================================================================
  // The own group leaves the tree one cycle ahead of the side group. Its two
  // halves are compared here with the held maximum of the halo group that
  // this iteration does not test. Only two events are in the loop, so that
  // maximum is held by event parity.
  (* ram_style = "distributed" *) candidate_t held [16];
  candidate_t  held_now, side_best;
  logic [13:0] other_key;
  logic [4:0]  own_best_index;
  position_t   own_best_position;
  logic        other_held, other_left, other_ties;
  logic [1:0]  other_group;
  logic [1:0]  held_group;
  logic        odd_over_even, held_over_even, held_over_odd, held_over_own;

  assign held_now       = held[{3'd0, p5.parity}];
  assign held_group     = p4.group == 2'd1 ? 2'd2 : 2'd1;
  // The slots enter inverted, so that a tie goes to the lower word
  assign odd_over_even  = {half_key[0], ~half_slot[0]} < {half_key[1], ~half_slot[1]};
  assign held_over_even = half_key[0] < held_now.key;
  assign held_over_odd  = half_key[1] < held_now.key;
  assign held_over_own  = odd_over_even ? held_over_odd : held_over_even;

  assign side_best = odd_over_even ? {half_key[1], half_slot[1], 1'b1, store_position[1]}
                                   : {half_key[0], half_slot[0], 1'b0, store_position[0]};

  // Only the key of the held halo is taken here. Its place is read again in
  // the next cycle, which is a pass of the same event, when it wins.
  always_ff @(posedge clk)
    if (p5.valid && p5.group == 2'd0) begin
      own_best_index    <= side_best.index;
      own_best_position <= {side_best.position.eta, 1'b0, side_best.position.phi[6:0]};
      other_held        <= held_over_own;
      if (held_over_own) begin
        other_key   <= held_now.key;
        other_left  <= held_group == 2'd1;
        other_group <= held_group;
        other_ties  <= held_group == 2'd1;
      end else begin
        other_key   <= side_best.key;
        other_left  <= side_best.position.phi[7];
        other_group <= 2'd0;
        other_ties  <= 1'b1;
      end
    end

  // ==========================================================================
  // First seed
  // ==========================================================================
  // Even events take the flags from the port in the cycle they arrive
  logic [GROUPS-1:0] first_good, first_can;
  logic              first_1_over_0, first_2_over_0, first_2_over_1;
  logic [GROUPS-1:0] first_take;
  logic [4:0]        first_index;
  position_t         first_position;
  logic              first_left;
  logic [1:0]        first_group;

  assign first_good = pass_good;

  for (genvar g = 0; g < GROUPS; g++) begin : g_first_can
    assign first_can[g] = load_valid_best[g] && first_good[g];
  end

  assign first_1_over_0 = load_best[0].key < load_best[1].key;
  assign first_2_over_0 = load_best[0].key < load_best[2].key;
  assign first_2_over_1 = load_best[1].key < load_best[2].key;

  assign first_take[0] = first_can[0] && !(first_can[1] && first_1_over_0) && !(first_can[2] && first_2_over_0);
  assign first_take[1] = first_can[1] && !(first_can[0] && !first_1_over_0) && !(first_can[2] && first_2_over_1);
  assign first_take[2] = first_can[2] && !first_take[0] && !first_take[1];

  always_comb
    if (first_take[0]) begin
      first_index    = load_best[0].index;
      first_position = load_best[0].position;
      first_left     = load_left;
      first_group    = 2'd0;
    end else if (first_take[1]) begin
      first_index    = load_best[1].index;
      first_position = load_best[1].position;
      first_left     = 1'b1;
      first_group    = 2'd1;
    end else begin
      first_index    = load_best[2].index;
      first_position = load_best[2].position;
      first_left     = 1'b0;
      first_group    = 2'd2;
    end

  // ==========================================================================
  // Next seed
  // ==========================================================================
  // Candidates in slot order: the own result or the held halo, then the even
  // and the odd half of the tested halo group. The held halo loses a tie
  // against the tested group only when it is the right halo.
  logic       even_over_other, odd_over_other;
  logic       other_takes, loop_valid;

  assign even_over_other = {other_key, other_ties} < {half_key[0], 1'b1};
  assign odd_over_other  = {other_key, other_ties} < {half_key[1], 1'b1};
  assign other_takes     = !even_over_other && !odd_over_other;
  assign loop_valid      = |{other_key, half_key[0], half_key[1]};

  // ==========================================================================
  // Seed register
  // ==========================================================================
  logic [4:0] winner_index;
  position_t  winner_position;
  logic       winner_left;
  logic [1:0] winner_group;

  assign seed_side = winner_left ? 2'd1 : 2'd2;

  always_comb
    if (first_seed) begin
      winner_index    = first_index;
      winner_position = first_position;
      winner_left     = first_left;
      winner_group    = first_group;
    end else if (other_takes) begin
      winner_index    = other_held ? held_now.index : own_best_index;
      winner_position = other_held ? held_now.position : own_best_position;
      winner_left     = other_left;
      winner_group    = other_group;
    end else begin
      winner_index    = side_best.index;
      winner_position = side_best.position;
      winner_left     = p5.group == 2'd1;
      winner_group    = p5.group;
    end

  always_ff @(posedge clk)
    if (reset)
      seed_valid <= 1'b0;
    else if (seed_update)
      seed_valid <= first_seed ? |first_take : loop_valid;

  always_ff @(posedge clk)
    if (seed_update)
      seed_position <= winner_position;

  // ==========================================================================
  // Seed bookkeeping
  // ==========================================================================
  // Written one cycle after the seed, off the loop path. The held halo is
  // replaced only when the next iteration tests the other halo group, and
  // the first seed fills it from the load maxima. These still hold the
  // event's values then, because the next event's word 0 is taken no
  // earlier than that cycle.
  logic       keep_valid, keep_first, keep_parity, keep_turn, keep_left, keep_can;
  logic [1:0] keep_group;
  logic [4:0] keep_index;
  candidate_t keep_side_best, keep_held;

  always_ff @(posedge clk) begin
    keep_valid     <= seed_update && !reset;
    keep_first     <= first_seed;
    keep_parity    <= p0.parity;
    keep_group     <= winner_group;
    keep_index     <= winner_index;
    keep_turn      <= seed_side != p5.group;
    keep_left      <= first_left;
    keep_can       <= first_left ? first_can[2] : first_can[1];
    keep_side_best <= side_best;
  end

  always_comb begin
    keep_held = keep_side_best;
    if (keep_first) begin
      keep_held = keep_left ? load_best[2] : load_best[1];
      if (!keep_can)
        keep_held.key = '0;
    end
  end

  always_ff @(posedge clk)
    if (keep_valid && (keep_first || keep_turn))
      held[{3'd0, keep_parity}] <= keep_held;

  // The jet seeds of both events in the loop share one small RAM, addressed
  // by parity and iteration. An own seed is flagged for the owner mask of
  // the own pass that follows it.
  (* ram_style = "distributed" *) jet_seed_t jet_store [16];

  logic [2:0] keep_jet;
  logic       own_seeded [2];

  always_ff @(posedge clk)
    keep_jet <= 3'(p0.iteration - 4'd1);

  always_ff @(posedge clk)
    if (keep_valid) begin
      jet_store[{keep_parity, keep_jet}] <=
        {seed_valid, seed_valid ? slot_number(keep_group, keep_index) : 7'd0};
      own_seeded[keep_parity] <= seed_valid && keep_group == 2'd0;
    end

  // ==========================================================================
  // Owner mask by event parity
  // ==========================================================================
  // Built up by the own passes. The first own pass of an event starts it
  // afresh, so no clearing is needed between events. The finishing event
  // reads its mask through the same port, in a cycle of the loop period
  // that holds no own pass.
  (* ram_style = "distributed" *) logic [WORDS-1:0] owned [16];

  logic             own_seed, owned_parity;
  logic [WORDS-1:0] owned_now, owned_next;

  assign own_seed     = own_seeded[p2.parity];
  assign owned_parity = |at_done ? parity[which(at_done)] : p2.parity;
  assign owned_now    = owned[{3'd0, owned_parity}];

  always_comb
    for (int i = 0; i < WORDS; i++)
      owned_next[i] = (p2.iteration != 4'd1 && owned_now[i]) || (lane_newly[i] && own_seed);

  always_ff @(posedge clk)
    if (p2.valid && p2.group == 2'd0)
      owned[{3'd0, p2.parity}] <= owned_next;

  // ==========================================================================
  // Constituent pass
  // ==========================================================================
  logic        copy_write   [PASS_LANES];
  logic [5:0]  copy_address [PASS_LANES];
  logic [35:0] copy_data    [PASS_LANES];
  logic [20:0]        sum_pt  [PASS_LANES];
  logic signed [32:0] sum_eta [PASS_LANES];
  logic [30:0]        sum_u   [PASS_LANES];

  // Slot s = 24 g + i sits in copy s mod 8 at row s / 8, fed by bus i mod 4
  for (genvar m = 0; m < PASS_LANES; m++) begin : g_copy
    localparam int BUS = m % BUSES;

    assign copy_write[m]   = bus_start[BUS] ? load_index[2] == 1'(m / BUSES)
                                            : bus_pending[BUS] && bus_word_held[BUS][0] == 1'(m / BUSES);
    assign copy_address[m] = {bus_context[BUS], {1'b0, bus_group[BUS], 1'b0} + 4'(bus_group[BUS]) + 4'(bus_word[BUS][2:1])};
    assign copy_data[m]    = bus_copy_data[BUS];
  end

  engine_pass #(
    .LANES  (PASS_LANES),
    .ROWS   (PASS_ROWS),
    .GROUPS (GROUPS)
  ) pass (
    .clk           (clk),
    .reset         (reset),
    .copy_write    (copy_write),
    .copy_address  (copy_address),
    .copy_data     (copy_data),
    .start         (|at_pass),
    .start_context (which(at_pass)),
    .label_address (pass_address),
    .lane_label    (pass_label),
    .group_seen    (seen),
    .sum_pt        (sum_pt),
    .sum_eta       (sum_eta),
    .sum_u         (sum_u)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // The seeds of the finishing event are read out one per cycle after its
  // pass starts, which is after its last keep, and wait in a shift register.
  jet_seed_t  staged    [ENGINE_JETS];
  jet_seed_t  done_seed [ENGINE_JETS];
  logic       reading, read_parity;
  logic [2:0] read_jet;

  always_ff @(posedge clk)
    if (reset) begin
      reading <= 1'b0;
    end else if (|at_pass) begin
      reading     <= 1'b1;
      read_jet    <= 3'd0;
      read_parity <= parity[which(at_pass)];
    end else if (reading) begin
      read_jet <= read_jet + 3'd1;
      if (read_jet == 3'(ENGINE_JETS - 1))
        reading <= 1'b0;
    end

  always_ff @(posedge clk)
    if (reading) begin
      staged[ENGINE_JETS-1] <= jet_store[{read_parity, read_jet}];
      for (int k = 0; k < ENGINE_JETS - 1; k++)
        staged[k] <= staged[k+1];
    end

  always_ff @(posedge clk)
    if (reset)
      jets_valid <= 1'b0;
    else
      jets_valid <= |at_done;

  // The outputs hold from jets_valid to the next jets_valid
  always_ff @(posedge clk)
    if (|at_done) begin
      owner_mask <= owned_now;
      done_seed  <= staged;
    end

  for (genvar k = 0; k < ENGINE_JETS; k++) begin : g_jet
    assign jets[k] = {done_seed[k], sum_pt[k], sum_eta[k], sum_u[k]};
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Schedule checks
  // ==========================================================================
  // verilator coverage_off

  // Event period
  // A start off the cadence is allowed only into an empty engine, because
  // the loop phase and the sixth restart with it.
  logic [5:0] since_start;
  logic       started;

  always_ff @(posedge clk)
    if (reset) begin
      started <= 1'b0;
    end else if (event_start) begin
      assert (!started || since_start == 6'd0 || active == '0)
        else $error("event period: event_start came %0d cycles into a %0d-cycle period with context mask %b active",
                    since_start, EVENT_CYCLES, active);
      started     <= 1'b1;
      since_start <= 6'd1;
    end else begin
      since_start <= since_start == 6'(EVENT_CYCLES - 1) ? 6'd0 : since_start + 6'd1;
    end

  // Load pairs
  assert property (@(posedge clk) disable iff (reset)
                   load_accept |=> !(load_accept && load_index[0] == $past(load_index[0])))
    else $error("load pair: word %0d came in the cycle after a word of its own pair", load_index);

  // Owner mask read
  localparam logic [2:0] MASK_READ_PHASE = 3'd4;

  assert property (@(posedge clk) disable iff (reset)
                   |at_done |-> loop_phase == MASK_READ_PHASE && !(p2.valid && p2.group == 2'd0))
    else $error("owner mask read: at_done fell on loop phase %0d with own pass update %0b",
                loop_phase, p2.valid && p2.group == 2'd0);

  // Held halo
  assert property (@(posedge clk) disable iff (reset)
                   p5.valid && p5.group == 2'd0 |->
                   !(keep_valid && (keep_first || keep_turn) && keep_parity == p5.parity))
    else $error("held halo: write to parity %0d landed between its own result and the next cycle",
                p5.parity);

  // Load maxima
  // The maxima are read by the first seed and by its keep one cycle later.
  // Every write before the read must come from the reading event's own load,
  // which for an odd event means that the next event's word 0 is taken no
  // earlier than the keep.
  logic [1:0] maxima_context;
  logic       maxima_written;

  always_ff @(posedge clk)
    if (reset) begin
      maxima_written <= 1'b0;
    end else begin
      if (first_seed)
        assert (maxima_written && maxima_context == p0.context_id)
          else $error("load maxima: first seed of context %0d read maxima updated by context %0d",
                      p0.context_id, maxima_context);
      if (keep_valid && keep_first)
        assert (maxima_written && maxima_context == p1.context_id)
          else $error("load maxima: keep of context %0d read maxima updated by context %0d",
                      p1.context_id, maxima_context);
      if (load_restart || load_accept) begin
        maxima_written <= 1'b1;
        maxima_context <= load_restart ? which(at_load_first) : load_context;
      end
    end

  // Constituent pass
  // A pass takes 20 cycles from its start and the sweep after it another 8.
  // While it runs, the labels it reads must be unlabelled (0) or 1 to 8.
  localparam int PASS_SPACING = PASS_ROWS + 3 + 2 * PASS_LANES;
  localparam int PASS_LENGTH  = PASS_ROWS + 3 + PASS_LANES;

  logic [4:0] since_pass;
  logic       pass_started;

  always_ff @(posedge clk)
    if (reset) begin
      pass_started <= 1'b0;
    end else begin
      if (|at_pass) begin
        assert (!pass_started || since_pass >= 5'(PASS_SPACING))
          else $error("pass spacing: constituent pass started %0d cycles after the last one",
                      since_pass);
        pass_started <= 1'b1;
        since_pass   <= 5'd1;
      end else if (since_pass != 5'd31) begin
        since_pass <= since_pass + 5'd1;
      end

      if (pass_started && since_pass <= 5'(PASS_LENGTH))
        for (int i = 0; i < WORDS; i++)
          assert (pass_label[i] <= 4'(ENGINE_JETS))
            else $error("pass labels: lane %0d gave label %0d at address %0d", i, pass_label[i],
                        pass_address);
    end
  // verilator coverage_on
`endif

endmodule
