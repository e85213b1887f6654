top-route-4: the top rebuilt on the signed-off partition, with its clock mended
===============================================================================

``lovage_dpe`` was rebuilt from synthesis with ``make`` on the views of the
signed-off partition (part-signoff-2), at commits ``bb2943e`` to ``9362aea``.
What changed against top-route-3, and why:

- RTL: the core and settings reset synchronizers end in nine output
  registers each (the spine and one for each partition's pin), all loaded
  from the same second stage, so every copy deasserts on the same edge. One
  shared register missed setup to ``u_part4/rst_n`` by 1.9 ps in
  top-route-3. The bench (16 runs), coverage and mutants passed on the new
  RTL (``signoff run ... --only lock,design,bench,coverage,mutants,size``,
  synthesized cells 22,696), and so did ``make check-xprop``.
- Clock tree: the trunk and branch buffers that the flow places itself drove
  nets of their own names. OpenSTA's SPEF reader then took ``NAME:12``, a node
  of such a net, for pin ``12`` of the instance ``NAME``, and left the net's
  loads unannotated: these were the 41 nets of the parasitics check, and
  Yosys refused the netlist for power and IR (an instance and a wire of one
  name). The nets now take the suffix ``_net``; tried on top-route-3's final
  database, renaming them left no partly annotated driver.
- Clock tree: registers more than 60 um from their leaf buffer get a buffer
  of their own. ring_clk's leaf buffers sat up to 130 um from their
  registers (ring_in is on the west edge, ring_out on the east), which gave
  217 ps of clock slew at TT against 60 ps. Five leaf nets were split (three
  of ring_clk, one repair net of ring_clk, one of the spine).
- ECO stage: it first measures the mean clock arrival of each group of clk's
  sinks at SS on the routed SPEF (the six station columns, the result
  stage's clock gate against the ungated spine, then the partitions, the
  stations and the spine) and adds delay buffers where a group is early.
- ECO stage: the stations' output nets are held through the hold repair, and
  scan inputs that the chains string behind a station get delay buffers of
  their own (see below).
- Final stage: the grid's power vias with an M6 side are limited to 6 cut
  rows (624 nm), under the deck's 640 nm M6 width; top-route-3's GDS broke
  ``M6.W.2`` at 1,948 such pads.

Stages
------

============================ ========== ==================================================
stage                        time       result
============================ ========== ==================================================
placement                    773 s      setup +32.0 ps, hold +13.7 ps (ideal clocks)
clock tree                   388 s      setup +9.9 ps, hold +15.0 ps
global route and repair                 setup -166.0 ps on the pass-through's own guides
                                        (``pt_in[371]`` to ``pt_first[371]``), TNS
                                        -478.7 ps; hold +10.0 ps; no overflow on any layer
detailed route               4,493 s    no marker left (stage total with global route);
                                        2,080 pass-through nets on their tracks, worst
                                        wire 1.07 times its span
extracted, before the ECO               setup +25.6 ps at SS, hold -22.8 ps at FF (TNS
                                        -4,005 ps: 357 ``pt_in`` inputs of the first
                                        station down to -17.9 ps, two scan inputs)
============================ ========== ==================================================

Clock balance on the routed parasitics
--------------------------------------

With every net annotated, the tree came out of routing near balance: at SS
the spine's registers had a mean arrival of 714.3 ps, the stations 694.4 to
721.0 ps by column, the result stage's gated registers 680.4 ps and the
partitions' registers (pin arrival plus the 278.0 ps in the partition's
slow view) 730.4 ps. The ECO stage added four delay buffers of 28.8 ps each
(the mean of the tree stage's own, as routed): one ahead of
``clk_pt_north1``, one after the result stage's clock gate, one ahead of
``clk_pt_root`` and one ahead of ``clk_spine_root``. Port registers went
from 677.6 to 732.0 ps to 711.4 to 757.0 ps at SS on the flow's own timer
(``5_eco_latency_before.rpt`` and ``5_eco_latency.rpt``; the new buffers'
nets have no parasitics there).

ECO runs
--------

The ECO stage ran five times on this route:

1. It stopped in hold repair: ``repair_timing`` picked a station's output
   (``pt_second[88]``'s ``QN``) for ``pt_out`` endpoints that were within
   the 10 ps margin but met (179 of them, worst +0.45 ps), and failed there
   (``RSZ-3009``), since behind it lies only the held pass-through.
2. Holding each such net and repairing again, as the route stage does, held
   72 nets in nine calls and still stopped. The stations' outputs are now
   held for the whole hold repair.
3. The repair then left two scan inputs of engine registers at -11.2 and
   -7.1 ps: the chains string them behind a station's output
   (``pt_second[513]`` to ``u_engine.u_moments.u_cordic.iteration[3].x_next[5]``),
   whose net was held. Such pins now get delay buffers of their own after
   the repair, four each here (the timer reads the new nets without
   parasitics and asks for more than the extracted design needs). The run
   added 961 hold buffers and these 8, changed 974 cells and removed the
   wires of 462 nets; its detailed route went 213, 59 markers and then
   stopped in its third pass after 51 minutes with ``DRT-1231`` (no access
   point on ``u_engine.u_moments.beat[76]``'s ``D``, a net that the ECO had
   not touched), the router trap that the closing notes describe. The stage
   now routes that instance's nets again with its own, and sends the nets of
   any such pin back to routing, at most twice.
4. It stopped at once: a Tcl list had dropped the backslashes of that
   instance's name.
5. It ended with no marker (231, 58, 63, 0 markers; 974 cells changed, 466
   nets rerouted).

Final database and whole sign-off run
-------------------------------------

The final stage limited the grid's two via arrays with an M6 side
(``VIA56_14_1_114_114`` and ``via6_7_120_1600_14_1_114_114``) from 14 to 6
cut rows. On its own extraction the final database has setup +25.7 ps at SS
and hold +0.6 ps at FF, and two pins over the transition limit. Port
registers of clk arrive at 715.5 to 759.2 ps at SS (mean 739.7 ps), the
partitions' registers at 730.3 ps (``6_final_latency.rpt``).

``signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full
--record -j 10`` was started on it (lines in ``top_route_4_signoff.txt``).
Checks read before this record was written:

- passed: lock, design, bench, coverage, mutants, size, structure,
  crossings, gatesim, placement, macros, grid, routing, lvs, antenna (no
  rules in the kit), power, corners, parasitics, clocks, sdc, constrained,
  exceptions. Of these, structure, crossings, gatesim, routing, lvs,
  antenna, parasitics, clocks and power failed only on their pending rows,
  now removed. Port skew and clock slew, which failed in top-route-3, pass.
- electrical: two scan inputs over 320 ps at every corner
  (``pt_out[516]`` and ``pt_out[513]``, 352.6 and 349.8 ps at SS), at the
  ends of long scan nets after the ECO's reroute.
- slack: hold -0.08 ps at FF, func and shift, on ``pt_second[23]`` to
  ``pt_out[23]`` (the flow's timer read +0.56 ps on the same SPEF); setup
  met.
- equiv: ``u_part0``'s nine ``scan_in`` pins differ from the synthesized
  netlist, since the top's chain registers now stand ahead of them.
- rtl: 200 registers unmatched, all behind the distributor's ``count``
  register, which has no partner in the RTL; 50 CORDIC stages undecided.
- ir: 4.17% on VDD and 5.86% on VSS, against the top's 2% share of 3%.
  The worst nodes are the eight partitions, each entering the analysis at
  one node at its centre with its whole current; the top's own cells reach
  1.8% on VDD and 3.5% on VSS, worst at the west edge, 50 um from the
  nearest VSS bump.
- drc (436 of 2,178 windows, 2,659 s): ``M6.W.2`` on 1,954 grid stacks and
  ``V7.M7.EN.1`` on 795. Limiting the stack's vias had not been enough: each
  stack also has an M6 patch (a DRCFILL shape of the grid) of the old
  1.54 um height, and the V7 rows, left at 14, then stood outside the M7 of
  the 6-row V6 via. The final stage now cuts the V7 rows and the patches
  too (tried on the ECO database: 7,655 patches cut to 624 nm).
- levels: the partition's whole run (part-signoff-2) predates the top's RTL
  change, so it is made again.
- goals passed; faults has nothing listed; record wrote 14 figures to
  ``runs/signoff.csv``.

The run ended ``SIGNOFF FAIL``.

``make check-flat-timing check-scan check-netlist-latency`` ran on the same
final database beside it. Flat timing met setup in all four runs (func at
SS +6.8 ps) with every driver annotated, and missed hold by -1.0 ps at SS on
``column_rd_data[273]`` (a partition's bank-read output into the spine's
return register) and by -0.1 ps at FF on ``pt_out[23]``; hold inside every
partition copy was +28.9 ps. Scan shift passed on every chain of the
partition alone (eight of 795 flops and the ring chain of 43) and of the
whole block (eight of 7,077 or 7,078 flops and the ring chain of 395; all
57,015 scan flops on the chains). Netlist latency passed on both routed
netlists: ``pt_out`` three cycles behind ``pt_in`` over 598 cycles with no
wrong bit, and every partition's bank read in the engine 8 cycles after
its request.

A stage ``5_eco_slew`` now follows the ECO: it buffers every standard-cell
input over 290 ps on the ECO's own extraction (here the two scan inputs;
283 partition input pins over 290 ps are left, since neither the views nor
sign-off limit them), and puts a delay buffer ahead of the first repeater
of the previous station for each station input under 5 ps of hold (45
here, ``pt_out[23]`` first, each keeping over 735 ps of setup room).

Slew round and second final database
------------------------------------

The ``5_eco_slew`` stage needed three tries before it ran through: the
first buffered all 286 pins over 290 ps, 283 of them partition inputs with
no limit (it now leaves those); the second matched no station input (an
escaped pattern; it now fails unless it finds all 520), and the third
could not buffer a held repeater's input (``RSZ-3017``; the pass-through is
now freed for those insertions only). The fourth buffered the two scan
inputs, put 45 delay buffers ahead of the stations' first repeaters, and
its detailed route ended with no marker (87, 28, 28, 0) in 3,809 s.

The final stage then cut the grid's V5, V6 and V7 vias of the M5-to-M8
stacks to 6 rows and 7,655 M6 patches to 624 nm. On its own extraction the
second final database has setup +25.7 ps at SS, hold +5.0 ps at FF and no
pin over a slew, capacitance or fanout limit. The second whole run, ``signoff run signoff/lovage_dpe.toml --out
build/signoff/lovage_dpe.full2 --record -j 14`` (lines in
``top_route_4_signoff2.txt``), ended ``SIGNOFF FAIL``. Every check passed
but three; drc, slack, electrical and levels failed only on their pending
rows, since removed:

- drc: no judged marker on 436 of the 2,178 windows (1,708 s); the M6 width
  and V7 enclosure failures are gone.
- slack: setup +25.7 ps, hold +4.1 ps (pt_out[23] passed); electrical: no
  pin over a limit; levels: part-signoff-3 accepted.
- equiv: u_part0's nine ``scan_in`` pins, as on the first final.
- rtl: the same 200 unmatched registers behind the distributor's
  ``count``, and u_part0's ``scan_in`` pins.
- ir: 4.24% on VDD and 5.92% on VSS, against the top's 2% share.

Flat timing, scan shift and netlist latency were not run again on the
second final database; their figures above are the first final's.

.. image:: top_route_4_final.png
   :width: 640
   :alt: routed top level of top-route-4, eight partitions around the spine
