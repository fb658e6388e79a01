source flow/settings.tcl
source flow/settings_eco.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/7_5_repaired.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# detailed route of the nets without wires, along their new global routes
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/7_5_route_drc.rpt \
  -verbose 1
finish_routes
check_placement

set antenna_violations [check_antennas -report_file $results_dir/5_route_antenna.rpt]
puts "eco route: $antenna_violations antenna violations"
puts "eco route: [router_violations $results_dir/5_route_drc.rpt] router violations"
puts "eco route: [wiring_faults] wiring faults"
write_db $results_dir/5_route.odb

# timing on extracted wires, through the new cells
set eco_cells $::env(ECO_PREFIX)*
set eco_setup_fields {}
source flow/eco_timing.tcl
