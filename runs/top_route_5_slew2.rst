top-route-5, second slew round: partition inputs held at 150 ps
================================================================

On top-route-5's final database flat timing met setup and hold but found 9
pins inside the partitions over Liberty's 320 ps at SS, all first loads of
partition input ports (``u_part0/hold20064/A`` behind ``din_data[68]`` at
425.9 ps). The partition's views carry no transition limit, so sign-off's
electrical check at the top does not see these pins.

Cause
-----

A top-only session on the final database with its SPEF reads the same
slews at the partitions' pins as flat timing reads at the cells behind them
(``u_part0/din_data[68]`` 425.8 ps, ``u_part0/brd_req_addr[1]`` 295.4 ps
in both), so the partition adds nothing and the nets at the top are the
cause. None of the 9 pins was over 290 ps on the ECO's parasitics, so the
slew round left them alone, and its whole-block detailed route then
lengthened them. From the ECO's SPEF to the final one:

================================ ============= ============== ==========
net (load)                       wire fF (ECO) wire fF (final) slew (ps)
================================ ============= ============== ==========
net9330 (u_part4/brd_req_valid)  20.8          30.1           200 to 330
net9274 (din_data[68], 4 loads)  35.6          50.7           266 to 426
part_ring_data[48] (u_part7)     27.8          37.3           256 to 362
================================ ============= ============== ==========

Across all nets the median ratio of final to ECO capacitance was 1.00, and
82 nets grew by more than 20%. The broadcast nets drive four partition pins
from one BUFx3 in the spine over about 200 um, and the ring hops are driven
by the partition's own output buffer across a partition's width.

Fix
---

``flow/lovage_dpe/eco_slew.tcl`` (commit ``fe5d441``) now buffers every
partition data input over 150 ps on the ECO's parasitics, as well as any
pin over 290 ps. A wire-bound net's slew grows with both its resistance and
its capacitance, so a route 45% longer roughly doubles it. The stage was
run again with ``make lovage_dpe-gds lovage_dpe-report`` from the ECO's
database: 692 pins selected (690 on partitions), 682 buffers inserted, one
pass-through hold buffer, and the whole-block detailed route ended with 0
violations (stage 4,011 s).

Results
-------

The final stage reads setup +27.0 ps at SS and hold +4.0 ps at FF
(``6_final_timing.rpt``). A top-only session on the final database reads
190.2 ps at the worst partition data pin (``u_part0/din_valid``).

``signoff run signoff/lovage_dpe.toml --out build/signoff/lovage_dpe.full
-j 6 --record`` at ``fe5d441`` ended ``SIGNOFF PASS lovage_dpe: 29 passed``
(44 minutes; excerpt in ``top_route_5_slew2.txt``). The DRC deck read 436
of the die's 2,178 windows.

``make check-own`` on the same build:

========================== ================================ ================================
item                       top-route-5 final                after this round
========================== ================================ ================================
sign-off setup at SS       +11.8 ps                         +27.0 ps
sign-off hold at FF        +4.5 ps                          +4.9 ps
cell area (sign-off)       4,782.6 um2                      4,822.5 um2
IR drop VDD / VSS          1.73% / 1.66%                    1.73% / 1.66%
flat func SS setup / hold  +6.8 / +6.2 ps                   +6.8 / +3.4 ps
flat func FF setup / hold  +210.6 / +4.5 ps                 +215.5 / +4.9 ps
flat shift SS / FF hold    +11.2 / +4.5 ps                  +8.5 / +4.9 ps
flat pins over 320 ps      9 at SS, 4 at FF                 0 in every run
flat timing verdict        FAIL                             PASS
========================== ================================ ================================

Scan shift through every chain, X propagation, the rotator's quadrant
proof and the netlist latency runs pass again. ``check-targets`` passes
the SLVT share, utilization, channels, outline and the summed IR drop
(2.16% VDD, 2.07% VSS) and still fails the clock targets across both
levels: insertion at SS from 457.1 to 734.7 ps (spread 277.6 ps), skew
175.0 ps at SS for setup and -176.8 ps at FF for hold, against 47 ps.

CI: ``.ci/run`` from a clean clone with an empty HOME ended ``ci: 5 passed,
0 failed`` at ``a04a2d4`` (this round's records) in about 22 minutes, at
``c32513d`` (the arrival figures in check-targets) in about 20 minutes, and
at ``6c61b00`` in 20 minutes, each beside another build of the top.

Not run
-------

The bus plan check (``make lovage_dpe-check``) was not run again on this
database; its figures in ``signoff/pending`` are from the route stage,
which this round did not change.
