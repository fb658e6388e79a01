name,figure,value
akagi_zrc,bench_cycles,23139
akagi_zrc,bench_cycles_per_tile,72
akagi_zrc,cell_area_um2,5703.70
akagi_zrc,core_area_um2,25315.8
akagi_zrc,die_area_um2,26709.2
akagi_zrc,excepted_endpoints,0
akagi_zrc,exceptions,2
akagi_zrc,hold_slack_ns,0.008467
akagi_zrc,period_ns,1
akagi_zrc,power_mw,46.7795
akagi_zrc,setup_slack_ns,0.051937
akagi_zrc,synth_cells,25365
akagi_zrc,timed_endpoints,41220
akagi_zrc,wire_length_um,221271
akagi_zrc_1200,bench_cycles,23139
akagi_zrc_1200,bench_cycles_per_tile,72
akagi_zrc_1200,cell_area_um2,6593.62
akagi_zrc_1200,core_area_um2,25315.8
akagi_zrc_1200,die_area_um2,26709.2
akagi_zrc_1200,excepted_endpoints,0
akagi_zrc_1200,exceptions,2
akagi_zrc_1200,hold_slack_ns,0.008507
akagi_zrc_1200,period_ns,0.833
akagi_zrc_1200,power_mw,56.5983
akagi_zrc_1200,setup_slack_ns,0.091550
akagi_zrc_1200,synth_cells,28556
akagi_zrc_1200,timed_endpoints,41220
akagi_zrc_1200,wire_length_um,228593
akagi_zrc_eco2,bench_cycles,23139
akagi_zrc_eco2,bench_cycles_per_tile,72
akagi_zrc_eco2,cell_area_um2,5703.70
akagi_zrc_eco2,core_area_um2,25315.8
akagi_zrc_eco2,die_area_um2,26709.2
akagi_zrc_eco2,excepted_endpoints,0
akagi_zrc_eco2,exceptions,2
akagi_zrc_eco2,hold_slack_ns,0.008467
akagi_zrc_eco2,period_ns,1
akagi_zrc_eco2,power_mw,46.7798
akagi_zrc_eco2,setup_slack_ns,0.051937
akagi_zrc_eco2,synth_cells,25417
akagi_zrc_eco2,timed_endpoints,41220
akagi_zrc_eco2,wire_length_um,222251
akagi_zrc_1200_eco2,bench_cycles,23139
akagi_zrc_1200_eco2,bench_cycles_per_tile,72
akagi_zrc_1200_eco2,cell_area_um2,6593.62
akagi_zrc_1200_eco2,core_area_um2,25315.8
akagi_zrc_1200_eco2,die_area_um2,26709.2
akagi_zrc_1200_eco2,excepted_endpoints,0
akagi_zrc_1200_eco2,exceptions,2
akagi_zrc_1200_eco2,hold_slack_ns,0.008507
akagi_zrc_1200_eco2,period_ns,0.833
akagi_zrc_1200_eco2,power_mw,56.5989
akagi_zrc_1200_eco2,setup_slack_ns,0.091550
akagi_zrc_1200_eco2,synth_cells,28442
akagi_zrc_1200_eco2,timed_endpoints,41220
akagi_zrc_1200_eco2,wire_length_um,229345
