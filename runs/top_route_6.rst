top-route-6: the top on the budgeted partition, with the bus plan's layers
=========================================================================

The top is rebuilt with ``make lovage_dpe-gds lovage_dpe-report`` on the
views of part-budget-1 (derived port budgets, a 320 ps transition limit on
every data pin), with top-route-5's synthesis. Two attempts stopped in the
route stage and decided its present form.

First attempt: M2 closed over the spine
---------------------------------------

Global routing experiments on top-route-5's clock-tree database (global
route only, the bus plan's nets measured on the guides) gave:

================================== ========= =========== ============ ===========
bus (long nets off the plan)       as built  M2 0.8 in   M2 closed in  M4 for bus
                                             the spine   the spine     nets' M2 runs
================================== ========= =========== ============ ===========
sample broadcast                   60 / 381  16 / 381    0 / 381       0 / 381
bank read request                  17 / 60   2 / 60      0 / 60        0 / 60
bank read return                   153 / 950 34 / 949    0 / 949       0 / 950
sample credit                      2 / 8     0 / 8       0 / 8         0 / 8
result stream                      37 / 60   7 / 58      0 / 56        0 / 60
ring                               29 / 44   4 / 44      0 / 44        0 / 44
================================== ========= =========== ============ ===========

The guide figures track the routed check on top-route-5 (bank read return
153 against 155 routed, sample broadcast 60 against 64). No variant
overflowed. The pass-through rows are left out, since the route stage
replaces those guides with straight M6 ones.

The first attempt closed M2 to the global router over the spine and 3 um
either side. Its route stage stopped in hold repair:

::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'pt_second\[272\]$_DFF_P_/QN'.
    Error: route.tcl, 77 RSZ-3009

The guard around the repair held nine station output nets in turn, each
time on a new one, with 315 ``pt_out`` endpoints inside the 10 ps margin
(none below +5.0 ps). The route stage now holds every station output through
the hold repair, as the ECO stage already did.

The same global route had moved the clock: against top-route-5 the mean
late arrival at SS rose from 422.3 to 524.2 ps at the partitions' clock
pins and from 712.5 to 819.6 ps at the top's registers
(``5_groute_latency.rpt``), and ``pt_first[119]`` missed setup by 78.4 ps
where top-route-5's worst first-segment path missed by 21.3 ps. With M2
closed every short net in the spine, the clock's leaves among them, climbed
to M3 and M4. The second attempt was stopped in its detailed route for that
reason.

Third attempt: bus guides only
------------------------------

With M2 open and only the bus nets' guides moved, the global route still
delayed the clock against top-route-5 (mean late arrival at SS 469.0 against
422.3 ps at the partitions' clock pins, 772.8 against 712.5 ps at the top's
registers), and after repair ``pt_first[339]`` missed setup by 69.5 ps at
global route. The clock tree itself was the same as top-route-5's (its
latency report at the tree stage matches to 0.1 ps). The difference was in
the guides: the router had put the trunk's three 110 um stages on M4, where
top-route-5 had them on M6 (``clk_trunk_0_net`` 109 um of M4 against 102 um
of M6). Both builds had the partition branch's west arm on M4 and its east
arm on M6. The third attempt was stopped in its detailed route.

Present form
------------

M2 is open again. After every global route of the route and ECO stages,
each M2 run of a bus net that spans three routing tiles or more moves to
M4, and its end tiles keep M2 and gain M3 (``promote_bus_guides``). On the
clock-tree database this moved 1,621 runs of 1,338 nets and left no long
bus net off the plan in the guides (last column above). The trunk's stages
and both arms of the partition branch get the same move from M2 or M4 to
M6 (``promote_clock_guides``; 8 runs of 6 nets on the third attempt's
database).

Route
-----

The route stage ran in 3,197 s and left 0 DRC markers. Every long
pass-through net kept its track. On the extracted parasitics, ahead of the
ECO:

================================ ======================= ==================
figure at SS (hold at FF)        top-route-5             top-route-6
================================ ======================= ==================
setup WNS                        +13.1 ps                +14.3 ps
hold WNS                         -9.3 ps                 -7.5 ps
clock at the partitions' pins    396.2 to 435.0 ps       390.0 to 411.0 ps
clock at the top's registers     639.4 to 730.2 ps       630.8 to 736.4 ps
================================ ======================= ==================

With both arms of the partition branch on M6 the partitions' clock pins
now lie within 21 ps of one another, against 39 ps.

``flow/check_bus_plan.tcl`` on the routed database (``STAGE=5_route``),
with the check judging each net by its run along the plan's direction:

