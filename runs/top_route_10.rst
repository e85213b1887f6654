top-route-10: partition outputs and links held in the Vt round
==============================================================

On top-route-9, ``make check-budgets`` found one budget outside:
``bank_done`` from ``u_part7`` reached the top's capture register 304 ps
before its edge, against the 300 ps of its committed output budget. The arm
balance of that run had clocked the east partitions about 32 ps later, and
the top's flow times a partition's outputs by the view alone, where the
path still showed slack. The same held for the links between partitions,
which had been brought within their budgets by hand-set ring clock delays
and by the arm balance, with no stage that counts them.

The Vt round (``flow/lovage_dpe/eco_vt.tcl``) now counts every partition
output that a top register captures, and every link, as
``tools/port_budgets.tcl`` does, on the slew round's extraction. Where one
comes within 3 ps of its budget, the top's cells on the worst path through
the pin take their SLVT twins, which changes no wire (commit ``9c13390`` for
the outputs, ``9805b9c`` for the links and the stage's budget report). This
run rebuilt the top from its Vt round on top-route-9's slew round database
(the same ``5_eco_slew`` files), so only that stage and the final one ran.

Stages
------

========== ======== ===========================================================
stage      time (s) result
========== ======== ===========================================================
Vt round   166      setup +3.7 -> +7.9 ps on the slew round's extraction (2 cells
                    to SLVT, as on top-route-9); ``u_part7/bank_done`` 6.1 ps
                    short of budget and margin, 3 cells to SLVT, then 38.4 ps
                    inside; 1,058 outputs checked; hold +4.7 ps
final      248      setup +7.9 ps at SS, hold +4.7 ps at FF (flow's timer)
========== ======== ===========================================================

The round's lines:

::

    eco_vt: u_part4/brd_req_valid at 3.7 ps, 2 cells to SLVT, now 28.4 ps
    eco_vt: u_part7/bank_done 6.1 ps short of its budget of 300 ps, 3 cells to SLVT
    eco_vt: u_part7/bank_done now 38.4 ps within its budget and margin
    eco_vt: 1058 partition output pins checked against their budgets
    eco_vt: 5 cells to SLVT; setup WNS 3.7 -> 7.9 ps at ss, hold WNS 4.7 -> 4.7 ps at ff

The three cells on ``bank_done``'s path were an AND2x2 and two buffers
(``_22809_``, ``place9750``, ``place9751``), all LVT before. The round with the links added (``9805b9c``) was then run in the same
build folder, after the sign-off run and the project's checks below. It
swapped the same five cells and found all 126 links clear of the margin,
and the final stage wrote the same netlist, DEF and SPEF (all but the SPEF's
date line); the GDS differs in bytes. The least spare in its budget report
(``reports/5_eco_vt_budgets.rpt``) is scan chain 7's link from ``u_part1``
to ``u_part2``, 0.8 ps beyond the margin (3.8 ps on each of its two budgets
at the slew round's extraction), against the 3 ps that ``check-budgets``
reads on the final database:

::

    link   u_part2/scan_in[7]           u_part1/scan_out[7]              0.8
    link   u_part5/scan_in[8]           u_part4/scan_out[8]              5.3
    link   u_part1/scan_in[8]           u_part5/scan_out[8]              8.4
    link   u_part5/ring_in_valid        u_part4/ring_out_valid           8.4

Sign-off and the project's checks
---------------------------------

On the final database, from a checkout at ``9c13390``, with the partition's
sign-off run in the same build folder (part-budget-1's, ``SIGNOFF PASS``):

- ``signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full
  -j 6``: ``SIGNOFF PASS lovage_dpe: 30 passed`` (setup +24.4 ps, hold
  +6.1 ps, static IR drop 1.73% on VDD and 1.66% on VSS, the DRC deck on
  436 of 2,178 windows); excerpt in ``top_route_10_signoff.txt``.
- ``make lovage_dpe-check`` (at ``9805b9c``, after the rerun): the placed,
  the routed (``5_route``) and the final top hold the bus plan (3,780 routed
  nets judged on the final).
- ``make check-own``: equivalence of the rotator's quadrant test, X
  propagation, scan shift through every chain and netlist latency PASS.
  Flat timing PASS in both modes at SS and FF with 0 pins over their
  transition limit: setup +7.1 ps at SS, hold +14.8 ps at SS and +6.1 ps at
  FF.
- ``make check-targets``: FAIL on the three clock items, with the figures
  of top-route-9 (spread 260.3 ps at SS, skew 176.7 ps at SS and -180.4 ps
  at FF); SLVT share 3.3% partition, 1.0% top, 3.1% block; IR drop summed
  over both levels 2.16% VDD and 2.07% VSS.
- ``make check-budgets``: all 42 budgets hold.

================================ ============= ==============
budget (spare at 0 margin)       top-route-9   top-route-10
================================ ============= ==============
``bank_done`` output setup       -4 ps         +17 ps
``din_credit`` output setup      +17 ps        +17 ps
``brd_data`` output setup        +36 ps        +36 ps
scan chains 0 to 7, both sides   +3 ps         +3 ps
``bank_done`` output hold        +54 ps        +54 ps
hold, least but ``scan_en``      +0 ps         +0 ps
                                 (``brd_req_sel``)
budgets outside                  1 of 42       0 of 42
================================ ============= ==============

``bank_done``'s least spare is now that of another copy, since ``u_part7``'s
has 38 ps at the Vt round. No other budget moved.

Not run on this build folder: the partition's own stages and sign-off run,
which are the files and run of part-budget-1. The release run from a clean
clone of ``9c13390`` is release-4.
