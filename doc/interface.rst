..
   ===========================================================================
   interface.rst : ports, pins, banks and clocks of the board
   ===========================================================================

=================================
Orangery L1T Interface
=================================

The board logic sits in an LFE5U-85F, speed grade 8, in the CABGA554 package.
The backplane brings 30 LVDS input pairs, 8 LVDS output pairs and the 40 MHz
bunch-crossing reference to the left and right sides of the device. A local
25 MHz oscillator, the board reset and an RGMII Ethernet PHY use the top side.
Every LVDS lane passes through an edge-clocked gearbox in the I/O ring, so the
board logic sees 4 bits per lane per 140 MHz link cycle.

1 Ports
=======

1.1 Pin list
------------

The top-level ports of orangery_top are listed below, one row per pin. An
LVDS port is declared in the RTL as a single-ended port that names the P pin,
and the N pin follows from IO_TYPE=LVDS. Term gives the on-chip differential
termination in ohms (DIFFRESISTOR). Region r lane l is rx[5 r + l].

=============  =====  ========  ====  =====  =====  ====  ================================
Port           Dir    Standard  Term  Pin P  Pin N  Bank  Function
=============  =====  ========  ====  =====  =====  ====  ================================
ref_clk        in     LVDS      100   K23    L23    2     bunch-crossing reference, 40 MHz
osc_clk        in     LVCMOS25  -     W25    -      3     local oscillator, 25 MHz
board_reset_n  in     LVCMOS25  -     B17    -      1     board reset, active low
rx[0]          in     LVDS      100   C2     C1     7     region 0 lane 0
rx[1]          in     LVDS      100   C4     C3     7     region 0 lane 1
rx[2]          in     LVDS      100   D4     D3     7     region 0 lane 2
rx[3]          in     LVDS      100   B1     B3     7     region 0 lane 3
rx[4]          in     LVDS      100   D2     E1     7     region 0 lane 4
rx[5]          in     LVDS      100   F5     F4     7     region 1 lane 0
rx[6]          in     LVDS      100   J6     K6     7     region 1 lane 1
rx[7]          in     LVDS      100   H4     L5     7     region 1 lane 2
rx[8]          in     LVDS      100   K5     J4     7     region 1 lane 3
rx[9]          in     LVDS      100   M6     M4     7     region 1 lane 4
rx[10]         in     LVDS      100   W4     V6     6     region 2 lane 0
rx[11]         in     LVDS      100   W5     W6     6     region 2 lane 1
rx[12]         in     LVDS      100   T3     U3     6     region 2 lane 2
rx[13]         in     LVDS      100   R3     P3     6     region 2 lane 3
rx[14]         in     LVDS      100   P2     P1     6     region 2 lane 4
rx[15]         in     LVDS      100   P25    P26    3     region 3 lane 0
rx[16]         in     LVDS      100   T25    R26    3     region 3 lane 1
rx[17]         in     LVDS      100   V26    U25    3     region 3 lane 2
rx[18]         in     LVDS      100   U26    T26    3     region 3 lane 3
rx[19]         in     LVDS      100   V24    W26    3     region 3 lane 4
rx[20]         in     LVDS      100   F22    F23    2     region 4 lane 0
rx[21]         in     LVDS      100   J21    K21    2     region 4 lane 1
rx[22]         in     LVDS      100   H23    L22    2     region 4 lane 2
rx[23]         in     LVDS      100   K22    J23    2     region 4 lane 3
rx[24]         in     LVDS      100   M21    M23    2     region 4 lane 4
rx[25]         in     LVDS      100   C25    C26    2     region 5 lane 0
rx[26]         in     LVDS      100   C23    C24    2     region 5 lane 1
rx[27]         in     LVDS      100   D23    D24    2     region 5 lane 2
rx[28]         in     LVDS      100   B26    B24    2     region 5 lane 3
rx[29]         in     LVDS      100   D25    E26    2     region 5 lane 4
tx[0]          out    LVDS      -     H24    J24    3     jet lane 0
tx[1]          out    LVDS      -     K25    J26    3     jet lane 1
tx[2]          out    LVDS      -     L25    M26    3     jet lane 2
tx[3]          out    LVDS      -     P23    P22    3     jet lane 3
tx[4]          out    LVDS      -     R23    T22    3     reserved lane 4, idle frames
tx[5]          out    LVDS      -     V23    U22    3     reserved lane 5, idle frames
tx[6]          out    LVDS      -     W23    V21    3     reserved lane 6, idle frames
tx[7]          out    LVDS      -     F25    F26    2     reserved lane 7, idle frames
rgmii_rx_clk   in     LVCMOS25  -     E13    -      1     RGMII receive clock, 125 MHz
rgmii_rx_ctl   in     LVCMOS25  -     E14    -      1     RGMII receive control
rgmii_rxd[0]   in     LVCMOS25  -     D13    -      1     RGMII receive data 0
rgmii_rxd[1]   in     LVCMOS25  -     D14    -      1     RGMII receive data 1
rgmii_rxd[2]   in     LVCMOS25  -     C13    -      1     RGMII receive data 2
rgmii_rxd[3]   in     LVCMOS25  -     C14    -      1     RGMII receive data 3
rgmii_tx_clk   out    LVCMOS25  -     B16    -      1     RGMII transmit clock, 125 MHz
rgmii_tx_ctl   out    LVCMOS25  -     D16    -      1     RGMII transmit control
rgmii_txd[0]   out    LVCMOS25  -     B13    -      1     RGMII transmit data 0
rgmii_txd[1]   out    LVCMOS25  -     B14    -      1     RGMII transmit data 1
rgmii_txd[2]   out    LVCMOS25  -     A14    -      1     RGMII transmit data 2
rgmii_txd[3]   out    LVCMOS25  -     A15    -      1     RGMII transmit data 3
phy_mdc        out    LVCMOS25  -     E16    -      1     PHY management clock
phy_mdio       inout  LVCMOS25  -     C16    -      1     PHY management data
phy_reset_n    out    LVCMOS25  -     A16    -      1     PHY reset, active low
=============  =====  ========  ====  =====  =====  ====  ================================

1.2 Ring signals at the board logic
-----------------------------------

The I/O ring hands the signals below to the board logic (module l1t_core).
In every 4-bit lane word, bit 0 is the first bit in time. It is Q0 of the
IDDRX2F on input and D0 of the ODDRX2F on output, which matches the frame bit
order of the link.

==================  ====  =============  ============================================
Signal              Bits  Clock          Meaning
==================  ====  =============  ============================================
rx_data[lane]       4     rx_sclk[side]  IDDRX2F Q3 to Q0 of the lane
rx_delay_loadn      30    rx_sclk[side]  DELAYF LOADN, low loads tap 0
rx_delay_move       30    rx_sclk[side]  DELAYF MOVE, one tap per pulse
rx_delay_direction  30    rx_sclk[side]  DELAYF DIRECTION
rx_delay_cflag      30    rx_sclk[side]  DELAYF CFLAG, delay at the end of its range
tx_data[lane]       4     tx_sclk        frame bits of the lane, D3 to D0 before the UI shift
tx_shift            2     tx_sclk        UI, 0 to 3, by which every output lane delays its stream
rgmii_rx_data       8     rgmii_rx_clk   bits 3 to 0 from the rising edge, 7 to 4 from the falling edge
rgmii_rx_ctl_ddr    2     rgmii_rx_clk   bit 0 from the rising edge, bit 1 from the falling edge
rgmii_tx_data       8     eth_tx_clk     bits 3 to 0 sent after the rising edge, 7 to 4 after the falling edge
rgmii_tx_ctl_ddr    2     eth_tx_clk     bit 0 after the rising edge, bit 1 after the falling edge
phy_mdio_out        1     any            MDIO level to drive
phy_mdio_oe         1     any            MDIO driven while high
phy_mdio_in         1     none           MDIO pin, not synchronized
pll_lock            4     none           LOCK of the left reference, right reference, link and Ethernet PLLs
reference_marker    2     none           CLKOS2 of the left (bit 0) and right (bit 1) reference PLLs, 40 MHz
fallback_request    1     any            1 selects the link PLL for the transmit edge clock
==================  ====  =============  ============================================

