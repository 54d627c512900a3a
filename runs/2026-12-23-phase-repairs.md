# Whole board with the event-phase and host repairs

The whole board was placed and routed with every change of this round: the
exact frame-start measurement, majority and arrival window, the phase change
without corrupt frames, the host repairs, one reference path to both PLLs,
the 39-tap DELAYG on the RGMII receive data, and the transmit box of
2026-12-23-transmit-box.md. Every run used nextpnr 0.11.1 with
`--placer static` and router1, one core per seed, from `make pnr`.

## 1 First layout, RTL of 0aa5941

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| engine_clk | 80.00 | 90.61 | 90.69 | 90.64 |
| rx_sclk[0] | 140.02 | 121.71 | 121.40 | 125.98 |
| rx_sclk[1] | 140.02 | 114.40 | 122.91 | 115.21 |
| tx_sclk | 140.02 | 143.16 | 138.97 | 148.17 |
| eth_tx_clk | 125.00 | 159.85 | 170.53 | 182.45 |
| rgmii_rx_clk | 125.00 | 197.67 | 193.91 | 194.86 |
| Router1 | | 3,780 s | 3,165 s | 3,755 s |

Seed 3 placed 36,884 slices (88.2 %). Seed 1 was stopped in the router when
the next layout was started, and seeds 2 and 4 lost their reports when their
checkout was replaced during the post-route script, so their figures are the
log's. The receive clocks failed on every seed on the new per-region frame
start logic. Its worst path on seed 3 ran from the history taps beside the
lane to the capture register 28 rows away, through the sum and the period
wrap in one cycle:

```
clk-to-q  0.40  0.40 Source core.g_region[3].start.history_TRELLIS_FF_Q_5.Q
 routing  1.81  2.20 Net core.g_region[3].start.history[0] (73,69) -> (73,41)
   logic  0.35  4.18 Source core.g_region[3].start.fine_sum_..._CCU2C_S0$CCU2_COMB0.FCO
   setup  0.00  8.14 Source core.g_region[3].start.capture_time_TRELLIS_FF_Q_5.DI
```

3bb117a registers the label and the match, then the sum, then the wrap. The
unit alone then reaches 213.9 MHz against 187 MHz out of context. The
placement of seed 3 is in 2026-12-23-phase-repairs-0aa5941.png.

## 2 Layout of 3bb117a

The four seeds of 3bb117a were placed and routed side by side. The figures
below are from the summaries that `make pnr` writes.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| engine_clk | 80.00 | 88.64 | 91.99 | 92.14 | 88.87 |
| rx_sclk[0] | 140.02 | 157.58 | 137.61 (FAIL) | 154.63 | 152.28 |
| rx_sclk[1] | 140.02 | 154.66 | 137.89 (FAIL) | 153.99 | 142.23 |
| tx_sclk | 140.02 | 149.32 | 137.59 (FAIL) | 148.13 | 143.37 |
| eth_tx_clk | 125.00 | 156.25 | 161.37 | 171.41 | 135.12 |
| rgmii_rx_clk | 125.00 | 174.86 | 184.23 | 173.28 | 193.35 |
| osc_global | 25.00 | 177.84 | 219.44 | 212.63 | 188.22 |
| Slices | | 36,918 (88.3 %) | 36,829 (88.1 %) | 37,002 (88.5 %) | 37,001 (88.5 %) |
| Annealing | | 539 s | 593 s | 565 s | 395 s |
| Router1 | | 4,329 s | 3,442 s | 3,646 s | 4,342 s |

Seeds 1, 3 and 4 meet every clock, so the committed seed (1) and two others
pass. `make bitstream` packed seeds 3 and 1 (1,614,219 and 1,619,591 bytes,
not kept). Seed 2 misses three clocks by 0.110 to 0.126 ns. Its worst
receive paths run from a receiver's frame checks through status_write to the
clock enable of its status entry, which the placer put beside the engine
(region 0: (7,28) to (61,35), 2.06 ns on the last hop). Its worst transmit
path ends on tx[0], whose pad at row 47 lies below the transmit box (rows 50
to 76), 2.00 ns from the lane logic at (120,64). Registering status_write and
its entry in the receiver, and a box that reaches row 44, are the changes
these paths point to. Neither was made.

The routed delays of route_delays.txt are the same on every seed and equal
to those of the I/O ring run of interface section 5. Both reference PLL
inputs are 0.250 ns from the pad through the DCCA, a net to which nextpnr
gives no delay, so the branches of the primary network are not compared.

```
reference  pad ref_clk     clocks.left_pll CLKI           0.250  clocks.reference_buffer (primary)
reference  pad ref_clk     clocks.right_pll CLKI          0.250  clocks.reference_buffer (primary)
rgmii_rx   pad rgmii_rx_clk  rgmii_rxd[0]$tr_io$IOL CLK   0.779  $gbuf$rgmii_rx_clk$TRELLIS_IO_IN (primary)
rgmii_rx   pad rgmii_rxd[0]  rgmii_rxd[0]$tr_io$IOL PADDI 0.050  39 taps
```

The placement of seed 1 is in 2026-12-23-phase-repairs.png.

## 3 Not checked

nextpnr 0.11.1 reports no hold figures, so hold is unchecked on every seed.
The routed bounds of the clock crossings (C19, C23 and the rest) were not
extracted. The long simulations with coverage and the netlist smoke test
were not run.
