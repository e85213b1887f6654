top-mend-1: the top laid out again for the width mend
=====================================================

Commit ``ffae275`` changes the engine's spectrum width (the lag-1 sum's 63
products) and the partition's pass 2 (the second trip recohered at the
notch's centre tap). The partition was laid out again as part-mend-1. This
run lays out the top on that RTL and on part-mend-1's views and GDS, in the
same build folder.

``make lovage_dpe`` ran in a checkout at commit ``2636b59`` (the RTL of
``ffae275``); every top stage from the floorplan on ran, with eight
threads. Its final database passed the top's
whole sign-off run, but it left two bank read request budgets 4.9 and
2.0 ps short in the flow's timer, ``make check-budgets`` read the
``brd_req_addr`` input budget 5 ps short, and ``make lovage_dpe-check``
found one bus net off its layers in the routed and one in the final top.
A new stage, the wire round (``flow/lovage_dpe/eco_wire.tcl``), then ran on
that run's Vt round database, followed by the final, GDS and report stages,
in a copy of the build folder.

Stages
------

::

    2_floorplan: done in 28 s
    3_place: done in 645 s
    4_cts: done in 413 s
    5_route: done in 4043 s       (global route: no overflow; detailed route: 0 markers)
    5_extract: done in 26 s
    5_eco: done in 3701 s
    5_eco_extract: done in 23 s
    5_eco_slew: done in 3660 s
    5_eco_slew_extract: done in 25 s
    5_eco_vt: done in 205 s
    6_final: done in 230 s         (before the wire round)
    5_eco_wire: done in 6365 s    (two rounds)
    6_final: done in 194 s         (after the wire round)
    6_report: done in 76 s
    6_gds: done in 12 s

Synthesis gave 22,982 cells (the stage was up to date from the run's first
start in the same folder; sign-off counts 22,974).

======================= ============= ============ ====================
stage                   setup at SS   hold at FF   top-route-10
======================= ============= ============ ====================
placement (ideal)       +35.5 ps      +8.7 ps
clock tree              -4.6 ps       +14.9 ps
global route            -101.1 ps     -4.8 ps
global route, repaired  -12.5 ps      +10.0 ps
ECO, before its repair  -4.9 ps       -4.8 ps
slew round, before      -36.0 ps      +4.9 ps
Vt round, before        -18.5 ps      +4.5 ps
Vt round                -4.9 ps       +4.5 ps      +7.9, +4.7 ps
wire round, final       +6.8 ps       +4.6 ps
======================= ============= ============ ====================

Setup figures include the partition input budgets, which the top's flow
holds as data checks from the tree stage on. After global route's repair
the worst path was ``u_part7/cfg_rst_n`` (-12.5 ps). The ECO stage added 7
clock delay buffers and moved or resized 601 cells; the slew round buffered
99 partition inputs and took its worst endpoint from -27.6 to +20.5 ps on
estimates before its whole route. Top-route-10 started from top-route-9's
slew round, so only its last two rows compare.

The Vt round left two endpoints with no cell to swap:

::

    eco_vt: u_part0/brd_req_addr[5] at -18.5 ps, 1 cells to SLVT, now -4.9 ps
    eco_vt: u_part4/brd_req_addr[5] at -2.0 ps, 0 cells to SLVT, now -2.0 ps
    eco_vt: 59 cells to SLVT; setup WNS -18.5 -> -4.9 ps at ss, hold WNS 4.5 -> 4.5 ps at ff
    eco_vt: no cell left to swap on 2 endpoints under 5.0 ps: u_part0/brd_req_addr[5], u_part4/brd_req_addr[5]

Both are the same path: the engine's request register
``part_req_addr[5]`` at the spine's centre (x = 331 um), an INVx6 and four
SLVT buffers about 80 um apart along the spine to the west end, where
``place9611`` drives ``u_part0`` and ``u_part4``. Its nets ran 74 to 110 um on
M4, and the wire delay ahead of each buffer was most of the 68 to 86 ps per
stage. The slew round's whole route had also left ``net11164`` (bank read
request, 53.8 um) with 36.2 um on M2.

The wire round
--------------

The round takes every signal net of a setup path under 5 ps whose
horizontal wiring is at least 40 um long, and every bus net with less than
80% of 20 um or more on M4 and M6, moves their guides' long runs on M2 and
M4 to M6, removes only their wires and runs the detailed router, which then
routes them with the rest of the block's wiring in place. It repeats for
bus nets that the router's repair moves off the plan, up to three rounds,
and stops if any is left.

