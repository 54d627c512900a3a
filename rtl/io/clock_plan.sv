// ============================================================================
// clock_plan.sv : PLLs, edge clocks, dividers and domain resets
// ============================================================================
module clock_plan (
  input  logic       ref_clk,
  input  logic       osc_clk,
  input  logic       board_reset_n,
  input  logic       fallback_request,
  input  logic       eth_rx_clk,
  output logic       osc_global,
  output logic       osc_reset,
  output logic [1:0] rx_eclk,
  output logic [1:0] rx_sclk,
  output logic [1:0] rx_gear_reset,
  output logic [1:0] rx_reset,
  output logic       engine_clk,
  output logic       engine_reset,
  output logic       tx_eclk,
  output logic       tx_sclk,
  output logic       tx_gear_reset,
  output logic       tx_reset,
  output logic       eth_tx_clk,
  output logic       eth_tx_clk90,
  output logic       eth_tx_reset,
  output logic       eth_rx_reset,
  output logic [3:0] pll_lock,
  output logic [1:0] reference_marker
);

  logic reference_global;
  logic left_edge, right_edge, link_edge;
  logic left_feedback, right_feedback, link_feedback, ethernet_feedback;
  logic left_lock, right_lock, link_lock, ethernet_lock;

  // ---------------------------------------------------------------------------
  // Primary clock entries
  // ---------------------------------------------------------------------------
  // Both reference PLLs take the reference from the primary network, so that
  // their inputs lie the same insertion delay behind the pin. The oscillator
  // pin feeds the lower-right PLL directly.
  DCCA reference_buffer (.CLKI(ref_clk), .CE(1'b1), .CLKO(reference_global));
  DCCA osc_buffer       (.CLKI(osc_clk), .CE(1'b1), .CLKO(osc_global));

  // ---------------------------------------------------------------------------
  // PLLs
  // ---------------------------------------------------------------------------
  // CLKOS2 of each reference PLL is a 40 MHz marker that rises 11 VCO cycles
  // (UI) after the CLKOP edge that meets the reference. The fabric samples it
  // as data, so its edges stay 1 UI from every link-cycle edge and 3 UI from
  // every engine edge.
  localparam int MARKER_CPHASE = 11;

  // Sites are fixed by BEL attributes because the LPF reader places ports
  // only. An edge clock synchronizer accepts the PLLs of its own side, and
  // the pin-fed PLLs must sit at the corners that their pins reach.
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (7),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (0),
    .CLKOP_FPHASE (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (14),
    .CLKOS2_CPHASE (MARKER_CPHASE),
    .CLKOS2_FPHASE (0)
  ) left_pll (
    .CLKI         (reference_global),
    .CLKFB        (left_feedback),
    .CLKINTFB     (left_feedback),
    .CLKOP        (left_edge),
    .CLKOS        (),
    .CLKOS2       (reference_marker[0]),
    .CLKOS3       (),
    .LOCK         (left_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (7),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (0),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (7),
    .CLKOS_CPHASE (0),
    .CLKOS_FPHASE (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (14),
    .CLKOS2_CPHASE (MARKER_CPHASE),
    .CLKOS2_FPHASE (0)
  ) right_pll (
    .CLKI         (reference_global),
    .CLKFB        (right_feedback),
    .CLKINTFB     (right_feedback),
    .CLKOP        (right_edge),
    .CLKOS        (engine_clk),
    .CLKOS2       (reference_marker[1]),
    .CLKOS3       (),
    .LOCK         (right_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // The phase detector runs at 5 MHz (25 / 5) because 560 / 25 is not an
  // integer
  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (56),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (0),
    .CLKOP_FPHASE (0)
  ) link_pll (
    .CLKI         (osc_clk),
    .CLKFB        (link_feedback),
    .CLKINTFB     (link_feedback),
    .CLKOP        (link_edge),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (link_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // CLKOS trails CLKOP by 1.25 VCO cycles of 1.6 ns, which is 90 degrees
  // at 125 MHz
  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (5),
    .CLKOS_CPHASE (3),
    .CLKOS_FPHASE (2)
  ) ethernet_pll (
    .CLKI         (osc_global),
    .CLKFB        (ethernet_feedback),
    .CLKINTFB     (ethernet_feedback),
    .CLKOP        (eth_tx_clk),
    .CLKOS        (eth_tx_clk90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (ethernet_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  assign pll_lock = {ethernet_lock, link_lock, right_lock, left_lock};

  // ---------------------------------------------------------------------------
  // Oscillator domain reset
  // ---------------------------------------------------------------------------
  domain_reset osc_reset_sync (
    .clk      (osc_global),
    .reset_in (~board_reset_n),
    .reset    (osc_reset)
  );

  // ---------------------------------------------------------------------------
  // Receive edge clocks
  // ---------------------------------------------------------------------------
  logic [1:0] rx_stop, rx_ready;
  logic [1:0] side_edge;

  assign side_edge = {right_edge, left_edge};

  for (genvar side = 0; side < 2; side++) begin : g_rx_side
    eclk_start start (
      .clk            (osc_global),
      .reset          (osc_reset),
      .lock           (side == 0 ? left_lock : right_lock),
      .select_request (1'b0),
      .select         (),
      .eclk_stop      (rx_stop[side]),
      .divider_reset  (rx_gear_reset[side]),
      .ready          (rx_ready[side])
    );

    ECLKSYNCB sync (
      .ECLKI (side_edge[side]),
      .STOP  (rx_stop[side]),
      .ECLKO (rx_eclk[side])
    );

    CLKDIVF #(
      .DIV     ("2.0")
    ) divider (
      .CLKI    (rx_eclk[side]),
      .RST     (rx_gear_reset[side]),
      .ALIGNWD (1'b0),
      .CDIVX   (rx_sclk[side])
    );

    domain_reset reset_sync (
      .clk      (rx_sclk[side]),
      .reset_in (~rx_ready[side]),
      .reset    (rx_reset[side])
    );
  end

  // ---------------------------------------------------------------------------
  // Transmit edge clock
  // ---------------------------------------------------------------------------
  logic tx_select, tx_stop, tx_ready, tx_bridge;

  eclk_start tx_start (
    .clk            (osc_global),
    .reset          (osc_reset),
    .lock           (tx_select ? link_lock : right_lock),
    .select_request (fallback_request),
    .select         (tx_select),
    .eclk_stop      (tx_stop),
    .divider_reset  (tx_gear_reset),
    .ready          (tx_ready)
  );

  ECLKBRIDGECS bridge (
    .CLK0   (right_edge),
    .CLK1   (link_edge),
    .SEL    (tx_select),
    .ECSOUT (tx_bridge)
  );

  ECLKSYNCB tx_sync (
    .ECLKI (tx_bridge),
    .STOP  (tx_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV     ("2.0")
  ) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_sclk)
  );

  domain_reset tx_reset_sync (
    .clk      (tx_sclk),
    .reset_in (~tx_ready),
    .reset    (tx_reset)
  );

  // ---------------------------------------------------------------------------
  // Engine and Ethernet domain resets
  // ---------------------------------------------------------------------------
  domain_reset engine_reset_sync (
    .clk      (engine_clk),
    .reset_in (osc_reset | ~right_lock),
    .reset    (engine_reset)
  );

  domain_reset eth_tx_reset_sync (
    .clk      (eth_tx_clk),
    .reset_in (osc_reset | ~ethernet_lock),
    .reset    (eth_tx_reset)
  );

  domain_reset eth_rx_reset_sync (
    .clk      (eth_rx_clk),
    .reset_in (osc_reset),
    .reset    (eth_rx_reset)
  );

endmodule
