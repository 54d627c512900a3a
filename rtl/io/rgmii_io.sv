// ============================================================================
// rgmii_io.sv : RGMII DDR registers and PHY management pins
// ============================================================================
module rgmii_io (
  input  logic       eth_rx_clk,
  input  logic       eth_rx_reset,
  input  logic       eth_tx_clk,
  input  logic       eth_tx_clk90,
  input  logic       eth_tx_reset,

  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_tx_clk,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  inout  wire        phy_mdio,

  output logic [7:0] rx_data,
  output logic [1:0] rx_ctl_ddr,
  input  logic [7:0] tx_data,
  input  logic [1:0] tx_ctl_ddr,
  input  logic       mdio_out,
  input  logic       mdio_oe,
  output logic       mdio_in
);

  // ---------------------------------------------------------------------------
  // Receive
  // ---------------------------------------------------------------------------
  // The PHY centres its clock in the data eye (RGMII-ID), but the clock
  // reaches the IDDRX1F through the primary network. The data are delayed by
  // the 39 taps that nextpnr packs for DEL_MODE SCLK_CENTERED, to bring the
  // sampling edge back towards the middle of the eye. The mode itself is not
  // named, because nextpnr lets the DEL_VALUE of 0 that Yosys writes for it
  // override the mode's taps.
  localparam int RX_DELAY_TAPS = 39;

  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DELAY_TAPS)
    ) rxd_delay (
      .A (rgmii_rxd[i]),
      .Z (rxd_delayed[i])
    );

    // Q0 is taken on the rising edge and Q1 on the following falling edge
    IDDRX1F rxd_ddr (
      .D    (rxd_delayed[i]),
      .SCLK (eth_rx_clk),
      .RST  (eth_rx_reset),
      .Q0   (rx_data[i]),
      .Q1   (rx_data[4+i])
    );
  end

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (RX_DELAY_TAPS)
  ) rx_ctl_delay (
    .A (rgmii_rx_ctl),
    .Z (rx_ctl_delayed)
  );

  IDDRX1F rx_ctl_ddr_reg (
    .D    (rx_ctl_delayed),
    .SCLK (eth_rx_clk),
    .RST  (eth_rx_reset),
    .Q0   (rx_ctl_ddr[0]),
    .Q1   (rx_ctl_ddr[1])
  );

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_ddr (
      .D0   (tx_data[i]),
      .D1   (tx_data[4+i]),
      .SCLK (eth_tx_clk),
      .RST  (eth_tx_reset),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F tx_ctl_ddr_reg (
    .D0   (tx_ctl_ddr[0]),
    .D1   (tx_ctl_ddr[1]),
    .SCLK (eth_tx_clk),
    .RST  (eth_tx_reset),
    .Q    (rgmii_tx_ctl)
  );

  // The forwarded clock comes from the 90 degree output, so its edges sit
  // in the middle of the data eye at the PHY
  ODDRX1F tx_clk_ddr (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (eth_tx_clk90),
    .RST  (eth_tx_reset),
    .Q    (rgmii_tx_clk)
  );

  // ---------------------------------------------------------------------------
  // Management data
  // ---------------------------------------------------------------------------
  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in  = phy_mdio;

endmodule
