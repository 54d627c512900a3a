# Lane training through a stop, and the layout of 4dcaf59

## 1 Cause and fix

The trainer of 8cfd291 took a lane for stopped only when an open search
window at a tap ended without a transition. A stop that fell in the four-frame
check of a tap, in the search at the recorded position after a passing tap,
or across the step and settle time between two taps failed that tap like a
sync error, and the scan went on. The eye was split into two runs shorter
than the one cut by the start of the scan, so lane 0 was set in that cut eye.
In the board testbench, with every lane 446 ps after its UI edge and a stop
of 777 ns from 200 µs, lane 0 of every region was set at tap 26 and the
output left at 839.750 UI after frame bit 0 at the pin, 1 UI early and below
the range of specification 4.3.

From 4dcaf59 the trainer counts link cycles without a transition in every
state and across the steps between taps, and clears the count only in LOAD.
A whole search window of them (65 cycles) sends the trainer to LOAD at once,
and the scan starts again at tap 0. The old silent-tap test is gone, and the
transition test is one function in rx_pkg for the trainer and the lost-lane
detector. The longest constant run that a sending lane can hold is 246 UI
(61.5 link cycles), so the margin is about 3 link cycles. Trial builds of
the trainer with the count end at 61 or 62 failed the receive bench's case of
frames that are flat after the sync, and builds with 63 or 64 passed it.

| Case | 8cfd291 | 4dcaf59 |
|---|---|---|
| Receive bench, training short | 38 passed, 4 failed (stops in a check and across a step: taps 19 and 112 in the wrong eye) | 42 passed |
| Receive bench, training long | 85 passed, 15 failed | 100 passed |
| stop_in_scan (short), 446 ps, 777 ns from 200 µs | 52 failed, lane 0 at tap 26, 839.750 UI | 40 passed, tap 89, 840.750 UI |
| stop_near_window (long), 415 ps, 500 ns from 185.6 µs | 52 failed, tap 27, 839.768 UI | 40 passed, tap 90, 840.768 UI |
| stop_late_in_scan (long), 490 ps, 750 ns from 225.6 µs | 52 failed, tap 25, 839.726 UI | 40 passed, tap 87, 840.726 UI |

The receive bench's stop cases place each stop by probing the trainer's
state and tap. The stop in the walk to the centre fails the old trainer only
because the lanes come back 0.3 UI later, and is checked against the centre
of the moved eye. On the new RTL the board bench's short set of 17 cases
gave 9,577 passed and 0 failed, and the long set of 30 cases 9,911 passed
and 0 failed (11855d6). The receive bench's short set gave 252,055 passed
and its long set 2,753,104 passed.

## 2 Layout of 4dcaf59

The four seeds were placed and routed side by side with `make pnr`, nextpnr
0.11.1, `--placer static` and router1 on one core each. The figures are from
the summaries that `make pnr` writes. The RTL changed after 4dcaf59 only in a
comment.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| engine_clk | 80.00 | 90.16 | 86.65 | 86.19 | 89.68 |
| rx_sclk[0] | 140.02 | 148.37 | 147.43 | 160.69 | 156.86 |
| rx_sclk[1] | 140.02 | 134.61 (FAIL) | 149.37 | 152.63 | 144.30 |
| tx_sclk | 140.02 | 146.13 | 146.52 | 145.43 | 138.27 (FAIL) |
| eth_tx_clk | 125.00 | 167.45 | 174.46 | 176.58 | 176.27 |
| rgmii_rx_clk | 125.00 | 181.79 | 182.78 | 195.81 | 177.56 |
| osc_global | 25.00 | 202.22 | 215.05 | 228.05 | 177.21 |
| Slices | | 36,920 (88.3 %) | 36,823 (88.1 %) | 36,826 (88.1 %) | 36,920 (88.3 %) |
| Annealing | | 642 s | 466 s | 706 s | 570 s |
| Router1 | | 5,559 s | 5,017 s | 4,785 s | 4,714 s |

Seeds 2 and 3 meet every clock. Seed 1 misses rx_sclk[1] by 0.287 ns and
seed 4 misses tx_sclk by 0.090 ns, so the committed seed moves from 1 to 2
and seed 3 is the other that passes. The smallest slack of a passing seed is
0.266 ns (tx_sclk, seed 3). `make bitstream` packed seeds 2 and 3 (1,614,346
and 1,614,411 bytes, not kept). The pack of the same netlist used 65,649 LUT
sites, 36,166 flip-flops, 114 block RAMs and 134 multipliers, against 65,682
and 36,130 on 3f91181.

Seed 1 misses on the path from the frame checks of region 4 through
status_write to the clock enable of its status entry, the path on which
seed 2 of 3f91181 and of 3bb117a missed:

```
clk-to-q  0.40  0.40 Source core.g_region[4].receiver.sync_ok_..._TRELLIS_FF_CE.Q
 routing  2.76  4.71 Net core.g_region[4].receiver.region_ok_LUT4_A_Z[0] (122,81) -> (112,41)
   logic  0.18  4.89 Source core.g_region[4].receiver.status_write_LUT4_Z.F
 routing  1.98  7.43 Net core.g_region[4].buffer.status_write_LUT4_D_Z (112,41) -> (71,41)
   setup  0.00  7.43 Source core.g_region[4].buffer.status[1]_TRELLIS_FF_Q_6.CE
```

Seed 4 misses on the path from the framer's read address through the output
buffer and the beat select of lane 0 to the ODDRX2F of tx[0], whose last net
runs 16 rows (1.59 ns), the same kind of path that missed on seed 2 of
3bb117a.

The routed pad and clock delays of route_delays.txt are the same on every
seed and equal to those of the layouts of 3bb117a and 3f91181. The placement
of seed 2 is in 2026-12-23-stop-in-scan.png.

## 3 Not checked

nextpnr 0.11.1 reports no hold figures, so hold is unchecked on every seed.
The routed bounds of the clock crossings were not extracted. The long
simulations with coverage and the netlist smoke test were not run. No bench
places a stop in the scans of lanes 1 to 4 at board level, and none sends a
gap that leaves a transition in every window.
