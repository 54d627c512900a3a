<!-- =========================================================================
     2026-12-22-first-route.md : first routed place and route of the board
     ========================================================================= -->

# First Routed Place and Route of the Whole Board

commit: RTL of 88403cc, flow of ddcda72

## 1 Cause

Router1 had slowed to about ten arcs per second on the floorplanned
placements of c3192ec, with 255,000 of 318,718 arcs left after 45 minutes
(runs/2026-12-22-full-pnr.md). A run of router2 on the same flow at 88403cc
wrote congestion maps. After three iterations its overused wires lay in the
engine regions of the middle and lower bands (mean congestion 21 and 33 per
tile) and hardly in the top band (7). The engines are identical, so the
placements were compared engine by engine from the placed netlist.

The engines of the top band were compact, each cone-test lane within a few
tiles, while each lane of engines 2 and 3 spread over the full 62 columns of
its region. The static placer's strict legaliser, which puts every cell
inside its region, had more than doubled the wirelength of the analytic
placement. The regions of the middle and lower bands had 22 slice rows each,
against 24 in the top band, and were filled to 88 to 95 %.

```
Info: HPWL after legalise: 484844.687500 (delta: 184786.750000)
Info: Strict legalising 53429 cells...
Info: HPWL after legalise: 1265888.000000 (delta: 88815.375000)
```

## 2 Change

The bands now run over rows 1 to 27, 28 to 54 and 55 to 94, so the lowest
engines share the rows below the last multiplier row with the back end
(flow/floorplan.py). The slice limit of the flow was raised from 85 to 90 %,
because the fill of the whole die was not what had stopped the router.

The figures below compare seed 1 at 88403cc with the old and the new bands.
The run with the old bands used router2 with its congestion maps and was
stopped after three iterations. The sum of half perimeters (HPWL) is taken
over the nets of each engine in the placement.

| Figure | Bands 1-27, 28-51, 52-75 | Bands 1-27, 28-54, 55-94 |
|---|---|---|
| HPWL after strict legalisation | 1,265,888 | 625,831 |
| Engine HPWL, engines 0 to 5 | 53,046 / 96,027 / 131,031 / 139,092 / 91,048 / 51,782 | 51,995 / 55,759 / 54,752 / 55,862 / 56,366 / 50,712 |
| Logic slices filled | 35,586 (85.1 %) | 36,485 (87.2 %) |
| engine_clk estimate after placement | 57.95 MHz | 72.03 MHz |
| Router | router2, 94,837 overused wires at iteration 3 | router1 finished in 4,119 s |

The placement of seed 1 is shown below, one block of pixels per tile. Engines
0 (green), 1 (purple) and 2 (blue) lie down the left side, 3 (orange), 4
(yellow) and 5 (cyan) up the right side, and the back end (red) fills the
lower band between engines 2 and 3.

![placement](2026-12-22-first-route.png)

## 3 Result

`make pnr SEED=n` ran at the RTL of 88403cc with the flow of ddcda72. The
routed figures of seed 1 are below. nextpnr 0.11.1 prints no hold figures.

| Clock | Target MHz | Seed 1 MHz | Slack ns |
|---|---|---|---|
| engine_clk | 80.00 | 83.42 | 0.512 |
| rx_sclk[0] | 140.02 | 139.06 | -0.049 |
| rx_sclk[1] | 140.02 | 126.36 | -0.772 |
| tx_sclk | 140.02 | 89.12 | -4.079 |
| eth_tx_clk | 125.00 | 175.47 | 2.301 |
| rgmii_rx_clk | 125.00 | 189.43 | 2.721 |
| osc_global | 25.00 | 230.04 | 35.653 |

Seeds 2 and 3 are given in section 5. The run took 90 minutes, of which
router1 took 4,119 s. `make bitstream` refuses a seed that fails timing, so
ecppack was run by hand on the configuration of seed 1 and packed it into a
compressed bitstream of 1,595,644 bytes, which is not kept.

The units of the routed netlist are set beside the requirements' estimates
below. Sites count LUT4 plus two for each CCU2C and six for each DPR16X4, as
in the specification's resource budget, from the synthesis of 88403cc.

| Unit | Estimate | Sites | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| Region engines (6) | 33,000 | 43,986 | 24,132 | 60 | 96 |
| Axis and correction (6) | 2,400 | 6,311 | 4,560 | 18 | 36 |
| Stitcher | 4,000 | 670 | 287 | 0 | 0 |
| Sorter and sums | 3,000 | 3,007 | 1,543 | 21 | 2 |
| Receivers and elastic buffers (6) | 4,500 | 4,511 | 2,604 | 12 | 0 |
| Output buffer, framer, frame timer, transmit lanes | 800 | 869 | 415 | 0 | 0 |
| Ethernet register host | 2,500 | 1,092 | 884 | 3 | 0 |
| Event timer, halo router, phase unit, clocking | none | 1,530 | 920 | 0 | 0 |
| Spy and playback | 1,200 | not built | | | |
| Sum of the cells | 51,400 | 61,976 | 35,345 | 114 | 134 |
| Packed (TRELLIS_COMB) | | 64,719 of 83,640 | | of 208 | of 156 |

The 2,743 packed sites above the sum are the carry cells that nextpnr adds at
the ends of carry chains.

The worst paths of the failing clocks and of the engine clock are these:

