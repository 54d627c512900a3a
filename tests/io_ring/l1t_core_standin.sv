// ============================================================================
// l1t_core_standin.sv : placement stand-in that keeps every ring port alive
// ============================================================================
module l1t_core (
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
  input  logic [7:0]  rgmii_rx_data, input logic [1:0] rgmii_rx_ctl_ddr,
  output logic [7:0]  rgmii_tx_data, output logic [1:0] rgmii_tx_ctl_ddr,
  output logic        phy_mdc, phy_mdio_out, phy_mdio_oe, input logic phy_mdio_in, output logic phy_reset_n,
  input  logic [3:0]  pll_lock,
  output logic        fallback_request
);

  // ---------------------------------------------------------------------------
  // Receive sides
  // ---------------------------------------------------------------------------
  logic [3:0] side_fold [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0] lane_word [15];
    logic [3:0] fold;

    for (genvar i = 0; i < 15; i++) begin : g_lane
      localparam int LANE = 15 * side + i;

      always_ff @(posedge rx_sclk[side])
        if (rx_reset[side]) begin
          lane_word[i]                    <= '0;
          rx_delay_loadn[LANE]            <= 1'b0;
          rx_delay_move[LANE]             <= 1'b0;
          rx_delay_direction[LANE]        <= 1'b0;
        end else begin
          lane_word[i]                    <= rx_data[LANE] ^ {3'b0, rx_delay_cflag[LANE]};
          rx_delay_loadn[LANE]            <= 1'b1;
          rx_delay_move[LANE]             <= rx_data[LANE][0];
          rx_delay_direction[LANE]        <= rx_data[LANE][1];
        end
    end

    always_comb begin
      fold = '0;
      for (int i = 0; i < 15; i++)
        fold ^= lane_word[i];
    end

    always_ff @(posedge rx_sclk[side])
      if (rx_reset[side])
        side_fold[side] <= '0;
      else
        side_fold[side] <= fold;
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  logic [3:0] engine_sync [2][2];
  logic [3:0] engine_count, engine_fold;

  always_ff @(posedge engine_clk)
    if (engine_reset) begin
      engine_sync  <= '{default: '{default: '0}};
      engine_count <= '0;
      engine_fold  <= '0;
    end else begin
      engine_sync[0] <= side_fold;
      engine_sync[1] <= engine_sync[0];
      engine_count   <= engine_count + 1'b1;
      engine_fold    <= engine_sync[1][0] ^ engine_sync[1][1] ^ engine_count;
    end

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  logic [3:0] tx_sync [2][3];
  logic [3:0] tx_count;

  always_ff @(posedge tx_sclk)
    if (tx_reset) begin
      tx_sync  <= '{default: '{default: '0}};
      tx_count <= '0;
      tx_data  <= '{default: '0};
      tx_shift <= '0;
    end else begin
      tx_sync[0] <= '{side_fold[0], side_fold[1], engine_fold};
      tx_sync[1] <= tx_sync[0];
      tx_count   <= tx_count + 1'b1;
      for (int lane = 0; lane < 8; lane++)
        tx_data[lane] <= tx_sync[1][lane % 3] ^ (tx_count + 4'(lane));
      tx_shift   <= reference_marker;
    end

  // ---------------------------------------------------------------------------
  // Ethernet
  // ---------------------------------------------------------------------------
  logic [9:0] eth_rx_word;
  logic [9:0] eth_tx_sync [2];
  logic [9:0] eth_tx_count;

  always_ff @(posedge eth_rx_clk)
    if (eth_rx_reset)
      eth_rx_word <= '0;
    else
      eth_rx_word <= {rgmii_rx_ctl_ddr, rgmii_rx_data};

  always_ff @(posedge eth_tx_clk)
    if (eth_tx_reset) begin
      eth_tx_sync  <= '{default: '0};
      eth_tx_count <= '0;
      {rgmii_tx_ctl_ddr, rgmii_tx_data} <= '0;
    end else begin
      eth_tx_sync[0] <= eth_rx_word;
      eth_tx_sync[1] <= eth_tx_sync[0];
      eth_tx_count   <= eth_tx_count + 1'b1;
      {rgmii_tx_ctl_ddr, rgmii_tx_data} <= eth_tx_sync[1] ^ eth_tx_count;
    end

  // ---------------------------------------------------------------------------
  // Oscillator domain
  // ---------------------------------------------------------------------------
  logic [3:0] lock_sync [2];
  logic [1:0] mdio_sync;
  logic [7:0] osc_count;

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      lock_sync        <= '{default: '0};
      mdio_sync        <= '0;
      osc_count        <= '0;
      fallback_request <= 1'b0;
      phy_mdc          <= 1'b0;
      phy_mdio_out     <= 1'b0;
      phy_mdio_oe      <= 1'b0;
      phy_reset_n      <= 1'b0;
    end else begin
      lock_sync[0]     <= pll_lock;
      lock_sync[1]     <= lock_sync[0];
      mdio_sync        <= {mdio_sync[0], phy_mdio_in};
      osc_count        <= osc_count + 1'b1;
      fallback_request <= !(lock_sync[1][0] && lock_sync[1][1]) && lock_sync[1][2];
      phy_mdc          <= osc_count[3];
      phy_mdio_out     <= osc_count[4] ^ mdio_sync[1];
      phy_mdio_oe      <= osc_count[7];
      phy_reset_n      <= lock_sync[1][3];
    end

endmodule
