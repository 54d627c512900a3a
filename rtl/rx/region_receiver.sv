// ============================================================================
// region_receiver.sv : deskew, frame decode and checks of one region
// ============================================================================
module region_receiver
  import l1t_pkg::*;
  import rx_pkg::*;
#(
  parameter logic [2:0] REGION        = 3'd0,
  parameter int         SETTLE_CYCLES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [INPUT_LANES-1:0][3:0] lane_raw,
  output logic [INPUT_LANES-1:0]      delay_loadn,
  output logic [INPUT_LANES-1:0]      delay_move,
  output logic [INPUT_LANES-1:0]      delay_direction,
  input  logic [INPUT_LANES-1:0]      delay_cflag,

  output logic [INPUT_LANES-1:0]      lane_trained,
  output logic                        lane_retrain,
  output logic                        aligned,

  input  logic [2:0]                  arrival_offset,
  input  logic [1:0]                  event_tag,
  input  logic                        engine_retrain,
  output logic                        marker,
  input  board_time_t                 frame_start,

  output logic                        word_write,
  output logic [5:0]                  word_address,
  output logic [BUFFER_WORD_BITS-1:0] word_data,
  output logic                        status_write,
  output logic                        status_parity,
  output frame_status_t               status_data
);

  // ==========================================================================
  // Local reset
  // ==========================================================================
  // The side's reset reaches one flip-flop per region, which is placed with
  // the region, rather than every receiver cell across the die.
  logic local_reset;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      local_reset <= 1'b1;
    else
      local_reset <= 1'b0;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  link_count_t                 cycle;
  logic                        frame_wrap;
  logic [INPUT_LANES-1:0]      lane_frame_start, start_deskewed, lane_lost, align_load, skew_select;
  logic [1:0]                  align_offset;
  logic [19:0]                 beat_bits;

  assign frame_wrap = cycle == link_count(LAST_BEAT);

  always_ff @(posedge clk or posedge local_reset)
    if (local_reset)
      cycle <= link_count(0);
    else
      cycle <= link_next(cycle);

  lane_trainer #(
    .SETTLE_CYCLES (SETTLE_CYCLES)
  ) trainer (
    .clk             (clk),
    .reset           (local_reset),
    .retrain         (lane_retrain),
    .cycle           (cycle),
    .lane_raw        (lane_raw),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .align_load      (align_load),
    .align_offset    (align_offset)
  );

  for (genvar lane = 0; lane < INPUT_LANES; lane++) begin : g_lane
    rx_lane lane_logic (
      .clk            (clk),
      .reset          (local_reset),
      .raw            (lane_raw[lane]),
      .frame_wrap     (frame_wrap),
      .retrain        (lane_retrain),
      .align_load     (align_load[lane]),
      .align_offset   (align_offset),
      .skew           (skew_select[lane]),
      .trained        (lane_trained[lane]),
      .frame_start    (lane_frame_start[lane]),
      .beat_start     (start_deskewed[lane]),
      .beat_data      (beat_bits[4*lane +: 4]),
      .lost           (lane_lost[lane])
    );
  end

  // ==========================================================================
  // Crossings from the engine domain
  // ==========================================================================
  logic [1:0] tag_meta, tag_sync;
  logic [2:0] retrain_sync;
  logic       retrain_request;

  always_ff @(posedge clk or posedge local_reset)
    if (local_reset) begin
      tag_meta     <= '0;
      tag_sync     <= '0;
      retrain_sync <= '0;
    end else begin
      tag_meta     <= event_tag;
      tag_sync     <= tag_meta;
      retrain_sync <= {retrain_sync[1:0], engine_retrain};
    end

  assign retrain_request = retrain_sync[1] && !retrain_sync[2];

  // Arrival offset for the marker beat
  logic [2:0] arrival;

  always_ff @(posedge clk)
    arrival <= arrival_offset;

  // ==========================================================================
  // Lane deskew
  // ==========================================================================
  typedef enum logic [1:0] {WAIT_LANES, FIRST_START, LOCKED, RETRAIN} align_state_t;

  align_state_t           align_state;
  logic [INPUT_LANES-1:0] early_lanes;
  link_count_t            beat;
  logic                   frame_error;

  logic late_ok, lanes_ready;

  assign lanes_ready = &lane_trained;
  assign late_ok     = (early_lanes | lane_frame_start) == '1 && (early_lanes & lane_frame_start) == '0;

  always_ff @(posedge clk or posedge local_reset)
    if (local_reset) begin
      align_state  <= WAIT_LANES;
      lane_retrain <= 1'b0;
    end else begin
      lane_retrain <= 1'b0;

      case (align_state)
        WAIT_LANES:
          if (lanes_ready && lane_frame_start != '0) begin
            if (lane_frame_start == '1)
              align_state <= LOCKED;
            else
              align_state <= FIRST_START;
          end

        FIRST_START:
          if (late_ok)
            align_state <= LOCKED;
          else begin
            lane_retrain <= 1'b1;
            align_state  <= RETRAIN;
          end

        LOCKED:
          if (frame_error || retrain_request || !lanes_ready) begin
            lane_retrain <= 1'b1;
            align_state  <= RETRAIN;
          end

        // One idle cycle lets the lanes drop trained before it is looked at
        RETRAIN:
          align_state <= WAIT_LANES;

        default: align_state <= WAIT_LANES;
      endcase
    end

  assign aligned = align_state == LOCKED;

  // The skew is set on the way to LOCKED, and the beats that it shapes are
  // only read there
  always_ff @(posedge clk)
    if (align_state == WAIT_LANES && lanes_ready && lane_frame_start != '0) begin
      early_lanes <= lane_frame_start;
      skew_select <= '0;
    end else if (align_state == FIRST_START && late_ok)
      skew_select <= early_lanes;

  // The beat count starts with beat 1 in the cycle after the lanes lock
  logic lock;

  assign lock = (align_state == WAIT_LANES && lanes_ready && lane_frame_start == '1)
             || (align_state == FIRST_START && late_ok);

  always_ff @(posedge clk)
    beat <= lock ? link_count(1) : link_next(beat);

  // ==========================================================================
  // Frame control
  // ==========================================================================
  logic       frame_active, frame_begin, frame_end;
  logic [1:0] frame_tag;
  logic       sync_ok, lane_ok, end_ok;

  assign frame_begin = aligned && beat == link_count(0);
  assign frame_end   = frame_active && beat == link_count(LAST_BEAT);

  always_ff @(posedge clk or posedge local_reset)
    if (local_reset) begin
      frame_active <= 1'b0;
      frame_tag    <= '0;
    end else if (!aligned)
      frame_active <= 1'b0;
    else if (frame_begin) begin
      frame_active <= 1'b1;
      frame_tag    <= tag_sync;
    end else if (frame_end)
      frame_active <= 1'b0;

  // Sync pattern and lane agreement
  logic beat_sync_ok, starts_ok;

  always_comb begin
    beat_sync_ok = 1'b1;
    for (int lane = 0; lane < INPUT_LANES; lane++)
      if (beat == link_count(0))
        beat_sync_ok &= beat_bits[4*lane +: 4] == SYNC_GROUPS[3:0];
      else if (beat == link_count(1))
        beat_sync_ok &= beat_bits[4*lane +: 4] == SYNC_GROUPS[7:4];
  end

  assign starts_ok = start_deskewed == (beat == link_count(0) ? '1 : '0);

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      sync_ok <= beat_sync_ok && starts_ok;
      lane_ok <= lane_lost == '0;
    end else begin
      sync_ok <= sync_ok && beat_sync_ok && starts_ok;
      lane_ok <= lane_ok && lane_lost == '0;
    end
  end

  // Frame checks as they stand in beat 62, where no sync is due and no lane
  // may start. They are read only at the frame end.
  assign end_ok = sync_ok && start_deskewed == '0 && lane_ok && lane_lost == '0;

  // ==========================================================================
  // Header
  // ==========================================================================
  // Header bit 19 is the first in time, so the region field sits in beat
  // bits 0 to 2 in reverse order and the idle bit in beat bit 19.
  logic       idle, region_ok;
  logic [2:0] region_field;

  assign region_field = {beat_bits[0], beat_bits[1], beat_bits[2]};

  always_ff @(posedge clk)
    if (frame_active && beat == link_count(HEADER_BEAT)) begin
      idle      <= beat_bits[19];
      region_ok <= region_field == REGION;
    end

  // ==========================================================================
  // CRC
  // ==========================================================================
  // Each step covers the high eight bits of the previous beat and the low
  // twelve of this one, with eight zeros in front of the header. The register
  // holds the state with the next step's bits already added, so every bit of
  // a step needs one XOR tree of state bits and at most one data bit.

  // Row i lists the state bits that sum to bit i after 20 shifts
  typedef logic [31:0][31:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t rows;
    logic [31:0] column;
    for (int source = 0; source < 32; source++) begin
      column = 32'd1 << source;
      for (int bit_index = 0; bit_index < 20; bit_index++)
        column = {column[30:0], 1'b0} ^ (column[31] ? CRC_POLY : 32'd0);
      for (int target = 0; target < 32; target++)
        rows[target][source] = column[target];
    end
    return rows;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  function automatic logic [31:0] crc_shift(input logic [31:0] state);
    logic [31:0] next;
    for (int target = 0; target < 32; target++)
      next[target] = ^(state & CRC_MATRIX[target]);
    return next;
  endfunction

  // The register runs on over beat 61 and takes frame bits 1,212 to 1,231
  // (CRC word bits 47 to 28) into its bits 31 to 12. Bits 47 to 32 are zero
  // in a good frame, and bits 31 to 28 are held back, so in beat 62 the
  // register holds the CRC itself whenever the frame can pass. A plain
  // compare then keeps the CRC check to one shared cone of logic.
  logic [7:0]  carry_bits;
  logic [19:0] crc_bits;
  logic [31:0] crc;
  logic        crc_tail;

  always_comb
    for (int bit_index = 0; bit_index < 20; bit_index++)
      crc_bits[19 - bit_index] = bit_index < 8 ? carry_bits[bit_index]
                               : beat_bits[bit_index - 8] && !(crc_tail && bit_index >= 16);

  always_ff @(posedge clk) begin
    crc_tail   <= beat == link_count(CRC_LAST_BEAT);
    carry_bits <= beat == link_count(HEADER_BEAT - 1) ? 8'd0 : beat_bits[19:12];
    if (beat == link_count(HEADER_BEAT - 1))
      crc <= CRC_PRESET;
    else
      crc <= crc_shift(crc) ^ {crc_bits, 12'd0};
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  // A word ends in beats 2, 4, 7, 9 and 11 of every twelve after beat 3, at
  // bit 7, 15, 3, 11 and 19 of the beat. The phase runs one-hot, so each
  // select is a flip-flop. It runs on through beats 0 to 2 and is set again
  // in beat 2, where it shows phase 2 and no word ends. No frame is active
  // in beat 0, and beat 1 shows phase 1.
  logic [47:4] gear;
  logic [47:0] picked;
  logic [67:4] gear_next;
  logic [11:0] gear_phase;
  logic [4:0]  word_index;
  logic        word_end;
  logic [47:0] word;

  assign gear_next = {beat_bits, gear};

  always_comb begin
    picked = '0;
    if (gear_phase[2])  picked |= gear_next[55:8];
    if (gear_phase[4])  picked |= gear_next[63:16];
    if (gear_phase[7])  picked |= gear_next[51:4];
    if (gear_phase[9])  picked |= gear_next[59:12];
    if (gear_phase[11]) picked |= gear_next[67:20];
    word_end = frame_active && beat != link_count(FIRST_WORD_BEAT - 1)
            && (gear_phase[2] || gear_phase[4] || gear_phase[7] || gear_phase[9] || gear_phase[11]);
    for (int bit_index = 0; bit_index < 48; bit_index++)
      word[47 - bit_index] = picked[bit_index];
  end

  always_ff @(posedge clk) begin
    gear <= gear_next[67:24];
    if (beat == link_count(FIRST_WORD_BEAT - 1))
      gear_phase <= 12'd1;
    else
      gear_phase <= {gear_phase[10:0], gear_phase[11]};
    if (beat == link_count(FIRST_WORD_BEAT))
      word_index <= '0;
    else if (word_end)
      word_index <= word_index + 1'b1;
  end

  // ==========================================================================
  // Elastic buffer write side
  // ==========================================================================
  // The CRC word always ends in beat 62, at gear phase 11, so it is read at a
  // fixed place.
  localparam logic [31:0] WORD_SLOTS = (32'd1 << WORDS) - 1;

  logic [31:0] crc_word;
  logic        crc_ok, crc_high_zero;

  always_comb
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc_word[31 - bit_index] = gear_next[36 + bit_index];

  // Word bits 47 to 32 are frame bits 1,212 to 1,227, all in by beat 61, so
  // they are tested a cycle early.
  always_ff @(posedge clk)
    crc_high_zero <= gear[47:40] == '0 && beat_bits[7:0] == '0;

  assign crc_ok = crc_high_zero && crc_word == crc;

  always_comb begin
    word_write    = word_end && WORD_SLOTS[word_index] && aligned;
    word_address  = {frame_tag[1] ^ frame_tag[0], word_index};
    word_data     = {idle, word};
    status_write  = frame_end && aligned;
    status_parity = frame_tag[1] ^ frame_tag[0];
    status_data   = '{start: frame_start, tag: frame_tag, idle: idle, crc_ok: crc_ok, sync_ok: end_ok,
                      region_ok: region_ok};
  end

  assign frame_error = frame_end && !(crc_ok && end_ok && region_ok);

  // ==========================================================================
  // Phase marker
  // ==========================================================================
  // The marker beat is MARKER_BEAT - A(r) modulo 64, as a 6-bit difference.
  // An offset of 5 gives beat 63, which never comes, so its entry is 0, the
  // one value that a link count never takes.
  function automatic link_count_t [7:0] marker_counts();
    link_count_t [7:0] counts;
    int          beat_value;
    for (int offset = 0; offset < 8; offset++) begin
      beat_value     = (MARKER_BEAT - offset + 64) % 64;
      counts[offset] = beat_value == 63 ? '0 : link_count(beat_value);
    end
    return counts;
  endfunction

  localparam link_count_t [7:0] MARKER_COUNT = marker_counts();

  logic [1:0] marker_count;

  always_ff @(posedge clk or posedge local_reset)
    if (local_reset) begin
      marker       <= 1'b0;
      marker_count <= '0;
    end else if ((frame_active || frame_begin) && beat == MARKER_COUNT[arrival]) begin
      marker       <= 1'b1;
      marker_count <= 2'(MARKER_CYCLES - 1);
    end else if (marker_count != 0)
      marker_count <= marker_count - 1'b1;
    else
      marker <= 1'b0;

endmodule
