..
   ===========================================================================
   specification.rst : jet-finder board functional specification
   ===========================================================================

=====================================================
Orangery L1T Seeded-Cone Jet Finder, Specification
=====================================================

1 Design
========

The board receives the particle candidates of one collision event every 450 ns
from six phi regions that tile the full ring. It finds seeded-cone jets of
radius R = 0.4 in six region engines, resolves the jets found twice near the
six region borders, and sends the 12 leading jets with the hadronic sums to the
next trigger layer. The first output bit of an event leaves exactly 1.5 µs
after the first input bit of that event, whatever the event contains. The
device is an ECP5 LFE5U-85F, speed grade 8, in the CABGA554 package.

The datapath is listed below in the order of the data.

======  ====================================  ==========================
Step    Unit                                  Clock domain
======  ====================================  ==========================
1       Receive lane (30)                     rx_sclk of its side
2       Region receiver (6)                   rx_sclk, then engine
3       Halo router (1)                       engine
4       Region engine (6)                     engine
5       Axis division and jet correction (6)  engine
6       Stitcher (1)                          engine
7       Sorter and hadronic sums (1)          engine
8       Output framer and transmit lane (8)   tx_sclk
======  ====================================  ==========================

A host reaches the settings, tables, spy and playback buffers through a
register bus carried over gigabit Ethernet (RGMII). The ports, pins, clocks
and registers are given in the interface document.

The board is described by a bit-exact C++ model (section 17). Every jet, sum
and status bit that the RTL sends must equal the model.

2 Conventions
=============

2.1 Units
---------

The units below are used throughout.

==============  ===========================  ===============================
Quantity        Unit                         Note
==============  ===========================  ===============================
pT              0.25 GeV                     unsigned
eta             pi/720 (0.004363)            signed two's complement
phi             pi/720                       signed, one turn is 1,440 counts
link cycle      1/140 MHz (7.143 ns)         4 bits per lane
engine cycle    1/80 MHz (12.5 ns)
UI              1/560 MHz (1.786 ns)         one bit on one pair
event period    450 ns                       63 link cycles, 36 engine cycles
==============  ===========================  ===============================

A radius in the cone test is written in coarse units of 4 counts (0.01745).
R = 0.4 is 91.67 counts, or 22.92 coarse units, so its programmed square is
525. R = 0.8 gives 2,101.

2.2 Regions and the ring
------------------------

The global phi index is p = phi + 720, in the range 0 to 1,439. Region r
(0 to 5) owns the indices 240 r to 240 r + 239. Region 5 borders region 0
across the wrap at p = 0. The left neighbour of region r is region (r + 5)
mod 6 and its right neighbour is region (r + 1) mod 6.

2.3 Bit order
-------------

Fields are written MSB first on the wire. In a field table, bit 47 of a
48-bit word is the first bit sent.

3 Input Link
============

3.1 Lanes and beats
-------------------

Each region sends one frame per event on five LVDS pairs at 560 Mb/s. A frame
is 63 link cycles long. The 20 bits that the five lanes carry in link cycle k
of the frame (k = 0 to 62) form beat k. Frame bit b is sent in beat
floor(b / 20), on lane floor((b mod 20) / 4), as bit b mod 4 of that lane's
4-bit group, and bit 0 of a group is the first in time.

3.2 Frame layout
----------------

A frame holds 1,260 bits, laid out as below.

================  ==============  ============================================
Frame bits        Field           Content
================  ==============  ============================================
0 to 39           sync            0xBC on every lane, over beats 0 and 1
40 to 59          header          table 3.3
60 to 1211        candidates      24 words of 48 bits, word j at 60 + 48 j
1212 to 1259      CRC word        bits 47 to 32 zero, bits 31 to 0 the CRC
================  ==============  ============================================

Each lane sends its own sync pattern: its 8 bits in beats 0 and 1, in time
order, are 1, 0, 1, 1, 1, 1, 0, 0. The last candidate bit is sent in beat 60
and the frame ends with beat 62.

3.3 Header
----------

The 20-bit header has the fields below.

=========  ===============  ==================================================
Bits       Field            Meaning
=========  ===============  ==================================================
19 to 17   region           number of the sending region, 0 to 5
16 to 9    event number     source event count, modulo 256
8 to 4     count            number of non-null candidates, 0 to 24
3 to 1     reserved         sent as zero
0          idle             1 in an idle frame
=========  ===============  ==================================================

The board checks the region field. It does not check the event number, the
count or the reserved bits. All of them are kept in the input spy.

3.4 Candidate word
------------------

A candidate is one 48-bit word with the fields below.

=========  =======  ==========================================================
Bits       Field    Meaning
=========  =======  ==========================================================
47 to 34   pt       transverse momentum, 14 bits unsigned
33 to 22   eta      12 bits signed
21 to 11   phi      11 bits signed
10 to 8    type     particle type, carried to the spy only
7 to 0     spare    carried to the spy only
=========  =======  ==========================================================

A word with pt = 0 is a null candidate. A non-null candidate whose p lies
outside its region's range (including phi outside -720 to 719) is treated as
null and sets that region's out-of-region bit in the status word.

3.5 CRC
-------

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion. It covers frame bits 40 to 1211 (header and
candidates, 1,172 bits) in frame bit order. The check value of the ASCII
string "123456789" is 0x0376E6E7. A frame is bad if the CRC differs or if bits
47 to 32 of the CRC word are not zero.

3.6 Idle frame
--------------

An idle frame has the idle bit set, a correct region field and a correct CRC.
Its candidate words are ignored, so the event is an empty event of a good
region. A source sends idle frames while it has no data, and they are enough
for training.

4 Event Timing
==============

4.1 Event phase and arrival offsets
-----------------------------------

