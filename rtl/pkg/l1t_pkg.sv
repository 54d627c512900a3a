// ============================================================================
// l1t_pkg.sv : board-wide sizes, formats and schedule
// ============================================================================
package l1t_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int REGIONS          = 6;
  localparam int WORDS            = 24;
  localparam int GROUPS           = 3;
  localparam int SLOTS            = GROUPS * WORDS;
  localparam int ENGINE_JETS      = 8;
  localparam int OUTPUT_JETS      = 12;
  localparam int INPUT_LANES      = 5;
  localparam int OUTPUT_LANES     = 4;

  // --------------------------------------------------------------------------
  // Event timing
  // --------------------------------------------------------------------------
  localparam int EVENT_CYCLES     = 36;    // engine cycles per event
  localparam int EVENT_LINK_CYCLES = 63;   // link cycles per event
  localparam int LATENCY_LINK_CYCLES = 210;
  localparam int LOOP_PERIOD      = 6;
  localparam int ITERATIONS       = 8;
  localparam int GOOD_CYCLE       = 43;    // region-good flags reach the engines
  localparam int ENGINE_DONE_CYCLE = 107;  // last cycle of an event in the engines

  // Engine cycle at which word i reaches the engines (specification 7.6)
  function automatic int load_cycle(input int index);
    int last_beat;
    last_beat = (107 + 48 * index) / 20;
    return ((last_beat + 12) * 4 + 6) / 7;
  endfunction

  // --------------------------------------------------------------------------
  // Settings defaults
  // --------------------------------------------------------------------------
  localparam logic [12:0] R2_NARROW_RESET    = 13'd525;
  localparam logic [12:0] R2_NARROW_MAX      = 13'd900;
  localparam logic [12:0] R2_WIDE_RESET      = 13'd2101;
  localparam logic [6:0]  SEED_BAND_RESET    = 7'd92;
  localparam logic [6:0]  SEED_BAND_MAX      = 7'd119;
  localparam logic [15:0] HT_THRESHOLD_RESET = 16'd120;
  localparam logic [11:0] HT_ETA_MAX_RESET   = 12'd550;
  localparam logic [11:0] CORRECTION_UNITY   = 12'd1024;

  // --------------------------------------------------------------------------
  // Frame constants
  // --------------------------------------------------------------------------
  localparam logic [7:0] SYNC_PATTERN = 8'hBC;        // first bit in time is bit 7
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        [13:0] pt;
    logic signed [11:0] eta;
    logic signed [10:0] phi;
    logic        [2:0]  kind;
    logic        [7:0]  spare;
  } candidate_t;

  typedef struct packed {
    logic               present;
    logic               allowed;
    logic        [13:0] pt;
    logic signed [11:0] eta;
    logic        [9:0]  u;
  } slot_t;

  typedef struct packed {
    logic               valid;
    logic        [6:0]  seed_slot;
    logic        [20:0] sum_pt;
    logic signed [32:0] sum_eta;
    logic        [30:0] sum_u;
  } engine_jet_t;

  typedef struct packed {
    logic               valid;
    logic        [15:0] pt;
    logic signed [11:0] eta;
    logic signed [10:0] phi;
    logic        [1:0]  seed_group;
    logic        [4:0]  seed_index;
  } jet_record_t;

endpackage
