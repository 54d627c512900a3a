# Transmit side beside its pins

Two whole-board runs on the RTL of 7fd2c03 (synthesized once, seed 1, nextpnr
0.11.1 with `--placer static`, router1). The first used the floorplan of that
commit, the engine bands alone. The second added one rectangular region,
X 110 to 124 and Y 50 to 76, holding the output buffer, the framer, the frame
timer and the eight output lanes (1,323 cells). The region overlaps the inner
edge of the engine 3 and engine 4 bands. It is the committed floorplan from
e357cab on.

## 1 Cause

With the bands alone the placer puts the output buffer beside the sorter, in
the middle of the die, because most of its nets are the write side. The read
path of the buffer runs at tx_sclk and crosses the die to the pins. The worst
tx_sclk path of the first run is below. Its 3.10 ns hop from the framer at
(68,71) to the lane logic at (120,66) is a third of the path.

```
clk-to-q  0.40  0.40 Source core.framer.read_address_TRELLIS_FF_Q_2.Q
 routing  0.96  1.35 Net core.output_read_address[1] (65,71) -> (64,72)
   logic  0.18  1.53 Source core.back.buffer.upper_words.0.9$DPRAM_COMB3.F
 routing  0.70  2.94 Net core.output_read_word[39] (64,71) -> (68,71)
 routing  3.10  6.22 Net tx_data[20] (68,71) -> (120,66)
 routing  1.67  8.72 Net g_tx[2].lane_io.word[2] (120,66) -> (126,53)
   setup  0.10  8.82 Source tx[2]$tr_io$IOL.TXDATA2
```

## 2 Result

The box moves the whole read path beside the pins. The engine clock, which
writes the buffer from the sorter, has 12.5 ns for that path.

| Clock | Target MHz | Bands | Bands and transmit box |
|---|---|---|---|
| engine_clk | 80.00 | 88.83 | 81.95 |
| rx_sclk[0] | 140.02 | 153.02 | 147.84 |
| rx_sclk[1] | 140.02 | 150.26 | 151.06 |
| tx_sclk | 140.02 | 113.38 (FAIL) | 144.05 |
| eth_tx_clk | 125.00 | 180.73 | 163.72 |
| rgmii_rx_clk | 125.00 | 199.96 | 186.36 |
| osc_global | 25.00 | 196.39 | 218.48 |
| Annealing | | 505 s | 435 s |
| Router1 | | 3,312 s | 2,612 s |

With the box every clock of seed 1 is met, the first whole-board result to do
so. The bands alone placed 36,379 slices (87.0 %). The boxed run was made by
hand without the placement dump, so its slice count was not taken. The boxed
placement is in 2026-12-23-transmit-box.png (one pixel per tile, colour per
unit).

## 3 Not checked

Only seed 1 was routed. The engine clock margin fell from 1.24 ns to 0.30 ns
in the boxed run, and the RTL has changed since (the runs recorded with the
commits after this one give the figures of the current design).
