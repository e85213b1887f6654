LOVAGE-DPE plan
===============

LOVAGE-DPE estimates the dual-polarization covariances and spectral moments of
every range gate of a phase-coded weather radar. It serves up to 256 receive
beams, and the chip has one such block. A corner-turn reader on the west edge
streams each gate's 64-pulse dwell, eight gates interleaved, one 72-bit sample a
cycle. Eight identical hardened partitions (``dpe_part``, ``u_part0`` to
``u_part7``) do the per-sample work for both trips of the phase code, and the
top level (``lovage_dpe``) distributes the samples, reads the finished sums
back and turns them into moments, which leave on the east edge as a 128-bit
result stream. The top also carries the beamformer's 520-bit write bus across
the block in exactly three cycles.

The block runs at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C in ASAP7. The
interface specification gives every port, register and result bit, and this
document explains how the design meets it.

Data flow
---------

A gate's samples all go to one partition. The distributor hands the eight
gates of a group to partitions 0 to 7 in turn, so each partition takes one
sample every eighth cycle. A partition works in slots of ``SAMPLE_CYCLES``
cycles (8 by default). In a slot it takes one new sample into pass 1 and
processes one stored sample of the previous gate in pass 2:

* Pass 1 stores the raw sample in the dwell SRAM, rotates H and V to remove the
  transmit phase code, and accumulates the first trip's eight sums (two
  powers, two lag-1 products and the H-V product).
* When the gate's last sample is in, the trip-1 sums go to the trip-1 bank,
  and the rotator, in vectoring mode, measures the first trip's mean Doppler
  phase from its lag-1 sum.
* Pass 2 reads the dwell back in pulse order, rotates out the first trip's
  code and Doppler, removes the now-DC first trip with a three-tap
  pulse-domain notch, rotates the residue by the second trip's code
  difference and the Doppler back, and accumulates the same eight sums for the
  second trip.

Each trip's bank is two 256x128 SRAMs, one entry a gate. The engine at the top
reads every gate's two entries over the bank read path, four 128-bit beats, and
computes six moments for each trip with a pipelined vectoring CORDIC, a log2
unit and an exp2 table.

At ``SAMPLE_CYCLES`` = 8 a partition finishes a gate every 512 cycles, so the
block finishes one every 64 cycles, which is also the engine's budget for a
gate.

Slot budget
-----------

A slot needs six rotations (two in pass 1, four in pass 2) and eight complex
multiply-accumulate operations (four a pass), which is 32 real products. The
rotator is a CORDIC pipeline of 16 iterations that takes one rotation a cycle,
so six rotations and the one vectoring a gate needs fit in any slot of 8 cycles
or more. The CMAC has four real multipliers, so 32 products take exactly 8
cycles. At ``SAMPLE_CYCLES`` of 11 and 12 three multipliers are enough (33 and
36 product slots). Values 9 and 10 save nothing, because four multipliers are
still needed, so only 8, 11 and 12 are chosen.

Number ranges
-------------

Input components are 16-bit two's complement, so a sample's power is at most
2^31. The rotator compensates its gain with a factor just below one, so a
rotation never grows a vector beyond one LSB. A 64-pulse dwell then sums to at
most 2^37 in pass 1. The notch's coefficient magnitudes add to at most 4, so
its output is at most four times its input, and a pass-2 power sum reaches at
most 2^41 - 1 (an alternating full-scale V through taps 1, -2, 1 gives
2^40.96). The sums are therefore kept at 42 bits. They are stored as 32-bit
words after a shift of 7 (trip 1) and 11 (trip 2), which leaves bit 31 of the
two powers free for the gate flags.

Sizes
-----

The first synthesis (run part-place-1) put the partition at twice the
requirements' estimate, so the planned size was corrected rather than padded
or cut:

