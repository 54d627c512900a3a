// ============================================================================
// halo_router.sv : elastic buffer reader and engine slot loads
// ============================================================================
module halo_router
  import l1t_pkg::*;
  import rx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,

  input  logic                                      locked,
  input  logic                                      started,
  input  logic [5:0]                                timer,
  input  logic [1:0]                                event_count,
  input  board_time_t                               phase_time,
  input  logic                                      board_toggle,
  input  logic [REGIONS-1:0]                        region_aligned,

  input  logic                                      active_bank,
  input  logic [1:0][6:0]                           seed_band,
  input  logic [1:0][REGIONS-1:0]                   region_enable,

  output logic [5:0]                                read_address,
  input  logic [REGIONS-1:0][BUFFER_WORD_BITS-1:0]  read_data,
  output logic                                      status_read_parity,
  input  frame_status_t [REGIONS-1:0]               status_read,

  output logic                                      event_start,
  output logic                                      event_bank,
  output logic                                      load_valid,
  output logic [4:0]                                load_index,
  output slot_t [REGIONS-1:0][GROUPS-1:0]           load_slot,
  output logic                                      good_valid,
  output logic [REGIONS-1:0][GROUPS-1:0]            region_good,

  output logic                                      status_valid,
  output logic                                      status_bank,
  output logic [REGIONS-1:0]                        status_bad,
  output logic [REGIONS-1:0]                        status_idle,
  output logic [REGIONS-1:0]                        status_out_of_region,
  output logic [REGIONS-1:0]                        status_aligned
);

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // Word i is read two cycles before L(i): one cycle for the buffer read and
  // one for the route register. Reads at L(i) - 2 of 36 or more fall in the
  // next event period and belong to the previous event.
  localparam int READ_AHEAD  = 2;
  localparam int STATUS_READ = GOOD_CYCLE - READ_AHEAD - EVENT_CYCLES;

  typedef struct packed {
    logic       valid;
    logic       previous;
    logic [4:0] index;
  } schedule_t;

  function automatic schedule_t [EVENT_CYCLES-1:0] read_schedule();
    schedule_t [EVENT_CYCLES-1:0] table_value;
    table_value = '0;
    for (int index = 0; index < WORDS; index++) begin
      int cycle;
      cycle = load_cycle(index) - READ_AHEAD;
      table_value[cycle % EVENT_CYCLES] = '{valid: 1'b1, previous: cycle >= EVENT_CYCLES,
                                            index: 5'(index)};
    end
    return table_value;
  endfunction

  localparam schedule_t [EVENT_CYCLES-1:0] SCHEDULE = read_schedule();

  schedule_t  entry;
  logic       previous_started, issue, parity;
  logic [1:0] bank_of_event;

  assign entry  = SCHEDULE[timer];
  assign issue  = entry.valid && (entry.previous ? previous_started : started);
  assign parity = event_count[0] ^ entry.previous;

  assign read_address       = {parity, entry.index};
  assign status_read_parity = ~event_count[0];

  // ==========================================================================
  // Event start and bank
  // ==========================================================================
  // The timer also runs through the period end after the last event before
  // a hold, without a start, and the late reads of that event follow it
  logic period_end, wrap;

  assign period_end = timer == 6'(EVENT_CYCLES - 1);
  assign wrap       = locked && period_end;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      event_start      <= 1'b0;
      event_bank       <= 1'b0;
      bank_of_event    <= '0;
      previous_started <= 1'b0;
    end else begin
      event_start <= wrap;
      if (wrap) begin
        event_bank                      <= active_bank;
        bank_of_event[~event_count[0]]  <= active_bank;
      end
      if (period_end)
        previous_started <= started;
    end

  // ==========================================================================
  // Slot conversion per source region
  // ==========================================================================
  logic                      word_valid, word_parity, status_due;
  logic [4:0]                word_index;
  logic [6:0]                band;
  logic signed [12:0]        band_position;
  logic [REGIONS-1:0]        out_of_region;
  slot_t [REGIONS-1:0]       own_slot, left_halo_slot, right_halo_slot;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      word_valid <= 1'b0;
      status_due <= 1'b0;
    end else begin
      word_valid <= issue;
      status_due <= previous_started && timer == 6'(STATUS_READ);
    end

  always_ff @(posedge clk) begin
    word_index  <= entry.index;
    word_parity <= parity;
  end

  assign band = seed_band[bank_of_event[word_parity]] > SEED_BAND_MAX
              ? SEED_BAND_MAX : seed_band[bank_of_event[word_parity]];
  assign band_position = signed'(13'(band));

  // The position is counted inside the source region, so the same rules hold
  // across the wrap between regions 5 and 0.
  for (genvar source = 0; source < REGIONS; source++) begin : g_source
    // Type and spare bits are carried to the spy only
    // verilator lint_off UNUSEDSIGNAL
    candidate_t         candidate;
    // verilator lint_on UNUSEDSIGNAL
    logic               idle, non_null, in_range, valid;
    logic signed [12:0] position;

    assign candidate = read_data[source][47:0];
    assign idle      = read_data[source][48];
    assign non_null  = candidate.pt != '0 && !idle;
    assign position  = 13'(candidate.phi) + 13'(720 - 240 * source);
    assign in_range  = position >= 0 && position < 240;
    assign valid     = non_null && in_range;

    assign out_of_region[source] = non_null && !in_range;

    assign own_slot[source] = '{present: valid, allowed: valid, pt: candidate.pt,
                                eta: candidate.eta, u: 10'(position + 184)};

    assign left_halo_slot[source] = '{present: valid && position >= 56,
                                      allowed: valid && position >= 13'sd240 - band_position,
                                      pt: candidate.pt, eta: candidate.eta,
                                      u: 10'(position - 56)};

    assign right_halo_slot[source] = '{present: valid && position < 184,
                                       allowed: valid && position < band_position,
                                       pt: candidate.pt, eta: candidate.eta,
                                       u: 10'(position + 424)};
  end

  // ==========================================================================
  // Engine loads
  // ==========================================================================
  logic [REGIONS-1:0] out_of_region_seen;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      load_valid <= 1'b0;
    else
      load_valid <= word_valid;

  always_ff @(posedge clk) begin
    load_index <= word_index;
    for (int region = 0; region < REGIONS; region++) begin
      load_slot[region][0] <= own_slot[region];
      load_slot[region][1] <= left_halo_slot[(region + REGIONS - 1) % REGIONS];
      load_slot[region][2] <= right_halo_slot[(region + 1) % REGIONS];
    end
    if (word_valid)
      out_of_region_seen <= (word_index == '0 ? '0 : out_of_region_seen) | out_of_region;
  end

  // ==========================================================================
  // Phase time and alignment per event
  // ==========================================================================
  // The phase can move between an event's start and its status read, so the
  // phase time is kept per event parity, as the bank is
  board_time_t [1:0] phase_of_event;

  always_ff @(posedge clk)
    if (wrap)
      phase_of_event[~event_count[0]] <= phase_time;

  // A region counts as aligned only when it stayed aligned through the last
  // two whole board periods and since. Its entries can then hold no frame
  // written before it last aligned, whose tag could match by chance.
  logic [REGIONS-1:0]      aligned_meta, aligned_sync, aligned_held, aligned_steady;
  logic [REGIONS-1:0][1:0] aligned_history;
  logic                    toggle_last, period_wrap;

  assign period_wrap = board_toggle != toggle_last;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      aligned_meta    <= '0;
      aligned_sync    <= '0;
      aligned_held    <= '0;
      aligned_history <= '0;
      toggle_last     <= 1'b0;
    end else begin
      aligned_meta <= region_aligned;
      aligned_sync <= aligned_meta;
      toggle_last  <= board_toggle;
      for (int region = 0; region < REGIONS; region++)
        if (period_wrap) begin
          aligned_held[region]    <= aligned_sync[region];
          aligned_history[region] <= {aligned_history[region][0], aligned_held[region]};
        end else
          aligned_held[region] <= aligned_held[region] && aligned_sync[region];
    end

  always_comb
    for (int region = 0; region < REGIONS; region++)
      aligned_steady[region] = aligned_held[region] && aligned_sync[region] && &aligned_history[region];

  // ==========================================================================
  // Region status at G
  // ==========================================================================
  logic [1:0]         expected_tag;
  logic               status_parity;
  logic [REGIONS-1:0] tag_ok, intact, good;

  assign status_parity = ~event_count[0];
  assign expected_tag  = gray2(event_count - 1'b1);

  always_comb
    for (int region = 0; region < REGIONS; region++) begin
      tag_ok[region] = status_read[region].tag == expected_tag && aligned_steady[region];
      intact[region] = tag_ok[region] && status_read[region].crc_ok && status_read[region].sync_ok
                    && status_read[region].region_ok
                    && start_near(status_read[region].start, phase_of_event[status_parity]);
      good[region]   = intact[region] && region_enable[bank_of_event[status_parity]][region];
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      good_valid   <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      good_valid   <= status_due;
      status_valid <= status_due;
    end

  always_ff @(posedge clk) begin
    for (int region = 0; region < REGIONS; region++)
      region_good[region] <= {good[(region + 1) % REGIONS], good[(region + REGIONS - 1) % REGIONS],
                              good[region]};
    status_bank          <= bank_of_event[status_parity];
    status_bad           <= ~good;
    status_out_of_region <= good & out_of_region_seen;
    for (int region = 0; region < REGIONS; region++) begin
      status_idle[region]    <= intact[region] && status_read[region].idle;
      status_aligned[region] <= tag_ok[region];
    end
  end

endmodule