| Clock | Path | Logic | Routing |
|---|---|---|---|
| tx_sclk | framer read address, output buffer RAM at (66,67), framer beat multiplexer, tx lane 2 shift logic at (123,60), IOLOGIC | 1.93 ns | 9.29 ns |
| rx_sclk[1] | lane beat data of region 4 at (124,89), CRC compare at (124,42), window check at (124,68), lane_retrain | 1.48 ns | 6.44 ns |
| rx_sclk[0] | rx_reset of the left side at (69,39) to the trainer of region 2 at (3,91) | 0.94 ns | 6.26 ns |
| engine_clk | jets_valid of engine 0 at (57,23) to the S select of axis unit 2 at (39,71), zero count, reciprocal EBR address | 2.22 ns | 9.77 ns |

Every worst path is mostly routing across the die. The transmit path crosses
it three times, from the framer to the output buffer, back to the framer and
out to the pins. The receiver of region 4 was pushed 50 rows from its pins by
the engine around them. The engine clock path is the shared jets_valid that
99dc819 replaces with one strobe per axis unit.

## 4 Next run

The next run was to add these changes. The axis units take their own
engine's strobe (99dc819), the lane trainer registers its lane multiplexer
(5a25bfe), and each region receiver takes a local copy of its side's reset
(6a03e0e). A floorplan change held the receivers of regions 1 and 4 and the
transmit side in boxes beside their pins, cut out of the engine regions, and
band 1 grew to rows 28 to 56. That floorplan did not reach the router.

At 6a03e0e the run never left the strict legalisation of the multipliers and
block RAMs. The boxes had taken every site inside them from the engine
regions, multiplier sites included, and left engine 3 with 21 sites for its
22 multipliers. At 72c42ec the boxes took only logic slices, and the
placements legalised to 609,567 to 624,020 of HPWL on seeds 1 to 4, but the
annealing refinement then took more than 25 minutes for its first five
iterations, where ddcda72 took about 7 minutes for twenty. The runs were
stopped at 06:00 without routing, and the cause was not found. The floorplan
went back to the bands of ddcda72, with the region check below added, so
that `make pnr` repeats the placement of this record.

flow/floorplan.py now stops with an error when a region holds fewer sites of
a kind than the cells held in it. On the boxed floorplan of 6a03e0e it gave
the line below, and a band moved below its multiplier row gives the same
error for engine 2.

```
RuntimeError: floorplan: region engine3 holds 21 MULT18X18D sites for 22 cells
```

The RTL changes were timed alone, out of context. The back end was placed
inside a harness with one register on every input and output, now with one
jets_valid register per region. The transmit side (output buffer, framer and
eight lanes, with the gearbox replaced by flip-flops) was placed in a harness
with tx_sclk at 187 MHz and the engine clock at 107 MHz. Neither harness is
part of the repository. The region receiver was run with `make ooc
UNIT=region_receiver FREQ=187`. After the transmit change every beat but the
first beat of jet 0 is loaded into a register a link cycle before it is sent,
and that beat alone goes from the output buffer to the lanes directly, so no
word is read earlier than the crossing allows (interface 3.6, C23).

| Unit, target | Before | After |
|---|---|---|
| Back end in its harness, 107 MHz | 98.1 / 96.1 / 101.5 MHz (24ba2ab) | 110.1 / 109.4 / 114.7 MHz (99dc819) |
| Region receiver, 187 MHz | 179.1 / 175.0 / 186.4 MHz (88403cc) | 200.0 / 204.1 / 198.4 MHz (5a25bfe) |
| Transmit side in its harness, 187 MHz | 143.7 / 138.4 / 144.2 MHz (a8f26c0) | 187.7 / 187.7 / 185.1 MHz |

The figures are for seeds 1, 2 and 3. The axis unit went from 1,072 to 1,068
LUT sites and from 760 to 803 flip-flops, and the receiver from 760 to 757
LUT sites and from 407 to 411 flip-flops. The framer went from 374 to 396
LUT sites and from 141 to 148 flip-flops. Seed 3 of the transmit harness
misses 187 MHz by 0.35 ns, on the path from the read address through the
output buffer RAM into the beat register. The harness has no route from the
fabric to the pins, which on the board is the longest part of the path.

## 5 Seeds 2 and 3

Seeds 2 and 3 routed in 4,989 s and 6,087 s, at 87.6 % and 87.3 % of the
slices. Their figures are below.

| Clock | Target MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|
| engine_clk | 80.00 | 83.65 | 81.57 |
| rx_sclk[0] | 140.02 | 153.61 | 147.10 |
| rx_sclk[1] | 140.02 | 141.24 | 134.64 |
| tx_sclk | 140.02 | 91.52 | 94.30 |
| eth_tx_clk | 125.00 | 174.00 | 153.56 |
| rgmii_rx_clk | 125.00 | 196.16 | 184.91 |
| osc_global | 25.00 | 229.99 | 214.18 |

On every seed tx_sclk misses by 3.5 to 4.1 ns, and the receive clocks pass or
miss by less than 0.8 ns depending on where the receivers landed.

## 6 Placement with the RTL changes

Seed 1 was placed again at 6166865, which holds every RTL change of section 4
and the floorplan of this record. The run was stopped in the router when the
work was handed over, so only its placement figures exist. The strict
legaliser left 637,738 of HPWL (625,831 at 88403cc) and the placement filled
36,504 slices (87.3 %). Its estimates after placement are below, beside those
of 88403cc. They are not timing results.

| Clock | Target MHz | 88403cc | 6166865 |
|---|---|---|---|
| engine_clk | 80.00 | 72.03 | 71.72 |
| rx_sclk[0] | 140.02 | 101.39 | 144.15 |
| rx_sclk[1] | 140.02 | 102.33 | 128.78 |
| tx_sclk | 140.02 | 70.96 | 86.30 |

The receive estimates rose with the local resets and the trainer register,
and the transmit estimate rose by 15 MHz, but it stays far below 140 MHz
while the transmit side is placed across the die from its pins.
