part-mend-1: the partition laid out again for the second-trip mend
===================================================================

The second trip's velocity was 8,239 LSB off under an SZ(8/64) code with
the notch 1, -2, 1, because step 4 of pass 2 recohered only the notch's
newest tap. Commit ``ffae275`` recoheres at the notch's centre tap once tap 1
or tap 2 is in use (the sequencer keeps the previous slot's angle), which
changes the partition's RTL. The width mend of the same commit is in the
engine, at the top. Commit ``2636b59`` also gives the partition flow eight
threads, because the partition ran with nothing beside it.

``make dpe_part`` ran at commit ``2636b59`` in an empty build folder on a
new machine, so every stage ran. The flow files are otherwise those of
part-budget-1.

Stages
------

::

    1_synth: done in 56 s          (41,742 cells; part-budget-1 42,023)
    2_floorplan: done in 19 s      (53.77% starting utilization)
    3_place: done in 753 s
    4_cts: done in 201 s
    5_route: done in 3530 s
    5_eco: done in 3199 s
    5_eco_slew: done in 3109 s
    6_final: done in 89 s

======================= ============= ============ ===================
stage                   setup at SS   hold at FF   part-budget-1
======================= ============= ============ ===================
placement (ideal)       +15.5 ps      -41.8 ps     +14.6, -48.2 ps
clock tree              +14.9 ps      +14.9 ps     +14.8, +14.8 ps
global route, repaired  +10.0 ps      +10.0 ps     +9.3, +10.2 ps
ECO, before its repair  +12.2 ps      +7.9 ps
slew round, before      +10.7 ps      +9.6 ps
final (flow's timer)    +9.8 ps       +8.1 ps      +7.1, +9.4 ps
======================= ============= ============ ===================

Global routing left no overflow (M2 41%, M3 47%, M4 29%, M5 17%), and
detailed routing, the ECO's whole route and the slew round's each ended with
0 violations. The route stage added 62 hold buffers, the ECO 6 and 9 slew
buffers, and the slew round buffered 6 input pins over 290 ps. The final
database holds 122,309 instances (9,255 buffers, 6,419 scan flops, 128 clock
gates) at 94.9% with fill, and 4.5% of its cells are SLVT.
``make dpe_part-check`` passed every floorplan and scan item (20 um lanes,
6,419 scan flops on eight chains of 797 and the ring chain of 43).

.. image:: part_mend_1_final.png
   :width: 480
   :alt: routed dpe_part of part-mend-1

Sign-off
--------

``signoff run signoff/dpe_part.toml --out build/signoff/dpe_part.main -j 4``
from the project's checkout at commit ``c52a42f`` (the bench with its
physical bounds, the partition's stage inputs unchanged since ``2636b59``)
ended ``SIGNOFF PASS dpe_part: 28 passed`` in 43 minutes, with the locked
limits compared (list in ``part_mend_1.txt``). A first run from the build's
own worktree at ``2636b59`` passed the same 27 other checks with the older
bench, and read the lock as not applicable, because that worktree has no
locked limits beside it.

=============================== ============================ ====================
item                            part-mend-1                  part-budget-1
=============================== ============================ ====================
setup, func, SS                 +9.8 ps                      +7.1 ps
hold, func, FF                  +6.9 ps (``brd_req_addr[2]`` +9.7 ps
                                into its input register)
IR drop                         0.48% VDD, 0.41% VSS         0.43%, 0.41%
clock port skew, SS             19.1 ps (limit 47.05)
mutants                         27 of 30, control 20 of 20
cell area                       6,885.8 um2                  6,890 um2
=============================== ============================ ====================

Not judged here
---------------

The top has not been laid out on these views at this record, so the
partition's port budgets in the routed top, flat timing and the project's
own targets are not measured for this partition.
