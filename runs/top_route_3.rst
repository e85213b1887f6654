top-route-3: the top routed, with an ECO round for the last markers and hold
===========================================================================

``lovage_dpe`` was rebuilt from synthesis on the partition's views (the
first final database of part-signoff-2), with the flow of commit
``59e95ae``: the same floorplan, placement, clock tree and global route as
top-route-2, detailed routing limited to 24 passes, and a new ECO stage on
the routed database's extracted parasitics.

Before it, the top was built once on stand-in views from the partition's
planned outline (``PART_SOURCE=planned``), to see what the detailed router
leaves. Its hold repair at global route stopped with ``RSZ-3009``: a hold miss
behind a station's held repeater made ``repair_timing`` pick the station's
output pin, whose only bufferable load was held. The flow now holds such a
net and repairs again (``repair_hold_guarded``); in this run it was not
needed. That stand-in route ended with one marker, an M1 short between a
repair buffer and the gate beside it in the spine.

Stages
------

============================ ========== ==================================================
stage                        time       result
============================ ========== ==================================================
placement                    586 s      setup +51.2 ps, hold +13.6 ps (ideal clocks)
clock tree                   356 s      setup +3.8 ps, hold +14.9 ps
global route and repair                 setup -50.9 ps on the pass-through's own guides,
                                        +4.9 ps outside it; hold +10.2 ps
detailed route               4,976 s    6,648, 670, 413, 64, 62 markers, and 61 after 19
                                        passes (stage total with global route)
