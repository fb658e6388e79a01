source flow/settings.tcl
source flow/settings_eco.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $results_dir/7_3_spliced.def
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the spares, used or free, and the scan enable tree stay as they are
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_cells $spare_prefix*]
set_dont_touch [get_nets $spare_prefix*]

set antenna_violations [check_antennas -report_file $results_dir/5_route_antenna.rpt]
puts "eco metal: $antenna_violations antenna violations"
set faults [wiring_faults]
puts "eco metal: $faults wiring faults"
foreach {count what} [list $antenna_violations "antenna violations" $faults "wiring faults"] {
  if {$count > 0} {
    puts "MISS eco metal: $count $what"
  }
}

# the base layers and the fill are the release's, so the final stage's fill does not run again
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $results_dir/5_route.odb
write_def $results_dir/6_final.def
write_db $results_dir/6_final.odb
write_verilog -remove_cells $physical_cells $results_dir/6_final.v

# timing on extracted wires, through the used spares
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file
extract_for_timing $rules_file
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min
set used [get_cells -quiet [lmap name [split [string trim [exec cat $results_dir/7_1_used.txt]] "\n"] {lindex $name 0}]]
report_checks -path_delay max -through [get_pins -of_objects $used] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_pins -of_objects $used] -format full_clock_expanded -digits 1
set stage 5_route
source flow/reports.tcl
