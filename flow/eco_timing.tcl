set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file
extract_for_timing $rules_file
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min
set eco_pins [get_pins -of_objects [get_cells $eco_cells]]
report_checks -path_delay max -through $eco_pins -format full_clock_expanded {*}$eco_setup_fields -digits 1
report_checks -path_delay min -through $eco_pins -format full_clock_expanded -digits 1
set stage 5_route
source flow/reports.tcl
