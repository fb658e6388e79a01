name,figure,value
akagi_zrc,bench_cycles,23140
akagi_zrc,bench_cycles_per_tile,72
akagi_zrc,cell_area_um2,5452.57
akagi_zrc,core_area_um2,25315.8
akagi_zrc,die_area_um2,26709.2
akagi_zrc,excepted_endpoints,0
akagi_zrc,exceptions,2
akagi_zrc,hold_slack_ns,0.009962
akagi_zrc,period_ns,1
akagi_zrc,power_mw,43.7042
akagi_zrc,setup_slack_ns,0.090482
akagi_zrc,standard_cell_power_mw,8.44794
akagi_zrc,synth_cells,23990
akagi_zrc,timed_endpoints,38308
akagi_zrc,wire_length_um,221466
akagi_zrc_1200,bench_cycles,23140
akagi_zrc_1200,bench_cycles_per_tile,72
akagi_zrc_1200,cell_area_um2,6302.07
akagi_zrc_1200,core_area_um2,25315.8
akagi_zrc_1200,die_area_um2,26709.2
akagi_zrc_1200,excepted_endpoints,0
akagi_zrc_1200,exceptions,2
akagi_zrc_1200,hold_slack_ns,0.009896
akagi_zrc_1200,period_ns,0.833
akagi_zrc_1200,power_mw,53.1239
akagi_zrc_1200,setup_slack_ns,0.0785
akagi_zrc_1200,standard_cell_power_mw,10.9625
akagi_zrc_1200,synth_cells,27048
akagi_zrc_1200,timed_endpoints,38308
akagi_zrc_1200,wire_length_um,228515
akagi_zrc_wide,bench_cycles,23140
akagi_zrc_wide,bench_cycles_per_tile,72
akagi_zrc_wide,cell_area_um2,5376.71
akagi_zrc_wide,core_area_um2,25315.8
akagi_zrc_wide,die_area_um2,26709.2
akagi_zrc_wide,excepted_endpoints,0
akagi_zrc_wide,exceptions,2
akagi_zrc_wide,hold_slack_ns,0.009603
akagi_zrc_wide,period_ns,1
akagi_zrc_wide,power_mw,37.8143
akagi_zrc_wide,setup_slack_ns,0.084395
akagi_zrc_wide,synth_cells,23931
akagi_zrc_wide,timed_endpoints,38270
akagi_zrc_wide,wire_length_um,205752
