source flow/settings.tcl
source flow/settings_eco.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $::env(ECO_START_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# fill out of the rows, so that new cells find free sites; the final stage fills again
set fill_removed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $filler_cells {
    if {[string match $pattern $master_name]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells taken out"
write_db $results_dir/7_1_unfilled.odb

# the router follows every edit from here to -end_incremental
global_route -start_incremental

# edits: register pins, the sources of the new cones in this database, and the new cells
set registers {}
set sources [dict create]
set cells {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    source { dict set sources [lindex $fields 1] [lrange $fields 2 end] }
    cell { lappend cells [lrange $fields 1 end] }
    "" {}
    default { error "eco: unread edit line '$line'" }
  }
}
close $channel
puts "eco: [llength $registers] register pins, [dict size $sources] source nets, [llength $cells] new cells in the edits"

# source nets: a pin's net, or an input port's
set nets [dict create]
dict for {name place} $sources {
  lassign $place kind owner pin
  if {$kind eq "pin"} {
    set iterm [[$block findInst $owner] findITerm $pin]
    set net [$iterm getNet]
  } else {
    set net [[$block findBTerm $owner] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: source $name ($owner $pin) is on no net"
  }
  dict set nets $name $net
}
set gaining {}
foreach net [dict values $nets] {
  lappend gaining [$net getName]
}

# new cells and their own nets
set new_cells {}
set new_nets {}
foreach cell $cells {
  set name [lindex $cell 0]
  set master [[ord::get_db] findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "eco: no cell [lindex $cell 1]"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin net_name
    if {![dict exists $nets $net_name]} {
      set net [odb::dbNet_create $block $net_name]
      dict set nets $net_name $net
      lappend new_nets $net_name
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# register pins onto the new cones; their old nets lose a load
set losing {}
foreach register $registers {
  lassign $register name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  lappend losing [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
}

# cells that now drive nothing go, and then what fed only them; registers, clock gates, macros and
# physical cells stay
proc unread_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      return 0
    }
  }
  return 1
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$inst isDoNotTouch]
                && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|DECAP|FILLER)} [$master getName]]}]
}

set removed_cells 0
set removed_nets 0
set work $losing
set shrunk {}
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || ![unread_net $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![logic_cell $driver]} {
    continue
  }
  set output_nets {}
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend output_nets [$iterm getNet]
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set dead 1
  foreach output_net $output_nets {
    if {![unread_net $output_net]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  puts "eco: removed [$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  incr removed_cells
  foreach output_net $output_nets {
    odb::dbNet_destroy $output_net
    incr removed_nets
  }
  lappend work {*}$inputs
  lappend shrunk {*}$inputs
}
puts "eco: $removed_cells cells removed with $removed_nets nets"
write_db $results_dir/7_2_netlist.odb

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

# new cells start at the mean place of the loads already placed, registers first, and then move a few
# times to the mean place of every cell they connect to, so that a chain spreads between its sources and
# its loads; they are then put on free sites nearby with every start cell locked
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wanted [expr {[$iterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other getIoType] eq $wanted && [$other_inst isPlaced]} {
        lappend places [$other_inst getLocation]
      }
    }
  }
  return $places
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

foreach inst $new_cells {
  set places {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && [[$load getInst] isPlaced]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
  }
  if {[llength $places] == 0} {
    error "eco: [$inst getName] has no placed load"
  }
  $inst setLocation {*}[mean_place $places]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < $eco_spread_passes} {incr pass} {
  foreach inst $new_cells {
    $inst setLocation {*}[mean_place [connected_places $inst]]
  }
}

set held [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set held $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
check_placement
write_db $results_dir/7_3_placed.odb

# the nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net_name [lsort -unique [concat $gaining $losing $shrunk $new_nets]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -verbose -congestion_report_file $results_dir/7_4_congestion.rpt
puts "eco: cells [llength $new_cells] added, $removed_cells removed, $fill_removed fill cells taken out; nets [llength $new_nets] added, $removed_nets removed, $rerouted rerouted"
puts "FIGURE eco_cells_removed $removed_cells"
puts "FIGURE eco_nets_rerouted $rerouted"
write_db $results_dir/7_4_global.odb

# timing on the global routes
estimate_parasitics -global_routing
set ::clock_tree_built 1
set ::scan_enable_free 1
set ::input_hold_extra $repair_input_hold_extra
set ::repair_slew_limit $repair_max_slew
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# repair of the new logic alone: every start cell and every net that the edit left alone is held, so
# that only new cells are sized or buffered, and they alone move
set eco_nets [lsort -unique [concat $gaining $losing $shrunk $new_nets]]
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $::env(ECO_PREFIX)*]
foreach net_name $eco_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    unset_dont_touch [get_nets $net_name]
  }
}

# cells are sized before any net is buffered, since each buffer is a cell more, and nets are buffered
# with the larger buffers alone, each of which takes more loads within the slew limit; the setup repair
# after it may size them down again. Hold is left to the extracted wires, as in the release's global
# route stage: global routes read the clock's skew 20 to 25 ps above extraction, so the hold margin
# here is the release's route_hold_limit
repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $route_hold_limit -skip_buffering
set_dont_use $eco_repair_dont_use
repair_design
unset_dont_use $eco_repair_dont_use
repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $route_hold_limit
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $held $inst]} {
    lappend repaired $inst
  }
}
detailed_placement
check_placement

# the start cells stay locked from the first placement of new cells to here
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set_dont_touch [get_cells scan_enable_*]

# spare cells and their tie nets stay untouched, for a later change in metal
set spares [get_cells -quiet $spare_prefix*]
if {[llength $spares] > 0} {
  set_dont_touch $spares
  set_dont_touch [get_nets $spare_prefix*]
}
global_route -end_incremental -verbose -congestion_report_file $results_dir/7_5_congestion.rpt
puts "eco: [expr {[llength $repaired] - [llength $new_cells]}] cells added by repair"
puts "FIGURE eco_cells_added [llength $repaired]"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -format full_clock_expanded -digits 1
write_db $results_dir/7_5_repaired.odb
