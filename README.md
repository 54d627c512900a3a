<!-- =========================================================================
     README.md : jet-finder board image, status and known issues
     ========================================================================= -->

# Orangery L1T Jet Finder

This repository holds the FPGA image of a Level-1 trigger jet-finder board on a
Lattice ECP5 LFE5U-85F, speed grade 8, CABGA554. The board receives the
particle candidates of six phi regions on 30 LVDS pairs, one event every
450 ns, finds seeded-cone jets of R = 0.4 in six region engines, stitches the
jets across the region borders and sends the 12 leading jets with the hadronic
sums on four LVDS pairs, 1.5 µs after the first input bit.

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, pins, clocks), design review table |
| rtl/ | SystemVerilog of the board, one folder per unit |
| constraints/ | pin and clock constraints (LPF) |
| model/ | bit-exact C++ model, unsegmented reference pass, model tests |
| sim/primitives/ | simulation models of the ECP5 clock and I/O primitives |
| tb/ | Verilator and Icarus testbenches |
| tests/ | test inputs the project writes (tests/cases), flow and fault tests |
| tools/ | generators, checks and report scripts |
| flow/ | synthesis and place-and-route scripts |
| runs/ | records of runs that decided something |

Test command: `make ci`

`make ci` runs the CI set listed in the Makefile. `make release` adds the
long simulations, place and route at four seeds and the bitstream. The tools
are those of the build machine: Yosys with read_slang, nextpnr-ecp5 with the
Trellis database, Verilator 5.046, Icarus Verilog, g++ and Python 3. The
`build/` folder is made on first use, or may be a link to a cache.

`make pnr SEED=n` places and routes the board with the floorplan of
flow/floorplan.py and stops before routing when the placement fills more
than SLICE_LIMIT (90 %) of the logic slices, because the router did not
finish on a placement of 96 %.

`make model` runs the Murphi models of the host's request protocol with
rumur, outside CI. `make model-cpp` builds the bit-exact model and runs its
tests, in CI.

`make ci` passed on clean clones of commits c74cda1, 1fdfab7, 6b96963,
de17100 and 7bac728 with no HOME: 9 targets passed, 0 failed, in 13 minutes
each. Its pack reported 65,649 of 83,640 LUT sites, 36,166 flip-flops, 114
of 208 block RAMs and 134 of 156 multipliers. The pack fails when any resource is over capacity.

## Status

The figures below name the run that made them and the commit of the RTL or
model that it ran. Targets are those of the requirements.