================== ========================== ==========================
bus                top-route-5 (off / judged) top-route-6 (off / judged)
================== ========================== ==========================
pass-through south 8 / 1,048                  8 / 1,048
pass-through north 0 / 1,040                  0 / 1,040
sample broadcast   57 / 381                   1 / 536 (worst 72%)
bank read request  16 / 60                    0 / 76
bank read return   152 / 949                  0 / 949
sample credit      1 / 8                      0 / 8
result stream      31 / 54                    0 / 54
ring               28 / 43                    0 / 43
================== ========================== ==========================

The eight pass-through nets left run 31 to 34 um on M2 and about 88 um on
M3: they are not among the long runs that get straight M6 guides, and the
bus guides leave the pass-through alone.

ECO and slew round
------------------

The ECO stage added 6 clock delay buffers in its balance step, held 1,560
station output nets through its hold repair, and routed the whole block
again from its guides with 0 markers; on its own extracted parasitics it
reads setup +13.5 ps at SS and hold +5.4 ps at FF (top-route-5: +13.1 and
-9.3 ps before its ECO). Its incremental global route gave one bus net a new
M2 run, which went to M4.

With the views' 320 ps limit on every partition pin, the top's own repair
already held the nets into the partitions, and the slew round found 42
partition inputs over 150 ps on the ECO's parasitics, against 690 on
top-route-5, and buffered them.

Port budgets in the new contexts
--------------------------------

``tools/port_budgets.tcl`` was run again on this route's database
(``BUDGET_STAGE=5_route``, output to a scratch folder), and
``tools/checks/budget_slack.tcl`` held the partition to the budgets that it
gave, which carry the 40 ps margins for the top's later stages. The top's
own repair now buffers the nets into the partitions, so the sample and
request inputs arrive later (``din_data`` asks 678 ps of input delay against
the committed 534, ``brd_req_addr`` 655 against 481) and earlier at FF
(``din_data``'s minimum -6 ps against +11). At SS two ports miss:
``brd_req_addr[6]`` by 38.3 ps and ``brd_req_addr[7]`` by 28.2 ps, both
within the 40 ps margin; at FF 47 ports miss hold by up to 7.3 ps
(``din_data[36]``). The committed budgets therefore do not hold in these
contexts with their margins. Flat timing of the final build is the check
without margins.

Final
-----

Stage times: route 3,197 s, ECO 3,252 s, slew round 3,400 s (its whole
detailed route ended with 0 violations), final 128 s. The final stage reads
setup +17.1 ps at SS and hold +6.4 ps at FF on its own extraction
(``6_final_timing.rpt``; top-route-5 after its second slew round: +27.0 and
+4.0 ps). The bus plan check on the final database gives the same two
failures as on the route (pass-through south 8 of 1,048; sample broadcast 1
of 537, worst 49%). Layout picture: ``top_route_6_final.png``.

Flat timing and sign-off
------------------------

``make check-flat-timing`` passes every run with no pin over its transition
limit: func at SS setup +7.1 ps and hold +24.8 ps, at FF +211.0 and
+6.3 ps; shift at SS +176.2 and +25.6 ps, at FF +525.0 and +6.3 ps.

``signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full
-j 8`` on the final database ended ``SIGNOFF FAIL lovage_dpe (not signed
off): 28 passed; failed: ir`` after 35 minutes (excerpt in
``top_route_6_signoff.txt``). Slack passes 30 of 30, and DRC (on a sample of
windows), LVS, routing, electrical, clocks, power, the logic checks and the
mutants pass. It ran from a checkout outside the project's usual place, so
its lock check reads not applicable. The IR drop on VSS fails:

::

    FAIL  ir           1 of 2 items passed, 564 s
            fail drop/VSS: 2.3061 % (at most 2), 16.1 mV at place9343 (212.976, 145.8)

VDD passes. top-route-5 read 1.66% on VSS. The worst point is a repair
buffer on the spine's south edge, against the partitions' top edge, where
the top's own repair now places the buffers on the nets into the
partitions. From the run's ``ir/VSS.voltage.csv``: of the 146 points over 11.2 mV
(1.6%), 143 lie in the spine's bottom row (y = 145.8 um) between x = 200
and 240 um, among the ``place*`` buffers of the top's placement repair and
fill; top-route-5's worst VSS point was 11.6 mV, at a partition's pin. The
repair now strings buffers along that row on the nets into u_part4 and
u_part5, so the row's rail carries a cluster of switching cells far from
the nearest strap connection. The mend (spreading those buffers, or
tying the edge rows to the grid more often) is not yet tried.