Side 0 is the left side (lanes 0 to 14) and side 1 the right side (lanes 15
to 29). The ring synchronizes fallback_request before use, so it may come from
any domain. The lock outputs are raw PLL signals and must be synchronized by
their users. Each output lane keeps the last 3 bits of the word before, so
that a shift of s UI sends the last s bits of the previous word ahead of the
first 4 - s bits of the current one. The two registers of the shift add 2
tx_sclk cycles ahead of the ODDRX2F. tx_shift changes only on the edge that
puts beat 0 of a frame on tx_data, so every frame leaves with one shift.

2 Pins and Banks
================

2.1 Bank plan
-------------

Every bank in use runs at VCCIO 2.5 V. The banks are used as below, and banks
0, 4 and 8 carry no board signal. Banks 6 and 7 hold only LVDS inputs, so the
bitstream sets no VCCIO for them, and the board must still supply 2.5 V.

====  =============  =====  =====================================================
Bank  Side           VCCIO  Pins used
====  =============  =====  =====================================================
7     left, upper    2.5 V  10 input pairs, regions 0 and 1
6     left, lower    2.5 V  5 input pairs, region 2
3     right, lower   2.5 V  5 input pairs of region 3, 7 output pairs, osc_clk
2     right, upper   2.5 V  10 input pairs of regions 4 and 5, tx[7], ref_clk pair
1     top, right     2.5 V  16 single-ended pins, RGMII, PHY management, board_reset_n
====  =============  =====  =====================================================

2.2 Pin choice
--------------

The regions follow the ring around the die. Regions 0, 1 and 2 run down the
left side and regions 3, 4 and 5 run up the right side. Region 5 (device rows
11 to 17 of the right side) faces region 0 (rows 11 to 17 of the left side)
across the top, and region 2 faces region 3 across the bottom. The engines of
the two wrap-around borders can therefore sit close together.

The pins were chosen from the Trellis device database by the rules below.
The constraint check (tools/check_constraints.py) tests every one of them
against that database.

* The P pin of every LVDS pair is the true side of a pair, PIO A or C.
* Every output pair is an A/B pair, because only those have the true LVDS
  driver.
* Every LVDS pair is in bank 2, 3, 6 or 7.
* Pairs with a VREF pin are not used.
* A pin row that carries an output pair carries no input pair, so no I/O tile
  mixes the receive and transmit clocks.

Four pins have a clock role. ref_clk is on PCLKT2_1 (K23), which enters the
primary clock network and through it reaches both reference PLLs. osc_clk
is on LRC_GPLL0T_IN (W25), the dedicated input of the lower-right PLL. It is
not a primary clock pin, so its path to the primary network runs through
general routing. rgmii_rx_clk is on PCLKT1_1 (E13).

tx[7] is placed in bank 2 at F25. nextpnr gives each bank the lowest-numbered
free edge clock, and the transmit clock must hold ECLK0 in both right banks
so that the right receive clock takes ECLK1 in both (section 3.3).

3 Clocks
========

3.1 Clock domains
-----------------

The clock domains are listed below.

===========  ============  ====  ===  ===============================================  ===========================================
Domain       Clock net     LPF   MHz  Source                                           Contents
===========  ============  ====  ===  ===============================================  ===========================================
rx_sclk[0]   rx_sclk[0]    NET   140  left reference PLL, rx_eclk[0], left CLKDIV0     lanes 0 to 14, regions 0 to 2 up to their elastic buffers
rx_sclk[1]   rx_sclk[1]    NET   140  right reference PLL, rx_eclk[1], right CLKDIV1   lanes 15 to 29, regions 3 to 5 up to their elastic buffers
engine       engine_clk    NET   80   right reference PLL, CLKOS                       elastic buffer read side to the sorter, playback, input spy
tx_sclk      tx_sclk       NET   140  ECLKBRIDGECS, tx_eclk, right CLKDIV0             output framer, output gearboxes, output spy write side
eth_rx       rgmii_rx_clk  PORT  125  PHY receive clock                                RGMII receive, MAC receive
eth_tx       eth_tx_clk    NET   125  Ethernet PLL, CLKOP                              MAC transmit, register host, host side of every table
osc          osc_global    NET   25   local oscillator                                 reference-loss detector, clock switch control, start-up sequences
===========  ============  ====  ===  ===============================================  ===========================================

The other clock nets of the ring are listed below. Each of them, and each
clock net of the domain table, has one FREQUENCY line in the LPF, of the kind
given in the LPF column.

=======================  ====  ===  ==========================================
Net                      LPF   MHz  Role
=======================  ====  ===  ==========================================
ref_clk                  PORT  40   reference pin, input of clocks.reference_buffer (DCCA)
clocks.reference_global  NET   40   reference on the primary network, input of both reference PLLs
osc_clk                  PORT  25   oscillator pin, input of the link PLL
clocks.left_edge         NET   280  CLKOP of the left reference PLL
clocks.right_edge        NET   280  CLKOP of the right reference PLL
clocks.link_edge         NET   280  CLKOP of the link PLL
clocks.tx_bridge         NET   280  ECLKBRIDGECS output
rx_eclk[0]               NET   280  left receive edge clock
rx_eclk[1]               NET   280  right receive edge clock
tx_eclk                  NET   280  transmit edge clock
eth_tx_clk90             NET   125  CLKOS of the Ethernet PLL, source of rgmii_tx_clk
=======================  ====  ===  ==========================================

3.2 PLLs
--------

The four PLLs of the device are used as below, with frequencies in MHz.
Every PLL feeds back
internally from CLKOP (FEEDBK_PATH INT_OP), so the VCO runs at the phase
detector rate times CLKFB_DIV times the CLKOP divider.

===============  =========  ===========================  ========  =========  ===  ===  =============================================
PLL              Site       Input                        CLKI_DIV  CLKFB_DIV  PFD  VCO  Outputs (divider, MHz)
===============  =========  ===========================  ========  =========  ===  ===  =============================================
left reference   EHXPLL_UL  clocks.reference_global, 40  1         7          40   560  CLKOP 2, 280 and CLKOS2 14, 40
right reference  EHXPLL_UR  clocks.reference_global, 40  1         7          40   560  CLKOP 2, 280, CLKOS 7, 80 and CLKOS2 14, 40
link             EHXPLL_LR  osc_clk pin, 25              5         56         5    560  CLKOP 2, 280
Ethernet         EHXPLL_LL  osc_global, 25               1         5          25   625  CLKOP 5, 125 and CLKOS 5, 125 at 90 degrees
===============  =========  ===========================  ========  =========  ===  ===  =============================================

