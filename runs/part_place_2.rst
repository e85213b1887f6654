part-place-2: chains stitched and setup repaired at placement
=============================================================

The second placement of ``dpe_part`` stitched the scan chains by location and
ran setup repair, on the RTL of part-place-1 apart from the sequencer's dwell
half writes (the fixed-slice change), with the placement script committed in
``73bdc56``.

Chains
------

After a first placement by wire length alone the flops were stitched into
eight chains of 795 flops in ``clk`` and one of 43 in ``ring_clk``, and the
6,412 tie cells that held the scan inputs were deleted. Stitching after the
timing-driven placement crashed ``repair_design`` (signal 11 in
``RepairDesign::repairDriver``), so the timing-driven placement now runs again
on the stitched netlist.

Setup repair
------------

``repair_timing -setup`` with SLVT allowed from the first pass closed the
multiplier paths with 989 SLVT cells (2.2%). A pass without SLVT first
upsized those paths so far that the Vt swap could no longer close them
(-63 ps left).

=============================== =============== ===============
figure                          part-place-1    part-place-2
=============================== =============== ===============
setup WNS at SS                 -109.6 ps       +15.4 ps
setup TNS at SS                 -6,901 ps       0
hold WNS at FF (ideal clocks)   -4.8 ps         -1.6 ps
placed cells                    54,241          47,252
utilization                     58.9%           57.4%
SLVT share                      0%              2.2%
=============================== =============== ===============

The worst path is still a multiplier's partial product, now met::

    Startpoint: u_cmac.four_multipliers.operand_a3[4]$_SDFF_PP0_
    Endpoint: u_cmac.four_multipliers.u_multiplier3.part_high[23]$_DFF_P_
                                  15.4   slack (MET)

The hold misses are at SRAM data inputs before the clock tree. After the
clock tree and hold repair the partition read +14.8 ps of setup and +15.0 ps
of hold slack (4_cts report, ideal parasitics).

Not checked in this run: routing, IR drop, DRC and LVS.
