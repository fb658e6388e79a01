source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/5_2_route.odb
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
report_worst_slack -max
report_worst_slack -min

# a grade without the recovery passes the routed database on as it is
if {!$power_recovery} {
  puts "power recovery: not set for this grade"
  write_db $results_dir/5_2_power.odb
  extract_for_timing $rules_file
  set stage 5_2_power
  source flow/reports.tcl
  exit
}

set block [ord::get_db_block]
# the cells that the tree stage kept behind the broadcast registers, taken before the spares are marked
set broadcast_kept [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match $spare_prefix* [$inst getName]] && ![string match scan_enable* [$inst getName]]} {
    dict set broadcast_kept [$inst getName] 1
  }
}
puts "power recovery: [dict size $broadcast_kept] cells kept behind the broadcast registers are candidates"
set_dont_touch [get_cells -quiet $spare_prefix*]

# each cell's master and place before the recovery
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# slack beyond the routed margins goes to power, judged in functional mode as sign-off times it: with
# scan_en free the timer read a product path of the fitter 19 ps faster than with it held low. The router
# follows every edit from here
global_route -start_incremental
set ::scan_enable_free 0
read_sdc constraints/func.sdc

# the top's wires on the reserved M7 tracks switch against late paths and along early ones, as the
# coupling check times them, with the clock factors of the slow and fast timing views (2 and 0), so that
# no change spends slack that those wires take
foreach {side spef} [list max $results_dir/5_2_coupling/late_clock2.spef min $results_dir/5_2_coupling/early_clock0.spef] {
  if {![file readable $spef]} {
    error "power recovery: cannot read $spef"
  }
  read_spef -$side $spef
}
report_worst_slack -max
report_worst_slack -min

source flow/thresholds.tcl

proc recovery_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {([$inst isDoNotTouch] && ![dict exists $::broadcast_kept $name]) || [[$inst getMaster] getType] ne "CORE"
        || [regexp {^(SDF|ICG|TAP|FILL|DECAP|TIE)} $master] || [regexp {^(clkbuf|clkload|scan_enable)} $name]} {
      continue
    }
    set slack ""
    foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set output_slack [get_property $output slack_max]
      if {$slack eq "" || $output_slack < $slack} {
        set slack $output_slack
      }
    }
    if {$slack ne ""} {
      lappend candidates [list $slack $inst]
    }
  }
  lmap entry [lsort -real -decreasing -index 0 $candidates] { lindex $entry 1 }
}

# higher thresholds first, one step at a time: the footprint and pins stay, and so do the wires
set swapped 0
foreach step {SL L} {
  incr swapped [raise_thresholds [recovery_candidates] $step]
}
puts "power recovery: $swapped threshold swaps"
report_worst_slack -max
report_worst_slack -min

# then the next smaller drive of the same function and threshold, among the cells that the flow may use
set sizes [dict create]
set listed [dict create]
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set master [get_name $lib_cell]
  set barred 0
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      set barred 1
    }
  }
  if {$barred || [dict exists $listed $master] || ![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f|DC)?_ASAP7_75t_(R|L|SL)$} $master -> function size kind vt]} {
    continue
  }
  dict lappend sizes "$function $kind $vt" [list [get_property $lib_cell area] $master]
  dict set listed $master 1
}
set downsized 0
foreach inst [recovery_candidates] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f|DC)?_ASAP7_75t_(R|L|SL)$} $master -> function size kind vt]
      || ![dict exists $sizes "$function $kind $vt"]} {
    continue
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set smaller ""
  foreach entry [lsort -real -decreasing -index 0 [dict get $sizes "$function $kind $vt"]] {
    if {[lindex $entry 0] < $area} {
      set smaller [lindex $entry 1]
      break
    }
  }
  if {$smaller ne ""} {
    incr downsized [try_master $inst $smaller]
  }
}
puts "power recovery: $downsized cells sized down"
report_worst_slack -max
report_worst_slack -min

# the scan shift paths count again for hold from here on
set ::scan_enable_free 1
read_sdc constraints/func.sdc

# hold buffers that the slower cells no longer need: one goes where the hold slack through it at every
# corner, less its own delay, keeps the removal guard over the margin. Each removal is timed before the
# next, and the net that stays is routed again
set removed 0
set merged {}
foreach inst [lsort [$block getInsts]] {
  set name [$inst getName]
  if {![string match hold* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set slack [get_property $output slack_min]
  set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  if {$slack - $delay >= $power_hold_margin + $hold_removal_guard} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend merged [[$iterm getNet] getName]
      }
    }
    remove_buffers $name
    incr removed
  }
}
puts "power recovery: $removed hold buffers removed"
report_worst_slack -max
report_worst_slack -min

# a cell that changed more than its threshold, or moved, has its nets routed again; a change of
# threshold alone keeps the footprint and pins, and so the wires
detailed_placement
check_placement
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    set changed 1
  } else {
    lassign [dict get $before $name] master location
    set now [[$inst getMaster] getName]
    set changed [expr {$location ne [$inst getLocation]}]
    if {$master ne $now} {
      if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $now {}]} {
        incr resized
        set changed 1
      }
    }
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
foreach name $merged {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -verbose -congestion_report_file $results_dir/5_2_power_congestion.rpt
puts "power recovery: $rerouted nets routed again, for $resized changed sizes, removed hold buffers and moves"

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/5_2_power_drc.rpt \
  -verbose 1
finish_routes

# what the recovery left short is repaired on extracted wires as after detailed routing
extract_for_timing $rules_file
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_routed $routed_setup_margin $routed_hold_margin $rules_file $min_routing_layer $max_routing_layer
finish_routes
check_placement

set antenna_violations [check_antennas -report_file $results_dir/5_2_power_antenna.rpt]
puts "power recovery: $antenna_violations antenna violations"
puts "power recovery: [router_violations $results_dir/5_2_power_drc.rpt] router violations"
puts "power recovery: [wiring_faults] wiring faults"
write_db $results_dir/5_2_power.odb

extract_for_timing $rules_file
set stage 5_2_power
source flow/reports.tcl
