name,figure,value
dpe_part,bench_gate_cycles,64
dpe_part,cell_area_um2,6885.78
dpe_part,core_area_um2,21640.8
dpe_part,die_area_um2,21959.8
dpe_part,excepted_endpoints,4784
dpe_part,exceptions,10
dpe_part,hold_slack_ns,0.006854
dpe_part,max_delays_ns,10.941
dpe_part,period_ns,0.941
dpe_part,power_mw,40.0664
dpe_part,setup_slack_ns,0.009813
dpe_part,synth_cells,41737
dpe_part,timed_endpoints,27478
dpe_part,wire_length_um,354428
lovage_dpe,bench_gate_cycles,64
lovage_dpe,cell_area_um2,4818.5
lovage_dpe,core_area_um2,217008
lovage_dpe,die_area_um2,217721
lovage_dpe,excepted_endpoints,808
lovage_dpe,exceptions,14
lovage_dpe,hold_slack_ns,0.004226
lovage_dpe,max_delays_ns,0.941
lovage_dpe,period_ns,0.941
lovage_dpe,power_mw,347.556
lovage_dpe,setup_slack_ns,0.025658
lovage_dpe,synth_cells,22974
lovage_dpe,timed_endpoints,26528
lovage_dpe,wire_length_um,746806
