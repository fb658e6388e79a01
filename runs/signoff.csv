name,figure,value
akagi_zrc,bench_cycles,23140
akagi_zrc,bench_cycles_per_tile,72
akagi_zrc,cell_area_um2,5418.61
akagi_zrc,core_area_um2,25315.8
akagi_zrc,die_area_um2,26709.2
akagi_zrc,excepted_endpoints,0
akagi_zrc,exceptions,2
akagi_zrc,hold_slack_ns,0.009863
akagi_zrc,period_ns,1
akagi_zrc,power_mw,43.7076
akagi_zrc,setup_slack_ns,0.086925
akagi_zrc,standard_cell_power_mw,8.4432
akagi_zrc,synth_cells,23966
akagi_zrc,timed_endpoints,38308
akagi_zrc,wire_length_um,216307
akagi_zrc_1200,bench_cycles,23140
akagi_zrc_1200,bench_cycles_per_tile,72
akagi_zrc_1200,cell_area_um2,6203.76
akagi_zrc_1200,core_area_um2,25315.8
akagi_zrc_1200,die_area_um2,26709.2
akagi_zrc_1200,excepted_endpoints,0
akagi_zrc_1200,exceptions,2
akagi_zrc_1200,hold_slack_ns,0.009794
akagi_zrc_1200,period_ns,0.833
akagi_zrc_1200,power_mw,52.9331
akagi_zrc_1200,setup_slack_ns,0.083667
akagi_zrc_1200,standard_cell_power_mw,10.7848
akagi_zrc_1200,synth_cells,27020
akagi_zrc_1200,timed_endpoints,38308
akagi_zrc_1200,wire_length_um,228091
akagi_zrc_wide,bench_cycles,23140
akagi_zrc_wide,bench_cycles_per_tile,72
akagi_zrc_wide,cell_area_um2,5429.62
akagi_zrc_wide,core_area_um2,25315.8
akagi_zrc_wide,die_area_um2,26709.2
akagi_zrc_wide,excepted_endpoints,0
akagi_zrc_wide,exceptions,2
akagi_zrc_wide,hold_slack_ns,0.009916
akagi_zrc_wide,period_ns,1
akagi_zrc_wide,power_mw,37.8583
akagi_zrc_wide,setup_slack_ns,0.086629
akagi_zrc_wide,synth_cells,23954
akagi_zrc_wide,timed_endpoints,38270
akagi_zrc_wide,wire_length_um,211576
