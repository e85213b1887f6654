part-place-1: first synthesis and placement of the partition
============================================================

This run took ``dpe_part`` from the RTL through synthesis, floorplan and
placement with scan flops, the instantiated clock gates, 5% derates and the
30 ps setup uncertainty in. Its placement stamp is ``ae9452b2``.

Adders
------

The first synthesis used Yosys's default carry chains. The worst placed path
was a 42-bit accumulation built as a ripple of 40 majority gates::

    Startpoint: acc_pair[1]$_DFF_P_
    Endpoint: u_accumulators.stored2[254]$_DFFE_PP_
        ... 40 x MAJx2_ASAP7_75t_L ...
                                -852.4   slack (VIOLATED)

Synthesis now maps carries to a Kogge-Stone tree and multipliers to Booth
encoding (``flow/lib/synth.tcl``). On the same RTL the placed WNS moved from
-852 ps to -146 ps.

Control paths
-------------

An estimate of the partition alone (placement-based parasitics, no sizing)
then showed the accumulator pair read, the notch's three-input sum, the FIFO
head and the code-table read at -540 to -182 ps. Their decodes were moved a
cycle earlier and registered, without changing what the partition does at its
ports (the top-level testbench passed all 11 runs before and after). The
estimate went from -540 ps to -298 ps, and the remaining misses are single
wide arithmetic stages.

Result
------

=============================== =========== ===========
figure                          before      after
=============================== =========== ===========
placed setup WNS at SS          -852.4 ps   -109.6 ps
placed setup TNS at SS          -288,720 ps -6,901 ps
hold WNS at FF (ideal clocks)   -5.0 ps     -4.8 ps
=============================== =========== ===========

The worst path is now a multiplier's partial-product register, 982.8 ps
against 873.2 ps required::

    Startpoint: u_cmac.four_multipliers.operand_b0[3]$_DFF_P_
    Endpoint: u_cmac.four_multipliers.u_multiplier0.part_low[29]$_DFF_P_
                                -109.6   slack (VIOLATED)

The placement stage had no ``repair_timing`` yet, and every scan flop's scan
input was still tied off (6,412 tie cells), so both the slack and the
utilization (58.9%) are from before sizing and chain stitching.

Size and SAMPLE_CYCLES
----------------------

=========================== ================== ==================
synthesized ``dpe_part``    SAMPLE_CYCLES = 8  SAMPLE_CYCLES = 12
=========================== ================== ==================
cells (macros included)     42,026             40,470
flops                       6,403              6,244
cell area (um2)             5,677.9            5,319.5
=========================== ================== ==================

Twelve cycles a sample saves 3.7% of the cells and costs a third of the
throughput (96 cycles a gate against 64), so ``SAMPLE_CYCLES`` stays at 8.
The synthesized partition is twice the plan's 21,000 cells. The rotator
(16 CORDIC stages of 24-bit x and y) and the four 20-bit multipliers are each
about twice their planned share, and the code table's 1,024 flops with their
read ports about 5,900 generic cells. The planned size is therefore corrected
to about 42,000 synthesized cells and about 54,000 as placed, neither padded
nor cut. The partition's outline follows from it:

* cell area 5,677.9 um2 plus SRAMs 5,979.1 um2, at 54%, is 21,587 um2 of core;
* the die's 2:1 shape with four columns, three 12 um channels, two 8 um edge
  strips and a 40 um spine gives a core width 7 um more than its height;
* core 150.66 x 143.64 um (266 row pairs), die 151.74 x 144.72 um;
* block die 659.88 x 329.94 um.

The SC 12 count comes from the same synthesis script with
``SAMPLE_CYCLES`` set to 12 by ``hierarchy -chparam``.

Not checked in this run: clock tree, routing, IR drop, DRC and LVS.
