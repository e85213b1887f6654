part-budget-1: the partition rebuilt on its derived port budgets
=================================================================

``dpe_part`` was rebuilt from its floorplan with ``make dpe_part`` at commit
``61a2a3f`` of this line of work (the partition's synthesis unchanged): the
functional constraints read ``constraints/dpe_part.budgets.tcl`` (derived
from top-route-5's routed database) in place of the fixed 565 ps and 4 ns
shares, sign-off's port entries come from ``signoff/dpe_part.ports.toml``,
the timing views carry a 320 ps transition limit on every data pin, and both
ECO stages route the whole block again from the ECO's guides
(``flow/lib/reroute.tcl``).

Stages
------

- Placement: setup +14.6 ps, hold -48.2 ps before the tree; clock tree:
  setup +14.8 ps, hold +14.8 ps; global route after repair: +9.3 and
  +10.2 ps.
- The first ECO run, with the incremental detailed route, stopped with
  DRT-1231 on ``u_banks.bank_wdata[458]``'s scan enable, a cell that the
  ECO had not touched; with the whole route it routed clean (48,549 nets).
  ECO on its extracted parasitics: setup +11.3 ps, hold +8.9 ps.
- Slew round (whole route, 48,627 nets) and final: setup +7.1 ps at SS,
  hold +9.4 ps at FF on the flow's timer (``6_final_timing.rpt``). Each view
  reports ``max_transition 320.0 ps on 265 data pins and buses``.

Sign-off, timing only
---------------------

``signoff run signoff/dpe_part.toml --only timing --out
build/signoff/dpe_part.budget -j 8`` (excerpt in ``part_budget_1.txt``):
sdc, constrained, exceptions, parasitics, corners, clocks and electrical
pass, and slack passes 35 of 36 items: setup +7.1 ps at SS; every
functional hold item passes at the budgets. ``hold/shift/FF`` fails by
5.4 ps, ``din_skip`` to ``u_link.arrival_skip`` (3 of 13,556 endpoints,
7.1 ps in all). The shift constraints keep a 0 ps minimum on the core
inputs, while the flow repairs hold on the functional constraints, whose
derived minimum on ``din_skip`` is +23 ps; before, both modes had 0 ps.

Shift budgets and the whole sign-off run
----------------------------------------

The top's hold context is the same in both modes, so the shift constraints
now read ``constraints/dpe_part.budgets.tcl`` after their own clocks and case
analysis, and the sign-off entries in ``signoff/dpe_part.ports.toml`` name
both modes (the script was run again on the same two databases; its
figures came out unchanged). The flow repairs on the functional
constraints alone, so the partition's database did not change.

``signoff run signoff/dpe_part.toml --out build/signoff/dpe_part.full -j 4
--record`` on this database ended ``SIGNOFF PASS dpe_part: 26 passed``
(40 minutes; excerpt in ``part_budget_1.txt``): slack passes all 36 items,
setup +7.1 ps at SS and hold +9.7 ps at FF, and DRC, LVS, IR and the rest
pass. The run read a budget file whose header had two more comment lines
than the one committed; the constraints were the same. It ran from a
checkout outside the project's usual place, so its lock check found no
locked limits to compare and reads not applicable.

The same run was repeated on the same database from the project's own
checkout, with the locked limits compared: ``SIGNOFF PASS dpe_part: 27
passed`` (lock 2 of 2, setup +7.1 ps at SS, hold +9.7 ps at FF; 32 minutes at
``-j 4``; excerpt at the end of ``part_budget_1.txt``).

Open
----

The top must be rebuilt on this partition's views before the two can be
signed off together (top-route-6 and top-route-7).
