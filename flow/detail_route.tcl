source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/5_1_grt.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_touch [get_cells scan_enable_*]
set ::clock_tree_built 1
set ::scan_enable_free 1
set ::input_hold_extra $repair_input_hold_extra
set ::repair_slew_limit $repair_max_slew
read_sdc constraints/func.sdc

# detailed route on M2 to M7 along the global routes; M1 carries the rails alone
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/5_2_route_drc.rpt \
  -verbose 1
finish_routes

# timing on extracted wires; where it misses, repair, route the changes and extract again
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file
extract_for_timing $rules_file
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_routed $routed_setup_margin $routed_hold_margin $rules_file $min_routing_layer $max_routing_layer
finish_routes
check_placement

# the technology has no antenna rules, so this count must stay zero
set antenna_violations [check_antennas -report_file $results_dir/5_2_route_antenna.rpt]
puts "route: $antenna_violations antenna violations"
puts "route: [router_violations $results_dir/5_2_route_drc.rpt] router violations"
puts "route: [wiring_faults] wiring faults"
write_db $results_dir/5_2_route.odb

extract_for_timing $rules_file
set stage 5_2_route
source flow/reports.tcl