============================== ============ ===================================
unit                           estimate     first synthesis (generic cells)
============================== ============ ===================================
rotator (16-stage CORDIC)      4,000        about 11,000
CMAC (four 20-bit multipliers) 5,000        about 12,800 with its glue
code table and notch           3,500        about 5,900
partition, synthesized         21,000       42,026 ASAP7 cells
partition, as placed           25,000       about 54,000 before chain stitching
top, synthesized               16,000       22,731 ASAP7 cells
============================== ============ ===================================

``SAMPLE_CYCLES`` = 12 saves 3.7% of the partition's cells (40,470) and costs
a third of the throughput, so the value stays at 8. The locked planned sizes
(50,000 a partition, 32,000 at the top) hold both levels with margin.

Floorplan
---------

The partition's core is its synthesized cell area (5,678 um2) plus its SRAMs
(4 x 1,404.5 + 361.2 = 5,979 um2) at 54% starting utilization, 21,587 um2.
Its shape follows from the block's: four columns of width W, three 12 um
channels and two 8 um edge strips make the block ``4W + 52`` um wide, and two
rows of height H with a 40 um spine make it ``2H + 40`` um tall, so a 2:1
outline needs ``W = H + 7`` um. That gives a core of 150.66 x 143.64 um
(266 row pairs, so a mirrored copy keeps its rail order) and a partition die
of 151.74 x 144.72 um.

At the top, a column pitch of 151.74 + 12 um rounded down to the M5 track
grid is 163.728 um, which leaves 11.988 um channels. The die is then
659.88 x 329.94 um, with a 40.5 um spine (a whole row pair) and edge strips of
8.448 and 8.508 um. The spine's own logic needs only about 8 um, but about 670
nets cross it just west of the centre, which need about 37 um of M4 and M6 at
half their tracks.

Inside a partition the four bank SRAMs stand along the far edge in two facing
pairs (MY and R0, pins toward a 20 um lane), the dwell SRAM is in the far
corner, and the logic fills the band along the pin edge, where all 257 signal
pins sit on M5. Each lane carries its pair's 534 signal nets to the logic on
M3 and M5 alone, about 46 tracks a micron less the straps, so 20 um keeps it
near 60% full. The north row is placed as drawn and the south row mirrored
(MX), so both rows face the spine with their pins.

Bank read path
--------------

The engine's read scheduler assumes that every partition answers in exactly 8
cycles. The path is counted in clock edges from the engine's request
register:

