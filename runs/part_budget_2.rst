part-budget-2: the partition on budgets from top-route-7 (stopped in routing)
=============================================================================

A trial rebuild of ``dpe_part`` from its placement, with two changes that
are not in the committed flow: the port budgets derived again by
``tools/port_budgets.tcl`` from top-route-7's routed database (with its
extracted parasitics and the usual 40 ps margins), and a delay chain after
each early clock gate at the tree stage. It was stopped in its route stage,
because the sample link could no longer meet both setup and hold.

Clock gates
-----------

On part-budget-1 as routed, the 1,152 settings registers behind the 128
clock gates were clocked 257 to 307 ps from the pin at SS, against 298 to
326 ps for the ungated registers. A trial tree stage on part-budget-1's own
placement put one BUFx4 (29.6 ps at SS on placement estimates) after every
gate and brought the gated registers to within 7 ps of the ungated mean; the
register spread on placement estimates fell from 47.4 to 34.6 ps, with
setup and hold unchanged (+14.8 and +15.0 ps). On the new placement only 8
gates were more than 10 ps early, and 8 buffers went in.

The sample link's window
------------------------

Against top-route-5's budgets, the new ones ask far more of the partition's
inputs: ``din_data`` carries 694 ps of input delay (534 before) with a
minimum of -25 ps (+11 before), ``brd_req_addr`` 621 ps (481). After the
tree stage's repair (2,526 hold buffers), hold was still short by 13.9 ps
at ``u_link.arrival_data[35]``, and after the route stage's global route by
24.8 ps (21 endpoints, all ``u_link.arrival_data``), with setup at +2.5 ps
on ``din_data[58]``:

::

    694.0 1039.8 v input external delay
     31.4 1073.3 v hold21105/Y (BUFx2_ASAP7_75t_R)
     20.4 1093.7 v hold20383/Y (BUFx2_ASAP7_75t_SL)
     30.8 1124.4 v hold18198/Y (BUFx2_ASAP7_75t_R)
     24.4 1148.9 v input6477/Y (BUFx2_ASAP7_75t_L)
     30.0 1178.9 v hold18199/Y (BUFx2_ASAP7_75t_R)
    ...
      2.5   slack (MET)

The path from the pin to its register is five buffers, and a sixth for
hold would break setup. The input delay counts from the register nearest
the partition's mean clock arrival, which at SS is 57 ps later than the
link's registers once the 5% derate is taken on both clock paths, so the
link keeps about 140 ps at SS between its setup and hold limits.

Cause
-----

The budgets record what the top uses, not what it needs. In top-route-7's
route, the sample bit ``din_data[35]`` leaves ``bcast_data[35]`` through an
INVx6 and three placement-repair buffers (a BUFx2 driving 19.3 fF at a
129 ps slew takes 112.7 ps), 411 ps from the register's clock to the
partition's pin, with 272 ps of slack against the partition's view. The
top's repair has no reason to drive these nets harder, so each new context
hands the partition less of the period: 534 ps of input delay from
top-route-5, 678 ps from top-route-6 and 694 ps from top-route-7.

Next
----

The top must be held to the committed budgets in its own flow, so that the
budgets are a contract between the levels rather than a record of the last
context. ``make check-budgets`` now shows where it is not: on top-route-7's
route, 12 of 42 budgets of top-route-5's set are exceeded (``din_data`` by
120 ps, ``brd_req_addr`` by 100 ps, ``brd_req_sel`` by 84 ps, ``din_skip``
by 69 ps, the ring links by 7 to 19 ps). Until then the partition is not
rebuilt again.