In the reference PLLs the phase detector compares every 40 MHz reference edge
with every seventh 280 MHz edge (40 x 7 = 280), so a 280 MHz edge coincides
with every reference edge at the PLL. The link PLL runs its phase detector at
5 MHz because 560 / 25 is not an integer. The dividers were found with
ecppll, which limits the input to 8 to 400 MHz, the phase detector to at least
3.125 MHz and the VCO to 400 to 800 MHz. Every PLL above is inside these
limits. The Ethernet CLKOS phase (CPHASE 3, FPHASE 2 against CPHASE 2 on
CLKOP) puts it 1.25 VCO cycles of 1.6 ns, or 90 degrees, behind CLKOP.

CLKOS2 of each reference PLL is the reference marker of specification
section 4.3. Its CPHASE of 11 places its rise 11 VCO cycles after the CLKOP
edge that meets the reference. It clocks nothing. The fabric samples it as
data in rx_sclk of its own side, in tx_sclk (right marker) and in the engine
clock (right marker), so it has no FREQUENCY line and is not a clock net of
section 3.1. Its edges lie 1 UI from every link-cycle edge of its own PLL and
3 UI from every engine edge, and the routed delay of each sample path less
the insertion delay of the sampling clock must stay within 1 UI.

The reference reaches the two reference PLLs by the same path. A DCCA
carries the pin onto the primary clock network, and the network feeds the
upper-left and upper-right PLLs, so their inputs lie equally far from the pin
(section 5.1). The oscillator pin feeds the link PLL through its dedicated
input and the Ethernet PLL over the primary network.

3.3 Edge clocks and dividers
----------------------------

The edge clocks are built as below. Both banks of a side share one edge
clock, because an edge clock synchronizer also drives the same-numbered edge
clock of the neighbouring bank.

==========  ==============================================  =============  ============  =============  ===========
Edge clock  Source                                          Synchronizer   Banks, ECLK   Divider        Slow clock
==========  ==============================================  =============  ============  =============  ===========
rx_eclk[0]  left reference PLL, CLKOP                       ECLKSYNC0_BK7  7 and 6, 0    left CLKDIV0   rx_sclk[0]
rx_eclk[1]  right reference PLL, CLKOP                      ECLKSYNC1_BK3  3 and 2, 1    right CLKDIV1  rx_sclk[1]
tx_eclk     ECLKBRIDGECS0, CLK0 right reference, CLK1 link  BRGECLKSYNC0   3 and 2, 0    right CLKDIV0  tx_sclk
==========  ==============================================  =============  ============  =============  ===========

The arrangement follows from the routing of the device. Each side has two
CLKDIVF, and CLKDIVn of a side takes only ECLKn of one of the two banks of
that side. An ECLKSYNCB accepts only CLKOP and CLKOS of the two PLLs of its
own side, the primary clock pins of its side and two fabric entries. The right
edge clock bridge (ECLKBRIDGECS0) takes its two inputs through the ECLK0
input selectors of banks 2 and 3 and drives ECLK0 only. The transmit clock
therefore uses ECLK0 and the right CLKDIV0, and the right receive clock uses
ECLK1 and the right CLKDIV1. The receive edge clocks never pass through the
bridge, so the inputs always train on the reference.

3.4 Start-up sequence
---------------------

Each ECLKSYNCB and CLKDIVF pair has its own start-up sequence, run in the osc
domain with the steps below. Divider reset drives the CLKDIVF RST and the RST
of every gearbox on that edge clock.

=======  ====  =============  ========================================================
Step     STOP  Divider reset  Leaves when
=======  ====  =============  ========================================================
HALT     1     1              8 osc cycles have passed, and the transmit source is taken
RESET    0     1              the PLL has been locked for 1,024 osc cycles (41 µs)
STOP     1     1              8 osc cycles have passed
RELEASE  1     0              8 osc cycles have passed
START    0     0              8 osc cycles have passed
READY    0     0              the PLL loses lock, or the transmit source changes
=======  ====  =============  ========================================================

Any step after HALT returns to HALT when the lock is lost, except RESET, which
waits for it. The transmit sequence follows the lock of the PLL that it has
selected, and it changes the ECLKBRIDGECS selection only in HALT, while the
edge clock is stopped and the divider held. The steps and their lengths are
the same after every lock. The sequence runs on the oscillator, so the
ECLK edge on which a divider starts is not fixed against the reference.

3.5 Resets
----------

Each domain has one reset, asserted asynchronously and released on the third
rising edge of its clock after its causes have cleared. The resets are built
as below.

============  ============  ================================================
Reset         Clock         Asserted while
============  ============  ================================================
osc_reset     osc_global    board_reset_n is low
rx_reset[s]   rx_sclk[s]    the start-up sequence of side s is not in READY
engine_reset  engine_clk    osc_reset is asserted or the right reference PLL is unlocked
tx_reset      tx_sclk       the transmit start-up sequence is not in READY
eth_tx_reset  eth_tx_clk    osc_reset is asserted or the Ethernet PLL is unlocked
eth_rx_reset  rgmii_rx_clk  osc_reset is asserted
============  ============  ================================================

The start-up sequences are themselves reset by osc_reset, so a board reset
restarts every edge clock. The PLLs are never reset. The receive registers of
the RGMII port sample on rgmii_rx_clk, so the PHY must delay its receive clock
by about 2 ns (RGMII-ID, section 5.3).

3.6 Clock crossings
-------------------

Every path from a register, RAM or pin of one clock domain to a register or
RAM of another is listed below. From and To name the domains of section 3.1,
or the net for a register clocked by one of the other ring clocks, and none
stands for an input pin or a PLL LOCK output, which follow no clock. The index
s stands for either side. Where Logic ahead is none, the first destination
register takes the source register output with no logic between them and
feeds a second flip-flop and nothing else. The netlist destination gives
instance paths in the synthesized netlist, where * stands for any text. The
routed bound is the largest routed delay of the crossing, which needs a place
and route of the whole board.

===  ==========  ============  ============================  ============  ===========  ====================================  ==========================================  ==============
No.  From        To            Signal                        Kind          Logic ahead  Netlist destination                   Rule                                        Routed bound
===  ==========  ============  ============================  ============  ===========  ====================================  ==========================================  ==============
C1   none        osc           board_reset_n pin into        reset         allowed      clocks.osc_reset_sync.*               Asserted asynchronously and released        not yet routed
                               domain_reset                  synchronizer                                                     through three osc stages, so only the
                                                                                                                              release is synchronized.
C2   osc         rx_sclk[s]    ready (eclk_start) into       reset         allowed      clocks.g_rx_side[*].reset_sync.*      As C1. The source is a register, inverted   not yet routed
                               domain_reset                  synchronizer                                                     on the way.
C3   osc         engine        osc_reset into domain_reset   reset         allowed      clocks.engine_reset_sync.*            As C1. The gate with the PLL lock (C4) can  not yet routed
                                                             synchronizer                                                     only assert the reset.
C4   none        engine        LOCK of the right reference   reset         allowed      clocks.engine_reset_sync.*            As C3.                                      not yet routed
                               PLL into domain_reset         synchronizer
C5   osc         tx_sclk       ready (eclk_start) into       reset         allowed      clocks.tx_reset_sync.*                As C2.                                      not yet routed
                               domain_reset                  synchronizer
C6   osc         eth_tx        osc_reset into domain_reset   reset         allowed      clocks.eth_tx_reset_sync.*            As C3, with the Ethernet PLL lock (C7).     not yet routed
                                                             synchronizer
