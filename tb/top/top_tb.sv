// ============================================================================
// top_tb.sv : board top, PHY pull-up, internal taps, divider edges
// ============================================================================
module top_tb (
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
  output logic        phy_reset_n,

  // Internal state read by the harness
  output logic [5:0]  receiver_aligned,
  output logic        phase_awaiting,
  output logic [2:0]  phase_region,
  output logic        left_lock,
  output logic [5:0]  lane0_loadn,
  output logic [41:0] lane0_tap
);

  wire phy_mdio;

  // MDIO idles high through the pull-up on the board
  assign (weak0, weak1) phy_mdio = 1'b1;

  orangery_top board (
    .ref_clk       (ref_clk),
    .osc_clk       (osc_clk),
    .board_reset_n (board_reset_n),
    .rx            (rx),
    .tx            (tx),
    .rgmii_rx_clk  (rgmii_rx_clk),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_tx_clk  (rgmii_tx_clk),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n)
  );

  // ==========================================================================
  // Internal taps
  // ==========================================================================
  for (genvar region = 0; region < 6; region++) begin : g_tap
    assign receiver_aligned[region] = board.core.g_region[region].receiver.aligned;

    // Delay line of lane 0, at its control pin and its tap count
    assign lane0_loadn[region]        = board.g_rx[5 * region].lane_io.delay_loadn;
    assign lane0_tap[7 * region +: 7] = 7'(board.g_rx[5 * region].lane_io.delay.tap);
  end

  assign phase_awaiting = board.core.phase.awaiting;
  assign phase_region   = board.core.phase.phase_region;
  assign left_lock      = board.clocks.left_lock;

  // ==========================================================================
  // Divider start edges
  // ==========================================================================
  // The CLKDIVF model reads one start edge for every instance. These
  // plusargs set each divider's own edge after the models have read theirs,
  // before any divider is released.
  initial begin
    int start_edge;
    #1;
    if ($value$plusargs("left_start_edge=%d", start_edge))
      board.clocks.g_rx_side[0].divider.start_edge = start_edge;
    if ($value$plusargs("right_start_edge=%d", start_edge))
      board.clocks.g_rx_side[1].divider.start_edge = start_edge;
    if ($value$plusargs("tx_start_edge=%d", start_edge))
      board.clocks.tx_divider.start_edge = start_edge;
  end

  // ==========================================================================
  // Clock phases
  // ==========================================================================
  // Rising edges in UI after the last even reference edge, modulo 4 for the
  // link-cycle clocks and modulo 7 for the engine clock, printed on change
  localparam real UI = 50.0 / 28.0;

  function automatic int phase_of(input realtime now, input int period);
    real ui;
    ui = (now - 50.0 * $floor(now / 50.0)) / UI;
    return int'($floor(ui + 0.5)) % period;
  endfunction

  int left_phase = -1, right_phase = -1, tx_phase = -1, engine_phase = -1;

  always @(posedge board.rx_sclk[0])
    if (phase_of($realtime, 4) != left_phase) begin
      left_phase = phase_of($realtime, 4);
      $display("clock phase at %.3f us: rx_sclk[0] %0d UI", $realtime / 1000.0, left_phase);
    end

  always @(posedge board.rx_sclk[1])
    if (phase_of($realtime, 4) != right_phase) begin
      right_phase = phase_of($realtime, 4);
      $display("clock phase at %.3f us: rx_sclk[1] %0d UI", $realtime / 1000.0, right_phase);
    end

  always @(posedge board.tx_sclk)
    if (phase_of($realtime, 4) != tx_phase) begin
      tx_phase = phase_of($realtime, 4);
      $display("clock phase at %.3f us: tx_sclk %0d UI", $realtime / 1000.0, tx_phase);
    end

  always @(posedge board.engine_clk)
    if (phase_of($realtime, 7) != engine_phase) begin
      engine_phase = phase_of($realtime, 7);
      $display("clock phase at %.3f us: engine_clk %0d UI", $realtime / 1000.0, engine_phase);
    end

endmodule
