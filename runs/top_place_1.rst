top-place-1: first placement of the top level
=============================================

This run took ``lovage_dpe`` through synthesis, floorplan and placement, with
the eight partitions as hardened blocks. The partition views were stand-ins
that ``flow/lovage_dpe/part_views.tcl`` writes: the abstract from the
partition's floorplan database (151.74 x 144.72 um) and a Liberty that gives
the partition's core pins 40% of the period. Clocks are ideal and parasitics
are estimated from placement, so every figure here is an estimate.

Floorplan
---------

The outline follows from the partition. A column pitch of 151.74 + 12 um,
rounded down to the M5 track grid, is 163.728 um, so the channels are
11.988 um. Four columns and two 8 um edge strips make the die 658.92 um wide,
and a 2:1 outline leaves 40.02 um for the spine, rounded up to a row pair as
40.5 um. The die is 659.88 x 329.94 um. The spine's logic needs 8.4 um at 60%
density, but about 670 nets cross it just west of the centre (the read return,
the broadcast, the engine settings and others), which need 37 um at half the
M4 and M6 tracks.

Placement regions
-----------------

Stations are placed by query before global placement: each pass-through flop
in its channel at the height of its own bit, each column's return station
between its two partitions' ``brd_data`` pins. The units themselves (ring
node, register file, distributor, engine, result stage) could not be held in
regions. Global placement with regions stalled with its overflow near 0.8, and
pulling their registers into boxes afterwards cost 550 to 600 ps on the engine.
They are left free, and ``3_place_units.rpt`` records where they went::

    unit     registers     x p5    x p50    x p95
    west           461     73.4     90.8    363.4
    engine        2399    312.6    390.5    610.0
    result         129    607.1    630.6    646.1

An earlier placement of this netlist missed by 603 ps on the path from the
register file's noise settings at the west end to the engine's noise
subtraction at the centre. Between that run and this one the stations were
placed first and the unit regions were dropped. Which of the two changes
recovered the path was not measured separately.

Result
------

=============================== =========== ===========
figure                          first       this run
=============================== =========== ===========
placed setup WNS at SS          -603.2 ps   +103.4 ps
placed setup TNS at SS          -123,360 ps 0
hold WNS at FF (ideal clocks)   +5.9 ps     +5.3 ps
=============================== =========== ===========

The worst path is an engine CORDIC iteration, an 18-stage carry arriving at
784.6 ps. The bank read request stations reach ``u_part0``, about 274 um away,
with 180 ps to spare, and the pass-through's first and last segments with 236
and 249 ps.

Synthesized, the top holds 22,731 cells (5,798 flops), against the plan's
18,000 placed. Placed, it holds 45,614, of which 12,916 are taps and 5,800 are
scan-input tie cells that chain stitching removes. ``signoff run --early`` on
the placed database passed lock, placement, constrained (19 of 19),
exceptions (3 of 3) and sdc (21 of 21).

Not run: the clock tree, the top's own chain stitching, routing, IR drop and
flat timing.