C7   none        eth_tx        LOCK of the Ethernet PLL      reset         allowed      clocks.eth_tx_reset_sync.*            As C3.                                      not yet routed
                               into domain_reset             synchronizer
C8   osc         eth_rx        osc_reset into domain_reset   reset         allowed      clocks.eth_rx_reset_sync.*            As C1, with no gate ahead.                  not yet routed
                                                             synchronizer
C9   none        osc           LOCK of the left or right     two-flop      none         clocks.g_rx_side[*].start.lock_sync*  Two osc stages. RESET then waits for 1,024  not yet routed
                               reference PLL into lock_sync  synchronizer                                                     osc cycles of steady lock.
                               (eclk_start)
C10  none        osc           LOCK of the right reference   two-flop      allowed      clocks.tx_start.lock_sync*            A multiplexer sits ahead of the first       not yet routed
                               or link PLL, picked by        synchronizer                                                     stage. tx_select changes only as HALT
                               tx_select, into lock_sync                                                                      ends, so a glitch can reach only RESET,
                               (eclk_start)                                                                                   where it restarts the count. In the other
                                                                                                                              steps one LOCK passes unchanged.
C11  osc         rx_sclk[s]    eclk_stop (eclk_start) into   clock         none         clocks.g_rx_side[*].sync              The ECLKSYNCB synchronizes STOP and stops   not yet routed
                               ECLKSYNCB STOP                control                                                          its output without a glitch.
C12  osc         rx_sclk[s]    divider_reset (eclk_start)    clock         none         clocks.g_rx_side[*].divider           Released in step RELEASE, while STOP holds  not yet routed
                               into CLKDIVF and IDDRX2F RST  control                    g_rx[*].lane_io.gearbox               the edge clock, 8 osc cycles (320 ns)
                                                                                                                              before the clock restarts.
C13  osc         tx_sclk       eclk_stop (eclk_start) into   clock         none         clocks.tx_sync                        As C11.                                     not yet routed
                               ECLKSYNCB STOP                control
C14  osc         tx_sclk       divider_reset (eclk_start)    clock         none         clocks.tx_divider                     As C12.                                     not yet routed
                               into CLKDIVF and ODDRX2F RST  control                    g_tx[*].lane_io.gearbox
C15  osc         tx_sclk       select (eclk_start) into      clock         none         clocks.bridge                         Changes only as HALT ends, while the        not yet routed
                               ECLKBRIDGECS SEL              control                                                          divider and the gearboxes are held in
                                                                                                                              reset until step RELEASE.
C16  engine      rx_sclk[s]    event_tag (event_timer) into  Gray pointer  none         core.g_region[*].receiver.tag_meta*   Two-bit Gray count of the events, one bit   not yet routed
                               tag_meta (region_receiver)                                                                     changing 36 engine cycles (450 ns) or more
                                                                                                                              after the last change. Two stages. A frame
                                                                                                                              in its window takes it at its start, about
                                                                                                                              28 link cycles after a change, so a link
                                                                                                                              cycle of phase uncertainty never changes
                                                                                                                              the tag taken.
C17  engine      rx_sclk[s]    retrain (event_timer) into    two-flop      none         core.g_region[*].receiver.retrain*    Held for 4 engine cycles (50 ns, 7 link     not yet routed
                               retrain_sync                  synchronizer                                                     cycles). The request is the rising edge
                               (region_receiver)                                                                              between the second and third stages.
C18  rx_sclk[s]  engine        aligned_last (l1t_core) into  two-flop      none         core.router.aligned_meta*             Level that changes only when the region     not yet routed
                               aligned_meta (halo_router)    synchronizer                                                     aligns or drops out. Two stages. The
                                                                                                                              router counts a region aligned only after
                                                                                                                              it held through two whole board periods
                                                                                                                              (specification 5.2).
C19  rx_sclk[s]  engine        memory (elastic_buffer,       elastic       allowed      core.g_region[*].buffer.memory*       Word i is read at engine cycle L(i) - 2 of  not yet routed
                               DP16KD) read by halo_router   buffer                                                           its event, and the event parity is part of
                                                                                                                              the address. Margins below.
C20  rx_sclk[s]  engine        status (elastic_buffer,       elastic       allowed      core.g_region[*].buffer.status_read*  Sampled at the end of engine cycle 5 of     not yet routed
                               DPR16X4) into status_read     buffer                                                           the next event, by parity. Margin below.
C21  engine      tx_sclk       board_toggle (event_timer)    toggle        none         core.frames.board.toggle_sample*      One change per event (450 ns), launched 3   not yet routed
                               into toggle_sample            handshake                                                        UI into a reference period. The cycle in
                               (board_time)                                                                                   which it is seen sets the period number
                                                                                                                              (specification 4.3), which holds while the
                                                                                                                              first stage takes it within 7 UI.
C22  engine      tx_sclk       event_number (l1t_core) into  quasi-static  none         core.frames.number_meta*              Changes once per event period. Two stages.  not yet routed
                               number_meta (frame_timer)                                                                      A frame start takes it more than 50 ns
                                                                                                                              after it changes and more than 350 ns
                                                                                                                              before the next change, or more than 100
                                                                                                                              ns before it at a phase change.
C23  engine      tx_sclk       words (output_buffer,         elastic       allowed      core.framer.jet_sent*                 Jet j is written at the end of engine       not yet routed
                               DPR16X4) read by              buffer                     g_tx[*].lane_io.*                     cycle D + 11 + j (specification section
                               output_framer into                                       core.framer.jet_ahead*                7.6). The first beat of jet 0 is sampled
                               jet_ahead, the gearbox                                                                         by the gearbox and the UI shift registers
                               and jet_sent                                                                                   of its lane in the beat that sends it, and
                                                                                                                              every other beat one link cycle earlier by
                                                                                                                              jet_ahead. Margins below.
C24  engine      tx_sclk       tag (output_buffer) into      elastic       allowed      core.framer.data_frame*               Written when the event enters the back end  not yet routed
                               data_frame (output_framer)    buffer                                                           and compared at its frame start. Margin
                                                                                                                              below.
C25  eth_tx      eth_tx_clk90  eth_tx_reset into ODDRX1F     reset,        allowed      rgmii.tx_clk_ddr                      Both clocks come from the Ethernet PLL, 90  not yet routed
                               RST of rgmii_tx_clk           related                                                          degrees apart. The register holds D0 = 1
                                                             clock                                                            and D1 = 0, so a release taken one edge
                                                                                                                              late starts the forwarded clock one cycle
                                                                                                                              later.
C26  engine      tx_sclk       phase_toggle (event_timer)    toggle        none         core.frames.phase_sample*             Changes once per phase change. The change   not yet routed
                               into phase_sample             handshake                                                        is the edge between the second and third
                               (frame_timer)                                                                                  stages.
C27  engine      tx_sclk       phase_time (event_timer)      quasi-static  allowed      core.frames.phase_copy*               Written at least 28 engine cycles before    not yet routed
                               into phase_copy                                                                                phase_toggle moves (C26) and then held.
                               (frame_timer)                                                                                  Loaded as that change is seen.
C28  engine      rx_sclk[s]    board_toggle (event_timer)    toggle        none         core.g_side[*].board.toggle_sample*   As C21.                                     not yet routed
                               into toggle_sample            handshake
                               (board_time)