The board keeps one event phase, a link-cycle count modulo 63. Event e starts
at T(e) = T0 + 63 e link cycles. Region r has a programmed arrival offset
A(r) of 0 to 4 link cycles (register ARRIVAL_OFFSET, reset value 0), measured
when the system is commissioned against the earliest region, so the smallest
offset is 0. The first bit of region r's frame for event e is expected at
T(e) + A(r), and it is accepted inside a skew window of plus or minus 2 link
cycles around that time. A region outside the window is misaligned.

The window is checked on the frame start that each region measures in board
time (section 4.3) for every frame, less 4 A(r) UI. A frame whose start lies
within 8 UI of the phase time, modulo the event of 252 UI, is inside the
window at every clock phase, and one 9 UI or more away is outside it.

4.2 Taking the event phase
--------------------------

After a reset, and after the reference clock returns, every region trains
(section 5). Each aligned region then reports its frame start F(r) once per
frame, with its marker, which its receiver raises MARKER_BEAT - A(r) beats
after the frame start, or for the first frame after alignment with a pulse at
the same beat. F(r) is the board time of the frame start less 4 A(r) UI
(section 4.3), so every region inside the window gives an F(r) within 8 UI of
the phase time. The engine keeps each region's last F(r) for 4,096 to 8,192
event periods (1.84 to 3.69 ms), longer than a region's training (1.23 ms in
the board testbench with every tap of the delay line scanned), so a region
that aligned and was then retrained still counts for its phase. A report
cleared by a reset of its receive side is not a report, and the kept F(r) of
that region stays.

For each region a with a kept F(a), N(a) is the number of kept regions whose F
lies within 8 UI of F(a), modulo 252 UI (a counts itself). The engine counts
N(a) for one region per engine cycle, in board cycles 1 to 6 of each event
period, and holds back new reports from the last board cycle of the period
before until the counts are done, so that every count of a period sees the
same values. The region with the largest N(a) is found, with ties to the
lower region number, once among all kept regions and once among the regions
that reported in this or the last event period (the pick). The event phase is
taken from the pick at the end of the first period whose counts include every
region, or 16 event periods after the first report, whichever is first. While
the frame start of the phase region is awaited, after a take or a retake, the
choice moves to the pick at the end of each period in which the pick's N is at
least the N of the awaited region. A kept F(r) still counts in N of the
others, so a region that is retrained, as after a reset of its receive side,
supports the phase but is not waited for.

The phase is retaken when, in 4 event periods running, the largest N(a)
exceeds the N of the region that gives the phase. This happens when one
mistimed region aligned first after a reset. Regions align at different times
after a reset, usually more than 16 event periods apart, so the phase region
is the one found among those aligned at that time. The output is exact
against its T(e), and it moves between resets by the difference of the
regions' arrivals, up to 2 link cycles.

The phase time is F of the phase region. After a take or a retake, the next
report of the phase region gives it at once. While the phase stands, a new F
of the phase region is taken once two of its reports running agree on it.
Reports give a phase time only after the phase has been taken (steps MEASURE
and RUN), never while the reports are being collected (SEARCH).

Every status entry of a frame carries the frame's F(r). At the status read of
an event the halo router marks a region misaligned, and its event bad, when
that F(r) lies more than 8 UI from the phase time of the event. The phase time
is kept per event parity, because the phase can move between an event's start
and its status read. While the phase stands, and not while it moves, the
engine also retrains a region whose report lies more than 8 UI from the phase
time. It compares the reports of the period with the phase time in board
cycle 7.

A phase is used only once the frame start of its region has been measured to
the UI (section 4.3). To change it, the engine lets the last event on the old
phase start and runs its timer on into the next event period without starting
an event. The event count that selects a half of the elastic buffer advances
at that period end as at any other, so the late reads and the status of the
last event are taken from its own half. The timer is then held at cycle 7 and
released so that the first event on the new phase starts 108 to 143 engine
cycles after the last one on the old phase. The event tag changes at its
timer value in every period of the released timer, the first one included.
An event stays in the region engines until cycle D = 107 (section 13), and
their loop schedule restarts at every event start, so an event may start off
the 36-cycle cadence only while no event is in the engines.

The board event number (section 11.2) steps at the old cadence in the three
periods after the last event on the old phase. The first event on the new
phase steps it once more only when it starts 126 engine cycles or more after
that event, so that the number follows the input periods. The input frames of
two event periods are not processed when the new phase starts 108 to 125
cycles after the old one, and those of three periods when it starts 126 or
more cycles after it, as it does whenever the event start moves earlier by an
engine cycle or more. The output frames of a phase change are given in
section 11.6.

4.3 Latency
-----------

The first output bit of event e (output frame bit 0, on output lane 0) leaves
the board exactly 210 link cycles after T(e), which is 840 UI or 1.5 µs. This
holds at every occupancy, after every reset and after every loss and return
of the reference. T(e) is the start of frame bit 0 on lane 0 of the phase
region, as its receiver samples it, less 4 A(r) UI.

The receiver samples bit 0 at the board UI edge that falls inside the bit
after the lane's delay and labels it with the edge one UI earlier. T(e)
therefore lies L after bit 0 reaches the pin (less 4 A(r) UI), where L is the
delay at the lower edge of the eye in which the lane samples (section 5.1).
Eyes repeat every UI along the scan of 127 taps of 25 ps (1.78 UI). The eye
chosen is the first whole eye, whose lower edge lies in the first UI of the
scan, or, where no whole eye fits, the longer of the two cut by the ends of
the scan, whose lower edge lies between -0.22 and 1 UI. The first output bit
therefore leaves between 839.78 and 841 UI after frame bit 0 reaches the pin,
less 4 A(r) UI. The range holds for a scan of lane 0 free of bit errors and of
gaps that leave a transition in every search window, since these can split an
eye (section 5.1). A stop starts the scan again and leaves the range as it is.
The figure is the same for every event while the phase region's lane 0 stays
trained, and it changes only when that lane is trained again.