extracted, before the ECO               setup +16.1 ps at SS, hold -30.3 ps at FF (TNS
                                        -866.7 ps, scan inputs of the spine's registers),
                                        3 pins up to 332 ps against the 320 ps limit
============================ ========== ==================================================

All 2,080 long pass-through nets ran on their tracks after detailed routing
(worst wire 1.07 times its span), and on the extracted parasitics the
pass-through met setup: the top's worst setup path has +16.1 ps.

The 61 markers
--------------

50 of the 61 markers were shorts on M2 to M5 between u_part7's obstruction
and twelve nets, all within about 1 um of (503, 137.5) um, that is inside
u_part7 near its corner by channel 2. Six hold buffers (``hold13339`` and
five more) that the route stage's hold repair had added on the scan paths
behind ``pt_out[253..259]`` stood there, inside the partition. The route
stage legalizes nothing after its repair, and the partitions are ``PLACED``
rather than fixed, so the resizer's own placement did not keep out of them.
The other 11 were shorts, spacing and end-of-line markers in the spine and the channels, several of them at net numbers of that repair
(``net13325`` to ``net13370``).

ECO round
---------

The ECO stage moves the cells at every marker apart (two sites of padding,
every other cell held) and routes their nets again together with its own
repairs. Its first run moved 19 of the 22 cells at the markers, added 499
hold buffers and one slew buffer and resized one cell (520 cells new,
resized or moved, 424 nets rerouted), and its detailed route ended with no
marker after four passes (883, 80, 79, 0). The final stage then failed
``check_placement``: 26 cells that the route stage's repair had put over
other cells or off the rows (hold buffers, one rebuffer, two clock buffers
and the cells under them) were still there, because the ECO held every cell
that it had not changed.

The ECO now also frees every cell that ``check_placement`` names before its
legalization, and checks the placement again after it. Its second run found
528 such cells (the new hold buffers among them), changed 534 cells,
rerouted 431 nets and again ended with no marker (751, 82, 76, 0), in
3,674 s. The final stage then failed ``check_supplies``: 14 hold buffers
from the route stage's repair stood in R0 in MX rows, so their supply pins
lay on the other rails. ``check_placement`` does not look at orientation,
so the ECO had held them. It now also frees every cell whose orientation
does not fit its row, turns any that legalization leaves so to the row's
orientation in place, and counts both as changed, so that their nets are
routed again. On the second run's database that turn left no cell
off the legal sites.

The third ECO run changed 548 cells, rerouted 446 nets and ended with no
marker (750, 84, 75, 0) in 3,601 s. The final stage, the report and the GDS
(with the partition's GDS under each instance) then passed.

================================== =========================================
figure (third ECO run, final)      result
================================== =========================================
setup at SS (own extraction)       -1.9 ps, TNS -3.4 ps: ``core_rst_n`` to
                                   ``u_part4/rst_n`` and ``u_part0/rst_n``
hold at FF (own extraction)        +9.8 ps
slew, capacitance                  no pin over its limit (own report)
================================== =========================================

A partial sign-off run, ``signoff run signoff/lovage_dpe.toml --only
timing,placement,macros,grid --out build/signoff/lovage_dpe.partial -j 10``
at commit ``60d6357``, was read (lines in ``top_route_3_partial.txt``). It is
no sign-off. ``placement``, ``macros``, ``grid``, ``electrical``,
``corners``, ``constrained`` and ``exceptions`` passed (the first five
failed only on their pending rows, now removed). It found:

- ``parasitics``: 41 of 31,175 loaded nets have no or partial parasitics,
  all of them nets of the top's own clock trunk and branches
  (``clk_spine_root_delay4``, ``clk_pt_channel2``, ``clk_pt_north1``,
  ``clk_part_column3`` and more). The cause was not read before this record.
- ``slack``: setup -1.9 ps at SS on ``core_rst_n`` to ``u_part4/rst_n`` (two
  endpoints).
- ``clocks``: port skew 55.3 ps against 47.05 ps (``pt_out[68]`` clocked
  55 ps before the mean), and clock slew up to 217 ps at TT against 60 ps on
  54 clock pins (``ring_out_valid``'s register first), likely the same clock
  nets.

``routing``, ``antenna``, ``power``, ``ir``, ``drc``, ``lvs`` and the
function and logic checks were not run on this top.

``make check-flat-timing`` on both routed levels failed its first run
(func at SS): setup -95.0 ps on 5 endpoints (worst ``u_part4/core_rst_n``),
hold -74.7 ps on 1,044 (worst ``column_rd_data[509]``), and 144 drivers
without parasitics against the script's bound of 10, which points at the
same gap in the top's SPEF. Hold inside every partition copy was +19.8 ps.
The other three runs had not ended when this record was written.

The top's build was restored by hand to the state of this run's route stage
before the second ECO run: the partition's views had changed in between
(part-signoff-2's slew round, under 1 ps on the boundary arcs), which would
have sent the top round its whole flow again. So this run's top stands on
the first views, while sign-off times it with the second, and ``make``
rebuilds the top on the second views.

Physical checks on this GDS
---------------------------

After the RTL and flow changes that follow this run, ``signoff run
signoff/lovage_dpe.toml --only drc,lvs,routing,antenna,power,ir -j 4 --out
build/signoff/lovage_dpe.old`` was run on this run's final database and GDS
(lines in ``top_route_3_physical.txt``). It is no sign-off.

- ``routing`` and ``lvs`` passed (each failed only on its pending row);
  ``antenna`` has nothing to judge (the kit has no antenna rules).
- ``drc`` (436 of the die's 2,178 windows, 3,903 s) failed one rule:
  ``M6.W.2``, 1,948 M6 shapes over the deck's 640 nm width, all of them the
  M6 pads of the grid's via stacks from M5 to the 1.6 um M8 straps (14 cut
  rows, 1.54 um tall). The final stage now limits those vias to 6 rows
  (624 nm).
- ``power`` and ``ir`` could not run: Yosys refused the final netlist, in
  which an instance and a net share a name (``clk_part_column0``). The same
  naming of the clock tree's own buffers and nets left 41 nets partly
  unannotated in the parasitics check; the tree's nets now take the suffix
  ``_net``.

.. image:: top_route_3_groute.png
   :width: 640
   :alt: top level at global route, eight partitions, the engine cluster at the spine centre and the stations in the channels

.. image:: top_route_3_final.png
   :width: 640
   :alt: routed top level with fill, the spine and channels routed between the eight partitions
