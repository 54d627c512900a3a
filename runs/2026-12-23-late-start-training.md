# Lane training after a late start, and the layout of 3f91181

## 1 Cause and fix

A lane that had no transitions and started sending in the middle of its delay
scan failed every tap before the start for want of transitions, not because
the sample lay on a data edge. The trainer took the first longest run of
passing taps as the eye, and that run began only where the lane started. In
the board testbench, with every lane 672 ps after its UI edge, lane 0 of
every region was set to tap 122 (bit position 65) after an outage, where a
whole scan gives tap 80 (bit position 64). Tap 122 lies about 5 taps from a
data edge, and the output moved from 840.624 to 841.624 UI after frame bit 0
at the pin.

From 3f91181 a tap that fails without a single transition in its 65-cycle
search window starts the scan again at tap 0 (specification 5.1). Only the
first tap of the scan that follows can have seen part of a window.

| Case | 5c94ea0 | 3f91181 |
|---|---|---|
| Receive bench, training short (24 checks) | 18 failed, taps 121 to 124 for 55 and 80 | 24 passed |
| Receive bench, training long (40 checks) | 30 failed | 40 passed |
| restart_outage (short) | 52 failed, lane 0 at tap 122, 841.624 UI | 3,613 passed, 840.624 UI before and after |
| restart_first_scan (long) | 52 failed, 841.624 UI | 40 passed, 840.624 UI |
| restart_retake (long) | 2,668 failed, 841.624 UI after the phase moved | 40 passed, 840.624 UI |

In every restart case on 3f91181 the lanes started again while lane 0 of
each region was scanning at tap 0, and lane 0 aligned at tap 80. The case
side_reset_retake placed its lock window by the training time of the old
trainer and failed with the window missing its measurement. The window was
moved from 2,580 to 2,584 µs (7d65892). The long set of 24 cases passed on
3f91181 (9,751 checks).

## 2 Layout of 3f91181

The four seeds were placed and routed side by side with `make pnr`, nextpnr
0.11.1, `--placer static` and router1 on one core each. The figures are from
the summaries that `make pnr` writes.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| engine_clk | 80.00 | 86.97 | 92.78 | 87.73 | 89.13 |
| rx_sclk[0] | 140.02 | 155.71 | 166.25 | 171.85 | 150.49 |
| rx_sclk[1] | 140.02 | 144.40 | 136.37 (FAIL) | 151.86 | 148.85 |
| tx_sclk | 140.02 | 146.31 | 145.16 | 143.18 | 147.99 |
| eth_tx_clk | 125.00 | 150.97 | 149.19 | 165.95 | 156.20 |
| rgmii_rx_clk | 125.00 | 165.37 | 175.87 | 186.08 | 191.83 |
| osc_global | 25.00 | 228.89 | 222.22 | 214.04 | 213.90 |
| Slices | | 36,966 (88.4 %) | 36,928 (88.3 %) | 36,916 (88.3 %) | 36,930 (88.3 %) |
| Annealing | | 456 s | 443 s | 600 s | 427 s |
| Router1 | | 3,705 s | 4,737 s | 5,724 s | 4,293 s |

Seeds 1, 3 and 4 meet every clock, so the committed seed (1) and two others
pass. The smallest slack of a passing seed is 0.158 ns (tx_sclk, seed 3).
`make bitstream` packed seeds 1 and 3 (1,616,696 and 1,612,807 bytes, not
kept).
The pack of the same netlist used 65,682 LUT sites, 36,130 flip-flops, 114
block RAMs and 134 multipliers.

Seed 2 misses rx_sclk[1] by 0.191 ns on the same kind of path as in the
layout of 3bb117a. It runs from the frame checks of region 4 through
status_write to the clock enable of its status entry, 34 rows away:

```
clk-to-q  0.40  0.40 Source core.g_region[4].receiver.sync_ok_..._TRELLIS_FF_CE.Q
   logic  0.18  3.35 Source core.g_region[4].receiver.status_write_LUT4_Z.F
 routing  1.01  4.36 Net core.g_region[4].status_write (120,40) -> (104,40)
 routing  2.79  7.33 Net core.g_region[4].buffer.status_write_LUT4_D_Z (104,40) -> (120,74)
   setup  0.00  7.33 Source core.g_region[4].buffer.status[1]_TRELLIS_FF_Q_2.CE
```

The routed pad and clock delays of route_delays.txt are the same on every
seed and equal to those of the layout of 3bb117a (reference pad to both
PLL inputs 0.250 ns, RGMII receive clock 0.779 ns). The placement of seed 1
is in 2026-12-23-late-start-training.png.

## 3 Not checked

nextpnr 0.11.1 reports no hold figures, so hold is unchecked on every seed.
The routed bounds of the clock crossings were not extracted. The long
simulations with coverage and the netlist smoke test were not run. The
training time on the device is not measured.
