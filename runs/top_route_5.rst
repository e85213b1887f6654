top-route-5: the top rebuilt with centre stacks, a denser bump pattern and register-mapped memories
===================================================================================================

``lovage_dpe`` was rebuilt from synthesis with ``make lovage_dpe`` on the views
of the signed-off partition (part-signoff-3, unchanged), at commit
``ae5ab42`` (flow) with ``ce0d210`` for the second ECO run. The RTL is
unchanged since its freeze at ``bb2943e``. The first two ECO runs stopped
with markers left (below). The third ECO run, the slew round and the final
stage ran from the same route at commits ``639cddc``, ``2e1146a`` and
``bf9d10c`` (the ECO stage's whole detailed route, the slew round on the
partitions' pins, and guides for three clock nets that the ECO stage had
left unrouted), and the whole sign-off run read the final database at
``bf9d10c``.

What changed against top-route-4, and why
-----------------------------------------

- Synthesis (``flow/lovage_dpe/synth.tcl``): ``proc -norom`` and ``memory
  -nordff`` run ahead of the generic synthesis. Yosys had folded the
  distributor's read pointer into the queue's read port and the log2 and exp2
  tables' address and data registers into theirs, and brought them back
  under new names (``_36405_``, ``_36406_``, ``u_log2.correction``); the
  sign-off ``rtl`` check of top-route-4 could then match 200 registers
  behind them to nothing. The top now synthesizes to 23,019 cells (22,696 in
  top-route-4) and 5,868 registers (5,814).
- Sign-off configuration: u_part0's nine scan inputs are held at 0 in the
  comparisons (``[[inserted]]``). The top's own chain registers stand ahead
  of them since placement, and the partition reads them only while
  ``scan_en`` is 1.
- Power grid (``flow/lovage_dpe/pdn.tcl``): a centre stack on each of the
  partitions' 448 M5 supply pins (six V5 rows at the pin's middle, an M6 pad,
  ten V6/V7 columns on M7 lines of their own, an M8 finger to the nearest
  strap of the pin's net), and the M8 mesh 0.57 um lower, so that the
  fingers keep the deck's 1 um M8 spacing. The drop analysis takes each
  partition's current into the middle of each pin, 2.4 um of 0.12 um strap
  from the nearest stack; top-route-4's partitions' nodes dropped 20 mV on
  VSS there even with every M9 strap fed.
- Bump pattern (integration notes, Power): bump sites on a 25 um grid, VDD
  and VSS alternating along x, each fed at four points under its 12 um pad
  (``tools/bump_sources.py``). The plan's first pattern holds about 190 mW
  at 2% drop; the block draws 345 mW in its workload.
- Flow timing (``flow/lovage_dpe/timing.tcl``): the partitions' early delays
  are derated to 0.88 in place of 0.95. The views give each output one
  (late) delay: u_part6's clock pin to ``brd_data[17]`` reads 360 ps at SS
  in the view and 334 ps flat, and ``column_rd_data[273]`` met hold by
  29.9 ps in the flow while flat timing missed it by 1.1 ps.

