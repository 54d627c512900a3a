<!-- =========================================================================
     2026-12-22-full-pnr.md : second place and route of the whole board
     ========================================================================= -->

# Second Place and Route of the Whole Board

commit: c3192ec (RTL of b7a02d4 with the receive fix d263650 and a166e24),
flow of 722434e

## 1 Run

The board was synthesized with the flow's script and placed with the
floorplan of flow/floorplan.py, seeds 1 and 2 side by side on one core each.

```
make synth && make pack
make pnr SEED=1 & make pnr SEED=2     (--placer static, router1, floorplan before
                                       placement, slice fill checked before routing)
```

Pack placed the design in 64,690 of 83,640 LUT sites (77 %), 35,345
flip-flops (42 %), 114 of 208 EBR and 134 of 156 MULT18X18D. Placement took
46 minutes on seed 1 and 40 on seed 2 (1,301 s and 967 s of annealing
refinement), against 25 minutes without the floorplan. Both placements passed
the slice limit and went on to the router.

```
seed 1: slices 35505 of 41820 (84.9 %), limit 85.0 %
seed 2: slices 35384 of 41820 (84.6 %), limit 85.0 %
```

![placement](2026-12-22-full-pnr.png)

The picture shows seed 1, one pixel block per tile. Engines 0 (cyan) and 5
(purple) fill the top band, 1 (orange) and 4 (green) the middle band, and 2
(yellow) and 3 (blue) the lower band. The back end (red, its axis units held
inside the engine regions) fills the bottom band with the receivers of
regions 2 and 3 and the host.

## 2 Result

The estimates that nextpnr prints after placement are below. They are not
timing results, and nextpnr gives no critical path before routing.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| engine_clk | 80.00 | 58.50 | 53.11 |
| rx_sclk[0] | 140.02 | 101.45 | 103.40 |
| rx_sclk[1] | 140.02 | 102.57 | 99.69 |
| tx_sclk | 140.02 | 82.12 | 74.26 |
| eth_tx_clk | 125.00 | 53.95 | 136.67 |
| rgmii_rx_clk | 125.00 | 109.73 | 103.40 |
| osc_global | 25.00 | 121.29 | 137.87 |

Routing had not finished when this record was written. The router figures
of that moment are in section 4.

## 3 Cause

The floorplan brought the slices under the limit, but the engine clock
estimate stayed near 54 MHz, as it was without the floorplan (53.6 MHz at
4ceb507). In the placement of 4ceb507 the nets that span the most tiles are
broadcasts from central units to the engines and the halo router's read
address to the elastic buffers (runs/2026-12-22-slice-fit.md). Each is one
register stage from a unit placed in one band to loads in all three, and the
latency budget gives the engines no spare cycle for a stage of their own.

## 4 Router

Both runs went on to router1 with 318,718 arcs to route. At 01:10, when
this record was written, neither had finished, and both had slowed to about
ten arcs per second.

| Run | Router time | Arcs remaining |
|---|---|---|
| seed 1, floorplan, router1 | 2,370 s | 260,364 |
| seed 2, floorplan, router1 | 2,686 s | 251,187 |
| 4ceb507 seed 1, no floorplan (89.1 % of the slices), router1 | 6,698 s | 92,365 |
| c3192ec seed 2, floorplan, router2 | iteration 3 | 85,709 overused wires |

The run without the floorplan had routed more of its arcs, because it
started two hours earlier, but it had slowed the same way, from about 100 arcs
per second in its first minutes to about 12. Router2 on the 4ceb507
placement without the floorplan was stopped at iteration 16, when its
overused wires had risen from 20,600 to 26,200.

## 5 Next run

The slices are now within the limit, so the router is limited by the nets
that must cross the bands. The next changes are a register stage for the
broadcasts into each engine, which needs a spare engine cycle in the latency
budget, a local copy of the engine reset in each band, and the multipliers of
the constituent pass shared with the axis unit as the plan intends, which
would leave the engines more freedom than the three multiplier rows give.

## 6 Not done

No routed timing, hold figure, routed crossing bound or bitstream exists for
the whole board. Seeds 3 and 4 were not started.