===== ===============================================
edge  register
===== ===============================================
0     engine request register (spine centre)
1     request station 0 (spine centre)
2     request station 1 (spine centre)
3     partition input register
4     bank SRAM (address and control)
5     partition output register
6     column return station (ORs the column's two partitions)
7     centre return station (ORs the four columns)
8     engine data register
===== ===============================================

Every partition sees the same depth, so no padding stations are needed. The
longest hop is from a column 0 or column 3 return station to the centre
station, about 280 um along the spine, which a buffered M6 route covers in well
under a cycle. The SRAM's own clock-to-output (218 ps) and the partition's
output register leave most of the 941 ps for the OR of the unread beat.

Pass-through
------------

``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge,
three cycles later, through one station in each of the three channels of its
row. The four segments are a column wide each, about 130 to 141 um of M6 over
a partition, where the top may place no buffer. An x1 flop into such a segment
takes about 250 ps with a transition past the limit, so every station drives
its segment from a strong flop or a buffer beside it in the channel, about
160 ps. The first segment has 941 - 470 - 30 ps, less setup, from the west
edge to the first station, and the last has 941 - 425 - 30 ps from the last
station to the east edge.

Clocking
--------

``clk`` (941 ps) clocks every core register and SRAM of both levels.
``ring_clk`` (10 ns) clocks the ring nodes and is asynchronous to ``clk``.
Scan shift runs both at 100 MHz through the same trees.

Inside a partition the tree builder grows the register tree from the clock
pin (a BUFx12f root, BUFx4 to BUFx12f below it). The SRAMs' clock pins are
taken off the net for that build, and each SRAM then gets a buffered branch
of its own from the root, one BUFx12f every 60 um along the SRAMs' south
edge and up its lane. The branch arrives ahead of the registers, which
shortens hold repair on the SRAM inputs and gives the read path, with its
218 ps clock-to-output, some of the time back.

At the top, ``clk`` enters on the west edge in the spine band, and a trunk of
strong buffers about 110 um apart carries it to a tap at the centre. Three
branches leave the tap: an H of equal arms to the partitions' clock pins,
which stand at four x positions shared by both rows, one root for each
pass-through station column, and the tree builder's tree for the rest of the
spine. After routing, a balance stage measures each group's mean arrival at
SS on the extracted parasitics and adds delay buffers ahead of every early
root. The partitions' registers count as their clock pins' arrival plus the
insertion delay in the partition's slow view (278 ps). The two arms of the
partition branch are evened out first, at their four clock pins each: on
top-route-8 the west arm carried two repeaters from the clock tree stage's
wire repair (``max_length11147`` and ``wire11145``) and the east arm one
(``wire11146``), and the west pins arrived 23.6 ps later at SS (423.3
against 399.7 ps). ``ring_clk`` gets one tree from its pin.

The ring and scan chain 8 pass the partitions in the order ``u_part0``, 4,
5, 1, 2, 6, 7 and 3. Four of those links cross the spine straight to the
partition opposite, and three run across a channel within a row through the
top's repeaters. On top-route-8's route the link into ``u_part5`` took
170.8 ps from ``u_part4``'s clock pin to its ring data pin, more than the
164 ps that the two committed budgets leave it, while the links out of
``u_part5`` and ``u_part2`` took under 9 ps. The slew round therefore puts
two delay buffers on ``ring_clk`` at ``u_part5``'s pin and one at
``u_part2``'s, which moves part of each long link's time onto the short one
after it. Every ring port has a 10 ns period, so only the budgets bind.

The project holds clock skew and insertion delay across both levels to 5%
of the period (47 ps), the figure that sign-off applies to the registers at
each level's ports. It is missed. On top-route-7 (with part-budget-1),
flat timing at SS (``check-targets``) gives the registers of both levels
583.3 to 723.5 ps of late arrival (partition mean 653.6 ps, top mean
680.1 ps), a spread of 140.2 ps. The SRAMs' clock pins arrive at 500.7 to
613.0 ps, and the worst launch and capture pairs join an SRAM and a register
in its own partition (177.3 ps of setup skew at SS). On top-route-5 the
registers had spread over 124.6 ps and the setup skew was 175.0 ps. Meeting
the target needs the SRAMs' lead made a planned and bounded offset, and a
tighter register tree in the partition, whose registers alone spread over
about 70 ps at SS (257 to 326 ps on part-budget-1 by itself).

The measure has a floor of its own. Sign-off's 5% derating applies to the
clock paths too, so the skew report takes the late arrival at the launching
register against the early arrival at the capturing one, and credits back
only the path that the two share. Two registers with the same nominal
arrival L, whose clock paths part at a nominal arrival C, read
0.1 x (L - C) of skew. Between the levels the paths part at the centre tap
or at ``clk_part_root`` (about 185 to 205 ps nominal, top-route-8) and end at
about 650 ps, which gives 44 to 47 ps of skew with equal arrivals. The
target therefore needs practically equal arrival at every register of both
levels, and the SRAMs' lead comes on top of that.

The lead cannot simply be taken out. On part-budget-1 as routed, the SRAMs'
clock pins are at 88 to 154 ps from the partition's pin at SS and its
registers at 257 to 326 ps. The SRAM inputs' hold slack at FF is 13.8 ps at
the least (the lower first-trip bank) and 41.9 to 70.9 ps at the other banks,
while their setup slack is 134 ps or more and the read paths have 289 ps or
more. Clocking the SRAMs 140 ps later would leave 609 of their 625 inputs
short of hold by 51 ns in all (with a 10 ps margin), which at 10 to 15 ps a
hold buffer is an estimated 3,500 to 5,000 more cells in the lanes beside
the banks.

A trial tree stage on part-budget-1's placement (run part-clock-1, not in
the committed flow) delayed each SRAM branch to the registers' mean
arrival: on placement estimates that cost 868 more hold buffers (3,395
against 2,527), far under the estimate above, with setup and hold
unchanged at the stage's 15 ps margins. It also showed the next
contributor. The tree builder gives the 128 clock gates' clock pins a
shallow tree of their own, so a gate's clock pin, where its gating check
closes, is about 145 ps ahead of the registers that launch its enable, and
``report_clock_skew`` counts that pair as well. The trial hung each gate on
the register tree one level above the leaves, driving its 8 registers
directly; the partition's setup skew at SS on placement estimates fell from
164.2 to 62.7 ps (less the uncertainty), and the gated registers, now 20 ps
late on average, set the worst pair. The gating checks leave a floor of
their own inside the partition: a gate's clock pin must lead its registers
by the gate's own delay (on the trial, gates at 256.7 to 286.7 ps and their
registers at 295.5 to 332.3 ps at SS, about 42 ps apart on average), and
the launching registers of its enable sit with the rest of the tree.