| Target | State | Figure | Run, commit |
|---|---|---|---|
| 99 % of the 12 leading unsegmented jets matched | met | 99.334 % by kept jets (98.941 % by the 12 sent) | runs/2026-12-21-matching.md, 7ea3b8c |
| Bit-exact model with its tests | met | 1,807 checks pass | make model-cpp, 7ea3b8c |
| Host request protocol model-checked | met | 14,402 and 5,868 states, each broken rule caught | make model, fb075d4 |
| Engine at 107 MHz out of context | met | 108.6, 112.3 and 113.1 MHz on seeds 1 to 3 | runs/2026-12-22-slice-fit.md, b7a02d4 |
| Back end at 107 MHz out of context | met | 110.1, 109.4 and 114.7 MHz on seeds 1 to 3 in a harness | runs/2026-12-22-first-route.md, 99dc819 |
| Receive logic at 187 MHz out of context (a third above 140 MHz) | met | region receiver 200.0, 204.1 and 198.4 MHz on seeds 1 to 3 (5a25bfe); frame start 213.9 MHz on seed 1 | runs/2026-12-22-first-route.md; make ooc, 3bb117a |
| Transmit side at 187 MHz out of context | open | 187.7, 187.7 and 185.1 MHz on seeds 1 to 3 in a harness | runs/2026-12-22-first-route.md, 7f12df7 |
| Host at 167 MHz out of context | met | eth_rx 188.3, eth_tx 187.9 MHz (seed 1) | make ooc UNIT=eth_host, 158c874 |
| Unit testbenches against the model | met | engine 19,662, receive path 252,055, host 24 cases pass | make ci, c74cda1 |
| Every jet, sum and status word bit-exact at the pins | met in simulation | short set of 17 cases 9,577 passed, 0 failed; long set of 30 cases 9,911 passed, 0 failed | tb/top, short c74cda1, long 11855d6 |
| Event phase: take, retake, arrival window of plus or minus 2 link cycles, side reset, phase change | met in simulation | every case of the short and long sets; on 7fd2c03 the cases failed, except that the start-up double change and a mistimed region keeping the phase did not reproduce there | tb/top, 11855d6 |
| First output bit 840 UI (1.5 µs) after the first input bit | met in simulation | 839.78 to 841 UI after frame bit 0 at the pin (specification 4.3); 840.000 UI on every frame with lane 0 on the UI grid, 840.500 with it half a UI off, 840.624 at 672 ps after it, the same after every lane restarts inside a training scan; 840.726 to 840.768 UI at 415 to 490 ps after a stop inside the scan, the time the pin phase gives | tb/top, 11855d6 |
| No unknown control output after reset (Icarus) | met | 22,835 output changes checked | tb/top_icarus, 2dcc1c1 |
| Pins, I/O standards and clocks constrained and checked | met | 56 ports, 18 clocks | make check-constraints, c74cda1 |
| Every clock crossing listed and checked in the netlist | met, routed bounds open | 366 endpoints in 35 rows | make check-crossings, c74cda1 |
| External interface timing budgets | written, assumed figures open | LVDS in and out, RGMII receive and transmit (interface 5); routed pad and clock delays of the board, the same on every seed | runs/2026-12-23-stop-in-scan.md, 4dcaf59 |
| Board fits the LFE5U-85F | met | 65,649 of 83,640 LUT sites (78.5 %) at pack; placed and routed at 88.1 to 88.3 % of the logic slices on four seeds | make ci, c74cda1, and runs/2026-12-23-stop-in-scan.md, 4dcaf59 |
| Every clock met on the committed seed and one of three others, all four reported | met for setup, hold open | seeds 2 (committed) and 3 meet every clock (tx_sclk 146.5, 145.4; rx_sclk at least 147.4; engine_clk at least 86.2 MHz); seed 1 misses rx_sclk[1] by 0.287 ns and seed 4 tx_sclk by 0.090 ns; nextpnr reports no hold | runs/2026-12-23-stop-in-scan.md, 4dcaf59 |
| Bitstream packs | met | seeds 2 and 3 packed by make bitstream | runs/2026-12-23-stop-in-scan.md, 4dcaf59 |
| Spy, playback, settings banks, reference-loss fallback, wide cone | open | not built | |

## Known issues

Each entry gives the reason. The open targets of the status table are listed
here too.

1. Seeds 1 and 4 of the layout of 4dcaf59 miss a clock, while seeds 2 and 3
   meet every clock (runs/2026-12-23-stop-in-scan.md), so the committed seed
   is 2. Seed 1 misses rx_sclk[1] by 0.287 ns on the path from a receiver's
   frame checks through status_write to the clock enable of a status entry
   placed 41 columns away, the path on which seed 2 of 3f91181 and of 3bb117a
   missed. Seed 4 misses tx_sclk by 0.090 ns on the path from the output
   buffer through the beat select to tx[0], which also missed on seed 2 of
   3bb117a. Registering status_write and its entry in the receiver, and a
   register between the framer's beat select and the output lane, are the
   changes these paths point to, and neither was made. The smallest slack of a passing seed is 0.266 ns
   (tx_sclk, seed 3). Hold is not reported by nextpnr (entry 10).
