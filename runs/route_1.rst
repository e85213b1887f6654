route-1: first clock trees and global routes of both levels
===========================================================

Both levels went on from their placements to a clock tree and a global route
(flow committed in ``193b718``). The partition's detailed routing was still
running when this record was written, and the top stopped after its global
route by the flow's own rule, because setup was far below the floor for
detailed routing.

Partition
---------

The clock tree keeps the SRAMs' clock pins on the register tree, and hold was
repaired after it. Global routing needed layer adjustments of 0.30 on M2
(which carries most pin access under the rows) and 0.20 on M3 to M5, then
repair on global-route parasitics.

=============================== ============= ============== ===============
figure                          clock tree    global route   after repair
=============================== ============= ============== ===============
setup WNS at SS                 +15.1 ps      -20.4 ps       +9.1 ps
setup TNS at SS                 0             -688 ps        0
hold WNS at FF                  +15.0 ps      -19.4 ps       +10.0 ps
=============================== ============= ============== ===============

After repair the partition holds 51,233 cells at 59.8% utilization, 3.1% of
them SLVT. The worst path after repair is the CORDIC's gain compensation
(``u_rotator.u_cordic.chain_x[390]`` to ``gain_low_x[24]``, +9.1 ps).

Top level
---------

The top's clock tree met setup (+0.1 ps) and hold (+14.7 ps), but global
routing left the first pass-through segment of several bits far too slow::

    Startpoint: pt_in[401] (input port clocked by clk)
    Endpoint: pt_first[401]$_DFF_P_
         1   75.2  131.7   47.5 1161.9 ^ place15159/Y (BUFx3_ASAP7_75t_L)
                  1728.0  580.0 1741.9 ^ pt_first[401]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                -461.0   slack (VIOLATED)

A BUFx3 drives 75 fF, where the plan's 141 um M6 segment is about 25 fF, so the
route of this net is about three times the straight distance from the edge
buffer to its station. The flow stopped before detailed routing, since setup
was -461.0 ps against a floor of -25 ps. The top's registers also see 547 to
626 ps of clock insertion at SS, against 367 to 391 ps at the partitions'
clock pins, which the partition's own tree adds to. Both are open in
``signoff/pending``.

These figures rest on stand-in partition views written from the partition's
floorplan, not on the routed partition's views.

Not run: detailed routing of the top, GDS, views and whole sign-off runs at
both levels.
