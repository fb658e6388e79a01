source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/5_2_power.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_touch [get_cells scan_enable_*]
set ::clock_tree_built 1
set ::scan_enable_free 1
set ::input_hold_extra $repair_input_hold_extra
set ::repair_slew_limit $repair_max_slew
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file
extract_for_timing $rules_file
read_sdc constraints/func.sdc

# the clock's uncertainties, which a capture pin's own figures below replace
set channel [open constraints/func.sdc]
set constraints [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) \\\[get_clocks clk\\\]" $constraints -> uncertainty]} {
    error "split eco: no $side uncertainty of clk in constraints/func.sdc"
  }
  dict set clock_uncertainty $side $uncertainty
}

# bounds with the clock tree split, from the split check on this database. An endpoint short of its
# side's target gets, at its capture clock pin, the uncertainty that makes the repair below raise its
# slack by the shortfall; the rest of the design is left as it is
set bounds_file $results_dir/5_3_split/m7_clock_split.txt
if {![file readable $bounds_file]} {
  error "split eco: cannot read $bounds_file"
}
set targets [dict create setup $split_setup_target hold $split_hold_target]
set margins [dict create setup $routed_setup_margin hold $routed_hold_margin]
proc clock_pin_of {endpoint} {
  set cell [get_cells -of_objects [get_pins $endpoint]]
  set master [get_property $cell ref_name]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    return [get_full_name $cell]/CLK
  } elseif {[string match fakeram* $master]} {
    return [get_full_name $cell]/clk
  }
  error "split eco: no clock pin known for $endpoint ($master)"
}

# the uncertainty that makes the repair keep or raise an endpoint's bound to the target: the bound moves
# with the slack that this session reads at the endpoint, without the top's wires
proc split_extra {side bound endpoint edge} {
  upvar #0 targets targets margins margins
  set session_slack [get_property [get_pins $endpoint] slack_[expr {$side eq "setup" ? "max" : "min"}]_$edge]
  expr {$session_slack - $bound + [dict get $targets $side] - [dict get $margins $side]}
}

proc add_extra {side clock_pin extra} {
  upvar #0 extras extras
  set side_extras [dict get $extras $side]
  if {$extra > 0 && (![dict exists $side_extras $clock_pin] || [dict get $side_extras $clock_pin] < $extra)} {
    dict set extras $side $clock_pin $extra
  }
}

set channel [open $bounds_file]
set lines {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+\s+(\S+)\s+(rise|fall)} $line -> side bound slack endpoint edge]} {
    lappend lines [list $side $bound $endpoint $edge]
  }
}
close $channel
if {[llength $lines] == 0} {
  error "split eco: no bound read from $bounds_file"
}

# endpoints short of a target; a port can't take a capture pin's uncertainty, so one short stops the stage
set extras [dict create setup {} hold {}]
# what the split takes from each register's setup, the session's slack less the bound, for the threshold
# steps after the repair
set split_losses [dict create]
foreach entry $lines {
  lassign $entry side bound endpoint edge
  if {$side eq "setup" && [string first / $endpoint] >= 0} {
    set loss [expr {[get_property [get_pins $endpoint] slack_max_$edge] - $bound}]
    set clock_pin [clock_pin_of $endpoint]
    if {![dict exists $split_losses $clock_pin] || [dict get $split_losses $clock_pin] < $loss} {
      dict set split_losses $clock_pin $loss
    }
  }
}
foreach entry $lines {
  lassign $entry side bound endpoint edge
  if {$bound >= [dict get $targets $side]} {
    continue
  }
  # the stage mends registers only: a port stops it below zero, and above zero stands as it is
  if {[string first / $endpoint] < 0} {
    if {$bound < 0} {
      error "split eco: port $endpoint is [format %.2f $bound] ps on $side, below zero"
    }
    puts "split eco: port $endpoint is [format %.2f $bound] ps on $side, short of the target, left as it is"
    continue
  }
  add_extra $side [clock_pin_of $endpoint] [split_extra $side $bound $endpoint $edge]
}