2. The constituent pass uses 16 multipliers of its own in each engine and
   the axis unit 6 more, where the plan shares 12 between them, so the board
   uses 134 of the 156 multipliers against the requirements' estimate of 106.
   The device has its multipliers in three rows, so the engines are held to
   the bands around them (specification 16).
3. The crossings read on a fixed schedule have small margins in simulation
   without routing delays: 4.24 ns from the write of the latest region's last
   word to its read at the earliest event start (C19), and 5.36 ns from the
   write of jet 0 to its sample at the latest start (C23). Both are of the
   order of a distributed RAM write and the fabric routing, and have no routed
   bound yet. The C19 figure comes from the receive testbench before the
   frame starts were measured per region, and was not measured again.
4. The event phase follows the largest group of agreeing regions (DR14), but
   which region of a group gives it depends on the order in which the regions
   align. The frame start logic of each region (about 100 LUT sites)
   repeats the lane-0 sync search of its receiver, and with the window and
   majority logic added 831 LUT sites and 252 flip-flops to the board.
5. The requirements ask for up to six jets per engine. With six iterations the
   matching target cannot be met (97.08 %), so each engine runs eight on a
   6-cycle loop (specification 7.2). The arithmetic is in the matching record.
6. The 12 jets sent match 98.94 % of the reference jets, below 99 %. The
   target is met on the jets kept by the stitcher (99.33 %). Jets ranked just
   below twelfth, and energy counted in two jets near a border, make the gap.
7. Not built: the host's targets in the datapath domains (settings shadow
   banks and commit, DR7 and DR13; STATUS, RETRAIN, counters, correction
   table), the spy and playback buffers (DR10), the reference-loss detector
   and fallback control, PHY management (MDIO), and the wide-cone collection.
   The host answers only BOARD_ID and VERSION, and ADDRESS elsewhere. Their
   rules are in the specification and the interface document and their tests
   in doc/test_plan.rst.
8. The host runs at 1000 Mb/s only. A host program that restarts without its
   last identifier gets no response or another request's stored response,
   and an eth_tx reset clears the last identifier (interface 4.6). The
   transmitter drops a start that comes while it is busy, and only a
   simulation assertion reports it. An eth_tx reset just after a response
   cuts the request behind it once that request has been checked, as
   interface 4.6 gives for a request being carried out.
9. Each axis unit takes 1,068 LUT sites against the estimate of 400. The
   E and F normalization shifters are about 360 LUT4 and the S zero count
   and mantissa about 160.
10. nextpnr 0.11.1 reports no hold figures, and the routed bound of each clock
    crossing is not yet filled in.
11. The ECLKBRIDGECS model never completes a switch away from a stopped clock.
    If the reference PLL output stops on a loss of reference, the fallback may
    hang the same way on the device. This is unchecked.
12. tx[7] sits in bank 2, not bank 3, because nextpnr gives each bank its
    lowest free edge clock and bank 3's transmit clock could not reach it.
13. The Icarus run reads a Yosys-rewritten netlist of the RTL, which is more
    pessimistic about unknown values than the RTL.
14. Repeated code remains where the duplicates scan finds it: the two Murphi
    models repeat their type declarations, because rumur reads one file per
    model, the host transmitter spells out its frame byte positions case by
    case, and the two receive benches instantiate the event timer alike. The
    scan also pairs short blocks of the same shape across the RTL (port
    lists, two-stage synchronizers, the group and index decodes of the axis
    unit), none of them an exact copy.
15. Release items not yet run: the long simulations with coverage and the
    netlist smoke test. The routed bounds of the clock crossings are not
    extracted (entry 10).
16. The engine's out-of-context slack at 107 MHz is 0.14 ns on seed 1, on
    the pass path from the multiplier operands through the 85-bit lane adder
    into its distributed RAM.
17. In the board testbench every region trains in 1.23 ms with the whole
    delay range scanned. The event-phase reports are kept 1.84 to 3.69 ms,
    so a region that retrains still counts for the phase, but the training
    time on the device is not measured.
