// ============================================================================
// rx_pkg.sv : receive-side formats and crossing constants
// ============================================================================
package rx_pkg;

  import l1t_pkg::*;

  // --------------------------------------------------------------------------
  // Frame positions
  // --------------------------------------------------------------------------
  localparam int HEADER_BEAT = 2;
  localparam int FIRST_WORD_BEAT = 3;
  localparam int CRC_LAST_BEAT = 60;
  localparam int LAST_BEAT = EVENT_LINK_CYCLES - 1;
  localparam int BUFFER_WORD_BITS = 49;   // idle flag above the candidate word

  // --------------------------------------------------------------------------
  // Link-cycle counts
  // --------------------------------------------------------------------------
  // A count of link cycles modulo 63 runs through the 63 states of a maximal
  // 6-bit shift register (x^6 + x^5 + 1), so it needs no adder and no wrap
  // test. Count k has the value link_count(k). Counts are only compared for
  // equality or used as table indices.
  typedef logic [5:0] link_count_t;

  function automatic link_count_t link_next(input link_count_t count);
    return {count[4:0], count[5] ^ count[4]};
  endfunction

  function automatic link_count_t link_count(input int cycles);
    link_count_t count;
    count = 6'd1;
    for (int step = 0; step < cycles % EVENT_LINK_CYCLES; step++)
      count = link_next(count);
    return count;
  endfunction

  // Sync pattern as one lane's two groups, bit 0 first in time
  function automatic logic [7:0] sync_in_time_order();
    logic [7:0] value;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value[bit_index] = SYNC_PATTERN[7 - bit_index];
    return value;
  endfunction

  localparam logic [7:0] SYNC_GROUPS = sync_in_time_order();

  // A lane has a transition in a link cycle when two neighbouring bits of its
  // group differ, or bit 0 differs from the last bit of the group before.
  function automatic logic has_transition(input logic [3:0] group, input logic last_bit);
    return group[3:1] != group[2:0] || group[0] != last_bit;
  endfunction

  // CRC state that gives CRC_INIT after n zero bits
  function automatic logic [31:0] crc_ahead(input int bits);
    logic [31:0] state;
    state = CRC_INIT;
    for (int step = 0; step < bits; step++)
      state = {state[0], state[31:1] ^ (state[0] ? CRC_POLY[31:1] : 31'd0)};
    return state;
  endfunction

  // Eight leading zeros make the 1,172 covered bits fill exactly 59 beats,
  // and the receiver's register starts one step of 20 bits before those.
  localparam logic [31:0] CRC_PRESET = crc_ahead(28);

  // --------------------------------------------------------------------------
  // Crossing schedule
  // --------------------------------------------------------------------------
  // Markers leave at beat MARKER_BEAT - A(r), so every region's marker is
  // MARKER_BEAT link cycles after its own view of the event phase.
  localparam int PHASE_REGION   = 0;
  localparam int MARKER_BEAT    = 4;
  localparam int MARKER_CYCLES  = 3;     // link cycles
  localparam int TAG_CYCLE      = 19;    // next event tag, 28 link cycles before the frame start
  localparam int RETRAIN_CYCLES = 4;     // engine cycles

  // --------------------------------------------------------------------------
  // Board time
  // --------------------------------------------------------------------------
  // A board time is a reference period (0 to 17) above the UI in it (0 to
  // 13). Frame starts are compared modulo the event of 252 UI.
  localparam int EVENT_PERIODS  = 18;
  localparam int PERIOD_UI      = 14;
  localparam int SKEW_WINDOW_UI = 8;     // plus or minus 2 link cycles

  typedef logic [8:0] board_time_t;

  function automatic logic [4:0] next_period(input logic [4:0] period);
    return period == 5'(EVENT_PERIODS - 1) ? '0 : period + 1'b1;
  endfunction

  // Two times at most 8 UI apart lie in the same or adjacent periods. The
  // period difference runs from -17 to 17, where 17 and -17 are the wrap.
  function automatic logic start_near(input board_time_t first, input board_time_t second);
    logic signed [5:0] period_step;
    logic signed [4:0] difference;
    period_step = signed'({1'b0, first[8:4]}) - signed'({1'b0, second[8:4]});
    difference  = signed'({1'b0, first[3:0]}) - signed'({1'b0, second[3:0]});
    case (period_step)
      6'sd0:           return difference <= 5'(SKEW_WINDOW_UI) && difference >= -5'(SKEW_WINDOW_UI);
      6'sd1, -6'sd17:  return difference <= -5'(PERIOD_UI - SKEW_WINDOW_UI);
      -6'sd1, 6'sd17:  return difference >= 5'(PERIOD_UI - SKEW_WINDOW_UI);
      default:         return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Per-frame status written with the words
  // --------------------------------------------------------------------------
  typedef struct packed {
    board_time_t start;       // frame start, less 4 A(r) UI
    logic [1:0]  tag;         // Gray event count sampled at the frame start
    logic        idle;
    logic        crc_ok;
    logic        sync_ok;     // sync, no lost lane, lanes in step
    logic        region_ok;
  } frame_status_t;

  function automatic logic [1:0] gray2(input logic [1:0] count);
    return count ^ (count >> 1);
  endfunction

endpackage