# hold padding delays the data, so each padded register keeps its setup bound at the target as well
set padded [dict get $extras hold]
set guarded 0
foreach entry $lines {
  lassign $entry side bound endpoint edge
  if {$side ne "setup" || [string first / $endpoint] < 0} {
    continue
  }
  set clock_pin [clock_pin_of $endpoint]
  if {[dict exists $padded $clock_pin]} {
    add_extra setup $clock_pin [split_extra setup $bound $endpoint $edge]
    incr guarded
  }
}
puts "split eco: [llength $lines] bounds read, $guarded setup bounds of padded registers held at the target"
dict for {side side_extras} $extras {
  puts "split eco: [dict size $side_extras] capture pins short of the $side target of [dict get $targets $side] ps"
  dict for {name extra} $side_extras {
    puts [format "split eco: %-5s %-60s %+.2f ps" $side $name $extra]
    set_clock_uncertainty -$side [expr {[dict get $clock_uncertainty $side] + $extra}] [get_pins $name]
  }
}
report_worst_slack -max
report_worst_slack -min

# each cell's master before the repair, for the threshold steps below
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair of the ends that now miss, then the changed nets routed and extracted again
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_routed $routed_setup_margin $routed_hold_margin $rules_file $min_routing_layer $max_routing_layer
finish_routes
check_placement
report_worst_slack -max
report_worst_slack -min

# the repair lowers thresholds path by path before it sizes and buffers, and a later step can leave an
# earlier lowering unneeded. On the 1,200 MHz grade of release 1.6 (run 39) it lowered 1,474 thresholds
# and took the SLVT cells from 551 to 2,611. Each cell whose threshold the repair lowered goes back up
# one step at a time, with the bounds still held at the capture pins, where the power recovery's margins,
# the repair's hold margin and the slew limit keep. A threshold alone keeps the footprint, pins and wires.
#
# Every register, not only those padded above, is timed here with the split's loss beyond the gap between
# the recovery's margin and the split's target added at its clock pin, so that a step that keeps the
# recovery's margin keeps both the margin without the split and the split's target
source flow/thresholds.tcl
set power_hold_margin [expr {max($power_hold_margin, $routed_hold_margin)}]
dict for {clock_pin loss} $split_losses {
  add_extra setup $clock_pin [expr {$loss - ($power_setup_margin - $split_setup_target)}]
}
dict for {clock_pin extra} [dict get $extras setup] {
  set_clock_uncertainty -setup [expr {[dict get $clock_uncertainty setup] + $extra}] [get_pins $clock_pin]
}
report_worst_slack -max
set vt_rank [dict create R 0 L 1 SL 2]
set raised 0
foreach step {SL L} {
  set lowered {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [$inst isDoNotTouch] == 0
        && [regexp {^(.*)_(R|L|SL)$} [dict get $before $name] -> old_base old_vt]
        && [regexp {^(.*)_(R|L|SL)$} $master -> base vt]
        && $base eq $old_base && $vt eq $step && [dict get $vt_rank $vt] > [dict get $vt_rank $old_vt]} {
      set slack [get_property [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0] slack_max]
      lappend lowered [list $slack $inst]
    }
  }
  incr raised [raise_thresholds [lmap entry [lsort -real -decreasing -index 0 $lowered] { lindex $entry 1 }] $step]
}
puts "split eco: $raised threshold steps taken back"
report_worst_slack -max
report_worst_slack -min
dict for {side side_extras} $extras {
  dict for {name extra} $side_extras {
    unset_clock_uncertainty -$side [get_pins $name]
  }
}

# the technology has no antenna rules, so this count must stay zero
set antenna_violations [check_antennas -report_file $results_dir/5_route_antenna.rpt]
puts "split eco: $antenna_violations antenna violations"
puts "split eco: [router_violations $results_dir/5_route_drc.rpt] router violations"
puts "split eco: [wiring_faults] wiring faults"
write_db $results_dir/5_route.odb

extract_for_timing $rules_file
set stage 5_route
source flow/reports.tcl
