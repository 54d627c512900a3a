..
   ===========================================================================
   test_plan.rst : tests of the board, built and planned
   ===========================================================================

============================
Orangery L1T Test Plan
============================

1 Tests Built
=============

Every unit is tested against the stage of the bit-exact model that it
implements, by a testbench written from the specification without reading the
unit's RTL. The tests below exist in the repository. The state is that of the
run named in the README.

==========================  ===============================  =================
Test                        Covers                           Command
==========================  ===============================  =================
Model unit tests            formats, CRC, router, engine,    make model-cpp
                            axis, stitcher, sorter, sums,
                            directed cases
Host protocol models        request and replay rules of the  make model
                            host (interface section 4.6)
Matching study              physics target, 10,000 events    matching_study
Primitive models            ECP5 clock and I/O models        tests/primitives
Engine testbench            region_engine against the model  tb/engine/run.sh
Receive testbench           lanes, receivers, router, late   tb/rx/run.sh
                            frame starts, dropped
                            alignment, captures cleared by
                            a reset
Receive training cases      lanes silent from the reset or   tb/rx/run.sh
                            after a loss that start inside
                            a scan (lane 0 early, middle,
                            late, lane 2), stops of about
                            100 link cycles in a check and
                            across a step, frames of zeros
                            after the sync, against a whole
                            scan: tap within 1, same bit
                            position, a quarter eye from a
                            failing tap
Receive training, long      later starts after a loss, a     tb/rx/run.sh long
                            burst that stops inside a scan,
                            stops after a passing tap and
                            in the walk to the centre
Back-end testbench          axis, stitcher, sorter, framer   tb/back/run.sh
Host testbench              RGMII frames, ARP, requests,     tb/host/run.sh
                            drop rules, resets of each side
                            (eth_tx during a response), ARP
                            behind a request
Board testbench             orangery_top from pins to pins,  tb/top/run.sh
                            start-up phase, lane 0 moving a
                            UI, retakes, arrival window
                            edges, left PLL lock loss,
                            first frames, a lane never
                            toggling, every lane starting
                            again during a training scan,
                            every lane stopping for 777 ns
                            inside the first scan
Board testbench, long runs  divider start edges, engine      tb/top/run.sh long
                            clock phase, phase region, a
                            mistimed region aligned first
                            (DR14, DR15), board reset,
                            lanes starting in the first
                            scan and before a retake,
                            stops at other taps and phases
Four-state run              unknown outputs after reset      tb/top_icarus/run.sh
Constraint check            LPF against this documentation   make check-constraints
Crossing check              clock crossings of the netlist   make check-crossings
                            against interface 3.6
Planted faults              checks catch faults              make faults
Slice fill                  placement at or below the slice  make pnr
                            limit before routing
Floorplan regions           every region holds sites for     make pnr
                            its cells before placement
==========================  ===============================  =================

2 Tests Planned
===============

The tests below belong to units that are not built yet, or extend a testbench
that exists. Each names the rule of the specification or the review finding
that it must show.

=====================================  =======================================
Test                                   Must show
=====================================  =======================================
Commit in mid-traffic (DR7, DR13)      events in flight keep their bank, the
                                       model switches at COMMIT_EVENT, and a
                                       second commit during COMMIT_BUSY is
                                       refused
CRC error near a border (DR16)         a corrupt candidate of region 2 beside
                                       region 1 leaves engine 1's jets as the
                                       model computes with region 2 absent
Reference loss and return              idle frames with the fallback bit,
                                       retraining and data resuming without
                                       host action, at 840 UI
Wide-cone growth (DR8, DR17)           each unit within a tenth of its size,
                                       wide-cone pass through the same
                                       accumulators
Spy and playback (DR10)                100 events played back per region and
                                       150 output frames read over the host
                                       bus
Resets of each domain alone            the outcomes of specification 14.2 in
                                       mid-traffic and an access in the first
                                       cycle after each reset (the board
                                       testbench covers a left PLL lock loss
                                       only)
Host targets in the datapath           STATUS, RETRAIN, settings, counters
                                       and tables reached through the host,
                                       the RESET status from a domain in
                                       reset, interface 4.5 at the board
Netlist smoke test                     the board testbench on the synthesized
                                       netlist
=====================================  =======================================
