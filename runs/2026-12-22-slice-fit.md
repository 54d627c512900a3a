<!-- =========================================================================
     2026-12-22-slice-fit.md : flip-flop and slice passes, floorplan
     ========================================================================= -->

# Slice Fill of the Whole Board

commit: f311df1 (start) to c3192ec

## 1 Cause

The first placement of the board (runs/2026-12-21-full-pnr.md) filled 40,114
of the 41,820 logic slices at 81 % of the LUT sites, and neither router
finished. A slice holds two LUTs and two flip-flops, so a unit needs at least
max(LUT sites, flip-flops) / 2 slices. The axis units (1,840 flip-flops
against 910 LUT sites each), the constituent passes (2,270 against 1,772)
and the engine control (1,459 against 1,297) were set by their flip-flops,
most of them added earlier to save selects.

The slices of a placement are now counted from the placement written before
routing (tools/slice_fill.py), and `make pnr` stops before the router above
SLICE_LIMIT (85 %).

## 2 Changes

Each change passed the unit testbench (short, long and SEED=12 for the
engine), and the board testbench short run before it was merged. Figures are
per instance, LUT sites as TRELLIS_COMB of an out-of-context pack.

| Unit | Change | LUT sites | Flip-flops |
|---|---|---|---|
| axis_correct | reads the engine's held jets where each field is used, no held copies or per-step registers | 910 to 1,072 | 1,840 to 760 |
| region_engine control | shared load staging, schedule from one loop-phase counter, R2, owner mask and held halo in distributed RAM | 1,310 to 1,247 | 1,459 to 816 |
| engine_pass | no register after the multipliers, slot copy read one cycle later, chain cut below E, pt copy for the multipliers | 1,772 to 1,806 | 2,270 to 1,862 |
| engine_lane (144) | slot RAM address registered instead of the word, cone test and label conditions in one hand-placed CCU2C chain | 193 to 158 | 77 to 52 |

The axis testbench drove random jets between events, which specification
7.6 rules out, and it was changed to hold them as the engine does.

The whole engine out of context at 107 MHz, seeds 1 to 3:

```
make ooc UNIT=region_engine FREQ=107 SEED=<n> OOC_DIR=<dir>
f311df1   8,472 COMB  5,645 FF   121.39 / 128.29 MHz
b7a02d4   7,608 COMB  4,022 FF   108.64 / 112.33 / 113.07 MHz
```

The pass path (operand register, MULT18X18D, 85-bit lane adder, DPR16X4
write) now sets the engine clock, with 0.14 ns of slack on seed 1. The axis
unit reaches 109.1 / 113.2 / 108.9 MHz in its harness.

## 3 Board

| Commit | Change | LUT sites | Flip-flops | Slices placed | Engine clock estimate |
|---|---|---|---|---|---|
| c1744ef | start | 67,940 | 51,005 | 40,114 (95.9 %) | 55.8 MHz |
| 9ab7b6f | event timing merged, axis | 69,636 | 45,028 | 39,629 (94.8 %) | 57.6 MHz |
| 4ceb507 | engine control, pass, lanes | 64,595 | 34,618 | 37,267 (89.1 %) | 53.6 MHz |
| 4ceb507 | with the floorplan | 64,595 | 34,618 | 35,519 (84.9 %) | 54.0 MHz |
| c3192ec | pass timing, receive fix | 64,690 | 35,345 | see runs/2026-12-22-full-pnr.md | |

Slices are those of the static placer on seed 1 (make pnr, or nextpnr with
the same options and --no-route). The engine clock figure is the estimate
nextpnr prints after placement, not a timing result.

Cutting 16,000 flip-flops cut the slices by only 2,800, because the board is
now set by its LUT sites: unconstrained, the placer left 5,500 slices with
one LUT and 2,200 with flip-flops only. In that placement the engines spread
over the die to reach multipliers, because the device has them in three rows
(Y 10, 34 and 58) and the board uses 134 of 156. Engine 4's multipliers
spanned X 17 to 115. The floorplan (flow/floorplan.py) holds each engine and
its axis unit in one half of the band around one multiplier row, which also
packed the slices to 84.9 %.

## 4 Not done

The engine clock estimate stays near 54 MHz with the floorplan. nextpnr
gives no critical path before routing, and the nets that span the most tiles
in the placement are broadcasts from central units: event_start (147 tiles,
145 loads), engine_reset (144 tiles, 991 loads), event_bank (128), the load
index (123) and the read address from the halo router to the elastic buffer
of region 5 (169). These have no pipeline stage ahead of the engines, which
the latency budget does not yet leave room for.