18. Between events each axis unit reads the S of its engine's held jet 0,
    which is unknown in four-state simulation until the first event. The
    records it then forms are not marked valid and not read, and the Icarus
    run passes, but its non-valid record data can be unknown.
19. The back end's central logic takes the strobes of region 2 for all six
    regions, which holds because every engine raises them in the same cycle.
    A simulation-only check in back_end stops the run when they differ.
20. The transmit side's beat register takes a copy of the first beat of
    jet 0 one link cycle before it is sent, which can fall in the engine's
    write of that word. The copy is never sent, because that beat goes to the
    lanes straight from the output buffer, but the register can go metastable.
    The transmit harness reaches 185.1 MHz on one seed of three against 187.
21. A change of the event phase leaves the input frames of two event periods
    unprocessed, and of three when the event start moves earlier, because an
    event may start off the 36-cycle cadence only into empty region engines
    (specification 4.2). For a move later by 119 to 125 UI the board
    testbench's count of periods can differ from the board's event number by
    one, and no case moves that far.
22. The external interface budgets (interface 5) rest on assumed figures
    where nextpnr has no model. It gives the DCCA, the primary clock network
    and the delay lines no delay, so the difference between the network's
    branches to the two reference PLLs (assumed below 0.1 ns) and the RGMII
    receive clock's insertion delay (assumed 1.48 ns, which the 39-tap DELAYG
    on the RGMII data inputs is set against) are not measured. The data-sheet
    figures of the budgets have not been checked against the data sheet. The
    LVDS output budget has 0.036 ns of margin. The PHY must add no transmit
    clock delay (RGMII-RXID), which nothing on the board enforces.
23. The board testbench checks the arrival window on lane 0 and leaves the
    band from 8.5 to 11.5 UI unchecked. Arrival offsets other than 0 are not
    exercised through the frame start logic. Its side-reset cases place the
    lock window by the training times of the current RTL and fail with a
    message when the window misses. After a phase change it checks only the
    upper limits of missing periods and idle frames. Its exact output time
    holds only for a lane 0 on the UI grid or at least 0.22 UI after it,
    because nearer the grid the eye chosen depends on the eye width, and the
    restart cases use 672 ps. The lanes of the restart cases, and of the
    receive bench's training cases, start where the trainer of 5c94ea0 was
    at taps 108 to 118 of its silent scan. A trainer with another fault
    that cuts the run elsewhere could pass them. The board bench's stop
    cases fail the trainer of 8cfd291 only where the stop falls in part of
    a tap (one of six start times for stop_late_in_scan), check the output
    time and not the tap, and place no stop in the walk to the centre, the
    confirmation or the scans of lanes 1 to 4. The receive bench places
    those stops by probing the trainer's state.
24. A region that aligns again is reported bad for two to three events more
    than it must be, because the router counts it aligned only after two
    whole event periods. The engine decides on retraining once per period.
25. flow/route_delays.py runs after routing inside nextpnr, which writes no
    routed netlist when the script fails. A flow test runs it on the I/O ring
    of the board so that a renamed pin fails there first.
26. A bit error, or a gap in sending that leaves a transition in every search
    window, during the scan of lane 0 fails a tap and can split the eye, so
    the lane is set off the centre or in the eye cut by the start of the
    scan and the output moves by 1 UI (specification 4.3 and 5.1). A tap
    that fails once is not told apart from an eye edge.
27. A stop of a region's lanes while a later lane of the region is scanned
    starts only that lane's scan again. The lanes trained before it keep
    their taps, and if the sender comes back at another phase they stay off
    the centre of the eye while their frames pass. In a trial in the receive
    bench, lanes 0 and 1 stayed at tap 80, 9 taps from a failing tap, after
    the lanes came back 0.3 UI later. The rule of specification 5.1 covers
    only the lane being scanned.