::

    eco_wire: u_part0/brd_req_addr[5] at -4.9 ps
    eco_wire:   net9611 110.5 um horizontal, 110.5 um on M4 and M6
    eco_wire:   eco_slew_sibling_net2515126 82.3 um horizontal, 75.6 um on M4 and M6
    eco_wire:   net9613 81.8 um horizontal, 80.9 um on M4 and M6
    eco_wire:   part_req_addr\[5\] 117.6 um horizontal, 114.9 um on M4 and M6
    eco_wire: u_part4/brd_req_addr[5] at -2.0 ps
    eco_wire: bus net net11164 53.8 um horizontal, 17.5 um on M4 and M6
    eco_wire: round 1: 5 nets routed again with their long runs on M6: ...
    eco_wire: round 1: net9611 now 110.5 um horizontal, 110.5 um on M4 and M6, 110.3 um on M6
    eco_wire: round 1: net11164 now 53.7 um horizontal, 53.1 um on M4 and M6, 52.6 um on M6
    eco_wire: round 1: bus net net10315 off the plan after the route, 109.8 um horizontal, 79.3 um on M4 and M6
    eco_wire: round 1: bus net net10153 off the plan after the route, 109.7 um horizontal, 86.4 um on M4 and M6
    eco_wire: round 2: 2 nets routed again with their long runs on M6: net10315 net10153
    eco_wire: round 2: net10315 now 109.8 um horizontal, 109.8 um on M4 and M6, 95.0 um on M6
    eco_wire: round 2: net10153 now 109.7 um horizontal, 109.7 um on M4 and M6, 93.0 um on M6

On the final extraction the path's arrival at ``u_part0`` fell from 1,125.3
to 1,047.2 ps: ``u_part0/brd_req_addr[5]`` went from -4.9 to +73.2 ps and
``u_part4/brd_req_addr[5]`` from -2.0 to +76.1 ps in the flow's timer. The
flow's worst setup endpoint is now ``u_part0/din_data[30]`` (+6.8 ps).

Each detailed route passes over the whole block: round 1 took 52 minutes
(66 markers after its first pass, 0 after its sixth), round 2 48 minutes
(20, then 0). A first trial of the
round without the repeat, run by hand on the same database, gave the same
round 1 and stopped on the two nets that the repeat now takes.

Sign-off and the project's checks
---------------------------------

From the main checkout, with the files of ``607a84b`` and the build folder holding part-mend-1
and the top after the wire round:

- ``signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full
  -j 8``: ``SIGNOFF PASS lovage_dpe: 30 passed`` (setup +25.7 ps, hold
  +4.2 ps, static IR drop 1.73% on VDD, the DRC deck on 436 of 2,178
  windows with no judged marker); excerpt in ``top_mend_1_signoff.txt``.
  The same run on the database before the wire round also ended
  ``SIGNOFF PASS`` (30; setup +25.6 ps, hold +3.6 ps).
- ``make lovage_dpe-check``: the placed top (2,552 station registers) and
  the final top (3,804 routed nets judged) hold the bus plan. The routed
  top (``5_route``) fails: ``net9466`` (sample broadcast) runs 67% of its
  85.4 um on M4 and M6 (28.1 um on M2). The route stage does not mend its
  own strays; the ECO stage routes the whole block again, so that wiring
  does not reach the final top.
- ``make check-equiv-cordic check-xprop check-scan check-flat-timing
  check-netlist-latency check-budgets``: all PASS. Flat timing with the
  SRAMs' own derate: setup +9.8 ps at SS, hold +11.9 ps at SS and +4.2 ps
  at FF, 0 pins over their transition limit, in both modes. All 42 port
  budgets hold at 0 margin; ``brd_req_addr``'s setup budget has 21 ps to
  spare (-5 ps before the wire round), and the least spare is 0 ps
  (``scan_en``, both sides) and 2 ps (the scan chains' links).
- ``make check-targets SIGNOFF_PART_REPORT=build/signoff/dpe_part.main/report.json``
  (part-mend-1's sign-off run from the main checkout): FAIL on the three
  clock items: insertion at SS from 491.8 to 761.7 ps over every register
  and SRAM of both levels (spread 269.9 ps), skew 174.0 ps at SS (setup)
  and -169.2 ps at FF (hold), each against 47 ps. SLVT share 4.5%
  partition, 0.9% top, 4.2% block; IR drop summed over both levels 2.21%
  on VDD and 2.07% on VSS; outline, channels and utilization pass.

``runs/signoff.csv`` now holds the figures of part-mend-1's and this run's
sign-off runs.

Not run on this build folder: the partition's stages and sign-off run,
which are part-mend-1's files and run. Not run at all: a release run
(``make signoff`` from a clean clone) of this flow and RTL.