C29  rx_sclk[s]  engine        capture_toggle (frame_start)  toggle        none         core.phase.capture_sample*            Changes once per report of the region, 63   not yet routed
                               into capture_sample           handshake                                                        link cycles apart or more, and is cleared
                               (event_timer)                                                                                  with capture_valid by the side's reset.
                                                                                                                              Two stages. A change is the difference
                                                                                                                              between the second stage and
                                                                                                                              capture_taken.
C30  rx_sclk[s]  engine        capture_time and              quasi-static  allowed      core.phase.start*                     Written a link cycle before the toggle of   not yet routed
                               capture_valid (frame_start)                              core.phase.valid_copy*                C29 moves and held until the next report.
                               into start and valid_copy                                                                      Loaded as the change is taken, 2 to 11
                               (event_timer)                                                                                  engine cycles after it moves. A change
                                                                                                                              with the valid bit clear is ignored.
C31  eth_rx      eth_tx        published_gray                Gray pointer  none         core.host.fifo.write_gray_meta*       Write pointer of whole committed requests,  not yet routed
                               (request_fifo) into                                                                            one bit changing per eth_rx cycle. Two
                               write_gray_meta                                                                                eth_tx stages.
C32  eth_tx      eth_rx        read_gray (request_fifo)      Gray pointer  none         core.host.fifo.read_gray_meta*        Read pointer, one bit changing per eth_tx   not yet routed
                               into read_gray_meta                                                                            cycle. Two eth_rx stages.
C33  eth_rx      eth_tx        memory (request_fifo,         elastic       allowed      core.host.fifo.memory*                An entry is read only behind the            not yet routed
                               DP16KD) read in eth_tx        buffer                     core.host.fifo.fetched*               synchronized write pointer, at least three
                                                                                                                              eth_rx cycles after it was written.
C34  eth_tx      eth_rx        eth_tx_reset into the write   reset         allowed      core.host.fifo_write_clear.*          The FIFO is cleared only while both         not yet routed
                               clear (domain_reset)          synchronizer                                                     domains are in reset. Asserted
                                                                                                                              asynchronously, released through eth_rx
                                                                                                                              stages.
C35  eth_rx      eth_tx        eth_rx_reset into the read    reset         allowed      core.host.fifo_read_clear.*           As C34, released through eth_tx stages.     not yet routed
                               clear (domain_reset)          synchronizer
===  ==========  ============  ============================  ============  ===========  ====================================  ==========================================  ==============

The crossing check (tools/check_crossings.py) reads this table and the
synthesized netlist. It traces the clock of every flip-flop, RAM port and I/O
register through the clock primitives to a net of section 3.1, and follows
every path through the logic from a register of one domain to a register of
another. It fails on a crossing that no row lists, a row that matches nothing,
logic ahead of a synchronizer and a clock net that section 3.1 does not name.
Input pins taken by the I/O registers of their own interface (the DELAYF and
IDDRX2F of a lane, the DELAYG and IDDRX1F of RGMII) are timed by the
interface budgets of section 5 and are not crossings. The host settings are constants while the host is not
built, so their crossings are not listed yet.

The reference markers (section 3.2) are PLL outputs sampled as data, so the
check finds no register behind them and they have no row. Their first stages
are g_side[*].board.marker_sample in l1t_core for each receive side,
frames.board.marker_sample for tx_sclk and phase.parity_sample for the engine
clock. Each takes the marker 1 UI (1.79 ns) from its edges in simulation, 3 UI
in the engine clock, and the routed delay of the path less the insertion
delay of the sampling clock must leave that inside the same UI.

The buffers read at a fixed schedule were measured in simulation without
routing delays, from the edge that writes an entry to the edge that samples
it. The receive testbench ran in its margin-only mode (seed 3, region 4 at
A = 4 and skew +2) at 24 engine clock phases from 0.5 to 12 ns, with the event
start taken from the markers. The board starts its events 16.1 to 26.8 ns
after T(e) (specification section 13), and its rows are scaled to the earliest
start for C19 and C20 and to the latest for C23. The receive testbench now
takes its event start from modelled frame starts, and its sweep has not been
repeated since. The board testbench ran its short case with a monitor of the
output buffer and the framer bound in, which is not kept in the repository.
The smallest margins are listed below.

========  ========================================  ================  =====================================
Crossing  Entry                                     Smallest margin   Run
========  ========================================  ================  =====================================
C19       word, latest region                       8.17 ns           receive, engine phase 7.5 ns
C19       word, latest region, board                4.24 ns           receive, scaled to a start at 16.1 ns
C19       read to the next write of the same entry  810.7 ns          receive, engine phase 7.45 ns
C20       status, latest region                     17.09 ns          receive, engine phase 7.5 ns
C20       status, latest region, board              13.2 ns           receive, scaled to a start at 16.1 ns
C23       jet 0, first beat, board                  5.36 ns           board short case, start at 25.0 ns,
                                                                      scaled to 26.8 ns
C23       sums word                                 46.43 ns          board, earlier frame timer
C23       status word                               130.4 ns          board, earlier frame timer
C24       frame tag                                 117.9 ns          board, earlier frame timer
========  ========================================  ================  =====================================

The framer now reads every beat but the first beat of jet 0 one link cycle
(7.14 ns) earlier than in these runs, into jet_ahead, so the margins of the
other words are 7.14 ns smaller than measured. This is derived, not measured,
and leaves jet 1, the next word written, about 7.1 ns.

The rows marked earlier frame timer were measured before the frame start was
computed from the measured frame start, when jet 0 had 1.79 ns. Jet 0 now has
7.14 ns in the same run, so they have at least 5 ns more. The long runs of the
board testbench move the divider edges and the engine clock phase and check
every jet of every data frame, and they pass. The margins of 4 to 5 ns at the
two ends are still of the order of a distributed RAM write and the fabric
routing, so C19 and C23 need their routed bounds before they can be called
safe.

4 Host Bus
==========

4.1 Protocol
------------

The host reaches the register bus through UDP on gigabit Ethernet. The board
answers ARP for its address, and accepts requests on UDP port 50,000 and sends
each response to the port that the request came from. A request carries a
16-bit packet identifier and a list of accesses, and the response carries the
same identifier, one status and one data word per access, in request order.
The accesses of one request are carried out in order, each completing before
the next starts.

A request whose identifier equals that of the last request carried out is a
repeat. It is answered with the stored response of that request and is not
carried out again. Other identifiers are new or older as section 4.6 gives,
and only a new one is carried out. The packet formats are
given below, with fields in network byte order.

=============  ======  ======================================================
Field          Bytes   Content
=============  ======  ======================================================
magic          2       0x4C31 in a request, 0x4C32 in a response
identifier     2       packet identifier, echoed in the response
count          2       number of accesses, 1 to 64
reserved       2       zero
access         8 each  request: bit 63 write, bits 62 to 32 byte address,
                       bits 31 to 0 write data; response: bits 63 to 56
                       status, bits 55 to 32 zero, bits 31 to 0 read data,
                       which is zero for a write and for a status other
                       than OK
=============  ======  ======================================================

The access status is one of the values below.

======  =============  =======================================================
Value   Name           Meaning
======  =============  =======================================================
0x00    OK             access done
0x01    RESET          the domain behind the address is in reset, nothing done
0x02    BUSY           shadow write or commit refused during COMMIT_BUSY
0x03    ADDRESS        no register at this address, nothing done
0x04    READ_ONLY      write to a read-only register, nothing done
======  =============  =======================================================

A request with a wrong magic, a count outside 1 to 64 or a length that does
not match the count is dropped without a response.