Partition port budgets
----------------------

Every core port of ``dpe_part`` is registered on both sides, so a port's
budget is the top's share of one period. The partition was first built with a
fixed share, 565 ps of external delay on every core input and output (60% of
the period). ``tools/port_budgets.tcl`` now derives the budgets from the top's
clock-tree database instead. For each port it takes the worst of the eight
copies, the mirrored south row included, counts from the mean clock arrival
at the partition's registers, and adds 40 ps for setup and 40 ps for hold.
The margins cover what global routing moved at the top (up to 25 ps of
setup and 31 ps of hold on the worst port of most groups) and the half delay
buffer that the top's clock balancing leaves on each branch.

The result is ``constraints/dpe_part.budgets.tcl``, last derived from the
routed top of run top-route-5 with its extracted parasitics. Every core
port's setup budget there lies within the fixed share (the largest input
delay, ``din_data``'s, at 534 ps; the outputs at 170 to 541 ps), while the
ring's data ports take 5.04 to 5.07 ns of the 10 ns ring period against its
4 ns share. The hold side asks negative minimums where the top's registers
sit behind the partition's outputs and where the resets' spine drivers are
fast (down to -80 ps on ``brd_data`` and -46 ps on ``rst_n``), and positive
ones on the sample inputs (+23 ps on ``din_skip``). The top balances its
registers against the partition's clock pins plus 278 ps at SS, against a
mean arrival of 231 ps at the partition's registers.

Both modes read the budget file, since scan shift runs the same trees and
wires and only the period is longer. The partition's flow repairs on the
functional constraints, and its sign-off configuration holds every port to
the same budgets in both modes (``signoff/dpe_part.ports.toml``, written by
the same script). The partition rebuilt on them (run part-budget-1) signs
off with setup +7.1 ps and hold +9.7 ps.

A budget holds when the partition meets it and the top keeps within it.
``make check-budgets`` judges the top's side: it derives the budgets again
from the routed top with both margins at 0, which gives what the top
actually leaves each port, and compares them with the committed ones. On
top-route-7 the top exceeded 12 of the 42, by up to 121 ps on the sample
inputs, because the top's repair buffers those nets to the views' 320 ps
transition limit with weak cells while the views still showed slack.
Deriving the budgets again from that context did not mend it, because the
partition then kept only about 140 ps at SS between setup and hold on its
sample link (run part-budget-2).

