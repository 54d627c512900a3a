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

The four seeds of 3bb117a were still routing when this section was written.
