source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_touch [get_cells scan_enable_*]

# global route; without -allow_congestion an overflow stops the stage here
global_route -verbose -congestion_report_file $results_dir/5_1_grt_congestion.rpt

# timing on the global routes, the scan enable free as after the tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
set ::scan_enable_free 1
set ::input_hold_extra $repair_input_hold_extra
set ::repair_slew_limit $repair_max_slew
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min

# setup repair where the routes cost time, then legalize and reroute what moved. Hold waits for the
# extracted wires: global routes put the clock's skew 7 to 10 ps above what extraction finds.
# the scan enable tree may be sized and buffered against slew, but no step may take it apart
global_route -start_incremental
unset_dont_touch [get_cells scan_enable_*]
repair_design
set_dont_touch [get_cells scan_enable_*]
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $results_dir/5_1_grt_congestion.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $results_dir/5_1_grt.odb

set stage 5_1_grt
source flow/reports.tcl

# detailed routing starts only from a design close to timing
foreach {side limit} [list max $route_setup_limit min $route_hold_limit] {
  with_output_to_variable text {report_worst_slack -$side}
  regexp {(-?[0-9.]+)} $text -> slack
  if {$slack < $limit} {
    error "global_route: worst $side slack $slack ps is below $limit ps, too far off for detailed routing"
  }
}
