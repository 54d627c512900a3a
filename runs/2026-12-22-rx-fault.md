<!-- =========================================================================
     2026-12-22-rx-fault.md : region 2 lost after the board reset
     ========================================================================= -->

# Region 2 Lost After the Board Reset

## 1 Symptom

The files run of the long board testbench failed with 471 events passed and
524 failed at de82dee. After the board reset at 935.8 µs every region trained
again, but region 2 lost its lanes about 6 µs after it aligned and was
flagged bad in every event from 1,862.8 µs until the run ended.

```
FAIL at 1862.800 us: period 4134 (filler 2136): region 2 bad while it should be running; status 5200195e0000, model 4240195e0000;
recovery: region 2 good again 921.6 us after its board reset
```

## 2 Cause

A copy of the board testbench was built with a monitor on the region 2
receiver and its lane trainer. The receiver locked at 1,855.5 µs and wrote
good frame status until the frame that ended at 1,861.786 µs, which failed
its sync and CRC. No arrival window, retrain request or lost lane was
involved. The beats of that frame show lane 3 (input 13) one bit late, with
0xE and 0x1 where the sync gives 0xD and 0x3 on every lane.

```
R2 BEAT beat=01 bits=deddd start=11111
R2 BEAT beat=02 bits=31333 start=00000
R2 status tag=0 crc=0 sync=0 region=1 idle=1 end_ok=0 window_ok=1
R2 RETRAIN state=3 frame_end=0 crc_ok=0 sync_ok=0 starts=11111 lane_ok=1 lost=00000 region_ok=1 misaligned=0 req=0 ready=1
```

Input 13 is one of the six lanes that drift by up to 100 ps. The scan of
that lane after the reset is listed below, one character per tap from tap
0, with the bit offset of a passing tap and a dot for a failing one.

```
.1.111111.11111.11.1..1.11.11.11111.11111.1122222222.22222..2.22.2.22222........(taps 72 to 127 fail)
```

The offset moves from 1 to 2 between taps 43 and 44, so those taps lie
on a bit boundary. The dots inside the runs are taps where the open
search took the sync pattern from the candidate words of a data frame,
and the next frame did not repeat it. The longest run was taps 44 to 51, so
the lane was set to tap 47, 3.5 taps (about 90 ps) from the boundary, and
the drift carried the boundary across the sample point. The five lanes of
region 2 trained on best runs of 8, 12, 11, 8 and 16 taps after the reset,
against 72, 56, 69, 46 and 42 taps at start-up, where the idle frames carry
zero words that cannot hold the pattern. Lane 0 also scanned three times,
because its confirmation at the chosen tap failed twice.

Taps 72 to 127 fail in every scan of the board testbench for another
reason. Under Verilator the DELAYF model drops input changes once its delay
exceeds one UI, so the sync pattern never comes through at those taps. A
64-bit pattern through the model at tap 72 came out as fc3df00f3c0f7ce1
against bc5af00f3c96bce1 sent, while Icarus Verilog passed it intact at
every tap. The usable scan therefore ended at tap 71 in simulation, until
the model was changed at 705ac86 to keep every change.

## 3 Fix

The lane trainer no longer opens the search after a passing tap. The next
tap is first checked at the recorded frame position and offset, and the
confirmation at the centre is checked at the position of the best run,
which is now stored with it. Only if the pattern does not appear there
within one search window is the same tap searched in the open again. Inside
an eye the candidate words can no longer break a run, and a false match
only delays the first tap of a run. The change is in rtl/rx/lane_trainer.sv
alone.

The same scan of input 13 after the fix is shown below.

```
111111111111111111111111111111111111111111..2222222222222222222222222222........(taps 72 to 127 fail)
```

The best runs of region 2 after the reset are now 72, 55, 69, 42 and 42
taps, and lane 3 is set to tap 20, 21 taps from its boundary.

## 4 Results

The commands below were run from the working tree.

```
bash tb/top/run.sh long build/tb_long
bash tb/top/run.sh short build/tb_short
bash tb/rx/run.sh short build/rxtb_fix
bash tb/rx/run.sh long build/rxtb_long
```

The board and receive testbench results are compared in the table below.

| Run                           | Before                   | After                      |
|-------------------------------|--------------------------|----------------------------|
| files                         | 471 passed, 524 failed   | 568 passed, 0 failed       |
| Region 2 back after the reset | 921.6 µs                 | 890.5 µs                   |
| Slowest region after reset    | 961.2 µs (region 4)      | 891.9 µs (region 4)        |
| Other seven long runs         | not run                  | 4,324 passed, 0 failed     |
| Long board testbench total    | not run                  | 4,892 passed, 0 failed     |
| Short board testbench         | not run                  | 1,925 passed, 0 failed     |
| Receive testbenches, short    | 252,013 passed, 0 failed | 252,013 passed, 0 failed   |
| Receive testbenches, long     | not run                  | 2,753,004 passed, 0 failed |

The files run before the fix is the log of de82dee. The other runs marked
not run were not repeated on de82dee.

The region receiver was synthesized with flow/synth.tcl, packed, and placed
and routed out of context at 107 MHz on seeds 1 to 3. Its figures are given
below.

| Figure                        | Before   | After    |
|-------------------------------|----------|----------|
| LUT4 (synthesis)              | 678      | 704      |
| CCU2C                         | 17       | 17       |
| TRELLIS_FF                    | 398      | 407      |
| TRELLIS_DPR16X4, DP16KD, MULT | 0        | 0        |
| TRELLIS_COMB (pack)           | 734      | 760      |
| Slices, max(COMB, FF) / 2     | 367      | 380      |
| Fmax, seeds 1, 2, 3 (MHz)     | 180.5, 175.7, 175.2 | 179.1, 175.0, 186.4 |

The lane trainer alone went from 167 to 193 LUT4 and from 108 to 117
flip-flops. The six receivers together add 156 TRELLIS_COMB, 54 flip-flops
and an estimated 78 slices to the board.

## 5 Not Covered

The board testbench cannot reach taps above 71 under Verilator, so no run
here trained a lane whose best eye lies across tap 72. Training on data
frames is only exercised where the testbenches retrain in traffic. The
whole board was not synthesized or placed with the change.
