name,figure,value
akagi_zrc,bench_cycles,23139
akagi_zrc,bench_cycles_per_tile,72
akagi_zrc,cell_area_um2,5590.64
akagi_zrc,core_area_um2,25315.8
akagi_zrc,die_area_um2,26709.2
akagi_zrc,excepted_endpoints,0
akagi_zrc,exceptions,2
akagi_zrc,hold_slack_ns,0.008811
akagi_zrc,period_ns,1
akagi_zrc,power_mw,46.6256
akagi_zrc,setup_slack_ns,0.076072
akagi_zrc,synth_cells,25499
akagi_zrc,timed_endpoints,41220
akagi_zrc,wire_length_um,221637
akagi_zrc_1200,bench_cycles,23139
akagi_zrc_1200,bench_cycles_per_tile,72
akagi_zrc_1200,cell_area_um2,6499.12
akagi_zrc_1200,core_area_um2,25315.8
akagi_zrc_1200,die_area_um2,26709.2
akagi_zrc_1200,excepted_endpoints,0
akagi_zrc_1200,exceptions,2
akagi_zrc_1200,hold_slack_ns,0.008486
akagi_zrc_1200,period_ns,0.833
akagi_zrc_1200,power_mw,56.5354
akagi_zrc_1200,setup_slack_ns,0.074066
akagi_zrc_1200,synth_cells,28463
akagi_zrc_1200,timed_endpoints,41220
akagi_zrc_1200,wire_length_um,226240
akagi_zrc_1200_eco1,bench_cycles,23139
akagi_zrc_1200_eco1,bench_cycles_per_tile,72
akagi_zrc_1200_eco1,cell_area_um2,6502.85
akagi_zrc_1200_eco1,core_area_um2,25315.8
akagi_zrc_1200_eco1,die_area_um2,26709.2
akagi_zrc_1200_eco1,excepted_endpoints,0
akagi_zrc_1200_eco1,exceptions,2
akagi_zrc_1200_eco1,hold_slack_ns,0.008486
akagi_zrc_1200_eco1,period_ns,0.833
akagi_zrc_1200_eco1,power_mw,56.5385
akagi_zrc_1200_eco1,setup_slack_ns,0.073801
akagi_zrc_1200_eco1,synth_cells,28556
akagi_zrc_1200_eco1,timed_endpoints,41220
akagi_zrc_1200_eco1,wire_length_um,229164
akagi_zrc_eco1,bench_cycles,23139
akagi_zrc_eco1,bench_cycles_per_tile,72
akagi_zrc_eco1,cell_area_um2,5594.75
akagi_zrc_eco1,core_area_um2,25315.8
akagi_zrc_eco1,die_area_um2,26709.2
akagi_zrc_eco1,excepted_endpoints,0
akagi_zrc_eco1,exceptions,2
akagi_zrc_eco1,hold_slack_ns,0.00839
akagi_zrc_eco1,period_ns,1
akagi_zrc_eco1,power_mw,46.6273
akagi_zrc_eco1,setup_slack_ns,0.076072
akagi_zrc_eco1,synth_cells,25365
akagi_zrc_eco1,timed_endpoints,41220
akagi_zrc_eco1,wire_length_um,223744
