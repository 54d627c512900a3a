// ============================================================================
// orangery_top.sv : board top level with I/O ring
// ============================================================================
module orangery_top (
  input  logic        ref_clk,
  input  logic        osc_clk,
  input  logic        board_reset_n,

  input  logic [29:0] rx,
  output logic [7:0]  tx,

  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_tx_clk,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n
);

  localparam int RX_LANES   = 30;
  localparam int TX_LANES   = 8;
  localparam int SIDE_LANES = RX_LANES / 2;

  logic        osc_global, osc_reset;
  logic [1:0]  rx_eclk, rx_sclk, rx_gear_reset, rx_reset;
  logic        engine_clk, engine_reset;
  logic        tx_eclk, tx_sclk, tx_gear_reset, tx_reset;
  logic        eth_tx_clk, eth_tx_clk90, eth_tx_reset, eth_rx_reset;
  logic [3:0]  pll_lock;
  logic [1:0]  reference_marker;
  logic        fallback_request;

  logic [3:0]  rx_data [RX_LANES];
  logic [29:0] rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_cflag;
  logic [3:0]  tx_data [TX_LANES];
  logic [1:0]  tx_shift;

  logic [7:0]  rgmii_rx_data, rgmii_tx_data;
  logic [1:0]  rgmii_rx_ctl_ddr, rgmii_tx_ctl_ddr;
  logic        phy_mdio_out, phy_mdio_oe, phy_mdio_in;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  clock_plan clocks (
    .ref_clk          (ref_clk),
    .osc_clk          (osc_clk),
    .board_reset_n    (board_reset_n),
    .fallback_request (fallback_request),
    .eth_rx_clk       (rgmii_rx_clk),
    .osc_global       (osc_global),
    .osc_reset        (osc_reset),
    .rx_eclk          (rx_eclk),
    .rx_sclk          (rx_sclk),
    .rx_gear_reset    (rx_gear_reset),
    .rx_reset         (rx_reset),
    .engine_clk       (engine_clk),
    .engine_reset     (engine_reset),
    .tx_eclk          (tx_eclk),
    .tx_sclk          (tx_sclk),
    .tx_gear_reset    (tx_gear_reset),
    .tx_reset         (tx_reset),
    .eth_tx_clk       (eth_tx_clk),
    .eth_tx_clk90     (eth_tx_clk90),
    .eth_tx_reset     (eth_tx_reset),
    .eth_rx_reset     (eth_rx_reset),
    .pll_lock         (pll_lock),
    .reference_marker (reference_marker)
  );

  // ---------------------------------------------------------------------------
  // LVDS lanes
  // ---------------------------------------------------------------------------
  // Lanes 0 to 14 are on the left side, 15 to 29 on the right
  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_rx
    localparam int SIDE = lane / SIDE_LANES;

    rx_lane_io lane_io (
      .pad             (rx[lane]),
      .eclk            (rx_eclk[SIDE]),
      .sclk            (rx_sclk[SIDE]),
      .gear_reset      (rx_gear_reset[SIDE]),
      .delay_loadn     (rx_delay_loadn[lane]),
      .delay_move      (rx_delay_move[lane]),
      .delay_direction (rx_delay_direction[lane]),
      .delay_cflag     (rx_delay_cflag[lane]),
      .data            (rx_data[lane])
    );
  end

  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_tx
    tx_lane_io lane_io (
      .eclk       (tx_eclk),
      .sclk       (tx_sclk),
      .gear_reset (tx_gear_reset),
      .reset      (tx_reset),
      .shift      (tx_shift),
      .data       (tx_data[lane]),
      .pad        (tx[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Ethernet PHY
  // ---------------------------------------------------------------------------
  rgmii_io rgmii (
    .eth_rx_clk   (rgmii_rx_clk),
    .eth_rx_reset (eth_rx_reset),
    .eth_tx_clk   (eth_tx_clk),
    .eth_tx_clk90 (eth_tx_clk90),
    .eth_tx_reset (eth_tx_reset),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_tx_clk (rgmii_tx_clk),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_mdio     (phy_mdio),
    .rx_data      (rgmii_rx_data),
    .rx_ctl_ddr   (rgmii_rx_ctl_ddr),
    .tx_data      (rgmii_tx_data),
    .tx_ctl_ddr   (rgmii_tx_ctl_ddr),
    .mdio_out     (phy_mdio_out),
    .mdio_oe      (phy_mdio_oe),
    .mdio_in      (phy_mdio_in)
  );

  // ---------------------------------------------------------------------------
  // Board logic
  // ---------------------------------------------------------------------------
  l1t_core core (
    .osc_clk            (osc_global),
    .osc_reset          (osc_reset),
    .rx_sclk            (rx_sclk),
    .rx_reset           (rx_reset),
    .rx_data            (rx_data),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction),
    .rx_delay_cflag     (rx_delay_cflag),
    .engine_clk         (engine_clk),
    .engine_reset       (engine_reset),
    .tx_sclk            (tx_sclk),
    .tx_reset           (tx_reset),
    .tx_data            (tx_data),
    .tx_shift           (tx_shift),
    .reference_marker   (reference_marker),
    .eth_rx_clk         (rgmii_rx_clk),
    .eth_rx_reset       (eth_rx_reset),
    .eth_tx_clk         (eth_tx_clk),
    .eth_tx_reset       (eth_tx_reset),
    .rgmii_rx_data      (rgmii_rx_data),
    .rgmii_rx_ctl_ddr   (rgmii_rx_ctl_ddr),
    .rgmii_tx_data      (rgmii_tx_data),
    .rgmii_tx_ctl_ddr   (rgmii_tx_ctl_ddr),
    .phy_mdc            (phy_mdc),
    .phy_mdio_out       (phy_mdio_out),
    .phy_mdio_oe        (phy_mdio_oe),
    .phy_mdio_in        (phy_mdio_in),
    .phy_reset_n        (phy_reset_n),
    .pll_lock           (pll_lock),
    .fallback_request   (fallback_request)
  );

endmodule