The top's flow therefore holds itself to the committed budgets. Once the
clocks are propagated, every partition input that the top drives carries
two data checks against the partition's clock pin
(``flow/lovage_dpe/budgets.tcl``). The setup check keeps the arrival within
the input budget plus the partition's mean register clock arrival behind
its pin (233 ps at SS), and the hold check keeps it no earlier than the
minimum budget plus the same offset at FF (149 ps). The tree, route and ECO
stages repair to them like any other endpoint. The links between
partitions are left to the views. The ring links were brought within
their budgets by the ring clock delays described under Clocking, whose
counts were set from top-route-8's route. On top-route-8, 40 of the 42
budgets held, and the two left were the two sides of scan chain 7's link
from ``u_part1`` to ``u_part2``, 9 ps over. That link crosses from the west
arm of the partition clock branch to the east arm, which arrived 23.6 ps
earlier. With the arms balanced (top-route-9) the link has 3 ps to spare,
but the east partitions' outputs into the top lost about 30 ps, and
``bank_done``'s output from ``u_part7`` came out 4 ps over its budget.

The outputs and the links are therefore held in the top's Vt round
(``flow/lovage_dpe/eco_vt.tcl``), the last stage that changes cells. It
counts every partition output that a top register captures, and every link,
as ``tools/port_budgets.tcl`` does, with the extraction of the slew round.
Where one comes within 3 ps of its budget, the top's cells on the worst path
through the pin move to their SLVT twins, which keep the outline and the pin
shapes, so no wire changes. On top-route-10 this moved three cells on
``u_part7``'s ``bank_done`` path, which then had 38 ps to spare, and found
every link clear of the margin (scan chain 7's link least, 3.8 ps). A
shortfall that the swaps cannot mend is only listed in the stage's log, and
``make check-budgets`` remains the check of record. The wire round after it
(``flow/lovage_dpe/eco_wire.tcl``) takes the setup paths still under 5 ps,
partition input budgets among them, and gives each of their nets with 40 um
or more of horizontal wiring M6 for its long runs (see Bus routing). On
top-mend-1 it took the bank read request path to ``u_part0`` and ``u_part4``
from -4.9 and -2.0 ps to +73.2 and +76.1 ps on the final extraction.

Bus routing
-----------

``doc/bus_plan.csv`` gives each long bus its layers: M6 for the
pass-through, M4 and M6 for the spine's buses. The pass-through's long nets
get straight M6 guides of their own. The global router, left alone, runs
many spine bus nets along M2 (top-route-5: the worst 100 to 126 um), so after
each global route of the route and ECO stages every M2 run of a bus net that
spans three routing tiles or more is moved to M4, with M2 and M3 kept over
its end tiles to join its neighbours. Closing M2 to the router over the
whole spine did the same for the buses, but it pushed the spine's short
nets onto M3 and M4 and delayed the clock by about 100 ps.

The detailed router can still leave a guide. Each ECO stage routes the whole
block again, and on top-route-8 both the ECO's route and the slew round's
ran ``net10721`` (bank read return, 110 um) for 40 um on M2 beside its
driver, under an M4 guide that the route stage had followed. The slew
round therefore takes every bus net that the ECO's route left with less than
80% of its horizontal wiring on M4 and M6, and moves the long runs of its
guides to M6 before it routes the block again. It lists the nets still off
those layers after its own route, and the wire round after the Vt round
(``flow/lovage_dpe/eco_wire.tcl``) moves their long runs to M6 in the same
way, removes only their wires and routes them again, with the rest of the
block's wiring kept. The stage stops if a bus net is still off the layers.

``make lovage_dpe-check`` holds the placed, the routed and the final top to
the table. It judges every net of a bus, from a station register or a port
through its repeaters, whose run along the plan's direction is 20 um or more,
and wants 80% of that run on the plan's layers. Each pass-through station
must drive its segment through its planned x4 repeater beside it. The slew
round may put one hold delay buffer between a station and that repeater
(``eco_pt_hold*``), where sign-off would otherwise read the next station's
hold within a few ps, and the check counts those. A branch that only feeds scan inputs
(a station's scan-out to the next register of its chain) is counted apart,
since the chains are stitched by location and have no planned layer.

Resets and settings
-------------------

Each reset is synchronized at the top, once for each clock it serves, and then
reaches its registers through a register stage as a synchronous reset. No
ASAP7 scan flop has an asynchronous reset, so all other registers are reset
synchronously. The ring reset has a copy in ``clk`` for the settings and the
core side of every ring crossing, which keeps a core reset from blocking the
ring (the design review's R1 case).

The two ``clk`` resets (core and settings) end their synchronizers in nine
output registers each, all loaded from the same second stage: one for the
spine and one for each partition's ``rst_n`` or ``cfg_rst_n`` pin. All copies
deassert on the same edge, so the reset length and the first cycle after it
are as with one register. A single output register spread over the die missed
setup to ``u_part4`` by 1.9 ps at the slow corner in the top-route-3 run; a
copy per partition is placed beside its pin.

Power
-----

The requirements allow 3% static drop per rail, shared as 1% in a partition
and 2% at the top, because the drops add. The SRAMs count 1.5 mW
(256x128) and 1.0 mW (128x64) each for the IR analysis, 6.0 mW a partition
and 56 mW for the block's 40 SRAMs.

The plan's first bump pattern (one VDD and one VSS site every 50 um on M9, one
feed point a bump) holds about 190 mW at 2% drop. The block's whole run on
top-route-4 measured 345 mW, so the integration notes state a denser
pattern: bump sites on a 25 um grid, VDD and VSS alternating along x (each
rail every 50 um in x and 25 um in y), each with a 12 um pad on an M9 strap
of its own net. The drop analysis feeds each pad at four points on the strap
under it (tools/bump_sources.py writes them into the sign-off configuration).

The top's grid: M8 and M9 straps 1.6 um wide, 10 um apart for each net,
VDD and VSS alternating; via stacks from M8 to the top's own M5 straps in the
spine, channels and edge strips, and to every crossing with a partition's M5
supply pin. The drop analysis takes a partition's current into each of its
M5 pins at the pin's middle, and the pins are 0.12 um straps, so each pin
also gets a centre stack: six V5 rows at the pin's middle to an M6 pad beside
the pin, ten columns of V6 and V7 (each column on its own M7 line, since the
deck wants V6 as wide as its M7) and an M8 finger from the columns to the
nearest M8 strap of the pin's net. VSS pads and fingers lie west of their
pin and VDD ones east; the M8 mesh sits 0.57 um below the M9 pattern's offset,
so that both partition rows' pin middles fall near the middle of a gap
between a VSS and a VDD strap and the fingers keep the deck's 1 um M8
spacing from the other net. On top-route-4's final database with the denser
bumps, the drop analysis (run by hand on that database, with the stacks
added to it in the same session) read 3.70% on VSS and 3.71% on VDD without
the stacks, worst at the partitions' nodes, and 1.68% and 1.73% with them.
The whole run on the rebuilt top gives the record's figure.

The top's M5 straps keep 0.5 um from the partitions, half the placement
keep-out. The spine's outermost rows have their rails 1.08 um from the
partitions, and with the full 1 um keep-out the grid left a via on those
rails out wherever it would have come within M5 spacing of the keep-out. The
spine's bottom and top VSS rails then reached the straps at 56 of 123
places, and top-route-6, whose repair strung buffers along the bottom row,
read 2.31% of VSS drop there.

Scan
----

Each partition has eight chains in ``clk`` and one in ``ring_clk``. Top chain
i runs through the top's own registers and then chain i of every partition, so
a top chain holds about one eighth of the block's ``clk`` flops and stays under
10,000. Clock gates take ``scan_en`` as their test enable. Only the reset
synchronizers are kept off the chains.
