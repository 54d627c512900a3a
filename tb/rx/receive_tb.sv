`timescale 1ns/1ps
// ============================================================================
// receive_tb.sv : serial lanes through receivers and router
// ============================================================================
module receive_tb;

  import l1t_pkg::*;
  import rx_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real UI          = 50.0 / 28.0;
  localparam real LINK_CYCLE  = 4.0 * UI;
  localparam real ENGINE_HALF = 6.25;
  localparam int  FRAME_UI    = 4 * EVENT_LINK_CYCLES;
  localparam real FRAME_TIME  = FRAME_UI * UI;
  localparam real T0          = 200.0;
  localparam real JITTER      = 0.08 * UI;

  real side_phase [2] = '{0.31, 1.12};
  real engine_phase   = 3.3;

  // Arrival offset A(r), skew in link cycles and a fraction of a UI
  int  arrival [REGIONS]  = '{0, 0, 2, 1, 4, 3};
  int  skew [REGIONS]     = '{0, -2, 1, 0, 2, -1};
  real fraction [REGIONS] = '{0.55, 0.70, 0.45, 0.10, 0.20, 0.90};
  real lane_extra [REGIONS][INPUT_LANES];
  real drift_amplitude [REGIONS];

  // Pad time of the first bit of frame 0 on a lane, without drift or jitter
  function automatic real lane_origin(input int region, input int lane);
    return T0 + (4 * (arrival[region] + skew[region]) + fraction[region]) * UI + lane_extra[region][lane];
  endfunction

  bit  long_run;
  bit  train_run;
  int  seed = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       eclk [2] = '{1'b0, 1'b0};
  logic       sclk [2] = '{1'b0, 1'b0};
  logic       engine_clk = 1'b0;

  for (genvar side = 0; side < 2; side++) begin : g_side_clock
    initial begin
      for (longint edge_number = 0; ; edge_number++) begin
        #(side_phase[side] + edge_number * UI - $realtime);
        eclk[side] = edge_number % 2 == 0;
        if (edge_number % 4 == 0)
          sclk[side] = 1'b1;
        else if (edge_number % 4 == 2)
          sclk[side] = 1'b0;
      end
    end
  end

  initial
    for (longint edge_number = 0; ; edge_number++) begin
      #(engine_phase + edge_number * ENGINE_HALF - $realtime);
      engine_clk = edge_number % 2 == 0;
    end

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic [1:0] rx_reset_request = '1;
  logic [1:0] rx_reset = '1, gear_reset = '1;
  logic       engine_reset_request = 1'b1;
  logic       engine_reset = 1'b1;

  for (genvar side = 0; side < 2; side++) begin : g_side_reset
    always @(posedge sclk[side] or posedge rx_reset_request[side])
      if (rx_reset_request[side]) begin
        rx_reset[side]   <= 1'b1;
        gear_reset[side] <= 1'b1;
      end else begin
        gear_reset[side] <= 1'b0;
        rx_reset[side]   <= gear_reset[side];
      end
  end

  always @(posedge engine_clk or posedge engine_reset_request)
    if (engine_reset_request)
      engine_reset <= 1'b1;
    else
      engine_reset <= 1'b0;

  // ==========================================================================
  // Frame source
  // ==========================================================================
  typedef struct {
    int           number;
    bit           idle;
    bit           damaged;
    logic [47:0]  words [WORDS];
  } frame_record_t;

  localparam int HISTORY = 16;

  frame_record_t sent [REGIONS][HISTORY];
  bit            frame_bits [REGIONS][HISTORY][1260];
  int            data_start = 1 << 30;
  int            crc_fault [REGIONS]    = '{default: -1};
  int            field_fault [REGIONS]  = '{default: -1};
  int            lost_first [REGIONS]   = '{default: -1};
  int            lost_lane [REGIONS]    = '{default: 0};
  int            idle_first [REGIONS]   = '{default: -1};
  int            lost_frames = 3;
  int            idle_frames = 4;

  function automatic logic [31:0] crc_bits(input bit bits [], input logic [31:0] state);
    foreach (bits[index])
      state = {state[30:0], 1'b0} ^ ((state[31] ^ bits[index]) ? CRC_POLY : 32'd0);
    return state;
  endfunction

  function automatic logic [47:0] random_word(input int region, input bit in_range);
    logic [13:0] pt;
    logic [11:0] eta;
    int          p;
    logic [10:0] phi;
    pt  = 14'($urandom_range(16383, 1));
    eta = 12'($urandom);
    if (in_range)
      p = 240 * region + $urandom_range(239, 0);
    else if ($urandom_range(1, 0) == 1)
      p = (240 * region + 240 + $urandom_range(1199, 0)) % 1440;
    else
      p = 720 + 760 + $urandom_range(40, 0);
    phi = 11'(p - 720);
    return {pt, eta, phi, 3'($urandom), 8'($urandom)};
  endfunction

  function automatic void build_frame(input int region, input int number);
    int          slot;
    logic [19:0] header;
    logic [47:0] crc_word;
    bit          covered [];
    int          count;
    slot = number % HISTORY;
    sent[region][slot].number  = number;
    sent[region][slot].idle    = number < data_start ||
                                 (idle_first[region] >= 0 && number >= idle_first[region] &&
                                  number < idle_first[region] + idle_frames);
    sent[region][slot].damaged = number == crc_fault[region] || number == field_fault[region] ||
                                 (lost_first[region] >= 0 && number >= lost_first[region] &&
                                  number < lost_first[region] + lost_frames);
    count = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (number < data_start)
        sent[region][slot].words[word] = '0;
      else if ($urandom_range(9, 0) < 3)
        sent[region][slot].words[word] = {14'd0, 34'($urandom)};
      else begin
        sent[region][slot].words[word] = random_word(region, $urandom_range(29, 0) != 0);
        count++;
      end
    end

    // Sync on every lane
    for (int lane = 0; lane < INPUT_LANES; lane++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        frame_bits[region][slot][20 * (bit_index / 4) + 4 * lane + bit_index % 4] =
          SYNC_PATTERN[7 - bit_index];

    // Header, words and CRC
    header = {3'(number == field_fault[region] ? (region + 1) % REGIONS : region),
              8'(number), 5'(count), 3'd0, sent[region][slot].idle};
    for (int bit_index = 0; bit_index < 20; bit_index++)
      frame_bits[region][slot][40 + bit_index] = header[19 - bit_index];
    for (int word = 0; word < WORDS; word++)
      for (int bit_index = 0; bit_index < 48; bit_index++)
        frame_bits[region][slot][60 + 48 * word + bit_index] =
          sent[region][slot].words[word][47 - bit_index];
    covered = new[1172];
    foreach (covered[index])
      covered[index] = frame_bits[region][slot][40 + index];
    crc_word = {16'd0, crc_bits(covered, CRC_INIT)};
    if (number == crc_fault[region])
      crc_word[5] = ~crc_word[5];
    for (int bit_index = 0; bit_index < 48; bit_index++)
      frame_bits[region][slot][1212 + bit_index] = crc_word[47 - bit_index];
  endfunction

  // ==========================================================================
  // Serial lanes
  // ==========================================================================
  logic                                pad [REGIONS][INPUT_LANES];
  bit                                  silent [REGIONS][INPUT_LANES];
  bit                                  flat [REGIONS];

  // Each frame is built one frame period before its first bit is due
  initial
    for (int number = 0; ; number++) begin
      for (int region = 0; region < REGIONS; region++)
        build_frame(region, number);
      #(T0 + number * FRAME_TIME - $realtime);
    end

  function automatic real drift(input int region, input real time_now);
    if (time_now < T0 + data_start * FRAME_TIME)
      return 0.0;
    return drift_amplitude[region] * UI * $sin(2.0 * 3.14159265 * (time_now - T0 - data_start * FRAME_TIME) / 400000.0);
  endfunction

  for (genvar region = 0; region < REGIONS; region++) begin : g_region_source
    for (genvar lane = 0; lane < INPUT_LANES; lane++) begin : g_lane_source
      initial begin
        real base, jitter;
        pad[region][lane] = 1'b0;
        for (longint ui = 0; ; ui++) begin
          int number, frame_ui, beat, position;
          bit value;
          number   = int'(ui / longint'(FRAME_UI));
          frame_ui = int'(ui % longint'(FRAME_UI));
          beat     = frame_ui / 4;
          position = 20 * beat + 4 * lane + frame_ui % 4;
          base   = lane_origin(region, lane) + ui * UI;
          // Training runs alternate the extremes of the jitter, so that the
          // eye is the same in every frame and regions of one lane timing
          // scan alike.
          if (train_run)
            jitter = frame_ui % 2 == 0 ? JITTER : -JITTER;
          else
            jitter = JITTER * ($urandom_range(2000, 0) / 1000.0 - 1.0);
          value  = frame_bits[region][number % HISTORY][position];
          if (flat[region] && frame_ui >= 8)
            value = 1'b0;
          if (lost_first[region] >= 0 && lane == lost_lane[region] &&
              number >= lost_first[region] && number < lost_first[region] + lost_frames)
            value = 1'b0;
          // A step back in skew sends the overtaken bits at once
          #($realtime < base + jitter + drift(region, base) ? base + jitter + drift(region, base) - $realtime : 0.0);
          pad[region][lane] = value && !silent[region][lane];
        end
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [REGIONS-1:0][INPUT_LANES-1:0][3:0] lane_raw;
  logic [REGIONS-1:0][INPUT_LANES-1:0]      delay_loadn, delay_move, delay_direction, delay_cflag;
  logic [REGIONS-1:0][INPUT_LANES-1:0]      lane_trained;
  logic [REGIONS-1:0]                       lane_retrain, aligned, marker, engine_retrain;
  logic [1:0]                               event_tag;

  logic [REGIONS-1:0]                       word_write, status_write, status_parity;
  logic [REGIONS-1:0][5:0]                  word_address;
  logic [REGIONS-1:0][BUFFER_WORD_BITS-1:0] word_data, read_data;
  frame_status_t [REGIONS-1:0]              status_data, status_read;
  logic [5:0]                               read_address;
  logic                                     status_read_parity;

  logic                                     locked, started;
  logic [5:0]                               timer;
  logic [1:0]                               event_count;
  logic                                     board_toggle;
  board_time_t                              phase_time;
  logic [REGIONS-1:0]                       capture_toggle, capture_valid;
  board_time_t [REGIONS-1:0]                capture_time;

  logic                                     event_start, event_bank, load_valid, good_valid;
  logic [4:0]                               load_index;
  slot_t [REGIONS-1:0][GROUPS-1:0]          load_slot;
  logic [REGIONS-1:0][GROUPS-1:0]           region_good;
  logic                                     status_valid, status_bank;
  logic [REGIONS-1:0]                       status_bad, status_idle, status_out_of_region, status_aligned;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    localparam int SIDE = region / 3;

    for (genvar lane = 0; lane < INPUT_LANES; lane++) begin : g_lane
      rx_lane_io lane_io (
        .pad             (pad[region][lane]),
        .eclk            (eclk[SIDE]),
        .sclk            (sclk[SIDE]),
        .gear_reset      (gear_reset[SIDE]),
        .delay_loadn     (delay_loadn[region][lane]),
        .delay_move      (delay_move[region][lane]),
        .delay_direction (delay_direction[region][lane]),
        .delay_cflag     (delay_cflag[region][lane]),
        .data            (lane_raw[region][lane])
      );
    end

    region_receiver #(
      .REGION (3'(region))
    ) receiver (
      .clk             (sclk[SIDE]),
      .reset           (rx_reset[SIDE]),
      .lane_raw        (lane_raw[region]),
      .delay_loadn     (delay_loadn[region]),
      .delay_move      (delay_move[region]),
      .delay_direction (delay_direction[region]),
      .delay_cflag     (delay_cflag[region]),
      .lane_trained    (lane_trained[region]),
      .lane_retrain    (lane_retrain[region]),
      .aligned         (aligned[region]),
      .arrival_offset  (3'(arrival[region])),
      .event_tag       (event_tag),
      .engine_retrain  (engine_retrain[region]),
      .marker          (marker[region]),
      .frame_start     (capture_time[region]),
      .word_write      (word_write[region]),
      .word_address    (word_address[region]),
      .word_data       (word_data[region]),
      .status_write    (status_write[region]),
      .status_parity   (status_parity[region]),
      .status_data     (status_data[region])
    );

    elastic_buffer buffer (
      .write_clk          (sclk[SIDE]),
      .word_write         (word_write[region]),
      .word_address       (word_address[region]),
      .word_data          (word_data[region]),
      .status_write       (status_write[region]),
      .status_parity      (status_parity[region]),
      .status_data        (status_data[region]),
      .read_clk           (engine_clk),
      .read_address       (read_address),
      .read_data          (read_data[region]),
      .status_read_parity (status_read_parity),
      .status_read        (status_read[region])
    );
  end

  // ==========================================================================
  // Frame starts
  // ==========================================================================
  // The board time is modelled from the engine's board cycle, with the
  // reference marker held low. Cycle c starts 3 + 7 c UI into the event.
  // At each marker a region reports the board time of its frame's lane 0,
  // to the nearest UI and less 4 A(r) UI, as the frame start logic would.
  // That logic labels bit 0 FRAME_LABEL_UI after it reaches the pin, which
  // puts the event start 9 UI after T(e) (specification 13).
  localparam int FRAME_LABEL_UI = 40;

  real board_zero = 0.0;

  always @(negedge engine_clk)
    board_zero = $realtime - ENGINE_HALF - (3.0 + 7.0 * timer_unit.board_cycle) * UI;

  function automatic board_time_t board_time_of(input int region, input int number);
    real    start;
    longint ui;
    start = lane_origin(region, 0) + number * FRAME_TIME;
    start = start + drift(region, start);
    ui    = longint'($floor((start - board_zero) / UI + 0.5)) + FRAME_LABEL_UI - 4 * arrival[region];
    ui    = ((ui % FRAME_UI) + FRAME_UI) % FRAME_UI;
    return {5'(ui / 14), 4'(ui % 14)};
  endfunction

  for (genvar region = 0; region < REGIONS; region++) begin : g_capture
    localparam int SIDE = region / 3;
    logic marker_last, flip;

    always @(posedge sclk[SIDE] or posedge rx_reset[SIDE])
      if (rx_reset[SIDE]) begin
        marker_last            <= 1'b0;
        flip                   <= 1'b0;
        capture_toggle[region] <= 1'b0;
        capture_valid[region]  <= 1'b0;
        capture_time[region]   <= '0;
      end else begin
        marker_last <= marker[region];
        flip        <= marker[region] && !marker_last;
        if (flip)
          capture_toggle[region] <= !capture_toggle[region];
        if (marker[region] && !marker_last) begin
          capture_valid[region] <= 1'b1;
          capture_time[region]  <= board_time_of(region, frame_of($realtime));
        end
      end
  end

  event_timer timer_unit (
    .clk              (engine_clk),
    .reset            (engine_reset),
    .event_tag        (event_tag),
    .retrain          (engine_retrain),
    .locked           (locked),
    .started          (started),
    .timer            (timer),
    .event_count      (event_count),
    .reference_marker (1'b0),
    .capture_toggle   (capture_toggle),
    .capture_valid    (capture_valid),
    .capture_time     (capture_time),
    .board_toggle     (board_toggle),
    .number_step      (),
    .phase_toggle     (),
    .phase_time       (phase_time)
  );

  halo_router router (
    .clk                  (engine_clk),
    .reset                (engine_reset),
    .locked               (locked),
    .started              (started),
    .timer                (timer),
    .event_count          (event_count),
    .phase_time           (phase_time),
    .board_toggle         (board_toggle),
    .region_aligned       (aligned),
    .active_bank          (1'b0),
    .seed_band            ({7'd92, 7'd92}),
    .region_enable        ({6'h3f, 6'h3f}),
    .read_address         (read_address),
    .read_data            (read_data),
    .status_read_parity   (status_read_parity),
    .status_read          (status_read),
    .event_start          (event_start),
    .event_bank           (event_bank),
    .load_valid           (load_valid),
    .load_index           (load_index),
    .load_slot            (load_slot),
    .good_valid           (good_valid),
    .region_good          (region_good),
    .status_valid         (status_valid),
    .status_bank          (status_bank),
    .status_bad           (status_bad),
    .status_idle          (status_idle),
    .status_out_of_region (status_out_of_region),
    .status_aligned       (status_aligned)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0, failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // ==========================================================================
  // Training results
  // ==========================================================================
  // Every load of a bit aligner is logged with the DELAYF tap and the bit
  // position of frame bit 0, which is 4 UI per link cycle of the load,
  // counted modulo the frame, plus the offset loaded.
  localparam int  TAPS     = 128;
  localparam real TAP_STEP = 0.025;

  logic [REGIONS-1:0][INPUT_LANES-1:0][6:0] delay_tap;
  int  chosen_tap [REGIONS][INPUT_LANES];
  int  chosen_position [REGIONS][INPUT_LANES];
  int  trainings [REGIONS][INPUT_LANES];
  real trained_time [REGIONS][INPUT_LANES];

  for (genvar region = 0; region < REGIONS; region++) begin : g_training
    localparam int SIDE = region / 3;
    for (genvar lane = 0; lane < INPUT_LANES; lane++) begin : g_lane
      assign delay_tap[region][lane] = 7'(g_region[region].g_lane[lane].lane_io.delay.tap);

      always @(posedge sclk[SIDE])
        if (g_region[region].receiver.align_load[lane]) begin
          longint cycle;
          cycle = longint'($floor(($realtime - side_phase[SIDE]) / LINK_CYCLE + 0.5));
          chosen_tap[region][lane]      = int'(delay_tap[region][lane]);
          chosen_position[region][lane] = 4 * int'(cycle % longint'(EVENT_LINK_CYCLES))
                                        + int'(g_region[region].receiver.align_offset);
          trainings[region][lane]++;
          trained_time[region][lane] = $realtime;
        end
    end
  end

  // Trainer probes, read only to place a stop in the scan. The state codes
  // follow the order of the trainer's state type.
  localparam logic [2:0] TRAINER_SEARCH = 3'd2;
  localparam logic [2:0] TRAINER_CHECK  = 3'd3;
  localparam logic [2:0] TRAINER_CENTRE = 3'd5;

  logic [REGIONS-1:0][2:0] trainer_state;
  logic [REGIONS-1:0][6:0] trainer_tap;
  logic [REGIONS-1:0][1:0] trainer_frames;
  logic [REGIONS-1:0]      trainer_expected, trainer_first_lane;

  for (genvar region = 0; region < REGIONS; region++) begin : g_trainer_probe
    assign trainer_state[region]      = 3'(g_region[region].receiver.trainer.state);
    assign trainer_tap[region]        = g_region[region].receiver.trainer.tap;
    assign trainer_frames[region]     = 2'(g_region[region].receiver.trainer.frames);
    assign trainer_expected[region]   = g_region[region].receiver.trainer.expected;
    assign trainer_first_lane[region] = g_region[region].receiver.trainer.lane[0];
  end

  // A tap can fail when its sampling edge lies within the source jitter of a
  // data edge. Taps outside the range count as failing, because a scan
  // cannot see past its ends.
  function automatic bit tap_can_fail(input int region, input int lane, input int tap);
    real offset;
    if (tap < 0 || tap >= TAPS)
      return 1'b1;
    offset = side_phase[region / 3] - tap * TAP_STEP - lane_origin(region, lane);
    offset = offset - UI * $floor(offset / UI);
    return offset <= JITTER || offset >= UI - JITTER;
  endfunction

  // First longest run of taps that cannot fail
  function automatic void bench_eye(input int region, input int lane, output int first, output int width);
    int length;
    first  = 0;
    width  = 0;
    length = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      length = tap_can_fail(region, lane, tap) ? 0 : length + 1;
      if (length > width) begin
        width = length;
        first = tap - length + 1;
      end
    end
  endfunction

  function automatic int edge_distance(input int region, input int lane, input int tap);
    for (int distance = 0; distance < TAPS; distance++)
      if (tap_can_fail(region, lane, tap - distance) || tap_can_fail(region, lane, tap + distance))
        return distance;
    return TAPS;
  endfunction

  function automatic int distance_of(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  // Whole scans of the reference regions
  int whole_tap [REGIONS][INPUT_LANES];
  int whole_position [REGIONS][INPUT_LANES];

  // A centred tap lies half an eye (30 taps here) from the nearest failing
  // tap. The edge check asks for a quarter eye, which leaves room for a tap
  // of centring error and fails a tap taken from a run that a late start has
  // cut to less than half the eye.
  // With own_eye the taps are held to the centre of the bench eye instead,
  // for lanes whose timing moved after the whole scan.
  task automatic compare_scan(input int region, input int reference, input string name,
                              input bit own_eye = 1'b0);
    string tap_misses, position_misses, edge_misses;
    tap_misses      = "";
    position_misses = "";
    edge_misses     = "";
    for (int lane = 0; lane < INPUT_LANES; lane++) begin
      int first, width, distance, tap, position, expected;
      bench_eye(region, lane, first, width);
      tap      = chosen_tap[region][lane];
      position = chosen_position[region][lane];
      distance = edge_distance(region, lane, tap);
      expected = own_eye ? first + (width - 1) / 2 : whole_tap[reference][lane];
      if (trainings[region][lane] == 0) begin
        $display("  lane %0d.%0d  not trained", region, lane);
        tap_misses      = {tap_misses, $sformatf(" lane %0d untrained", lane)};
        position_misses = {position_misses, $sformatf(" lane %0d untrained", lane)};
        edge_misses     = {edge_misses, $sformatf(" lane %0d untrained", lane)};
        continue;
      end
      $display("  lane %0d.%0d  tap %3d  %s %3d  position %3d  whole %3d  eye %3d to %3d  edge %2d",
               region, lane, tap, own_eye ? "centre" : "whole", expected, position,
               whole_position[reference][lane], first, first + width - 1, distance);
      if (distance_of(tap, expected) > 1)
        tap_misses = {tap_misses, $sformatf(" lane %0d at %0d for %0d", lane, tap, expected)};
      if (position != whole_position[reference][lane])
        position_misses = {position_misses, $sformatf(" lane %0d at %0d for %0d", lane, position,
                                                      whole_position[reference][lane])};
      if (distance < width / 4)
        edge_misses = {edge_misses, $sformatf(" lane %0d %0d taps from tap %0d", lane, distance, tap)};
    end
    check(tap_misses == "", {name, own_eye ? ": taps within 1 of the eye centre" : ": taps within 1 of the whole scan",
                             tap_misses});
    check(position_misses == "", {name, ": bit positions of the whole scan", position_misses});
    check(edge_misses == "", {name, ": taps a quarter eye from a failing tap", edge_misses});
  endtask

  // ==========================================================================
  // Crossing margins
  // ==========================================================================
  // Every read of a word or status is timed against the write of the same
  // event, and every write against the last read of the entry it replaces.
  real word_written [REGIONS][64];
  real word_read [REGIONS][64];
  real status_written [REGIONS][2];
  real late_margin [REGIONS]      = '{default: 1.0e9};
  real status_margin [REGIONS]    = '{default: 1.0e9};
  real overwrite_margin [REGIONS] = '{default: 1.0e9};
  real event_start_offset         = 0.0;
  bit  measuring                  = 1'b0;
  bit  measured                   = 1'b0;

  for (genvar region = 0; region < REGIONS; region++) begin : g_margin
    localparam int SIDE = region / 3;
    always @(posedge sclk[SIDE]) begin
      if (word_write[region]) begin
        if (measuring && word_read[region][word_address[region]] > 0.0)
          overwrite_margin[region] = smaller(overwrite_margin[region],
                                             $realtime - word_read[region][word_address[region]]);
        word_written[region][word_address[region]] = $realtime;
      end
      if (status_write[region])
        status_written[region][status_parity[region]] = $realtime;
    end
  end

  always @(posedge engine_clk) begin
    if (router.issue)
      for (int region = 0; region < REGIONS; region++) begin
        if (measuring && aligned[region] && good_region_now[region])
          late_margin[region] = smaller(late_margin[region], $realtime - word_written[region][read_address]);
        word_read[region][read_address] = $realtime;
      end
    if (measuring && timer == 6'(GOOD_CYCLE - 2 - EVENT_CYCLES) && router.previous_started)
      for (int region = 0; region < REGIONS; region++)
        if (aligned[region] && good_region_now[region])
          status_margin[region] = smaller(status_margin[region],
                                          $realtime - status_written[region][status_read_parity]);
  end

  // ==========================================================================
  // Event checks
  // ==========================================================================
  typedef struct {
    int    number;
    slot_t own [REGIONS][WORDS];
    bit    loaded [WORDS];
  } event_view_t;

  int          start_numbers [$];
  int          good_count [REGIONS]  = '{default: 0};
  int          bad_count [REGIONS]   = '{default: 0};
  int          fault_seen [REGIONS]  = '{default: 0};
  int          idle_seen [REGIONS]   = '{default: 0};
  int          oor_seen [REGIONS]    = '{default: 0};
  int          word_errors           = 0;
  int          status_errors         = 0;
  int          unexpected_bad [REGIONS] = '{default: 0};
  int          good_after_fault [REGIONS] = '{default: 0};
  int          retrain_count [REGIONS] = '{default: 0};
  bit          good_region_now [REGIONS] = '{default: 1'b0};
  bit          events_checked = 1'b0;
  bit          quiet_period [REGIONS] = '{default: 1'b0};

  function automatic real smaller(input real first, input real second);
    return first < second ? first : second;
  endfunction

  function automatic int frame_of(input real time_now);
    return int'($floor((time_now - T0) / FRAME_TIME + 0.5));
  endfunction

  function automatic slot_t expected_own(input int region, input logic [47:0] word, input bit idle);
    slot_t slot;
    int    position;
    position = int'($signed(word[21:11])) + 720 - 240 * region;
    slot = '0;
    if (!idle && word[47:34] != 0 && position >= 0 && position < 240) begin
      slot.present = 1'b1;
      slot.allowed = 1'b1;
      slot.pt      = word[47:34];
      slot.eta     = word[33:22];
      slot.u       = 10'(position + 184);
    end
    return slot;
  endfunction

  function automatic bit expected_oor(input int region, input frame_record_t record);
    if (record.idle)
      return 1'b0;
    foreach (record.words[word]) begin
      int position;
      position = int'($signed(record.words[word][21:11])) + 720 - 240 * region;
      if (record.words[word][47:34] != 0 && (position < 0 || position >= 240))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit slot_matches(input slot_t got, input slot_t expected);
    if (got.present != expected.present)
      return 1'b0;
    return !expected.present || got == expected;
  endfunction

  // Loads of one event end at cycle 42 and its status follows at 43, before
  // the next event loads, so one view is enough.
  event_view_t current_view;
  bit          view_valid = 1'b0;

  always @(posedge engine_clk) begin
    if (engine_reset) begin
      start_numbers.delete();
      view_valid = 1'b0;
    end else begin
      if (event_start) begin
        start_numbers.push_back(frame_of($realtime));
        if (start_numbers.size() == 1)
          event_start_offset = $realtime - (T0 + frame_of($realtime) * FRAME_TIME);
      end

      if (load_valid) begin
        if (load_index == 0 && start_numbers.size() > 0) begin
          current_view.number = start_numbers.pop_front();
          foreach (current_view.loaded[word])
            current_view.loaded[word] = 1'b0;
          view_valid = 1'b1;
        end
        current_view.loaded[load_index] = 1'b1;
        for (int region = 0; region < REGIONS; region++)
          current_view.own[region][load_index] = load_slot[region][0];
      end

      if (status_valid && view_valid) begin
        check_event(current_view);
        view_valid = 1'b0;
      end
    end
  end

  task automatic check_event(input event_view_t view);
    for (int region = 0; region < REGIONS; region++) begin
      frame_record_t record;
      bit            good;
      record = sent[region][view.number % HISTORY];
      good   = !status_bad[region];
      good_region_now[region] = good;
      if (record.number != view.number || view.number < data_start)
        continue;
      events_checked = 1'b1;

      if (region_good[region][0] != good || region_good[(region + 1) % REGIONS][1] != good ||
          region_good[(region + REGIONS - 1) % REGIONS][2] != good)
        status_errors++;

      if (record.damaged) begin
        fault_seen[region]++;
        if (good) begin
          $display("FAIL region %0d frame %0d damaged but reported good", region, view.number);
          status_errors++;
        end
      end

      if (good) begin
        good_count[region]++;
        if (fault_seen[region] > 0)
          good_after_fault[region]++;
        if (!status_aligned[region])
          status_errors++;
        if (status_idle[region] != record.idle)
          status_errors++;
        if (record.idle)
          idle_seen[region]++;
        if (status_out_of_region[region] != expected_oor(region, record))
          status_errors++;
        if (status_out_of_region[region])
          oor_seen[region]++;
        for (int word = 0; word < WORDS; word++)
          if (!view.loaded[word] || !slot_matches(view.own[region][word],
                                                  expected_own(region, record.words[word], record.idle))) begin
            if (word_errors < 10)
              $display("FAIL region %0d frame %0d word %0d: got %h", region, view.number, word,
                       view.own[region][word]);
            word_errors++;
          end
      end else begin
        bad_count[region]++;
        if (quiet_period[region] && !record.damaged) begin
          unexpected_bad[region]++;
          if (unexpected_bad[region] < 4)
            $display("FAIL region %0d frame %0d bad without a fault", region, view.number);
        end
      end
    end
  endtask

  for (genvar region = 0; region < REGIONS; region++) begin : g_retrain_count
    always @(posedge sclk[region / 3])
      if (lane_retrain[region] && events_checked)
        retrain_count[region]++;
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================
  int  fault_frame;
  real wait_limit;
  real reset_release;

  initial begin
    bit crc_check [];
    logic [7:0] message [9];

    long_run  = $test$plusargs("long");
    train_run = $test$plusargs("train");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("engine_phase=%f", engine_phase));
    void'($value$plusargs("late_skew=%d", skew[4]));
    void'($urandom(seed));
    foreach (lane_extra[region, lane])
      lane_extra[region][lane] = 0.0;
    lane_extra[2][3] = 4.6 * UI;
    lane_extra[5][0] = 1.3 * UI;
    foreach (drift_amplitude[region])
      drift_amplitude[region] = 0.0;
    drift_amplitude[4] = 0.3;

    // CRC of the frame source against the published check value
    message = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc_check = new[72];
    foreach (crc_check[index])
      crc_check[index] = message[index / 8][7 - index % 8];
    check(crc_bits(crc_check, CRC_INIT) == 32'h0376_E6E7, "testbench CRC check value");

    // Training on idle frames
    if (train_run)
      training_setup();
    #(100.0);
    rx_reset_request = '0;
    reset_release    = $realtime;
    #(50.0);
    engine_reset_request = 1'b0;

    if (train_run) begin
      training_cases();
      finish_run();
    end

    wait_limit = 3.0e6;
    fork
      wait (aligned == '1 && started);
      #(wait_limit);
    join_any
    disable fork;
    check(aligned == '1, "every region aligned on idle frames");
    check(started, "event timer started from the regions' frame starts");
    if (!(aligned == '1 && started)) finish_run();

    // Data from a few frames on, then one fault per region
    data_start = frame_of($realtime) + 6;

    // Margins alone, for a sweep of clock phase and late skew
    if ($test$plusargs("margin_only")) begin
      wait_frame(data_start + 4);
      measuring = 1'b1;
      measured  = 1'b1;
      wait_frame(data_start + 80);
      check(word_errors == 0 && status_errors == 0, "data and status with late arrival");
      check(good_count[0] > 50, "events checked");
      finish_run();
    end

    fault_frame = data_start + 20;
    idle_first[2]  = fault_frame;
    crc_fault[1]   = fault_frame + 10;
    field_fault[3] = fault_frame + 14;
    lost_first[5]  = fault_frame + 18;
    lost_lane[5]   = 2;

    wait_frame(data_start + 4);
    measuring = 1'b1;
    measured  = 1'b1;

    foreach (quiet_period[region])
      quiet_period[region] = 1'b1;
    quiet_period[1] = 1'b0;
    quiet_period[3] = 1'b0;
    quiet_period[5] = 1'b0;

    // Faulted regions must train again and return
    fork
      wait (aligned == '1 && good_after_fault[1] > 20 && good_after_fault[3] > 20 &&
            good_after_fault[5] > 20);
      #(wait_limit);
    join_any
    disable fork;

    check(fault_seen[1] == 1 && fault_seen[3] == 1 && fault_seen[5] == lost_frames,
          "every damaged frame checked");
    check(good_after_fault[1] > 20, "region 1 good again after the CRC error");
    check(good_after_fault[3] > 20, "region 3 good again after the wrong region field");
    check(good_after_fault[5] > 20, "region 5 good again after the lost lane");
    check(retrain_count[1] >= 1 && retrain_count[3] >= 1 && retrain_count[5] >= 1,
          "faulted regions retrained");
    check(retrain_count[0] == 0 && retrain_count[2] == 0 && retrain_count[4] == 0,
          "other regions not retrained");
    check(unexpected_bad[0] == 0 && unexpected_bad[2] == 0 && unexpected_bad[4] == 0,
          "other regions stayed good, with lane skew and drift");
    check(idle_seen[2] == idle_frames, "idle frames reported idle and loaded empty");
    check(oor_seen[0] + oor_seen[1] + oor_seen[2] + oor_seen[3] + oor_seen[4] + oor_seen[5] > 0,
          "out-of-region candidates flagged");
    check(word_errors == 0, "own slots equal the sent words");
    check(status_errors == 0, "status record and region_good");
    check(good_count[4] > 100, "latest region in use");

    // Engine reset in mid-traffic: the phase is taken again, no region retrains.
    // Events in flight are lost and reported bad, so neither the margins nor
    // unexpected bad frames are counted from here.
    measuring = 1'b0;
    foreach (quiet_period[region])
      quiet_period[region] = 1'b0;
    @(posedge engine_clk);
    repeat (17) @(posedge engine_clk);
    engine_reset_request = 1'b1;
    repeat (5) @(posedge engine_clk);
    engine_reset_request = 1'b0;
    foreach (good_after_fault[region])
      good_after_fault[region] = 0;
    fault_seen[0] = 1;
    fork
      wait (good_after_fault[0] > 10);
      #(50.0 * FRAME_TIME);
    join_any
    disable fork;
    check(good_after_fault[0] > 10, "events resume after an engine reset");
    check(retrain_count[0] == 0 && retrain_count[2] == 0 && retrain_count[4] == 0,
          "engine reset retrains no region");

    if (long_run)
      long_scenario();

    finish_run();
  end

  task automatic wait_frame(input int number);
    wait ($realtime >= T0 + number * FRAME_TIME);
  endtask

  // rx reset of the left side and a region moved out of its window
  task automatic long_scenario();
    foreach (good_after_fault[region])
      good_after_fault[region] = 0;
    foreach (fault_seen[region])
      fault_seen[region] = 1;
    foreach (quiet_period[region]) begin
      quiet_period[region]   = region >= 3;
      unexpected_bad[region] = 0;
    end

    @(posedge sclk[0]);
    rx_reset_request[0] = 1'b1;
    #(40.0);
    rx_reset_request[0] = 1'b0;
    fork
      wait (aligned == '1 && good_after_fault[0] > 20 && good_after_fault[1] > 20 &&
            good_after_fault[2] > 20);
      #(wait_limit);
    join_any
    disable fork;
    check(good_after_fault[0] > 20 && good_after_fault[1] > 20 && good_after_fault[2] > 20,
          "left side good again after its rx reset");
    check(unexpected_bad[3] == 0 && unexpected_bad[4] == 0 && unexpected_bad[5] == 0,
          "right side undisturbed by the left rx reset");

    // Six link cycles late: aligned by its receiver but outside the window
    foreach (good_after_fault[region])
      good_after_fault[region] = 0;
    bad_count[2] = 0;
    skew[2] = 6;
    #(3000.0 * FRAME_TIME);
    check(bad_count[2] > 1000 && good_after_fault[2] == 0, "region 6 link cycles late kept bad");
    check(unexpected_bad[3] == 0 && unexpected_bad[4] == 0 && unexpected_bad[5] == 0,
          "misaligned region disturbs no other");
    skew[2] = 1;
    fork
      wait (good_after_fault[2] > 20);
      #(wait_limit);
    join_any
    disable fork;
    check(good_after_fault[2] > 20, "region good again back in its window");
  endtask

  // ==========================================================================
  // Training cases
  // ==========================================================================
  // Data edges leave 672 ps after the sampling edge on the left side, and
  // 1.30 ns less 120 ps per lane after it on the right, with no skew. Regions
  // 0 and 3 send from the reset and give the whole scans. The other regions
  // stay silent until a moment inside a scan.
  int  reference_of [REGIONS] = '{0, 0, 0, 3, 3, 3};
  real whole_time [REGIONS];

  task automatic training_setup();
    for (int region = 0; region < REGIONS; region++) begin
      arrival[region]  = 0;
      skew[region]     = 0;
      fraction[region] = (side_phase[region / 3] + (region < 3 ? 0.672 : 1.300)) / UI;
      for (int lane = 0; lane < INPUT_LANES; lane++) begin
        lane_extra[region][lane] = region < 3 ? 0.0 : -0.12 * lane;
        silent[region][lane]     = region != reference_of[region] && (region != 5 || lane == 2);
      end
    end
  endtask

  task automatic start_lanes(input int region, input real start, input string name);
    #(start - $realtime);
    $display("%-28s region %0d at %7.1f us, lane 0 at tap %3d, lane 2 at tap %3d, whole scan at %3d and %3d",
             name, region, $realtime / 1000.0, int'(delay_tap[region][0]), int'(delay_tap[region][2]),
             int'(delay_tap[reference_of[region]][0]), int'(delay_tap[reference_of[region]][2]));
    for (int lane = 0; lane < INPUT_LANES; lane++)
      silent[region][lane] = 1'b0;
  endtask

  task automatic silence(input int region);
    for (int lane = 0; lane < INPUT_LANES; lane++)
      silent[region][lane] = 1'b1;
  endtask

  task automatic check_whole_scan(input int region);
    string misses;
    misses = "";
    for (int lane = 0; lane < INPUT_LANES; lane++) begin
      int first, width, centre;
      bench_eye(region, lane, first, width);
      centre = first + (width - 1) / 2;
      whole_tap[region][lane]      = chosen_tap[region][lane];
      whole_position[region][lane] = chosen_position[region][lane];
      whole_time[region]           = trained_time[region][INPUT_LANES - 1] - reset_release;
      $display("  lane %0d.%0d  tap %3d  position %3d  eye %3d to %3d  edge %2d", region, lane,
               chosen_tap[region][lane], chosen_position[region][lane], first, first + width - 1,
               edge_distance(region, lane, chosen_tap[region][lane]));
      if (trainings[region][lane] == 0 || distance_of(chosen_tap[region][lane], centre) > 1)
        misses = {misses, $sformatf(" lane %0d at %0d for %0d", lane, chosen_tap[region][lane], centre)};
    end
    check(misses == "", $sformatf("whole scans of region %0d within 1 tap of the eye centre%s", region, misses));
  endtask

  task automatic lose_region(input int region);
    real limit;
    silence(region);
    for (int lane = 0; lane < INPUT_LANES; lane++)
      trainings[region][lane] = 0;
    limit = $realtime + wait_limit;
    while (aligned[region] && $realtime < limit)
      @(posedge sclk[region / 3]);
    check(!aligned[region], $sformatf("region %0d lost with its lanes silent", region));
  endtask

  // Silent until the region drops its alignment, then for a pause. A burst,
  // when given, is sent from the loss and ahead of the pause.
  task automatic restart_after_loss(input int region, input real burst, input real pause,
                                    input string name);
    real limit;
    lose_region(region);

    if (burst > 0.0) begin
      start_lanes(region, $realtime, "burst after the loss");
      #(burst);
      silence(region);
    end
    start_lanes(region, $realtime + pause, name);
    limit = $realtime + wait_limit;
    while (!(trainings[region][INPUT_LANES - 1] > 0 && aligned[region]) && $realtime < limit)
      @(posedge sclk[region / 3]);
  endtask

  // --------------------------------------------------------------------------
  // Stops inside a scan
  // --------------------------------------------------------------------------
  typedef enum {CHECK_FRAME, EXPECTED_SEARCH, ACROSS_STEP, CENTRE_WALK} stop_place_t;

  // Pad time of a UI of lane 0, counted from the start of a frame
  function automatic real lane_time(input int region, input int number, input int frame_ui);
    return lane_origin(region, 0) + (real'(number) * FRAME_UI + frame_ui) * UI;
  endfunction

  function automatic int frame_at(input int region, input real time_now);
    return int'($floor((time_now - lane_time(region, 0, 0)) / FRAME_TIME));
  endfunction

  function automatic bit at_place(input int region, input stop_place_t place, input int tap);
    if (!trainer_first_lane[region] || trainer_tap[region] != 7'(tap))
      return 1'b0;
    case (place)
      CHECK_FRAME:     return trainer_state[region] == TRAINER_CHECK && trainer_frames[region] == 2'd2;
      EXPECTED_SEARCH: return trainer_state[region] == TRAINER_SEARCH && trainer_expected[region];
      ACROSS_STEP:     return trainer_state[region] == TRAINER_CHECK && trainer_frames[region] == 2'd3;
      CENTRE_WALK:     return trainer_state[region] == TRAINER_CENTRE;
      default:         return 1'b0;
    endcase
  endfunction

  // Every lane of the region is held low from one UI of lane 0 to another,
  // and may come back later by shift.
  task automatic stop_lanes(input int region, input int number, input int first_ui, input int end_ui,
                            input real shift, input string name);
    real start;
    start = lane_time(region, number, first_ui) - UI / 2.0;
    check(start > $realtime, $sformatf("%s: stop placed after the trainer reached it", name));
    if (start > $realtime)
      #(start - $realtime);
    $display("  %s: held low at %.1f us for %0d link cycles from frame UI %0d", name,
             $realtime / 1000.0, (end_ui - first_ui) / 4, first_ui);
    silence(region);
    for (int lane = 0; lane < INPUT_LANES; lane++)
      lane_extra[region][lane] += shift;
    #(lane_time(region, number, end_ui) - UI / 2.0 - $realtime);
    for (int lane = 0; lane < INPUT_LANES; lane++)
      silent[region][lane] = 1'b0;
  endtask

  // Every stop is placed by frame rather than by link cycle, because an idle
  // lane has transitions only from beat 62 to beat 2, and the syncs that a
  // stop covers decide what the trainer sees. One that ends in beat 2, after
  // a sync and ahead of the header, leaves a trainer that listens only in
  // its search window a transition and no sync.
  task automatic stop_in_scan(input int region, input int reference, input stop_place_t place,
                              input int tap, input string name);
    string label;
    real   limit;
    int    number, frame_ui;
    bit    placed;
    label = $sformatf("region %0d, %s at tap %0d", region, name, tap);
    lose_region(region);
    start_lanes(region, $realtime, "send from the loss");

    // Lane 0 at the tap
    limit = $realtime + wait_limit;
    while (!at_place(region, place, tap) && $realtime < limit)
      @(posedge sclk[region / 3]);
    placed = at_place(region, place, tap);
    check(placed, {label, ": lane 0 scan reached the stop"});

    // The walk stop lasts 100 link cycles, and the lanes come back 0.3 UI
    // later, as a sender that restarts can. Otherwise a trainer that ignored
    // the stop would confirm the old centre and set the lane as well.
    if (placed) begin
      number   = frame_at(region, $realtime);
      frame_ui = int'($floor(($realtime - lane_time(region, number, 0)) / UI));

      // UI from the start of the frame last checked
      case (place)
        CHECK_FRAME:     stop_lanes(region, number, 60, FRAME_UI + 180, 0.0, label);
        EXPECTED_SEARCH: stop_lanes(region, number, 80, 2 * FRAME_UI + 8, 0.0, label);
        ACROSS_STEP:     stop_lanes(region, number, 60, 2 * FRAME_UI + 8, 0.0, label);
        CENTRE_WALK:     stop_lanes(region, number, frame_ui + 8, frame_ui + 408, 0.3 * UI, label);
        default: ;
      endcase
    end

    limit = $realtime + wait_limit;
    while (!(trainings[region][INPUT_LANES - 1] > 0 && aligned[region]) && $realtime < limit)
      @(posedge sclk[region / 3]);
    compare_scan(region, reference, label, place == CENTRE_WALK);
  endtask

  // The sync ends in two zeros, so zeros from there to the end of the frame
  // give the longest run that a frame can hold, 246 UI. It is shorter than a
  // search window, and every lane must train from one scan. Every tap takes
  // at least 0.5 us, so a scan started again from tap 20 or later overruns
  // the margin. The frames are made whole as lane 4 loads, ahead of the first
  // frame that the region checks.
  localparam real FLAT_MARGIN = 10.0e3;

  task automatic flat_frames(input int region, input int reference, input string name);
    string label;
    real   limit, start, duration;
    label = $sformatf("region %0d, %s", region, name);
    lose_region(region);
    flat[region] = 1'b1;
    start = $realtime;
    start_lanes(region, start, name);

    limit = $realtime + wait_limit;
    while (trainings[region][INPUT_LANES - 1] == 0 && $realtime < limit)
      @(posedge sclk[region / 3]);
    flat[region] = 1'b0;
    duration = trained_time[region][INPUT_LANES - 1] - start;
    $display("  region %0d trained in %.1f us, region %0d from its reset in %.1f us", region,
             duration / 1000.0, reference, whole_time[reference] / 1000.0);
    check(trainings[region][INPUT_LANES - 1] > 0 && duration < whole_time[reference] + FLAT_MARGIN,
          {label, ": lanes trained in the time of the whole scans"});
    compare_scan(region, reference, label);

    limit = $realtime + wait_limit;
    while (!aligned[region] && $realtime < limit)
      @(posedge sclk[region / 3]);
    check(aligned[region] && trainings[region][0] == 1, {label, ": aligned on whole frames without retraining"});
  endtask

  // A scan of lane 0 takes about 200 us. Every start falls where a trainer
  // that stepped on through silent taps, at about 0.51 us per tap, would be
  // at tap 108 to 117, so a run cut short by the start would end near the
  // top of the range.
  task automatic training_cases();
    wait_limit = 2.0e6;
    fork
      start_lanes(1, 62.3e3, "start early in the scan");
      start_lanes(2, 129.7e3, "start in mid-scan");
      start_lanes(4, 197.2e3, "start late in the scan");
      begin
        wait (trainings[5][1] > 0);
        start_lanes(5, $realtime + 62.0e3, "start in the lane 2 scan");
      end
    join_none
    fork
      wait (aligned == '1);
      #(wait_limit);
    join_any
    disable fork;
    check(aligned == '1, "every region aligned, lanes started inside a scan");

    check_whole_scan(0);
    check_whole_scan(3);
    compare_scan(1, 0, "region 1, start early in the lane 0 scan");
    compare_scan(2, 0, "region 2, start in the middle of the lane 0 scan");
    compare_scan(4, 3, "region 4, start late in the lane 0 scan");
    compare_scan(5, 3, "region 5, lane 2 start inside its own scan");

    // Aligned regions made silent, and started again inside the new scan
    fork
      restart_after_loss(1, 0.0, 62.0e3, "start after the loss");
      restart_after_loss(4, 0.0, 62.0e3, "start after the loss");
    join
    compare_scan(1, 0, "region 1, start inside the lane 0 scan after a loss");
    compare_scan(4, 3, "region 4, start inside the lane 0 scan after a loss");

    // Stops in the middle of the eye, and the longest constant run
    fork
      stop_in_scan(1, 0, CHECK_FRAME, whole_tap[0][0], "stop in a check");
      stop_in_scan(4, 3, ACROSS_STEP, whole_tap[3][0] - 1, "stop across a step");
      flat_frames(2, 0, "frames flat after the sync");
    join
    if (!long_run)
      return;

    // Later starts, and a burst that stops inside a scan
    fork
      restart_after_loss(2, 0.0, 130.0e3, "start after the loss");
      restart_after_loss(5, 0.0, 197.4e3, "start after the loss");
    join
    compare_scan(2, 0, "region 2, later start inside the lane 0 scan after a loss");
    compare_scan(5, 3, "region 5, later start inside the lane 0 scan after a loss");

    fork
      restart_after_loss(1, 8.0e3, 58.0e3, "start after the burst");
      restart_after_loss(4, 8.0e3, 55.0e3, "start after the burst");
    join
    compare_scan(1, 0, "region 1, burst stopping inside the lane 0 scan");
    compare_scan(4, 3, "region 4, burst stopping inside the lane 0 scan");

    // Stops after a passing tap, and the other sides of the short set
    fork
      stop_in_scan(2, 0, EXPECTED_SEARCH, whole_tap[0][0] + 3, "stop after a passing tap");
      stop_in_scan(5, 3, EXPECTED_SEARCH, whole_tap[3][0] + 3, "stop after a passing tap");
      stop_in_scan(1, 0, ACROSS_STEP, whole_tap[0][0] - 1, "stop across a step");
      stop_in_scan(4, 3, CHECK_FRAME, whole_tap[3][0], "stop in a check");
    join

    // Stops in the walk to the centre, and the longest run on the right side
    fork
      stop_in_scan(2, 0, CENTRE_WALK, whole_tap[0][0] + 20, "stop in the walk to the centre");
      stop_in_scan(5, 3, CENTRE_WALK, whole_tap[3][0] + 20, "stop in the walk to the centre");
      flat_frames(4, 3, "frames flat after the sync");
    join
  endtask

  task automatic finish_run();
    if (!train_run) begin
      $display("margins (ns): event_start - T(e) %.2f", event_start_offset);
      for (int region = 0; region < REGIONS; region++)
        $display("  region %0d A=%0d skew=%0d: word late %.2f, status late %.2f, overwrite %.2f",
                 region, arrival[region], skew[region], late_margin[region], status_margin[region],
                 overwrite_margin[region]);
    end
    if (measured) begin
      check(late_margin[4] > 0.0 && late_margin[4] < FRAME_TIME, "latest region written before read");
      check(overwrite_margin[1] > 0.0 && overwrite_margin[1] < 1.0e8, "earliest region overwrites after read");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