Checks on the way (each run by hand, on this run's databases)
-------------------------------------------------------------

- ``signoff run signoff/lovage_dpe.toml --only equiv,rtl -D stage=4_cts``:
  equiv passed every item (every output, register, clock, reset and macro
  input proved); rtl passed every item, 89 of 19,188 compare points on
  20,000 random cycles. Both failed only their ``pending/*`` item, since
  the rows were still listed; the rows were then removed.
- The same comparison on top-route-4's final database with only the scan
  hold added passed equiv's macro item (26 s).
- ``signoff run ... --only rtl -D stage=2_floorplan`` on a floorplan built
  from the new synthesis (in a scratch checkout) passed before the run
  started.
- IR drop by hand: sign-off's own drop script of top-route-4's whole run
  (its instance powers, 344 mW matched by name), pointed at this run's
  clock-tree database with the new feed points: 1.60% on VSS and 1.67% on
  VDD, worst at the partitions' nodes (``u_part4`` 11.2 mV on VSS). The
  top's share is 2.0%. ``signoff run --only ir`` on the routed database
  could not count 296 repair buffers, whose supply pins are joined only in
  the ECO stage, so no sign-off figure exists yet.
- ``signoff run signoff/lovage_dpe.toml --only ir -D stage=5_eco_failed``
  on the database that the second ECO run saved with its 62 markers (every
  ECO cell joined to the supplies): drop/VDD 1.6709% (11.7 mV at
  ``u_part5``), drop/VSS 1.6061% (11.2 mV at ``u_part4``), both within the
  2% share, at 346 mW over the 676 feed points of each rail. The check
  failed only its ``pending/*`` item, since the ir row is still listed
  (``top_route_5_ir.txt``).
- DRC of the centre stacks: the kit's deck of the flow
  (``platforms/asap7/drc/asap7.lydrc``) on three 40 x 15 um windows of a GDS
  streamed from the floorplan database with the partition's GDS merged: no
  M6, M7, M8, V6 or V7 marker from the stacks once the M8 mesh had moved
  (the first try, with the mesh in place, broke M8.S.8 at the fingers 0.665
  um from the other net's strap). The windows' other markers are the
  partition's cells cut at the window's edge, pdngen's M6 patches that the
  final stage cuts to 624 nm, and the stock V5.M6.AUX.2 and V7.M8.AUX.2.
- CI: ``.ci/run`` from a clean clone at ``4bd6750`` with an empty HOME:
  ``ci: 5 passed, 0 failed`` in 18 min 38 s, and again at ``41fe274`` (the
  ECO stage's access-retry entry and the records since) in 19 min 45 s, at
  ``be2baa5`` (the whole-route ECO, the slew round on partition pins, flat
  timing's transition count; run beside the top's detailed route) in
  21 min 20 s, and at ``a189102`` (this record's sign-off results) in
  19 min 13 s.

Stages
------

============================ ========== ==================================================
stage                        time       result
============================ ========== ==================================================
synthesis                    36 s       23,019 cells
floorplan and grid           26 s       448 centre stacks
placement                    879 s      setup -0.1 ps, hold +9.4 ps (ideal clocks)
clock tree                   402 s      setup +2.8 ps, hold +15.0 ps; 2,791 hold buffers
global and detailed route    5,363 s    no overflow (M6 17.2%, M7 1.8% of resources);
                                        detailed route 6,097 markers after its first
                                        pass, none after the fourth; setup +13.1 ps,
                                        hold -9.3 ps at FF (TNS -629.8 ps) on the
                                        flow's timer
ECO, first run               ~6,100 s   clock balance: 5 delay buffers (station columns
                                        south0, north0 and north1 early by 21.5 to
                                        27.7 ps, the result stage's gate by 50.1 ps);
                                        446 hold buffers, hold +3.9 ps at FF on the
                                        flow's timer; detailed route stopped at 40% of
                                        its first pass on ``engine_rd_data[86]``'s
                                        scan input (DRT-1231), and the retry from the
                                        half-routed state went from 6,179 markers to
                                        72, which its stubborn-tile passes left (shorts and
                                        spacing on M1 to M4, mostly clock nets against
                                        the rails in the spine). Saved as
                                        ``5_eco_failed.odb``.
ECO, second run              ~8,500 s   that instance's nets routed again ahead of time;
                                        detailed route 275 markers after its first pass,
                                        65 after the second, then DRT-1231 again in the
                                        third, on ``u_distributor.entry[0][8]``'s pin;
                                        the retry from that state went from 6,169 markers
                                        to 62, which its stubborn-tile passes left (clock
                                        nets against the rails and signal nets, M1 to
                                        M4), and the stage stopped again
ECO, third run               5,055 s    the same repairs (5 clock delay buffers, 446 hold
                                        buffers, 451 cells new, resized or moved); then
                                        the wires of 27,528 nets removed and the block
                                        routed again whole from its guides, the
                                        pass-through's 3,351 runs kept: 6,143 markers
                                        after the first pass, 509, 224, 5, then 0 in the
                                        fifth; setup +24.8 ps at SS, hold +2.9 ps at FF
                                        on its extracted parasitics. Three clock nets of
                                        the balance buffers (``clk_pt_*_balance_0_net``,
                                        0.5 um each) had no guides and stayed unrouted,
                                        which neither the router nor the stage reported
slew round, first run        5,208 s    301 pins over 290 ps at SS (299 on partition
                                        pins, up to ``din_data``), 291 input pins
                                        buffered midway, one pass-through hold buffer;
                                        whole detailed route clean; the final stage then
                                        stopped on the three unrouted clock nets
slew round, second run       5,330 s    the same, and the three nets given guides on
                                        M1 to M4 around their pins: 6,494 markers after
                                        the first pass, 570 after the second, 0 in the
                                        fifth; every net routed
final                        228 s      power via rows cut, fill; setup +11.8 ps at SS,
                                        hold +4.8 ps at FF on the flow's timer with its
                                        own extraction (``6_final_timing.rpt``); standard
                                        cells 5,159 um2 (taps included), 84.3% LVT,
                                        15.4% RVT, 0.3% SLVT
============================ ========== ==================================================

Both stops were on pins of cells that the ECO had not moved (a scan input and
a queue register), whose nets it had not routed again. Measured afterwards
between ``5_route.odb`` and ``5_eco_failed.odb`` (the second run's 451
new, resized or moved cells), the nearest such cell stood 9.7 um from
``engine_rd_data[86]`` and 15.2 um from ``u_distributor.entry[0][8]``
(Manhattan gap between outlines), so the stops are not from new
neighbours. The incremental route's passes went over
the whole die (30 and 32 minutes, against 34 and 35 for the route stage's
first two passes on an empty die), and a retry from the half-routed state
could not clear its last markers. The mend, for the next run of this
stage: remove the wires of every net but the pass-through's long runs after
the ECO's global route and route the whole block again from its guides, in
both the ECO and the slew round (``remove_routed_wires`` in
``flow/lovage_dpe/markers.tcl``).

The route's layout picture is ``top_route_5_route.png``, the final's
``top_route_5_final.png``.

Sign-off and own checks on the final database
---------------------------------------------

- Whole sign-off run at ``bf9d10c`` (``signoff run signoff/lovage_dpe.toml
  --out build/signoff/lovage_dpe.full -j 8 --record``, 51 minutes, excerpt in
  ``top_route_5_signoff.txt``): every check passed (DRC on 436 of 2,178
  windows with no judged marker, LVS, routing, equiv, rtl, gatesim, slack at
  every corner in both modes, clocks, electrical, power, grid, mutants)
  except ir's own ``pending/*`` item, which asked for the ir row to be
  removed, since the drop passed: 1.7254% on VDD (12.1 mV at ``u_part5``)
  and 1.6551% on VSS (11.6 mV at ``u_part4``) against 2%, at 345.7 mW.
  Setup +11.8 ps at SS (``phidp_offset[0]`` to
  ``u_engine.u_moments.phidp_trip1[15]``), hold +4.5 ps at FF
  (``pt_second[354]`` to ``pt_out[354]``), port skew 19.1 ps at SS against
  47 ps, clock slew 41.2 ps at TT against 60. The row was removed.
- Second whole sign-off run, at ``01301eb`` (the same command, 49
  minutes): ``SIGNOFF PASS lovage_dpe: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record``, with the same figures (drop 1.7254% and
  1.6551%, setup +11.8 ps, hold +4.5 ps, 345.7 mW, 23,011 synthesized cells,
  4,782.6 um2 of cells); its DRC read 436 of 2,178 windows with no judged
  marker.
- ``make check-own`` on the same build: the rotator's quadrant proof, X
  propagation, scan shift (nine chains, 57,069 scan flops) and the netlist
  latency run (pass-through 598 cycles with no wrong bit; every partition's
  bank read in the engine 8 cycles after its request) pass. Flat timing
  meets setup and hold in every run (func at SS: setup +6.8 ps, hold
  +6.2 ps; func at FF: setup +210.6 ps, hold +4.5 ps; shift at SS: +202.3
  and +11.2 ps; shift at FF: +506.1 and +4.5 ps), so top-route-4's -1.1 ps
  on ``column_rd_data[273]`` at SS is gone; it fails on its new transition
  count: 9 pins inside the partitions over Liberty's 320 ps at SS (up to
  425.9 ps at ``u_part0/hold20064/A``, behind ``din_data[68]``; the others
  behind ``din_data[16]`` and ``[41]`` of u_part0 and u_part4, and
  ``ring_in_data[0]`` and ``[4]`` of u_part7) and 4 at FF, against 210 at
  SS on top-route-4, before the slew round buffered the partitions' input
  pins. The targets script passes the SLVT share (0.3% top, 2.9% block),
  utilization, channels and outline, and fails the clock targets at the
  project's scope: insertion at SS from 460.6 to 736.4 ps over every
  register of both levels (spread 275.8 ps) and skew 175.1 ps at SS
  (setup) and -177.4 ps at FF (hold), each against 47 ps. Its drop item,
  run again once the second sign-off run had ended, passes: 0.43% in the
  partition and 1.73% at the top, 2.16% on VDD, and 0.41% and 1.66%, 2.07%
  on VSS, against 3%.
- The bus plan check on the routed database (``make lovage_dpe-check``,
  ``flow/check_bus_plan.tcl`` at ``5_route``), its first run on a routed
  top: 8 of 9 buses fail, with long nets under 80% of their length on the
  planned layers (bank read return 155 of 953, sample broadcast 64 of 388,
  pass-through 42 and 57 of about 1,090 each, result stream 46 of 70, ring
  30 of 46, bank read request 22 of 67, sample credit 1 of 8); the worst
  run 100 to 126 um on M2 with nothing on M4 or M6. The route stage gives
  the router the plan's layers only for the pass-through's long runs.
- Port budgets re-derived from this run's routed database
  (``top_route_5_budgets.txt``): the routed partition meets every setup
  budget, and misses hold on 132 ports by up to 32.6 ps at FF.

Open
----

The figures of record are now this run's, and the top is signed off by the
command. Open in the project's own checks: the flat timing
transition count, the clock insertion and skew targets at the project's
scope, the bus plan's layers on the routed top, and the port budgets, each
a row in ``signoff/pending``.
