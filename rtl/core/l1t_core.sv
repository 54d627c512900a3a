// ============================================================================
// l1t_core.sv : board datapath from receive lanes to transmit lanes
// ============================================================================
module l1t_core
  import l1t_pkg::*;
  import rx_pkg::*;
  import jet_pkg::*;
(
  input  logic        osc_clk, osc_reset,
  input  logic [1:0]  rx_sclk, rx_reset,
  input  logic [3:0]  rx_data [30],
  output logic [29:0] rx_delay_loadn, rx_delay_move, rx_delay_direction,
  input  logic [29:0] rx_delay_cflag,
  input  logic        engine_clk, engine_reset,
  input  logic        tx_sclk, tx_reset,
  output logic [3:0]  tx_data [8],
  output logic [1:0]  tx_shift,
  input  logic [1:0]  reference_marker,
  input  logic        eth_rx_clk, eth_rx_reset, eth_tx_clk, eth_tx_reset,
  input  logic [7:0]  rgmii_rx_data,
  input  logic [1:0]  rgmii_rx_ctl_ddr,
  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_ctl_ddr,
  output logic        phy_mdc, phy_mdio_out, phy_mdio_oe,
  input  logic        phy_mdio_in,
  output logic        phy_reset_n,
  input  logic [3:0]  pll_lock,
  output logic        fallback_request
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The host and its shadow banks are not built yet, so both banks hold the
  // reset values and bank 0 stays active.
  logic                      active_bank;
  logic [1:0][6:0]           seed_band;
  logic [1:0][REGIONS-1:0]   region_enable;
  logic [12:0]               r2_bank [2];
  logic [15:0]               ht_threshold [2];
  logic [11:0]               ht_eta_max [2];
  logic [2:0]                arrival_offset [REGIONS];

  assign active_bank = 1'b0;

  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      seed_band[bank]     = SEED_BAND_RESET;
      region_enable[bank] = '1;
      r2_bank[bank]       = R2_NARROW_RESET;
      ht_threshold[bank]  = HT_THRESHOLD_RESET;
      ht_eta_max[bank]    = HT_ETA_MAX_RESET;
    end

  always_comb
    for (int region = 0; region < REGIONS; region++)
      arrival_offset[region] = '0;

  // ==========================================================================
  // Region receivers, in the receive clock of their side
  // ==========================================================================
  logic [1:0]                  event_tag;
  logic [REGIONS-1:0]          engine_retrain;
  logic [REGIONS-1:0]          region_aligned;
  logic [REGIONS-1:0]          capture_toggle, capture_valid;
  board_time_t [REGIONS-1:0]   capture_time;
  logic [1:0][4:0]             side_period;
  logic [1:0][3:0]             side_fine;
  logic [1:0]                  side_label_valid;
  logic [5:0]                  read_address;
  logic                        status_read_parity;
  logic [BUFFER_WORD_BITS-1:0] read_data [REGIONS];
  frame_status_t               status_read [REGIONS];

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    localparam int SIDE = region < 3 ? 0 : 1;

    logic [INPUT_LANES-1:0][3:0]  lane_raw;
    logic [INPUT_LANES-1:0]       delay_loadn, delay_move, delay_direction, delay_cflag;
    logic                         word_write, status_write, status_parity;
    logic [5:0]                   word_address;
    logic [BUFFER_WORD_BITS-1:0]  word_data;
    frame_status_t                status_data;

    for (genvar lane = 0; lane < INPUT_LANES; lane++) begin : g_lane
      assign lane_raw[lane]                              = rx_data[INPUT_LANES * region + lane];
      assign delay_cflag[lane]                           = rx_delay_cflag[INPUT_LANES * region + lane];
      assign rx_delay_loadn[INPUT_LANES * region + lane]     = delay_loadn[lane];
      assign rx_delay_move[INPUT_LANES * region + lane]      = delay_move[lane];
      assign rx_delay_direction[INPUT_LANES * region + lane] = delay_direction[lane];
    end

    // Training state is read by the testbench through the hierarchy
    /* verilator lint_off UNUSEDSIGNAL */
    logic [INPUT_LANES-1:0] lane_trained;
    logic                   lane_retrain;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   aligned, marker;

    region_receiver #(.REGION(3'(region))) receiver (
      .clk             (rx_sclk[SIDE]),
      .reset           (rx_reset[SIDE]),
      .lane_raw        (lane_raw),
      .delay_loadn     (delay_loadn),
      .delay_move      (delay_move),
      .delay_direction (delay_direction),
      .delay_cflag     (delay_cflag),
      .lane_trained    (lane_trained),
      .lane_retrain    (lane_retrain),
      .aligned         (aligned),
      .arrival_offset  (arrival_offset[region]),
      .event_tag       (event_tag),
      .engine_retrain  (engine_retrain[region]),
      .marker          (marker),
      .frame_start     (capture_time[region]),
      .word_write      (word_write),
      .word_address    (word_address),
      .word_data       (word_data),
      .status_write    (status_write),
      .status_parity   (status_parity),
      .status_data     (status_data)
    );

    // Frame start report, the marker or the first frame after alignment,
    // both at beat 5 - A(r) and registered
    logic       aligned_last;
    logic [6:1] aligned_rise;
    logic       first_frame, frame_report;

    always_ff @(posedge rx_sclk[SIDE] or posedge rx_reset[SIDE])
      if (rx_reset[SIDE]) begin
        aligned_last <= 1'b0;
        aligned_rise <= '0;
        frame_report <= 1'b0;
      end else begin
        aligned_last <= aligned;
        aligned_rise <= {aligned_rise[5:1], aligned && !aligned_last};
        frame_report <= marker || first_frame;
      end

    assign region_aligned[region] = aligned_last;

    always_comb begin
      first_frame = 1'b0;
      for (int tap = 0; tap < 3; tap++)
        if (4 + tap - int'(arrival_offset[region]) >= 1)
          first_frame |= aligned_rise[4 + tap - int'(arrival_offset[region])];
        else
          first_frame |= aligned && !aligned_last;
    end

    frame_start start (
      .clk            (rx_sclk[SIDE]),
      .reset          (rx_reset[SIDE]),
      .lane_raw       (rx_data[INPUT_LANES * region]),
      .arrival_offset (arrival_offset[region]),
      .report         (frame_report),
      .period         (side_period[SIDE]),
      .fine           (side_fine[SIDE]),
      .label_valid    (side_label_valid[SIDE]),
      .capture_toggle (capture_toggle[region]),
      .capture_valid  (capture_valid[region]),
      .capture_time   (capture_time[region])
    );

    elastic_buffer buffer (
      .write_clk          (rx_sclk[SIDE]),
      .word_write         (word_write),
      .word_address       (word_address),
      .word_data          (word_data),
      .status_write       (status_write),
      .status_parity      (status_parity),
      .status_data        (status_data),
      .read_clk           (engine_clk),
      .read_address       (read_address),
      .read_data          (read_data[region]),
      .status_read_parity (status_read_parity),
      .status_read        (status_read[region])
    );
  end

  // ==========================================================================
  // Board time, in the receive clock of each side
  // ==========================================================================
  // Each side labels its cycles with the board time (reference period 0 to
  // 17 and UI 0 to 13) from its own PLL's marker and the engine's board
  // toggle, as the frame timer does for tx_sclk. Every region of the side
  // takes its frame start from these labels.
  logic       board_toggle, phase_toggle, number_step;
  logic [8:0] phase_time;

  for (genvar side = 0; side < 2; side++) begin : g_side
    board_time board (
      .clk              (rx_sclk[side]),
      .reset            (rx_reset[side]),
      .reference_marker (reference_marker[side]),
      .board_toggle     (board_toggle),
      .period           (side_period[side]),
      .fine             (side_fine[side]),
      .label_valid      (side_label_valid[side])
    );
  end

  // ==========================================================================
  // Event phase and halo router
  // ==========================================================================
  logic       timer_locked, timer_started;
  logic [5:0] timer;
  logic [1:0] event_count;

  event_timer phase (
    .clk              (engine_clk),
    .reset            (engine_reset),
    .event_tag        (event_tag),
    .retrain          (engine_retrain),
    .locked           (timer_locked),
    .started          (timer_started),
    .timer            (timer),
    .event_count      (event_count),
    .reference_marker (reference_marker[1]),
    .capture_toggle   (capture_toggle),
    .capture_valid    (capture_valid),
    .capture_time     (capture_time),
    .board_toggle     (board_toggle),
    .number_step      (number_step),
    .phase_toggle     (phase_toggle),
    .phase_time       (phase_time)
  );

  logic [REGIONS-1:0][BUFFER_WORD_BITS-1:0] router_read_data;
  frame_status_t [REGIONS-1:0]              router_status;

  always_comb
    for (int region = 0; region < REGIONS; region++) begin
      router_read_data[region] = read_data[region];
      router_status[region]    = status_read[region];
    end

  logic                                event_start, event_bank;
  logic                                load_valid, good_valid;
  logic [4:0]                          load_index;
  slot_t [REGIONS-1:0][GROUPS-1:0]     load_slot;
  logic [REGIONS-1:0][GROUPS-1:0]      region_good;
  logic                                status_valid, status_bank;
  logic [REGIONS-1:0]                  status_bad, status_idle, status_out_of_region, status_aligned;

  halo_router router (
    .clk                  (engine_clk),
    .reset                (engine_reset),
    .locked               (timer_locked),
    .started              (timer_started),
    .timer                (timer),
    .event_count          (event_count),
    .phase_time           (phase_time),
    .board_toggle         (board_toggle),
    .region_aligned       (region_aligned),
    .active_bank          (active_bank),
    .seed_band            (seed_band),
    .region_enable        (region_enable),
    .read_address         (read_address),
    .read_data            (router_read_data),
    .status_read_parity   (status_read_parity),
    .status_read          (router_status),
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
  // Board event number
  // ==========================================================================
  logic [7:0] event_number;

  always_ff @(posedge engine_clk or posedge engine_reset)
    if (engine_reset)
      event_number <= '0;
    else if (number_step)
      event_number <= event_number + 1'b1;

  // ==========================================================================
  // Region engines
  // ==========================================================================
  logic             jets_valid [REGIONS];
  engine_jet_t      jets [REGIONS][ENGINE_JETS];
  logic [WORDS-1:0] owner_mask [REGIONS];

  for (genvar region = 0; region < REGIONS; region++) begin : g_engine
    slot_t engine_slot [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign engine_slot[group] = load_slot[region][group];
    end

    region_engine engine (
      .clk         (engine_clk),
      .reset       (engine_reset),
      .event_start (event_start),
      .event_bank  (event_bank),
      .r2_bank     (r2_bank),
      .load_valid  (load_valid),
      .load_index  (load_index),
      .load_slot   (engine_slot),
      .good_valid  (good_valid),
      .region_good (region_good[region]),
      .jets_valid  (jets_valid[region]),
      .jets        (jets[region]),
      .owner_mask  (owner_mask[region])
    );
  end

  // ==========================================================================
  // Axis, stitcher, sorter and output buffer
  // ==========================================================================
  event_info_t info;

  assign info = '{number:        event_number,
                  bank:          status_bank,
                  bad:           status_bad,
                  idle:          status_idle,
                  out_of_region: status_out_of_region,
                  aligned:       status_aligned};

  logic [4:0]  output_read_address;
  logic [47:0] output_read_word;
  logic [8:0]  output_tag [2];

  back_end back (
    .clk           (engine_clk),
    .reset         (engine_reset),
    .info_valid    (status_valid),
    .info          (info),
    .jets_valid    (jets_valid),
    .jets          (jets),
    .owner_mask    (owner_mask),
    .ht_threshold  (ht_threshold),
    .ht_eta_max    (ht_eta_max),
    .table_write   (1'b0),
    .table_bank    (1'b0),
    .table_address ('0),
    .table_data    ('0),
    .read_address  (output_read_address),
    .read_word     (output_read_word),
    .tag           (output_tag)
  );

  // ==========================================================================
  // Output frames in tx_sclk
  // ==========================================================================
  logic       frame_start, idle_request;
  logic [7:0] frame_number;

  frame_timer frames (
    .board_toggle     (board_toggle),
    .phase_toggle     (phase_toggle),
    .phase_time       (phase_time),
    .event_number     (event_number),
    .tx_clk           (tx_sclk),
    .tx_reset         (tx_reset),
    .reference_marker (reference_marker[1]),
    .frame_start      (frame_start),
    .shift            (tx_shift),
    .frame_number     (frame_number),
    .idle_request     (idle_request)
  );

  output_framer framer (
    .clk          (tx_sclk),
    .reset        (tx_reset),
    .frame_start  (frame_start),
    .event_number (frame_number),
    .fallback     (1'b0),
    .idle_request (idle_request),
    .read_address (output_read_address),
    .read_word    (output_read_word),
    .tag          (output_tag),
    .tx_data      (tx_data)
  );

  // ==========================================================================
  // Ethernet register host
  // ==========================================================================
  // Only the host's own registers answer until the datapath targets are
  // attached, so every other address ends with the ADDRESS status.
  eth_host host (
    .eth_rx_clk       (eth_rx_clk),
    .eth_rx_reset     (eth_rx_reset),
    .rgmii_rx_data    (rgmii_rx_data),
    .rgmii_rx_ctl_ddr (rgmii_rx_ctl_ddr),
    .eth_tx_clk       (eth_tx_clk),
    .eth_tx_reset     (eth_tx_reset),
    .rgmii_tx_data    (rgmii_tx_data),
    .rgmii_tx_ctl_ddr (rgmii_tx_ctl_ddr),
    .bus_request      (),
    .bus_address      (),
    .bus_write        (),
    .bus_write_data   (),
    .target_claim     (1'b0),
    .target_done      (1'b0),
    .target_status    (3'd0),
    .target_read_data (32'd0)
  );

  // The PHY leaves reset with the board
  always_ff @(posedge osc_clk or posedge osc_reset)
    if (osc_reset)
      phy_reset_n <= 1'b0;
    else
      phy_reset_n <= 1'b1;

  // ==========================================================================
  // Units not built yet
  // ==========================================================================
  // The reference-loss control and the PHY management are not in this
  // version.
  assign phy_mdc          = 1'b0;
  assign phy_mdio_out     = 1'b0;
  assign phy_mdio_oe      = 1'b0;
  assign fallback_request = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{phy_mdio_in, pll_lock};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