Each link-cycle clock (rx_sclk of each side and tx_sclk) is divided by a
CLKDIVF from a 280 MHz edge clock whose edges meet the reference. A divider
can start on either edge of its edge clock, so each link-cycle clock is known
against the reference to 2 UI only. The engine clock may likewise start one
VCO cycle (1 UI) off its programmed phase. No crossing between these clocks
carries the latency. Every clock instead measures its own edges in board
time, which is a reference period number from 0 to 17 (an event is 18
reference periods) and the UI into that period, from 0 to 13.

Board time is built from the three signals below.

==================  =========================================================
Signal              Source
==================  =========================================================
reference marker    CLKOS2 of each reference PLL, 40 MHz, rising 11 UI after
                    the CLKOP edge that meets the reference. The rise starts
                    a reference period.
board cycle         count of engine cycles modulo 36 from the engine reset.
                    After the reset the engine makes even cycles start on
                    the engine edges that meet the reference, where it
                    samples the right marker high.
board toggle        changes at board cycle 0, which lies 3 UI into
                    reference period 0
==================  =========================================================

Each link-cycle clock samples the marker of its own PLL (the left receive
side the left PLL's, the right receive side and the transmit side the right
PLL's). The marker period of 14 UI is 3.5 link cycles, so successive rises
are seen alternately 3 and 4 cycles apart. A rise seen 4 cycles after the one
before it was sampled 3 UI after it, and one seen 3 cycles after it was
sampled 1 UI after it. This gives the UI of every edge within its reference
period, and the board toggle gives the period number. Because the marker
rises 11 UI after a reference edge, its edges lie 1 UI from every edge of a
link-cycle clock of its own PLL and 3 UI from every engine edge, and a divider
edge or an engine clock that starts one edge or one VCO cycle off changes
which cycle sees a rise but not the board time found.

Every region searches its own lane 0 with the sync search of the receive lanes
and keeps the result for seven cycles. At each of its reports it takes the
board time of its side in the report cycle, adds the bit position of frame bit
0 found 5 - A(r) cycles earlier, and subtracts 4 UI when lane 0 is read from
its delayed copy (found a cycle earlier). The report comes MARKER_BEAT link
cycles after the region's own view of the event phase, so the result is the
frame start less 4 A(r) UI, plus a fixed delay that the event start allows
for. This frame start goes to the engine (section 4.2) and into the region's
status entry of the frame. The engine starts its events on the first engine
edge at or after a fixed board time from the phase time. The transmit side
starts each output frame on the tx_sclk edge that lies 0 to 3 UI ahead of the
frame start plus 840 UI less its pipeline, and its output lanes delay the
stream by the remaining 0 to 3 UI ahead of the ODDRX2F. Since 840 UI is 60
reference periods, the output frame starts at the same UI of its reference
period as the input frame, 6 periods later modulo 18.

Board time depends on the marker phase and on the fixed delays of the sample
paths, not on which edges the clocks started on. The marker must reach every
sampling flip-flop within 1 UI of its nominal place against that clock's
edges. Both reference PLLs take the reference through the same DCCA and the
primary clock network, so a phase region on either side gives the same output
time. The routed delay from the pin to each PLL input is 0.250 ns on the
board (interface section 5.1). nextpnr gives the network itself no delay, so
the difference between its branches to the two PLLs is assumed, not
measured, and must stay well below 1 UI.

5 Receive Lanes and Region Receiver
===================================

5.1 Training
------------

Each lane has a DELAYF of 128 taps ahead of a 1:4 IDDRX2F. A lane trains on the
sync pattern. It steps the delay over its range, and at each tap checks whether
the 8-bit pattern is found at one fixed bit position, 63 link cycles apart, in
4 consecutive frames. The eye is the first longest run of taps that pass. The lane
sets its delay to the centre of the eye and records the bit position of frame
bit 0, which the fabric bit aligner then applies. A lane is trained when it has
passed 4 further consecutive frames at the chosen tap.

Candidate words can hold the sync pattern, so a lane that trains on data
frames checks each tap after a passing one at the recorded frame position
first, and the centre at the position of the best run. Only when the pattern
is not there within one search window is the tap searched at every position.

The search window at a tap (65 link cycles) is longer than a frame, and the
sync holds transitions, so a sending lane never goes a whole window without
one. The longest constant run a lane can send is 246 UI (61.5 link cycles),
from the two zeros that end the sync to the end of a frame of zeros. A lane
that shows no transition for a whole window has stopped. The trainer watches for a stop in every
state of its scan and across the steps between taps, and in the walk to the
centre and the confirmation there. A stop ends the scan at once, and the scan
starts again at tap 0. A lane that starts or stops sending during a scan is
therefore set from a scan in which it sent at every tap, and only the first
tap of that scan can have seen part of a window.

A gap in sending is a stop when it fills a search window together with the
constant bits of the frames on either side, so a gap of a few link cycles over
the sync of an idle frame is one. A gap that leaves a transition in every
window fails the taps whose sync or search window it covers, as a bit error
does, and the scan goes on. The eye can then be split into shorter runs, and
the lane can be set away from the centre of the eye or in another eye
(section 4.3).

A region is aligned when its five lanes are trained and their frame starts
agree within one link cycle. The region receiver removes the lane skew, so that
beat k of all five lanes is written together.

5.2 Errors and retraining
-------------------------

The conditions below make a region's event bad. A bad region's candidates are
not used anywhere on the board in that event (section 6.4).

==============================  ===============================================
Condition                       Action
==============================  ===============================================
CRC error (section 3.5)         event bad, region retrained
sync pattern missing on a lane  event bad, region retrained (sync loss)
lane has no transitions         event bad, region retrained (lost lane)
region field wrong              event bad, region retrained
misaligned (section 4.1)        event bad, region retrained
region not aligned              event bad
region disabled by the host     event bad, no retraining
==============================  ===============================================

A region counts as aligned for an event only when its receiver stayed aligned
through the two whole board periods before the status read and up to it, and
the status entry carries the event's tag. The status entries of a region that
stopped writing can then never be taken for a later event, and a region that
aligns again is used once it has stayed aligned for two board periods. The
first events on a new phase are used like any other.

Retraining affects only the region concerned. The other regions and the event
phase are not disturbed, except through the rule of section 4.2.

5.3 Crossing into the engine domain
-----------------------------------

Each region receiver decodes the frame into 48-bit words in rx_sclk and writes
them into an elastic buffer. The engine domain reads the buffer at a fixed
schedule that assumes the latest arrival, A(r) = 4 and the late side of the
skew window, for every region. It never reads on "not empty". All six regions
are therefore seen in the engine domain at the same engine cycles, and the
latency does not depend on the arrival offsets.

6 Halo Router
=============

6.1 Engine frame
----------------

Each engine works in a local phi frame u = (p - 240 r + 184) mod 1,440. The
frame is 608 counts wide: the left halo is u = 0 to 183, the own region 184 to
423 and the right halo 424 to 607. The halo width of 184 counts covers 0.8
beyond each border.

6.2 Slots
---------

The engine holds 72 slots in three groups of 24, fixed by source. Slot number s
= 24 g + i, where i is the word position in the source frame and g is the
group given below.

=====  ===========  ================================  ===========================
g      Group        Source                            Present when
=====  ===========  ================================  ===========================
0      own          word i of region r                non-null
1      left halo    word i of region (r + 5) mod 6    non-null and 0 <= u < 184
2      right halo   word i of region (r + 1) mod 6    non-null and 424 <= u < 608
=====  ===========  ================================  ===========================

A slot that is not present takes no part in the event.

6.3 Seed band
-------------

Every present own slot may seed. A halo slot may seed only inside the seed band
B (register SEED_BAND, reset value 92, effective value min(B, 119)): a left halo
slot when u >= 184 - B and a right halo slot when u < 424 + B. The rest of the
halo takes part only as constituents. Without the band, seeds owned by the
neighbours use up the engine's iterations and its own leading jets are missed.
Because B is below half a region (120 counts), a seed can be found by its owner
and by at most one neighbour.

6.4 Bad regions
---------------

A region whose event is bad is treated as empty for that event. Its slots are
not present in its own engine nor in the halos of its two neighbours, and
they are excluded from the first-seed maximum. Its own engine can then seed
only candidates of its good neighbours inside its seed band, and the stitcher
treats those jets as neighbour copies. The neighbours' jets near its borders
are formed from their own candidates. The engines therefore start the loop only after every region's
CRC result is known.

7 Region Engine
===============

7.1 Cone test
-------------

The cone test uses coarse coordinates: eq = eta >> 2 (arithmetic shift, 10 bits
signed) and uq = u >> 2 (0 to 151). For a slot c and a seed s,

* d_eta = min(abs(eq(c) - eq(s)), 63)
* d_phi = min(abs(uq(c) - uq(s)), 63)
* c is inside the cone when d_eta^2 + d_phi^2 <= R2.

R2 is the register R2_NARROW (reset value 525). Its effective value is
min(R2, 900), which keeps a cone inside the own group and the halo group on the
seed's side (section 7.2).

7.2 Iterations
--------------

The engine runs exactly eight iterations per event, k = 1 to 8. Every slot
carries a label, 0 before the first iteration. A slot is free when it is
present and its label is 0.

1. The seed is the free slot with seed permission and the largest pt. Ties go
   to the lower slot number. If there is none, jet k is null and the iteration
   changes nothing.
2. The side of the seed is left when its u is below 304 and right otherwise.
3. Every free slot of the own group and of the halo group on the seed's side
   that is inside the cone of the seed gets label k. The seed itself is inside.
   The halo group on the other side is not tested.

The seed of the first iteration is the maximum taken while the event loads, and
it is the same slot that rule 1 selects.

The requirements ask for up to six jets per engine and for 99 % of the 12
leading jets of the unsegmented pass to be matched. On the generated events
the two cannot both hold. With six iterations the model matches 97.08 % of
those jets, and 3,265 of its 3,334 misses are jets that their owner engine
never reached. Seven iterations give 98.60 % and eight give 99.33 % (matching
study of 2026-12-21, 10,000 events). The matching target is the figure that
the next trigger layer depends on, so it is kept, and the engine runs eight
iterations. The loop period of 6 cycles (section 7.4) keeps the chain at 48
cycles, as long as six iterations at the planned 8 cycles, so the latency of
1.5 µs is kept too.

7.3 Owner mask
--------------

Bit i of the owner mask is set when own slot i has a label k whose seed lies in
the own group. A slot labelled by a jet seeded in a halo does not set its bit,
because such a jet belongs to a neighbour and may be dropped by the stitcher
(section 9). The mask is sent to the stitcher with the jets.

7.4 Loop schedule
-----------------

The loop datapath has 24 lanes. Lane i holds slot i of each group for three
event contexts in distributed RAM, with the context and group as a read address
shared by all lanes. One iteration passes two groups through the lanes in two
engine cycles: the own group, then the halo group on the seed's side. The
maxima of the two tested groups and the held maximum of the untested group give
the next seed.

The loop period is 6 engine cycles and holds three slot pairs, at cycles 0 and
1, 2 and 3, 4 and 5 of the period. The event period of 36 cycles is six loop
periods, so every event starts at the same point of the loop period. Even
events use slot pair 0 and odd events slot pair 1. An event's chain of eight
iterations lasts 48 cycles, longer than one event period, so two events are in
the loop at once. Slot pair 2 is idle and is kept for the wide cone (section
12). The event being loaded writes the third context.

The seed of iteration k + 1 must therefore be known 6 cycles after iteration k
passes its own group through the lanes. The recurrence holds the cone test of
both groups, the two 24-input maxima and their combination with the held
maximum of the untested group.

Labels are kept in a separate lane RAM. The labels of an event's context are
cleared one group per cycle in engine cycles 1, 2 and 7 of the event, when no
pass writes labels, and a pass then writes only the slots it labels. Each event
also keeps one flag per group that records whether any pass has tested that
group yet, which the constituent pass uses to skip a group that no iteration
reached.

The lane RAM holds the coarse coordinates and the pt of each slot in 32 bits.
The pt of a slot that may not seed is stored as zero, and a slot that is not
present is stored with a coarse u of 192 or more, which no cone reaches. The
maximum tree carries only the key and the slot index. The coarse positions of
the slots are also written into a block-RAM store at load, and the position of
each group's winner is read there in the cycle of the tree's last stage.

7.5 Constituent sums
--------------------

For each non-null jet k the engine sums over every slot with label k, halo
slots included:

* S = sum of pt (21 bits unsigned, at most 72 x 16,383)
* E = sum of pt x eta (33 bits signed)
* F = sum of pt x u (31 bits unsigned)

The sums use the full coordinates, which are kept in an EBR copy of the slots.
The pass reads 8 slots per cycle, forms the products in 16 multipliers and
sums each of its 8 lanes by label into a small RAM, and the eight lane totals
are then merged in 8 steps. With eight labels the merge takes 8 cycles
whatever the pass width, so a pass of 6 slots per cycle would end later.

7.6 Engine interface
--------------------

The engine works on a fixed schedule counted in engine cycles from the start of
each event, which the event-start strobe marks every 36 cycles. Its ports are
listed below (module region_engine, engine clock).

=================  =====  ====  ===============================================
Port               Dir    Bits  Meaning
=================  =====  ====  ===============================================
event_start        in     1     cycle 0 of an event, every 36 cycles
event_bank         in     1     settings bank of the event starting
r2_bank            in     2x13  effective R2_NARROW of banks 0 and 1
load_valid         in     1     load_index and load_slot hold word i
load_index         in     5     word position i
load_slot          in     3x    slot i of groups 0, 1, 2 (present, allowed,
                                pt 14, eta 12, u 10)
good_valid         in     1     region_good is valid (cycle G)
region_good        in     3     own, left and right source regions good
jets_valid         out    1     jets and owner_mask are valid (cycle D)
jets               out    8x    valid, seed slot 7, S 21, E 33, F 31
owner_mask         out    24    section 7.3
=================  =====  ====  ===============================================

Word i reaches the engines at engine cycle L(i) = ceil((floor((107 + 48 i) /
20) + 12) x 4 / 7) of its event, which is 10 for word 0 and 42 for word 23.
The 12 link cycles cover the largest arrival offset, the late side of the skew
window, and the receiver's gearbox, decoding and crossing. The region-good
flags follow at G = 43. D is fixed by the engine's pipeline and is given in
the latency budget. The jets and the owner mask hold their values from the
jets_valid cycle until the next event's jets_valid, so that the units behind
the engine need no input registers. A slot that is not present, or whose source region is not
good, takes no part in the event.

8 Axis Division and Correction
==============================

8.1 Axis
--------

The axis is E / S and F / S, formed with a reciprocal table so that every step
is exact in integers:

1. n is the position of the leading one of S (0 to 20).
2. m = S >> (n - 9) when n >= 9, and S << (9 - n) otherwise, so 512 <= m <= 1023.
3. RECIP(m) = floor(2^25 / m), a 512-entry table of 17-bit values.
4. E' = E >> (n - 5) when n >= 5 and E << (5 - n) otherwise (arithmetic shift).
   F' is formed from F the same way. E' fits 18 bits signed and F' 17 bits.
5. eta_axis = (E' x RECIP(m) + 2^20) >> 21, limited to -2,048 to 2,047.
6. u_axis = (F' x RECIP(m) + 2^20) >> 21, limited to 0 to 607.
7. p_axis = (u_axis + 240 r - 184) mod 1,440, and phi_axis = p_axis - 720.

Step 2 keeps 10 significant bits of S, so the axis has a relative error of
at most 2^-9, which is 1.2 counts at eta = 600 and 4 counts at the limit of
2,048. Steps 4 and 5 add less than 1/16 count.

8.2 Correction
--------------

The raw jet pT is P = min(S, 65,535). The correction factor is read from a
table of 512 entries of 12 bits, binned in eta and pT, where 1,024 is a factor
of 1:

* eta bin = min(abs(eta_axis) >> 7, 15)
* pT bin = min(P >> 6, 31)
* factor = CORRECTION[32 x eta bin + pT bin]
* pt = min((P x factor) >> 10, 65,535)

The table is written by the host (section 15) and resets to 1,024 in every
entry. A jet whose corrected pt is 0 is treated as null from here on.

8.3 Jet record
--------------

Each engine sends the stitcher eight jet records per event, with the fields
below, and its owner mask.

==============  ======  =======================================================
Field           Bits    Meaning
==============  ======  =======================================================
valid           1       non-null jet with pt > 0
pt              16      corrected pT
eta             12      eta_axis
phi             11      phi_axis
seed group      2       g of the seed slot
seed index      5       i of the seed slot
==============  ======  =======================================================

The owner region of the seed is r for g = 0, (r + 5) mod 6 for g = 1 and
(r + 1) mod 6 for g = 2. The seed identity is 24 x owner region + seed index.

9 Stitcher
==========

9.1 Rule
--------

A jet seeded in the own group (owner copy) is always kept. A jet seeded in a
halo (neighbour copy) is kept only when bit i of the owner region's mask is
clear, where i is the seed index. The owner's bit is set when one of the
owner's own-seeded jets seeded or removed that candidate, so the owner's jets
already hold that energy. A clear bit means that the owner ran out of iterations
or removed the candidate only with a jet that the stitcher itself may drop.

Two kept jets never share a seed identity. An owner copy sets the owner's bit,
and only one neighbour can see a seed (section 6.3).

9.2 Split energy
----------------

The energy of a jet near a border is split between two regions at the input.
The board merges it inside the owner engine: the halo of 184 counts holds every
candidate within 2R of the border, so the owner engine sees the whole cone of
every seed it owns, on both sides of the border, and its jet sums the energy of
both regions. The neighbour engine sees the same cone and makes a second copy
of the same jet. The stitcher merges the two copies by keeping one of them
whole, the owner's where the owner has the jet, because adding the copies would
count each constituent twice. Where only the neighbour found the jet, its copy
already holds the energy of both sides. The stitcher therefore performs no
arithmetic on pT.

9.3 Example
-----------

Regions A and B share a border and all candidates have equal eta. B holds 100
GeV at 100 counts from the border and 60 GeV at 20 counts, and A holds 50 GeV
at 40 counts. Engine B seeds the 100 GeV candidate, removes the 60 GeV one and
then seeds A's 50 GeV candidate from its halo. Engine A cannot seed the 100 GeV
candidate (outside the seed band), so it seeds B's 60 GeV candidate and removes
its own 50 GeV one with it. The stitcher drops A's jet, since B's mask shows the
60 GeV candidate removed by B's own jet. A's mask bit for the 50 GeV candidate
is clear, because only a halo-seeded jet removed it, so B's copy of the 50 GeV
jet is kept. The unsegmented pass also finds the 100 and 50 GeV jets.

10 Sorter and Hadronic Sums
===========================

10.1 Sorting
------------

The sorter orders the kept jets (at most 48) by pt, largest first, with ties
to the lower seed identity. The first 12 are sent, and unused jet words are
zero. The number of kept jets goes in the status word.

10.2 Sums
---------

The sums are formed from the 12 jets sent. A jet contributes when its pt is
above HT_THRESHOLD (reset value 120, 30 GeV) and abs(eta) <= HT_ETA_MAX (reset
value 550, an eta of 2.4).

* HT = min(sum of pt, 65,535)
* X = sum of pt x COS(phi), Y = sum of pt x SIN(phi)
* MHx = sat16((-X) >> 11) and MHy = sat16((-Y) >> 11)

COS(phi) and SIN(phi) are round(2048 cos(pi phi / 720)) and round(2048
sin(pi phi / 720)), 13 bits signed, held in a table indexed by phi + 720. The
table is generated by tools/gen_tables.py and used by the RTL and the model
alike. The shift is arithmetic, and sat16 limits to -32,768 to 32,767.

11 Output Link
==============

11.1 Frame layout
-----------------

An output frame is 63 link cycles on four pairs, so a beat is 16 bits and a
frame 1,008 bits. Frame bit b is sent in beat floor(b / 16), on lane
floor((b mod 16) / 4), as bit b mod 4 of that lane's group. The frame is laid
out as below.

================  ==============  ============================================
Frame bits        Field           Content
================  ==============  ============================================
0 to 31           sync            0xBC on every lane, over beats 0 and 1
32 to 47          header          table 11.2
48 to 623         jets            12 jet words, word j at 48 + 48 j
624 to 671        sums            table 11.4
672 to 719        status          table 11.5
720 to 959        idle            zero
960 to 1007       CRC word        bits 47 to 32 zero, bits 31 to 0 the CRC
================  ==============  ============================================

The CRC is the CRC-32/MPEG-2 of section 3.5 over frame bits 32 to 959. The
first jet word starts in beat 3, the sums in beat 39 and the status word in
beat 42.

11.2 Header
-----------

The 16-bit output header has the fields below.

=========  ===============  ==================================================
Bits       Field            Meaning
=========  ===============  ==================================================
15 to 8    event number     board event count, modulo 256
7 to 2     reserved         zero
1          fallback         1 while the transmit clock is the local oscillator
0          idle             1 in an idle frame
=========  ===============  ==================================================

11.3 Jet word
-------------

A jet word has the fields below.

=========  ===============  ==================================================
Bits       Field            Meaning
=========  ===============  ==================================================
47 to 32   pt               corrected pT, 16 bits unsigned
31 to 20   eta              12 bits signed
19 to 9    phi              11 bits signed
8 to 6     seed region      owner region of the seed
5 to 1     seed index       word position of the seed in its source frame
0          neighbour copy   1 when the jet was found by a neighbour engine
=========  ===============  ==================================================

11.4 Sums word
--------------

The sums word has the fields below.

=========  =====  ============================================================
Bits       Field  Meaning
=========  =====  ============================================================
47 to 32   HT     16 bits unsigned
31 to 16   MHx    16 bits signed
15 to 0    MHy    16 bits signed
=========  =====  ============================================================

11.5 Status word
----------------

The status word has the fields below. Region r is bit r of each mask.

=========  ================  =================================================
Bits       Field             Meaning
=========  ================  =================================================
47 to 42   bad               region's event not used (section 5.2)
41 to 36   idle              region sent an idle frame
35 to 30   out of region     region sent a candidate outside its range
29 to 24   kept jets         number of jets kept by the stitcher, 0 to 48
23         settings bank     bank used by this event (section 15)
22 to 17   aligned           region aligned and its entry of this event read
16 to 0    reserved          zero
=========  ================  =================================================

A bad region's idle and out-of-region bits are zero.

11.6 Idle frames and reserved pairs
-----------------------------------

An idle output frame has the idle bit set, zero words and a correct CRC. The
board sends idle frames after a reset until the first event has passed the
whole pipeline, and while the reference is lost. Their event number is free
and may repeat. Output pairs 4 to 7 are reserved for the wide-cone collection
and send idle frames, with the same event number and in step with the jet
lanes, each frame starting at the same UI, until it is built.

At a phase change (section 4.2) the frame of the last event on the old phase
is sent complete, and no later frame starts on the old phase. The first frame
on the new phase starts in the first slot whose beat 0 comes at least one link
cycle after the last beat of that frame, or directly after it when both frames
have the same UI shift. One or two idle frames, numbered just below the first event on the
new phase, come ahead of its frame.

Every output lane is held low between frames. A frame follows the one before
it without a gap only when both have the same UI shift (section 4.3), because
another shift would cut or repeat the last UIs of the frame before. Such a
frame waits for its next slot instead.

12 Wide-Cone Collection
=======================

The wide-cone collection (R = 0.8) is a later change, and its rules are fixed
here so that the current design leaves room for it. It uses slot pair 2 of the
loop, which is idle now. A wide-cone iteration tests all three groups, so it
passes the lanes in two successive loop periods and one wide-cone chain runs at
a time. Its recurrence is then 12 cycles, and the chain has three iterations
per event, with R2_WIDE (reset value 2,101) and its own label RAM. Its constituent sums are
formed by a separate 12-cycle pass through the same multipliers and
accumulators as the R = 0.4 pass, placed in the pass unit's idle cycles, so no
second set of accumulators is needed. Its jets are stitched, sorted and framed
like the R = 0.4 jets and sent on output pairs 4 to 7 with the same latency.
No unit may grow by more than a tenth for this change.

13 Latency Budget
=================

The budget below counts engine cycles from the event start, the engine's
cycle 0, and is the schedule that every unit is built to. The event start
falls on the first engine edge at or after T(e) + 9 UI (section 4.3), which is
1.29 to 2.14 engine cycles (16.1 to 26.8 ns) after T(e), depending on where
T(e) lies against the engine clock. The rows marked planned are targets until
the unit's RTL gives its real depth.

======================================================  ======  ========  =======
Step                                                    Cycles  Ends at   State
======================================================  ======  ========  =======
Last region's frame ends (63 + 4 offset + 2 skew link)  39.4    38.1      fixed
Gearbox, CRC result, elastic buffer crossing            4.9     43        built
Good-region mask applied, first seed                    1       44        built
Eight iterations, the last ending with its labels       46      90        built
Constituent pass, 8 slots per cycle, and lane merge     17      107       built
Axis division and correction                            10      117       built
Per-engine order and stitch result                      1       118       built
Sorter, jet 0 written to the output buffer              1       119       built
Jet 0 read by the framer, at the latest event start     0.4     119.4     built
First jet bit leaves (beat 3, 852 UI after T(e))        0.2     119.6     fixed
======================================================  ======  ========  =======

The last region's frame is counted from the earliest event start, and the
read of jet 0 from the latest, so these are the tight cases at the two ends.
The output frame leaves at a board time computed from T(e), not from the
event start. No synchronizer latency lies between them, and the 0.86 engine
cycles over which the event start can fall is the only variation.

The stitch decision depends only on seed identities and owner masks, which are
final when the loop ends, so it is formed during the constituent pass and adds
no latency. The sums word is due in beat 39, about 20 engine cycles after the
first jet, so the sums are formed while the jets are sent. Odd events run in
slot pair 1, two cycles after even events, and the pass starts at the odd
events' time for both, so the engine's result is at D = 107 for every event.
The wide-cone chain ends at cycle 80 and its pass at 95, so it meets the same
deadline.

The margins at the two ends were found in simulation without routing delays.
With the event start 14 UI after T(e), a board testbench run with a monitor
of the output buffer read jet 0 7.14 ns after it was written, so at the
latest start (15 UI) the margin is 5.36 ns. The receive testbench measured
16.47 ns from the write of the latest region's last word to its read with the
event start 28.3 ns after T(e), so at the earliest start (16.1 ns) that margin
is 4.24 ns. Both are of the order of a distributed RAM write and the fabric
routing on the device, and they have not been checked after routing.

14 Clocks, Resets and Reference Loss
====================================

14.1 Domains
------------

The clock domains are listed in the interface document. Every crossing is
synchronized even where both clocks come from one reference. The datapath
crossings are elastic buffers read at a fixed schedule, and control crossings
are toggle handshakes or Gray-coded pointers.

14.2 Resets
-----------

Each domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset. The effect of each reset on its own is given below.

================  ============================================================
Reset             Effect
================  ============================================================
rx_sclk of side   that side's lanes retrain, its regions are bad until aligned,
                  the event phase is kept if another region still supports it
engine            events in flight are lost, output sends idle frames, host
                  accesses to engine registers end with an error status, the
                  engine restarts at the next event boundary after release
tx_sclk           output pairs are held low, then send idle frames until the
                  next event boundary
eth_rx            packets being received are lost
eth_tx            the host and its pending access are reset, the datapath runs
                  on with its committed settings
osc               the reference-loss detector restarts and assumes the
                  reference present
================  ============================================================

A host access in the first cycle after a reset ends is accepted and completes
normally.

14.3 Reference loss and return
------------------------------

The reference is lost when the osc domain sees no edge of a 40 MHz-derived
toggle for 64 osc cycles, or when either reference PLL is unlocked. The
transmit edge clock then switches to the link PLL through the ECLKBRIDGECS,
the transmit domain is reset, the engine domain is held in reset and the
outputs send idle frames with the fallback bit set. When the reference has been
present and both reference PLLs locked for 2^16 osc cycles (2.6 ms), the inputs
retrain, the event phase is taken again (section 4.2), the edge clock switches
back and data frames resume, without host action.

15 Settings and Commit
======================

Every datapath setting that the host can write has two banks: R2_NARROW,
R2_WIDE, SEED_BAND, HT_THRESHOLD, HT_ETA_MAX, the region enable mask, the
playback select and the correction table. The host writes the shadow bank.
Writing COMMIT makes the shadow bank active from the next event boundary on.

Each event takes the number of the active bank when its load begins and keeps
it to the end. Every unit, and every slot pair of the loop, selects its
settings by the event's bank. A commit therefore never changes the settings of
an event in flight, even though an event spends 120 cycles in the pipeline and a
new one starts every 36. The number of the first event that uses the new bank
is latched in COMMIT_EVENT.

After a commit, the old bank is still used by the events in flight for four
event periods, and it is then loaded with a copy of the new active bank. Until
the copy is done (COMMIT_BUSY), writes to the shadow bank and a further commit
end with a busy error and change nothing.

16 Resource Budget
==================

The budget below sets the requirements' estimate beside the figure measured in
the whole-board synthesis of commit c3192ec (hierarchy kept, synth_ecp5
-nowidelut). Sites count LUT4 plus two for each CCU2C and six for each
DPR16X4, which is what each takes in the device's LUT sites. The requirements'
figures are estimates and neither a floor nor a ceiling.

=================================  ==========  ========  ======  =====  ======
Unit                               Estimate    Sites     FF      EBR    MULT18
=================================  ==========  ========  ======  =====  ======
Receive lanes and receivers (6)    4,500       4,491     2,550   12     0
Region engines (6)                 33,000      43,981    24,132  60     96
Axis and correction (6)            2,400       6,312     4,560   18     36
Stitcher                           4,000       670       287     0      0
Sorter and sums                    3,000       3,006     1,543   21     2
Event timer and halo router        none        1,043     676     0      0
Output buffer, framer, clocking    800         1,360     692     0      0
Ethernet register host             2,500       1,092     884     3      0
Spy and playback, not built        1,200       none
Total of the built units           51,400      61,955    35,324  114    134
Device                                         83,640    83,640  208    156
=================================  ==========  ========  ======  =====  ======

Pack places the board in 64,690 LUT sites (77 %). The 2,735 sites above the
sum of the cells are the carry cells that nextpnr adds at the start and end of
every carry chain. The logic slices, not the LUT sites, are the budget: a
slice holds two LUTs and two flip-flops, the flip-flops of a slice share their
clock, reset and enable, and each DPR16X4 takes three slices. Neither router finished on a placement
that filled 96 % of the slices, so a placement must stay at or below 90 %
(SLICE_LIMIT in the flow). The first routed placement, at commit 88403cc with
the floorplan below, filled 87.2 % of the slices. The engine is the largest unit at 7,330 sites, of
which its 24 cone-test lanes take 3,670, its constituent pass 1,740, its seed
tree 670 and its control 1,250.

The device has its 156 multipliers in three rows (Y 10, 34 and 58) and the
board uses 134, so each engine and its axis unit are held in one half of the
band around one multiplier row (flow/floorplan.py). Regions 0, 1 and 2 lie
down the left side beside their input pins and regions 3, 4 and 5 up the
right side, so ring neighbours sit side by side or one band apart. The bands
are rows 1 to 27, 28 to 54 and 55 to 94. The placer's strict legaliser
scatters a region that has little room to spare over its whole area, so the
bands are as tall as the multiplier rows allow, and the lowest band shares
its rows with the back end. The back end, the receivers and the host are
placed freely.

The spy and playback buffers need about 50 EBR for 100 input events per region
and 150 output frames, which the 94 free EBR hold.

17 Reference Model
==================

The C++17 model in model/ computes every stage of section 6 to 11 with the
integer rules given here, and it is linked into the Verilator testbenches. Its
stages can be called one by one (router, engine, axis and correction,
stitcher, sorter, framer), so that each RTL unit is compared with the stage
that it implements. The model also holds an unsegmented seeded-cone pass over
the whole ring, with no regions, no halo and no limit on the number of jets,
which is the physics reference.

The unsegmented pass takes every present candidate of the six regions into one
list. Its seeds are ordered by pt with ties to the lower identity 24 x region
+ word position, any candidate may seed, and it iterates until no candidate is
left. Its cone test is that of section 7.1 on eq and on pq = p >> 2, with
d_phi taken the shorter way round the ring (pq runs 0 to 359) before the limit
of 63. Its axis is the pT-weighted mean of eta and of phi measured from the
seed the shorter way round, divided in double precision and rounded to the
nearest count, and its pT is corrected with the table of section 8.2.

Test events are kept in text files of the format below, which the model
reads and writes. The first line is "l1t-events 1" and lines starting with "#"
are comments. Each event is a line "event N" followed by six lines of the form
"region R STATE KIND W0 ... W23", where STATE is good or bad, KIND is data or
idle and each word is 12 hexadecimal digits.

The physics target is met when, over at least 10,000 generated events, at
least 99 % of the 12 leading jets of the unsegmented pass are matched by a jet
kept by the board's stitcher. A reference jet is matched when some kept jet lies
within delta R = sqrt(delta eta^2 + delta phi^2) <= 0.2 of it (in radians, delta
phi the shorter way round) and the ratio of the kept jet's pt to the reference
pt lies between 0.8 and 1.2, both inclusive. The study also reports the figure
for the 12 jets that the board sends.
