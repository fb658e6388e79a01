source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/3_place.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# global route for the per-layer figures; the database is not written back
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $results_dir/3_place_congestion.rpt

# timing at the slow corner, ideal clock, uncertainty and derates from the SDC
estimate_parasitics -global_routing
set report $results_dir/3_place_reports.txt.new
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
file rename -force $report $results_dir/3_place_reports.txt
