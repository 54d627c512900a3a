..
   ===========================================================================
   design_review.rst : review findings, fixes and covering tests
   ===========================================================================

=================================
Orangery L1T Design Review Table
=================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below was shown with a failing case. Rows DR1 to DR11 come from
the review of the plan, and rows DR12 to DR17 from a second reading of the plan
against the requirements, in which each case was worked by hand and nothing was
run. Rows from DR18 on were found by the project's own runs. A section number refers to the specification.

The table gives each finding's failing case, its severity, the fix or the
reason for none, and the test or run that covers it with its state. A state of
"not built" means that the unit is not yet in the design, so the rule is in the
specification and the test is planned.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - DR1
     - Three jets in region 0 and three in region 2 near the borders of region
       1 and one 30 GeV jet in region 1. Engine 1 spends its six iterations on
       the halo seeds and never seeds its own jet.
     - high
     - Seed band (6.3). Halo candidates may seed only within B = 92 counts of
       the border.
     - Directed case seven_jets_seed_band in the model tests (passing) and the
       matching study (runs/2026-12-21-matching.md, met). The board testbench
       runs the same case at the pins (passing).
   * - DR2
     - Case A: the owner has six higher seeds and never reaches seed X, so the
       neighbour's copy must be kept. Case B: the neighbour makes a phantom jet
       on a seed that the owner removed. The stitcher sees the same inputs.
     - high
     - Owner mask (7.3) sent with the jets. A neighbour copy is kept only when
       the owner's bit is clear (9.1).
     - Directed cases owner_out_of_iterations and phantom_neighbour_seed in the
       model tests (passing) and in the engine and back-end testbenches
       (passing). The board testbench runs both cases at the pins (passing).
   * - DR3
     - Five CLKDIVF needed where the device has two per side, and no path from
       a DCSC output into an ECLKSYNCB.
     - high
     - One receive edge clock and CLKDIVF per side, transmit on the second
       right-side CLKDIVF behind an ECLKBRIDGECS, four PLLs (interface
       document, clock plan).
     - I/O ring placement run (runs/2026-12-21-io-ring.md).
   * - DR4
     - 36 full-precision cone lanes put the device at 81 % to 105 % before
       the wide cone.
     - high
     - 24 lanes over two groups per iteration, coarse 4-count cone test with
       6-bit magnitudes in RTL and model (7.1, 7.4).
     - Engine out-of-context run (runs/2026-12-21-engine-ooc.md) and the first
       full synthesis (runs/2026-12-21-first-full.md).
   * - DR5
     - Axis products on two multipliers and a constituent pass budgeted
       without fill put the first jet at cycle 122.
     - high
     - Latency budget rebuilt (13). The stitch decision runs during the pass,
       and the sums are formed while the jets are sent.
     - Latency assertion of the board testbench (passing at 840 UI).
   * - DR6
     - Regions arrive 4 link cycles apart, so the event phase and the latency
       depend on which region trains first.
     - high
     - Arrival offsets and the skew window (4.1), a fixed read schedule that
       assumes the latest arrival (5.3).
     - Top-level testbench with varied training order, not built.
   * - DR7
     - A host write to the correction table lands mid-event, so one event mixes
       old and new factors.
     - medium
     - Shadow banks and commit at an event boundary (15).
     - Host not built.
   * - DR8
     - A separate wide-cone pass needs 72 more multipliers.
     - medium
     - The wide-cone pass shares the multipliers and accumulators in the pass
       unit's idle cycles (12).
     - Wide-cone change, not built.
   * - DR9
     - A seed in the middle of region 1 lies in the halos of engines 0 and 2,
       so it could be reported twice.
     - medium
     - None needed. B = 92 is below half a region, so only one neighbour can
       see a seed (6.3). A jet whose owner runs out of iterations in mid-region
       is lost, as the six-jet limit implies.
     - Directed case middle_seed_lost in the model tests (passing).
   * - DR10
     - The output spy needs 151,200 bits and the input buffers true dual port,
       more EBR than planned.
     - medium
     - 9 EBR per input buffer and 10 for the output spy (16).
     - Spy and playback not built.
   * - DR11
     - No CI step reads the timing constraints, so a changed FREQUENCY passes.
     - medium
     - tools/check_constraints.py compares the LPF with the interface document
       and runs in CI.
     - Constraint check and its planted fault in tests/faults/table.tsv.
   * - DR12
     - Regions A and B share a border. B holds 100 GeV at 100 counts from it and
       60 GeV at 20, A holds 50 GeV at 40. A's jet on the 60 removes A's 50,
       so A's mask drops B's copy of the 50 GeV jet, and the jet is lost.
     - high
     - Only jets seeded in the own group set owner-mask bits (7.3, 9.3).
     - Directed case owner_mask_example in the model tests (passing).
   * - DR13
     - A commit applied to all engines at one instant changes R squared under
       events already in their loops, and no instant is clean because loops
       overlap.
     - medium
     - Two settings banks, each event tagged with its bank, and a commit refused
       until the old bank has drained (15).
     - Host not built. The engine already selects R2 by the event's bank and
       its testbench alternates banks.
   * - DR14
     - A mistimed region that aligns first sets the event phase, and the five
       good regions are flagged misaligned for good.
     - high
     - The phase is taken from the largest group of regions that agree and
       retaken when a larger group disagrees (4.2).
     - Built (event_timer). Long board testbench run mistimed_first, in
       which the mistimed region 0 aligns first and the phase moves to region
       4 (passing, 44c43b1).
   * - DR15
     - The transmit divider can start on either edge of the 280 MHz clock, so
       the output moves by 2 UI from one lock to the next while a count in
       link cycles still reads 210.
     - high
     - Latency defined as 840 UI. Divider phases measured against a common 20
       MHz marker and the output shifted by 0 to 3 UI (4.3).
     - Built (board-time marker from CLKOS2 of both reference PLLs, 0 to 3 UI
       shift in the transmit lanes). The long board testbench runs with the
       divider edges, the engine clock phase and the phase region moved keep
       every frame at 840 UI (passing, 44c43b1). Its files run, with a board
       reset, fails on region 2 staying bad (open).
   * - DR16
     - A CRC error is known only after the first seed is chosen, so a corrupt
       candidate copied into a neighbour's halo removes a real jet there.
     - high
     - The loop starts after every region's CRC result (G = 43). A bad region's
       slots are absent in its engine and both halos (6.4).
     - Directed case bad_region in the model tests and the region_good input of
       the engine testbench (both passing).
   * - DR17
     - A second accumulator set for the wide cone costs about 1,500 LUT4 per
       engine, over the tenth allowed for the change.
     - medium
     - The wide cone gets its own pass through the same accumulators (12).
     - Wide-cone change, not built.
   * - DR18
     - With six iterations per engine the model matches 97.08 % of the 12
       leading unsegmented jets on 10,000 generated events. 3,265 of the 3,334
       misses are jets that their owner never reached.
     - high
     - Eight iterations on a 6-cycle loop, so the chain stays at 48 cycles
       (7.2, 7.4). This departs from the six jets per engine of the
       requirements, and the arithmetic is recorded in 7.2.
     - Matching study, 99.33 % (runs/2026-12-21-matching.md, met).
   * - DR19
     - An epoch bit per label does not clear labels: event e + 6 reads the
       label that event e left in the same context with the same epoch.
     - high
     - A per-event flag per group marks groups not yet tested, and every pass
       rewrites its group's labels (7.4).
     - Engine testbench, three events in flight (passing).
   * - DR20
     - The whole board needs 111 % of the LUT sites at pack. One engine maps
       to 9,589 sites, against 6,800 planned.
     - high
     - The lane store, the seed tree, the seed choice and the constituent pass
       were rebuilt (7.4, 7.5), the engine falls from 12,121 to 8,472 LUT
       sites out of context and the board packs at 81 %. The placement still
       fills 96 % of the slices and does not route (16).
     - Pack in CI, which fails when any resource is over capacity, and a flow
       test that packs 160 MULT18X18D and expects that failure (passing);
       runs/2026-12-21-area-fit.md (met at pack); first placement
       (runs/2026-12-21-full-pnr.md, open).
   * - DR21
     - The engine's event start fell 4 engine cycles after the event phase,
       because late arrivals were checked in whole engine cycles, so the
       output left at 856 UI with jet 0 stale.
     - high
     - Arrival checked in link cycles in each receiver, engine start moved 2
       cycles earlier, frame timer calibrated, and the sorter hands jet 0 over
       in the cycle it wins.
     - Board testbench, 840 UI and every word bit-exact (passing,
       runs/2026-12-21-top-sim.md).
   * - DR22
     - The output buffer is read by the framer in tx_sclk 1.79 ns after the
       engine writes jet 0, less than a distributed RAM write and read take,
       and after it at the phases of DR15.
     - high
     - The framer reads every word one link cycle later, 8.0 ns after the
       write at the default phases (interface 3.6, C23). Only the first beat
       of jet 0 keeps that read, and every other beat is read a link cycle
       earlier into a register, where the words have 7 ns or more.
     - Crossing check in CI (passing). With the output frame placed on board
       time, jet 0 is sampled 5.36 ns after its write at the latest event
       start, in simulation without routing delays (open until routed).
   * - DR23
     - A delayed copy of host request 1 that arrives after request 2 has been
       carried out differs from the last identifier, so it is carried out a
       second time (interface 4.1 as first written).
     - high
     - Only the 32,767 identifiers ahead of the last one are new, the older
       half is dropped (interface 4.6).
     - Murphi message model (make model, passing); host testbench case
       tests/cases/host/stale_copy.txt (passing).
   * - DR24
     - With the last identifier written when the response is stored, a copy
       that reaches the check while its original runs passes as new.
     - high
     - The last identifier is written at the check, marked pending until the
       response is stored (interface 4.6).
     - Murphi pipeline model (passing); host testbench case
       copy_during_execution.txt (passing).
   * - DR25
     - A repeat answered from the single response buffer just ahead of a new
       request leaves with words of the new request.
     - medium
     - A new request waits while a response is being sent (interface 4.6).
     - Murphi pipeline model (passing); host testbench, a request queued
       behind a slow one (passing). The case copy_then_next.txt passes but
       cannot reach the race in the RTL, where a request enters the FIFO only
       at its frame end.
   * - DR26
     - A lane trained on data frames takes the sync pattern from candidate
       words at taps inside the eye, so its runs break, it is centred next to
       a bit boundary, and a drifting lane then loses the region (section 5.1).
     - high
     - The tap after a passing one is checked at the recorded frame position
       first, and the centre at the position of the best run.
     - Long board testbench, files run with a board reset (passing, d263650,
       runs/2026-12-22-rx-fault.md). No case places a lane near a boundary on
       purpose.
   * - DR27
     - The engines and their multipliers spread over the die, because the
       device has its multipliers in three rows and the board uses 134 of
       156, so engine paths reach multipliers 100 tiles away.
     - high
     - Each engine and its axis unit are held in one half of the band around
       one multiplier row, in ring order (flow/floorplan.py, section 16).
     - Full-board place and route, routed on seed 1 at ddcda72
       (runs/2026-12-22-first-route.md).
   * - DR28
     - The strict legaliser of the static placer scatters the cells of a
       region that has little room to spare over the whole region. With
       bands of 22 slice rows, engines 1 to 4 had 1.8 to 2.7 times the
       wirelength of the engines of the top band, and router1 did not finish.
     - high
     - The bands are as tall as the multiplier rows allow, the lowest one down
       to the bottom of the die. The floorplan script checks that every
       region holds sites for its cells.
     - Full-board place and route, seed 1 routed in 4,119 s at ddcda72
       (runs/2026-12-22-first-route.md).
   * - DR29
     - The board testbench showed the event phase measured on one region's
       sync match and labelled with another, regions up to 5.25 link cycles
       apart counted in one group, an arrival window of 3 link cycles, a
       receive-side reset taken as a frame-start capture, the first events
       on a new phase flagged bad, and stale status entries shown aligned.
     - high
     - Every region measures its own frame start in board time. The
       majority, the phase time and the window of each event use these
       values to the UI, a capture cleared by a reset carries a clear valid
       bit, and aligned is the receiver's level held through two board
       periods (4.1, 4.2, 5.2).
     - Board testbench cases startup_phase, retake_20, retake_32,
       mistimed_keeps, window_late and window_early at 2 and 3 link cycles,
       side_reset, first_frames and stuck_lane, short and long sets
       (passing). Receive testbench with late frame starts, dropped
       alignment and cleared captures (passing).
   * - DR30
     - At a change of the event phase the transmit shift moved a cycle before
       beat 0 and a frame could start inside the one before, the last event
       on the old phase read its late words and status from the other half
       of the elastic buffer, and the first event on the new phase could
       start 88 cycles after the last one, while that event was still in the
       engines.
     - high
     - The shift moves with beat 0 and a frame at another shift waits for
       its next slot, the event count advances at every period end the
       timer runs through, and the first event on the new phase starts 108
       to 143 cycles after the last one (4.2, 11.6).
     - Board testbench cases lane_move, retake_20, retake_32 and
       side_reset_retake, every CRC and every frame around the change
       against the model (passing). The engine's assertion allows an
       off-cadence start only into empty engines.
   * - DR31
     - The host answered an ARP request that followed a request before that
       request's response was started, so the transmitter changed frame type
       mid-frame, and an eth_tx reset during a response lost the request
       waiting behind it.
     - medium
     - An ARP request waits for the response ahead of it, the transmitter
       takes no start while busy, and a reset sends only an access in
       progress back to the first header entry (interface 4.6).
     - Host testbench sweeps arp_behind_request and
       tx_reset_during_response (passing).
   * - DR32
     - A lane without transitions that started sending during its delay scan
       took the run that began at the tap where it started as its eye. Its
       delay was set a few taps from a data edge, and with lane 0 of the
       phase region the output left 1 UI later than before the outage.
     - high
     - A lane that shows no transition for a whole search window starts the
       scan again at tap 0 (5.1).
     - Receive testbench training cases, tap within 1 of a whole scan
       (passing). Board testbench cases restart_outage, restart_first_scan
       and restart_retake, output time at the pins (passing).
   * - DR33
     - A stop of lane 0 in the check of a tap, in the search at the recorded
       position or across a step failed that tap as a sync error, and the
       scan went on. The eye was split into shorter runs, the lane was set
       in the eye cut by the start of the scan, and the output left 1 UI
       early.
     - high
     - The count of link cycles without a transition runs in every state
       of the scan and across its steps, not only in the open search
       window (5.1).
     - Receive testbench stop cases, tap within 1 of a whole scan (passing).
       Board testbench cases stop_in_scan, stop_near_window and
       stop_late_in_scan, output time at the pins (passing).

