top-route-7: the top with its spine's edge rails tied to the grid
==================================================================

top-route-6 failed sign-off on the VSS drop alone (2.31% against the top's
2% share), on a cluster of placement-repair buffers in the spine's bottom
row. The cause was in the grid, not in the cells: the spine's M5 straps
stopped short of its outermost VSS rails. This run rebuilt the top from its
floorplan with ``make lovage_dpe-gds lovage_dpe-report`` at commit
``080887b`` on part-budget-1's views, with that one change to the flow.

Cause and fix
-------------

The spine's rows end 1.08 um from the partitions, because the placement
keep-out around them is 1 um and the rows snap to the row grid. The grid
used the same 1 um keep-out, and pdngen leaves out a strap's last via where
the strap would come within M5 spacing of the keep-out. Counted on
top-route-6's floorplan, the spine's bottom VSS rail (y = 145.8 um) and its
top one (y = 184.14 um) had a V4 to the straps at 56 of 123 crossings. The
drop along the bottom rail rose smoothly from 4.6 mV at x = 170 um to 16.1 mV
at x = 213 um and fell to 3.2 mV at x = 240 um, the shape of a rail fed only
at its ends, while the rows above it stayed under 3 mV.

The grid's keep-out around the partitions is now half the placement
keep-out (0.5 um). On the rebuilt floorplan both rails have their V4 at all
123 crossings. The change also adds 4-row stacks where the lengthened M5
straps cross the edge of an M8 strap (672 vias, all on VDD).

Stages
------

================= ======== =========================================================
stage             time (s) result
================= ======== =========================================================
floorplan         20
placement         664
clock tree        304      setup +2.8 ps, hold +15.0 ps (placement estimates)
route             4121     0 markers; on its extracted parasitics setup +13.3 ps, hold
                           -10.3 ps
ECO               3810     4 clock delay buffers, 1,560 station outputs held through
                           hold repair, whole route again, 0 markers; setup +8.3 ps,
                           hold +6.6 ps on its own extraction
slew round        4219     47 partition inputs over 150 ps buffered, 0 markers
final             227      setup +10.0 ps at SS, hold +4.3 ps at FF (flow's timer)
================= ======== =========================================================

Bus plan
--------

``flow/check_bus_plan.tcl`` now counts a branch that only feeds scan inputs
apart (a station's scan-out to the next register of its chain, eight nets in
each pass-through half). On this run's route every bus holds its layers; the
ECO's second whole route then left one sample broadcast net, ``net9370`` (a
repair buffer's output in the spine's bottom rows, to ``u_part2`` and
``u_part6``'s ``din_data[32]``), under the 80% share:

================== ================ ================ ================
bus                5_route          5_eco            6_final
================== ================ ================ ================
sample broadcast   536, worst 81%   1 of 536 (54%)   1 of 537 (69%)
every other bus    pass             pass             pass
================== ================ ================ ================

A net of the same name, between the same pins, was the one miss of
top-route-6. It runs along the spine's bottom rows, where the partitions' pin
access takes much of M4, and the detailed router takes M2 there in short
pieces between M3 jogs.

Sign-off
--------

``signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full
-j 6 --record`` on the final database, from the project's checkout with the
locked limits compared, ended ``SIGNOFF PASS lovage_dpe: 29 passed`` (excerpt
in ``top_route_7_signoff.txt``):

::

    PASS  slack        30 of 30 items passed, 354 s
    PASS  ir           2 of 2 items passed, 886 s
    PASS  drc          3 of 3 items passed, 3456 s
    SIGNOFF PASS lovage_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ================== ==================
figure                           top-route-6        top-route-7
================================ ================== ==================
setup slack (sign-off)           +17.1 ps           +10.0 ps
hold slack (sign-off)            +6.3 ps            +6.4 ps
VDD drop                         pass               1.73% (u_part5's pin)
VSS drop                         2.31% (fail)       1.66% (u_part4's pin)
cell area                        4,806 um2          4,803 um2
================================ ================== ==================

The worst VSS point is back at a partition's supply pin, as on top-route-5,
and no longer in the spine's bottom row. DRC read 436 of the die's 2,178
windows, as on the earlier runs.

Project checks
--------------

On the same build (``make check-own`` steps, with part-budget-1's sign-off
report for the partition's figures):

- flat timing passes every run with no pin over its transition limit: func
  at SS setup +7.1 ps and hold +17.0 ps, at FF +214.6 and +6.4 ps; shift at
  SS +176.2 and +17.0 ps, at FF +525.0 and +8.1 ps;
- scan shift through all nine chains, X propagation, the rotator's quadrant
  proof and the netlist latency runs pass (pass-through 598 cycles with no
  wrong bit, every partition's bank read in the engine 8 edges after its
  request);
- ``check-targets`` fails its three clock items (insertion spread 290.5 ps at
  SS, skew 177.3 ps at SS and -179.5 ps at FF, against 47 ps); the IR drop
  summed over both levels passes (2.16% VDD, 2.07% VSS);
- ``check-budgets`` fails: the routed top exceeds 12 of the partition's 42
  committed budgets (``din_data`` by 121 ps, ``brd_req_addr`` by 106 ps,
  ``brd_req_sel`` by 85 ps, ``din_skip`` by 65 ps, the scan and ring links
  by 2 to 19 ps); every hold budget holds.

CI: ``.ci/run`` from a clean clone with an empty HOME ended ``ci: 5 passed,
0 failed`` at ``2b27ab0`` in about 20 minutes, beside another build of the
top; the commits after it change only records and documents.

Not run: a single ``make signoff`` from a clean checkout. The build folder
holds part-budget-1 and this run, each made with ``make`` stage by stage.