The board has one MAC address and one IPv4 address, which are parameters of
the host block (eth_host). The defaults are below. The default MAC address is
locally administered (bit 1 of the first octet set), so boards that share a
network must each be given their own addresses.

============  =================  ======================
Parameter     Default            Meaning
============  =================  ======================
MAC_ADDRESS   02:4F:4C:31:54:00  board MAC address
IP_ADDRESS    192.168.1.10       board IPv4 address
============  =================  ======================

The receive side runs at 1000 Mb/s only, one byte per rgmii_rx_clk cycle. It
takes a frame after any number of preamble bytes and its SFD, and only when
every condition below holds. Any other frame is dropped and leaves no trace.
A frame with a byte other than 0x55 ahead of its SFD, or with a receive error
there, is dropped. Bytes between the end of the IPv4 datagram and the FCS are padding and are
ignored.

===============  ==============================================================
Part             Condition
===============  ==============================================================
frame            no receive error, FCS correct, 64 to 1,518 bytes from the
                 destination address to the FCS
destination MAC  the board's or broadcast
EtherType        0x0800 (IPv4) or 0x0806 (ARP), no VLAN tag
IPv4 header      version 4, IHL 5, header checksum correct, MF flag and
                 fragment offset zero, protocol 17 (UDP), destination the
                 board's IPv4 address
UDP              destination port 50,000. The UDP checksum is not checked,
                 because the FCS covers the frame.
request          magic 0x4C31, count 1 to 64, UDP length 16 + 8 count, IPv4
                 total length 36 + 8 count, and at least the FCS after the
                 last access
ARP              hardware type 1, protocol type 0x0800, lengths 6 and 4,
                 operation 1 (request), target protocol address the board's
===============  ==============================================================

A response goes to the source MAC address, IPv4 address and UDP port of the
request that it answers. The fields that the board chooses are listed below.

===================  ==========================================================
Field                Value
===================  ==========================================================
IPv4 header          version 4, IHL 5, DSCP and ECN 0, identification 0, DF
                     set, fragment offset 0, TTL 64, protocol 17
UDP source port      50,000
UDP checksum         0, which IPv4 allows
padding              zero bytes up to the 60-byte minimum frame
inter-frame gap      at least 12 byte times (13 as built)
===================  ==========================================================

An ARP request that passes the checks is answered with an ARP reply (operation
2) that names the board's MAC and IPv4 address as sender. The reply goes to the
Ethernet source address of the request, which also fills its target hardware
address, and the sender protocol address of the request fills its target
protocol address. It is padded with zero bytes to the 60-byte minimum frame.

4.2 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses. Unused bits read as
zero and are ignored on write. The settings marked banked are read and written
in the shadow bank (specification section 15).

===========  =================  ====  ======  ===============================
Address      Register           Bits  Access  Content
===========  =================  ====  ======  ===============================
0x0000_0000  BOARD_ID           32    RO      0x4F4C_3154
0x0000_0004  VERSION            32    RO      register map version, 1
0x0000_0008  STATUS             32    RO      table 4.3
0x0000_000C  RETRAIN            6     WO      1 in bit r retrains region r
0x0000_0010  COMMIT             1     WO      1 makes the shadow bank active
0x0000_0014  COMMIT_EVENT       9     RO      bit 8 valid, bits 7 to 0 the
                                              first event with the new bank
0x0000_0100  R2_NARROW          13    RW      banked, reset 525
0x0000_0104  R2_WIDE            13    RW      banked, reset 2,101
0x0000_0108  SEED_BAND          7     RW      banked, reset 92
0x0000_010C  HT_THRESHOLD       16    RW      banked, reset 120
0x0000_0110  HT_ETA_MAX         12    RW      banked, reset 550
0x0000_0114  REGION_ENABLE      6     RW      banked, reset 0x3F
0x0000_0118  PLAYBACK_SELECT    6     RW      banked, reset 0, bit r plays
                                              back region r
0x0000_0200  ARRIVAL_OFFSET     3     RW      one word per region r at
                                              0x200 + 4 r, reset 0
0x0000_0300  CRC_ERRORS         16    RC      one word per region r at
                                              0x300 + 4 r
0x0000_0320  SYNC_LOSSES        16    RC      one word per region, as above
0x0000_0340  RETRAINS           16    RC      one word per region, as above
0x0000_0360  OUT_OF_REGION      16    RC      one word per region, as above
0x0000_1000  CORRECTION         12    RW      banked, entry n at 0x1000 + 4 n,
                                              n = 0 to 511, reset 1,024
0x0001_0000  INPUT_SPY          32    RW      region r at 0x10000 + 0x4000 r,
                                              table 4.4
0x0002_0000  OUTPUT_SPY         32    RO      table 4.4
0x0003_0000  SPY_CONTROL        4     RW      bit 0 arm input spy, bit 1 arm
                                              output spy, bits 3 to 2 mode
===========  =================  ====  ======  ===============================

RC counters saturate at 65,535 and are cleared by any write. ARRIVAL_OFFSET
takes effect when the region next trains.

4.3 Status register
-------------------

The STATUS register has the fields below.

=========  ===================  ===============================================
Bits       Field                Meaning
=========  ===================  ===============================================
0          reference present    reference edges seen and both PLLs locked
1          fallback             transmit edge clock from the link PLL
2          phase taken          the event phase is established
3          commit busy          old bank still in use or being copied
4          active bank          bank of events now starting
13 to 8    aligned              region r aligned, bit 8 + r
21 to 16   bad                  region r bad in the last event, bit 16 + r
=========  ===================  ===============================================

4.4 Spy and playback buffers
----------------------------

Each input buffer holds 104 events of one region, as 26 words of 48 bits per
event (header, 24 candidates, CRC word), at two 32-bit addresses per word (low
bits 31 to 0 at the even address, bits 47 to 32 at the odd address). The
output spy holds 152 frames of 21 words. With the input spy armed, the region's
decoded frames are written in a ring until the spy is disarmed. A region
selected in PLAYBACK_SELECT takes its events from its buffer instead of its
link, in order from event 0, wrapping after the last written event.

4.5 Where the host and the datapath meet
----------------------------------------

The outcome of each case in which a host access and the datapath can reach one
register, table or buffer is given below.

=================================  ============================================
Case                               Outcome
=================================  ============================================
Shadow write while events run      never meets the datapath, which reads only
                                   the active bank
Shadow write or COMMIT during      refused with BUSY, nothing changes
COMMIT_BUSY
COMMIT and an event boundary in    the commit takes effect at the next
the same cycle                     boundary after it is seen in the engine
                                   domain, and COMMIT_EVENT names that event
Counter write and increment in     the counter is cleared and the increment
the same cycle                     applied after it, so it reads 1
Counter read and increment         the read returns the value before or after
                                   the increment, order free
Input spy read while armed         returns the word before or after a write in
                                   the same cycle, order free
Playback buffer write while the    refused with BUSY, nothing changes
region is selected in the active
bank
Any access to a domain in reset    completes with RESET, nothing changes
RETRAIN of a region in training    training restarts from the first tap
Access in the first cycle after    accepted and carried out
the reset of its domain ends
=================================  ============================================

The host bus, the spy and playback buffers and the counters are not built yet.
Their rules are fixed here so that their tests can be written against them.

4.6 Request Handling
--------------------

The host block carries out one request at a time in the steps below. The
receive side hands whole requests to the eth_tx domain through a crossing
FIFO, so the last identifier and the response buffer are read and written in
eth_tx only. A table written in one eth_tx cycle is read with its new value
from the next cycle on, and no step bypasses a write of the same cycle.

