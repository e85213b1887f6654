Runs
====

One line for every run that decided something. Figures are from the run's own
reports: WNS and TNS at SS for setup, hold at FF, with ideal clocks before
the clock tree and from the sign-off run where one was made. Area is the standard-cell area without macros. A figure
that rests on the typical-only SRAM view is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - part-place-1
     - ``dpe_part``
     - placement
     - -109.6
     - -6,901
     - -4.8
     - not routed
     - not routed
     - 6,764
     - ``part_place_1.rst``
   * - top-place-1
     - ``lovage_dpe``
     - placement
     - +103.4
     - 0
     - +5.3
     - not routed
     - not routed
     - 4,973
     - ``top_place_1.rst``
   * - part-place-2
     - ``dpe_part``
     - clock tree
     - +15.4 (+14.8 after the tree)
     - 0
     - -1.6 (+15.0 after the tree)
     - not routed
     - not routed
     - 6,443
     - ``part_place_2.rst``
   * - route-1
     - ``dpe_part``
     - global route, detailed route running
     - +9.1
     - 0
     - +10.0
     - none left by global route
     - not finished
     - 6,952
     - ``route_1.rst``
   * - route-1
     - ``lovage_dpe``
     - global route (stopped by the setup floor)
     - -461.0
     - -15,626
     - -14.9
     - none left by global route
     - not started
     - 5,231
     - ``route_1.rst``
   * - part-signoff-1
     - ``dpe_part``
     - GDS, views, whole sign-off (PASS)
     - +10.5
     - 0
     - +9.2
     - none left by global route
     - 0 (sign-off deck, 48 windows)
     - 6,845
     - ``part_signoff_1.rst``
   * - top-route-2
     - ``lovage_dpe``
     - detailed route, 52 markers left
     - +2.7 after the tree, -52.1 at global route
     - 0 after the tree
     - +14.9 after the tree, +10.0 at global route
     - none left by global route
     - 52 from the sixth pass on
     - 4,644
     - ``top_route_2.rst``
   * - part-signoff-2
     - ``dpe_part``
     - rebuilt from the committed flow; GDS, views, whole sign-off (PASS)
     - +6.8
     - 0
     - +8.1
     - none left by global route
     - 0 (sign-off deck, 48 windows)
     - 6,883
     - ``part_signoff_2.rst``
   * - top-route-3
     - ``lovage_dpe``
     - GDS after three ECO runs; partial sign-off run read
     - -1.9 (own extraction, final)
     - -3.4
     - +9.8
     - none left by global route
     - 61 after detailed routing, 0 after each ECO run
     - not read
     - ``top_route_3.rst``
   * - top-route-4
     - ``lovage_dpe``
     - GDS, whole sign-off run on the first final database
     - +25.7 (own extraction, final); met in sign-off
     - 0
     - +0.6 (own extraction); -0.08 in sign-off
     - none left by global route
     - 0 after routing and after the ECO; M6.W.2 fixed in the final stage
     - not read
     - ``top_route_4.rst``
   * - part-signoff-3
     - ``dpe_part``
     - whole sign-off run again on the top's new RTL: PASS
     - +6.8
     - 0
     - +8.1
     - none
     - 0 (48 of 240 windows)
     - 6,883
     - ``part_signoff_3.rst``
   * - top-route-5
     - ``lovage_dpe``
     - GDS and whole sign-off runs: SIGNOFF PASS on the second, once the IR row was removed
     - +11.8 in sign-off; +6.8 flat across both levels
     - 0
     - +4.5 in sign-off and flat
     - none left by global route
     - 0 after routing, the ECO (third run) and the slew round; 0 judged in sign-off (436 of 2,178 windows)
     - 4,783 in sign-off; 5,159 with taps (flow)
     - ``top_route_5.rst``
   * - top-route-5, second slew round
     - ``lovage_dpe``
     - slew stage run again, GDS, whole sign-off run: SIGNOFF PASS
     - +27.0 in sign-off; +6.8 flat across both levels
     - 0
     - +4.9 in sign-off and flat
     - none left by global route
     - 0 after the slew round's route; 0 judged in sign-off (436 of 2,178 windows)
     - 4,823 in sign-off
     - ``top_route_5_slew2.rst``
   * - part-budget-1
     - ``dpe_part``
     - rebuilt on the derived port budgets; whole sign-off run: PASS
     - +7.1
     - 0
     - +9.7
     - none left by global route
     - 0 (sign-off deck)
     - 6,890
     - ``part_budget_1.rst``
   * - top-route-6
     - ``lovage_dpe``
     - rebuilt on part-budget-1 with the bus guides; GDS, whole sign-off run: FAIL on the VSS drop alone (2.31%)
     - +17.1 in sign-off; +7.1 flat across both levels
     - 0
     - +6.3 in sign-off and flat
     - none left by global route
     - 0 after the route, the ECO and the slew round
     - 4,806 in sign-off
     - ``top_route_6.rst``
   * - part-budget-2
     - ``dpe_part``
     - trial on budgets from top-route-7 and the clock gate chains; stopped in routing (hold -24.8 ps at global route on the sample link)
     - +2.5 at global route
     - 0
     - -24.8 at global route
     - none left by global route
     - not routed
     - not finished
     - ``part_budget_2.rst``
   * - top-route-7
     - ``lovage_dpe``
     - rebuilt from the floorplan with the spine's edge rails tied to the grid; GDS, whole sign-off run: SIGNOFF PASS
     - +10.0 in sign-off; +7.1 flat across both levels
     - 0
     - +6.4 in sign-off and flat
     - none left by global route
     - 0 after the route, the ECO and the slew round; 0 judged in sign-off (436 of 2,178 windows)
     - 4,803 in sign-off
     - ``top_route_7.rst``
   * - top-route-8
     - ``lovage_dpe``
     - rebuilt from the clock tree on top-route-7's placement, held to the committed port budgets; four passes of the slew round; GDS, whole sign-off run of the fourth: SIGNOFF PASS (29)
     - +20.4 in sign-off; +7.1 flat across both levels
     - 0
     - +4.9 in sign-off; +0.9 flat (SS)
     - none left by global route
     - 0 after the route, the ECO and the slew round; 0 judged in sign-off (436 of 2,178 windows)
     - 4,793 in sign-off
     - ``top_route_8.rst``
   * - release-1
     - both
     - ``make signoff`` from a clean clone of ``06b0abe``; the partition's databases are the same files as part-budget-1's, and its whole sign-off run: SIGNOFF PASS; stopped in the top's tree stage for the newer top flow
     - +7.1 in sign-off (partition)
     - 0
     - +9.7 in sign-off (partition)
     - none left by global route (partition)
     - 0 judged in sign-off (partition)
     - 6,890 in sign-off (partition)
     - ``release_1.rst``
   * - release-2
     - both
     - ``make signoff`` from a clean clone of ``fe5de85``, reusing the stages whose inputs were unchanged; the top's slew round onward ran again; whole sign-off runs: SIGNOFF PASS at both levels (28 and 30)
     - +7.1 (partition) and +20.4 (top) in sign-off; +7.1 flat
     - 0
     - +9.7 (partition) and +4.9 (top) in sign-off; +0.9 flat (SS)
     - none left by global route
     - 0 judged in sign-off (both levels)
     - 6,890 (partition) and 4,793 (top) in sign-off
     - ``release_2.rst``
   * - top-route-9
     - ``lovage_dpe``
     - rebuilt from the ECO stage on top-route-8's route, with the partition branch's arms balanced and stray bus nets given M6 guides; GDS, whole sign-off run: SIGNOFF PASS (30); bus plan held; 41 of 42 port budgets
     - +24.4 in sign-off; +7.1 flat across both levels
     - 0
     - +6.1 in sign-off; +6.1 flat (FF)
     - none left by global route
     - 0 after the ECO and the slew round; 0 judged in sign-off (436 of 2,178 windows)
     - 4,798 in sign-off
     - ``top_route_9.rst``
   * - release-3
     - both
     - ``make signoff`` from a clean clone of ``913647a`` in a copy of top-route-9's build folder: every stage up to date; whole sign-off runs: SIGNOFF PASS at both levels (28 and 30); bus plan held
     - +7.1 (partition) and +24.4 (top) in sign-off
     - 0
     - +9.7 (partition) and +6.1 (top) in sign-off
     - none left by global route
     - 0 judged in sign-off (both levels)
     - 6,890 (partition) and 4,798 (top) in sign-off
     - ``release_3.rst``
   * - top-route-10
     - ``lovage_dpe``
     - rebuilt from the Vt round on top-route-9's slew round, which now holds the partitions' outputs and links to their budgets; GDS, whole sign-off run: SIGNOFF PASS (30); bus plan held; 42 of 42 port budgets
     - +24.4 in sign-off; +7.1 flat across both levels
     - 0
     - +6.1 in sign-off; +6.1 flat (FF)
     - none left by global route
     - 0 judged in sign-off (436 of 2,178 windows)
     - 4,798 in sign-off
     - ``top_route_10.rst``
   * - release-4
     - both
     - ``make signoff`` from a clean clone of ``9c13390`` in release-3's build folder: the top ran again from its Vt round, to the same netlist, DEF and SPEF as top-route-10; whole sign-off runs: SIGNOFF PASS at both levels (28 and 30); bus plan held; 42 of 42 port budgets; clock targets missed
     - +7.1 (partition) and +24.4 (top) in sign-off; +7.1 flat
     - 0
     - +9.7 (partition) and +6.1 (top) in sign-off; +6.1 flat (FF)
     - none left by global route
     - 0 judged in sign-off (both levels)
     - 6,890 (partition) and 4,798 (top) in sign-off
     - ``release_4.rst``
   * - release-5
     - both
     - ``make signoff`` from a clean clone of ``aef87de`` in release-4's build folder: the top ran again from its Vt round (flow of ``9805b9c``), to the same netlist and DEF as top-route-10; whole sign-off runs: SIGNOFF PASS at both levels (28 and 30); bus plan held; 42 of 42 port budgets; clock targets missed
     - +7.1 (partition) and +24.4 (top) in sign-off; +7.1 flat
     - 0
     - +9.7 (partition) and +6.1 (top) in sign-off; +6.1 flat (FF)
     - none left by global route
     - 0 judged in sign-off (both levels)
     - 6,890 (partition) and 4,798 (top) in sign-off
     - ``release_5.rst``
   * - part-clock-1
     - ``dpe_part``
     - trial tree stage on part-budget-1's placement: SRAM branches delayed to the registers' mean, clock gates hung on the register tree; routed (setup skew 178.0 to 83.6 ps on extracted parasitics); ECO stage running at this record
     - +8.8 (global route)
     - 0
     - +10.0 (global route)
     - none left by global route
     - 0 (detailed route)
     - 6,939 (global route)
     - ``part_clock_1.rst``
   * - part-mend-1
     - ``dpe_part``
     - the RTL of ``ffae275`` (second-trip recoherence at the notch's centre tap) from an empty build folder, eight threads; whole sign-off run: SIGNOFF PASS (28)
     - +9.8
     - 0
     - +6.9
     - none left by global route
     - 0 (sign-off deck)
     - 6,886
     - ``part_mend_1.rst``
   * - top-mend-1
     - ``lovage_dpe``
     - the top on the RTL of ``ffae275`` and part-mend-1's views, then the new wire round (long nets of the last short setup path and bus nets off M4 and M6 to M6); whole sign-off run: SIGNOFF PASS (30); flat timing and all 42 budgets pass, the clock targets fail
     - +25.7
     - 0
     - +4.2
     - none left by global route
     - 0 (sign-off deck)
     - 4,819
     - ``top_mend_1.rst``
