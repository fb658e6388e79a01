# laypnr's own commands and options, which the layout scripts reach through these procs;
# another place-and-route tool supplies a file of its own under the same names

# the tree builder spends skew on timing unless -max_skew bounds it; -max_slew is the slew that the
# leaves aim at, which it otherwise takes from the libraries
proc build_clock_tree {buffers root_buffer max_skew max_sink_slew {leaf_slew ""}} {
  set aim [expr {$leaf_slew eq "" ? {} : [list -max_slew $leaf_slew]}]
  clock_tree_synthesis \
    -buf_list $buffers \
    -root_buf $root_buffer \
    -max_skew $max_skew \
    -max_sink_slew $max_sink_slew \
    {*}$aim \
    -apply_ndr none
}

# extracted parasitics straight into the timer
proc extract_for_timing {rules_file} {
  extract_parasitics -ext_model_file $rules_file -for_timing
}

# repair on extracted wires, then route the changes and extract again. Hold repair pads only the ends
# under the margin: by default it also pads those that meet it narrowly
proc repair_routed {setup_margin hold_margin rules_file bottom_layer top_layer} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# mends the markers left by a route and opens rings of wire
proc finish_routes {} {
  finish_route
}

# the router's checker on the standing wires; returns the number of violations
proc router_violations {report_file} {
  detailed_route -check_only -output_drc $report_file
  set channel [open $report_file]
  set count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $count
}

# opens, dead ends and rings found by metal alone; returns the number of faults
proc wiring_faults {} {
  check_wiring
}

# extraction that keeps every coupling by pairs of nets, however small, written as SPEF; the net
# totals are those of extract_for_timing, which grounds the couplings
proc extract_with_couplings {rules_file spef_file} {
  extract_parasitics -ext_model_file $rules_file -pairs -coupling_threshold 0
  write_spef $spef_file
}