========  ======  ==============================================  ===============  ================
Step      Domain  Action                                          Reads            Writes
========  ======  ==============================================  ===============  ================
RECEIVE   eth_rx  checks the frame, IP, UDP and request header    FIFO room        FIFO
                  and commits the whole request to the FIFO,
                  or drops it when the FIFO has no room for it
CHECK     eth_tx  classifies the identifier at the FIFO head      last identifier  last identifier
                  (table below)                                   transmitter      for a new
                                                                                   request
ACCESS    eth_tx  issues the accesses to the register bus in      FIFO             registers
                  order, one per cycle, and waits while the bus
                  is busy
WRITE     eth_tx  writes the status and data of each access                        response word
STORE     eth_tx  writes the response header, sets the last                        response header,
                  identifier done and starts the transmitter                       last identifier
TRANSMIT  eth_tx  sends the response buffer, 8 cycles per word    response buffer
========  ======  ==============================================  ===============  ================

The last identifier holds a 16-bit identifier and its progress (none,
pending or done). Power-up and the eth_tx reset set the progress to none.
CHECK takes the distance d = (identifier - last identifier) modulo 65,536
and acts as below. A response is being sent while TRANSMIT reads the
response buffer.

=======================  ======  ==============================================
Identifier at CHECK      Class   Action
=======================  ======  ==============================================
any, progress none       new     carried out
d = 1 to 32,767          new     carried out, after waiting in the FIFO while
                                 the progress is pending or a response is being
                                 sent
d = 0, progress done     repeat  the stored response is sent and nothing is
                                 carried out, or the request is dropped if a
                                 response is being sent
d = 0, progress pending  repeat  dropped, because the response under way
                                 answers it
d = 32,768 to 65,535     older   dropped without a response
=======================  ======  ==============================================

A new request leaving CHECK writes its identifier and progress pending into
the last identifier in the same cycle. STORE sets the progress to done in the
cycle after the last data word is written, and the transmitter starts in that
cycle. A stored response goes to the address and port of the request that it
answers, which for a repeat is the repeat itself. A dropped request leaves no
trace, and the host recovers a lost one by repeating it.

The transmitter sends one frame at a time. It counts as sending a response
from the cycle after it is started until the cycle after the last byte of the
FCS is on rgmii_tx_data. An ARP request passes through the FIFO in order with
the requests, and its reply follows the response of any request ahead of it
once the transmitter is free. A new request also waits while an ARP reply is
sent, and a repeat of a done request then waits behind the reply instead of
being dropped, because no response is being sent.

The FIFO holds 512 entries of 64 bits in its RAM, and eth_tx holds up to two
more that it has read. A request takes four header entries and one entry per
access, and an ARP request two, so seven requests of 64 accesses fit. A frame
whose entries do not all fit is dropped whole.

The resets act on the host as below. A board reset asserts both.

==================  ============================================================
Reset               Effect on the host
==================  ============================================================
eth_rx alone        the frame being received is lost, and the requests already
                    in the FIFO are kept
eth_tx alone        the request being carried out and its access are given up,
                    the rest of its accesses are passed over and it gets no
                    response, a frame being sent is cut short and the next
                    frame follows after a full inter-frame gap, the last
                    identifier is cleared, and the requests and ARP requests
                    waiting in the FIFO, including one whose header has been
                    read, are kept and carried out after the reset
both                the FIFO is emptied as well
==================  ============================================================

A frame whose first byte reaches the receive side in the first eth_rx cycle
after its reset is taken. A request at the head of the FIFO is taken in the
first eth_tx cycle after its reset, and its first access is on the bus within
six cycles.

Three of these rules were chosen because the alternative fails:

* Section 4.1 calls every identifier other than the last one new. A delayed
  copy of an earlier request would then be carried out a second time, so only
  the 32,767 identifiers ahead of the last one are new.
* The last identifier is written at CHECK. Written at STORE, it lets a copy
  that reaches CHECK while its original is carried out pass as new, and the
  accesses are carried out twice.
* A new request waits while a response is being sent. There is one response
  buffer, and the transmitter reads it more slowly than WRITE fills it, so a
  repeat answered just ahead of a new request would leave with part of the new
  request's data.

The rules hold only if the host keeps to the following:

* It has one request outstanding, and sends a new request only after it has
  taken the response to the last one.
* It repeats a request with the same identifier and accesses when no response
  arrives.
* It gives each new request the identifier after the last one, modulo 65,536.
* It takes only a response that carries the identifier of its outstanding
  request.
* No request reaches the board after the host has started 32,768 newer ones.
  These take at least 32,768 round trips of two minimum-size frames, or 44 ms.

An eth_tx reset clears the last identifier, so a delayed copy of a request
carried out before the reset is carried out again if it is the first request
to arrive. A host program that
restarts must continue from the last identifier it used. One that starts in
the older half gets no response, and one that starts on the last identifier
receives the stored response of another request.

These rules were model-checked with the two Murphi models in model/protocol,
at 4 identifiers, 2 accesses per request, 2 packets in each direction of the
network and 2 requests in the FIFO. The models leave out resets, host restarts and
the register contents. The test inputs in tests/cases/host cover the three
faults above and the 16-bit identifier boundaries.

4.7 Register Bus
----------------

The host carries out every access through a register bus in the eth_tx
domain. The bus holds one access at a time, and a target may take any number
of cycles to complete it. Its signals are listed below.

================  ====  ========  ==============================================
Signal            Bits  Driver    Meaning
================  ====  ========  ==============================================
bus_request       1     host      an access is on the bus
bus_address       31    host      byte address, bits 62 to 32 of the access
bus_write         1     host      1 for a write
bus_write_data    32    host      write data
target_claim      1     targets   the address belongs to an attached target
target_done       1     targets   the claimed access completes in this cycle
target_status     3     targets   status of section 4.1, valid with target_done
target_read_data  32    targets   read data, valid with target_done
================  ====  ========  ==============================================

An access is on the bus from its first cycle to the cycle in which it
completes, and its address, write flag and write data do not change in that
time. A claimed access completes in a cycle with target_done high, which may
be its first cycle, and a write takes effect at the end of that cycle. An
access that no target claims completes in its first cycle with the answer of
the host's own target, which holds BOARD_ID and VERSION and answers ADDRESS
for every other address. The next access starts in the cycle after
completion, with bus_request still high, so a target that completes in the
first cycle takes one access per cycle. A target tells a new access by the
completion before it, never by an edge of bus_request.

A target claims its own word addresses and no others, and never 0x0 or 0x4.
target_claim must be decoded from bus_address alone and target_done must come
from a register, because both reach the FIFO read of the host in the same
cycle. Several targets are joined by ORing their four outputs, each target
driving zeros outside its own accesses. The host zeroes the data word of a
write and of any status other than OK.

An eth_tx reset lowers bus_request in any cycle, at the first eth_tx edge
after the reset is asserted, so an access can end without completing, and a
target then forgets it. A target whose registers are in
another clock domain has a part in eth_tx that claims its addresses and
forwards each access through a toggle handshake. That part also brings the
reset of the other domain into eth_tx through two flip-flops, asserted
asynchronously and released on eth_tx. While this reset is seen it completes
every access in its first cycle with RESET and forwards nothing, and an
access already forwarded completes with RESET in the cycle the reset is
seen, so the host never waits on a domain in reset. The answer to such an
access, if it comes, is thrown away. The other domain takes a forwarded
access in its first cycle after its reset ends (section 4.5).

5 External Interface Timing
===========================

Each external interface is budgeted at the pins of the device. Figures marked
A are assumed. They come from the PHY, the backplane or the device data sheet
and have not been measured on this design. Figures marked R are routed net
delays, which flow/route_delays.py writes after routing (route_delays.txt in
the pnr folder of make pnr). The R figures below come from the I/O ring of
tests/io_ring (orangery_top with its stand-in core, seed 1), which has the
pins, I/O cells and clock plan of the board. The board's own run at 3bb117a
gave the same figures on all four seeds (runs/2026-12-23-phase-repairs.md).

nextpnr times every dedicated I/O and clock pip at a fixed 50 ps, gives a net
driven by a DCCA no delay and gives the DCCA, ECLKSYNCB, edge clock buffers
and delay lines no cell delay. Its figures therefore show which path was
taken and how far pins differ, but not the insertion delay of the primary
clock network, which is an A figure wherever it counts.

5.1 Reference
-------------

The reference enters on PCLKT2_1 and passes through clocks.reference_buffer
(DCCA) onto the primary network, which feeds both reference PLLs. The paths
are listed below.

=====================================================  ==============  ======
Path                                                   Delay (ns)      Source
=====================================================  ==============  ======
ref_clk pad to clocks.reference_buffer CLKI            0.250           R
clocks.reference_buffer to clocks.left_pll CLKI        not modelled    R
clocks.reference_buffer to clocks.right_pll CLKI       not modelled    R
left less right, pad to CLKI                           0.000           R
difference of the two network branches                 below 0.1       A
=====================================================  ==============  ======

The two branches run from the centre of the die to the upper-left and
upper-right corners, so their difference is assumed to lie far below the
1 UI (1.79 ns) to which board time is rounded (specification section 4.3).

5.2 LVDS inputs
---------------

The 30 input pairs run at 560 Mb/s (UI 1.786 ns) and are mesochronous with the
reference. Each lane sets its DELAYF to the centre of its own eye (specification
section 5.1), so a fixed skew between a lane and its edge clock, between
lanes, or in the unmodelled clock network is removed, provided the delay line
covers 1 UI. Its 127 taps of 25 ps (A) give 3.2 ns. The budget of the eye is
given below.

=====================================================  ==========  ======
Item                                                   ns          Source
=====================================================  ==========  ======
unit interval                                          1.786
source jitter and duty-cycle distortion, 0.30 UI       0.536       A
backplane interference and crosstalk, 0.10 UI          0.179       A
board PLL jitter at the sampling edge                  0.125       A
IDDRX2F setup plus hold, data centred on ECLK          0.642       A
centring error of the eye search, one tap              0.025       A
margin                                                 0.279
=====================================================  ==========  ======

The routed figures of the lanes are given below.

=====================================================  ==============  ======
Path                                                   Delay (ns)      Source
=====================================================  ==============  ======
pad to IOLOGIC PADDI, all 30 lanes                     0.050           R
reference PLL CLKOP to IOLOGIC ECLK, all 30 lanes      0.250           R
spread between lanes, pad to PADDI less ECLK           0.000           R
=====================================================  ==============  ======

5.3 RGMII receive
-----------------

The PHY sends rgmii_rx_clk with its edges in the middle of the data eye
(RGMII-ID). The clock enters on PCLKT1_1 and reaches the IDDRX1F through a
DCCA and the primary network, while each data pin reaches its IDDRX1F
directly. The clock path is the longer, so the sampling edge falls after the
clock edge at the pins. Its place is derived below.

=====================================================  ==============  ======
Item                                                   ns              Source
=====================================================  ==============  ======
rgmii_rx_clk pad to DCCA CLKI                          0.779           R
DCCA and primary network to IDDRX1F CLK                not modelled    R
data pad to IOLOGIC PADDI, all five inputs             0.050           R
clock path less data path, SCLK_ZEROHOLD, 59 taps      1.48            A
data delay of the DELAYG, 39 taps                      0.98            A
sampling edge after the pin clock edge, no DELAYG      1.48
sampling edge after the pin clock edge, with DELAYG    0.50
=====================================================  ==============  ======

The clock path less the data path is taken as the delay that the device adds
for DEL_MODE SCLK_ZEROHOLD, which is meant to cancel exactly that difference.
The data at the pins are valid for 1.0 ns on each side of the clock edge
(below). Without a data delay the sampling edge would fall 0.48 ns after the
end of that window, and the IDDRX1F could take data that are changing. The
DELAYG of each data input therefore adds the 39 taps that nextpnr packs for
DEL_MODE SCLK_CENTERED, the Lattice setting for a clock centred at the pins
on the primary network. The budget in that mode is given below.

=====================================================  =====  =====  ======
Item                                                   Setup  Hold   Source
=====================================================  =====  =====  ======
data valid around the clock edge at the PHY            1.2    1.2    A
board skew between clock and data                      0.2    0.2    A
window at the device pins                              1.0    1.0
IDDRX1F requirement at the pins, SCLK centred mode     0.52   0.52   A
margin                                                 0.48   0.48
=====================================================  =====  =====  ======

The tap value is written as DEL_VALUE 39 with DEL_MODE USER_DEFINED, because
nextpnr lets the DEL_VALUE of 0 that Yosys writes for every DELAYG override
the taps of a named mode. The post-route table prints the taps of each input.

5.4 RGMII transmit
------------------

Data and control leave from ODDRX1F registers on eth_tx_clk, and
rgmii_tx_clk leaves from an ODDRX1F on eth_tx_clk90, 2.0 ns (90 degrees)
later. The PHY must therefore add no transmit clock delay of its own (a PHY
in RGMII-RXID mode). The budget at the PHY pins is given below.

=====================================================  =====  =====  ======
Item                                                   Setup  Hold   Source
=====================================================  =====  =====  ======
clock edge after the data change, PLL phase            2.0    2.0
CLKOS phase error against CLKOP                        0.1    0.1    A
output skew of the two clock nets and ODDRX1F          0.2    0.2    A
board skew between clock and data                      0.2    0.2    A
window at the PHY pins                                 1.5    1.5
PHY requirement, no internal delay                     1.0    1.0    A
margin                                                 0.5    0.5
=====================================================  =====  =====  ======

The routed figures are 0.100 ns from each ODDRX1F to its pad and 0.150 ns
from the Ethernet PLL to each of the two DCCAs, the same for all six outputs
(R). The primary network after the DCCAs is not modelled.

5.5 LVDS outputs
----------------

The 8 output pairs leave from ODDRX2F registers on tx_eclk at 560 Mb/s. The
far end trains on the output frames in the way of section 5.2, so the output
must meet the source figure assumed there, and lane skew must stay inside the
far end's delay range. The budget is given below.

=====================================================  ==========  ======
Item                                                   ns          Source
=====================================================  ==========  ======
unit interval                                          1.786
ODDRX2F jitter and duty-cycle distortion               0.30        A
PLL jitter at the output                               0.20        A
total, against 0.536 (0.30 UI) assumed in 5.2          0.50
margin against the source figure of 5.2                0.036
ODDRX2F to pad, all 8 lanes                            0.100       R
ECLKBRIDGECS to IOLOGIC ECLK, all 8 lanes              0.250       R
lane skew at the pins, banks 2 and 3                   0.1         A
=====================================================  ==========  ======
