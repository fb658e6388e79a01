source flow/settings.tcl
source flow/settings_eco.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $::env(ECO_START_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# loops that the release's route already has are not the change's
with_output_to_variable start_report {set start_faults [wiring_faults]}
set start_lines [lsort -unique [split [string trim $start_report] "\n"]]

# the router follows every edit from here on
open_edits
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($eco_spare_reach * $dbu)}]
set drive_length [expr {round($eco_spare_drive_length * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# edits: register pins and the new cells in the spare kinds
set registers {}
set cells [dict create]
set channel [open $::env(ECO_METAL_EDITS)]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    cell { dict set cells [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 3 end]] }
    "" {}
    default { error "eco metal: unread edit line '$line'" }
  }
}
close $channel
puts "eco metal: [llength $registers] register pins, [dict size $cells] cells in the edits"

# free spares: every input on its cluster's tie, and the output on no net or an unloaded one
set tie_nets [dict create]
foreach net [$block getNets] {
  if {[regexp "^${spare_prefix}c\[0-9\]+_(zero|one)\$" [$net getName]]} {
    dict set tie_nets [$net getName] 1
  }
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}c(\[0-9\]+)_g" [$inst getName] -> cluster]} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
        set usable 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set usable 0
    }
  }
  if {$usable} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set free_count 0
dict for {kind insts} $free {
  incr free_count [llength $insts]
}
puts "eco metal: $free_count free spares of [dict size $free] kinds"

# fixed places: the driver of each routed net that a new cell reads, and each changed register
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco metal: net [$net getName] has no driver"
}

set register_net [dict create]
foreach register $registers {
  lassign $register name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco metal: no register pin $name $pin"
  }
  dict lappend register_net $net_name [center $inst]
}

# each new cell at the mean place of what it connects to, new cells included, in passes
set outputs [dict create]
dict for {name cell} $cells {
  lassign $cell master pins
  set mterms [dict create]
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    dict set mterms [$mterm getName] [$mterm getIoType]
  }
  foreach connection $pins {
    lassign [split $connection =] pin net_name
    if {[dict get $mterms $pin] eq "OUTPUT"} {
      dict set outputs $net_name $name
    }
  }
}
set fixed [dict create]
dict for {name cell} $cells {
  foreach connection [lindex $cell 1] {
    lassign [split $connection =] pin net_name
    if {![dict exists $outputs $net_name] && ![dict exists $fixed $net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco metal: cell $name reads $net_name, which is neither a new net nor in the database"
      }
      dict set fixed $net_name [list [net_place $net]]
    }
  }
}
dict for {net_name places} $register_net {
  if {![dict exists $outputs $net_name]} {
    error "eco metal: no new cell drives $net_name"
  }
}

proc connected_places {name} {
  upvar #0 cells cells outputs outputs fixed fixed places places register_net register_net
  set found {}
  foreach connection [lindex [dict get $cells $name] 1] {
    lassign [split $connection =] pin net_name
    if {[dict exists $fixed $net_name]} {
      lappend found {*}[dict get $fixed $net_name]
    }
    if {[dict exists $register_net $net_name]} {
      lappend found {*}[dict get $register_net $net_name]
    }
    dict for {other cell} $cells {
      if {$other eq $name} {
        continue
      }
      foreach other_connection [lindex $cell 1] {
        if {[lindex [split $other_connection =] 1] eq $net_name} {
          lappend found [dict get $places $other]
          break
        }
      }
    }
  }
  return $found
}

proc mean_place {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set all_points {}
dict for {net_name points} $fixed {
  lappend all_points {*}$points
}
dict for {net_name points} $register_net {
  lappend all_points {*}$points
}
set places [dict create]
dict for {name cell} $cells {
  set points {}
  foreach connection [lindex $cell 1] {
    set net_name [lindex [split $connection =] 1]
    if {[dict exists $fixed $net_name]} { lappend points {*}[dict get $fixed $net_name] }
    if {[dict exists $register_net $net_name]} { lappend points {*}[dict get $register_net $net_name] }
  }
  dict set places $name [mean_place [expr {[llength $points] > 0 ? $points : $all_points}]]
}
proc spread {assigned} {
  upvar #0 cells cells places places eco_spread_passes passes
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {name cell} $cells {
      if {![dict exists $assigned $name]} {
        dict set places $name [mean_place [connected_places $name]]
      }
    }
  }
}

# each cell takes the nearest free spare of its kind within reach of its place, the cell with the
# fewest choices first; a kind short within reach stops the stage
set assigned [dict create]
set used [dict create]
proc take {name inst} {
  upvar #0 assigned assigned used used places places
  dict set assigned $name $inst
  dict set used $inst $name
  dict set places $name [center $inst]
}
proc give_back {name} {
  upvar #0 assigned assigned used used
  dict unset used [dict get $assigned $name]
  dict unset assigned $name
}
proc candidates {name} {
  upvar #0 cells cells places places free free used used reach reach
  set kind [lindex [dict get $cells $name] 0]
  set found {}
  if {[dict exists $free $kind]} {
    foreach inst [dict get $free $kind] {
      if {![dict exists $used $inst]} {
        set gap [distance [center $inst] [dict get $places $name]]
        if {$gap <= $reach} {
          lappend found [list $gap $inst]
        }
      }
    }
  }
  lsort -integer -index 0 $found
}
spread $assigned
while {[dict size $assigned] < [dict size $cells]} {
  set best ""
  dict for {name cell} $cells {
    if {[dict exists $assigned $name]} {
      continue
    }
    set choices [candidates $name]
    if {[llength $choices] == 0} {
      set kind [lindex $cell 0]
      set total [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
      set needed 0
      dict for {other other_cell} $cells {
        if {[lindex $other_cell 0] eq $kind} {
          incr needed
        }
      }
      lassign [dict get $places $name] x y
      error [format "eco metal: no free %s within %.0f um of %s at (%.1f, %.1f): the cone needs %d, the layout has %d free" \
        $kind $eco_spare_reach $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $needed $total]
    }
    if {$best eq "" || [llength $choices] < [lindex $best 1]} {
      set best [list $name [llength $choices] [lindex $choices 0 1]]
    }
  }
  lassign $best name count inst
  take $name $inst
  spread $assigned
}

# a new net longer than the drive length is driven by a strong kind: the x2 copy of its function where
# the clusters hold one, else a BUFx8 after the weak gate
proc net_length {driver net_name} {
  upvar #0 cells cells places places register_net register_net
  set points [list [dict get $places $driver]]
  if {[dict exists $register_net $net_name]} {
    lappend points {*}[dict get $register_net $net_name]
  }
  dict for {name cell} $cells {
    if {$name eq $driver} {
      continue
    }
    foreach connection [lindex $cell 1] {
      if {[lindex [split $connection =] 1] eq $net_name} {
        lappend points [dict get $places $name]
      }
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set strong_kinds [dict create]
foreach {weak strong} $eco_spare_strong_copies {
  dict set strong_kinds $weak $strong
}
foreach {net_name driver} $outputs {
  set length [net_length $driver $net_name]
  set kind [lindex [dict get $cells $driver] 0]
  if {$length <= $drive_length || [regexp {x2_|INVx3_|BUFx8_} $kind]} {
    continue
  }
  set choices {}
  if {[dict exists $strong_kinds $kind]} {
    set strong [dict get $strong_kinds $kind]
    set saved [lindex [dict get $cells $driver] 0]
    set weak_inst [dict get $assigned $driver]
    give_back $driver
    dict set cells $driver [lreplace [dict get $cells $driver] 0 0 $strong]
    set choices [candidates $driver]
    if {[llength $choices] == 0} {
      dict set cells $driver [lreplace [dict get $cells $driver] 0 0 $saved]
      take $driver $weak_inst
    } else {
      take $driver [lindex $choices 0 1]
      puts [format "eco metal: %s takes %s for %.1f um of new wire" $driver $strong [expr {double($length) / $dbu}]]
      continue
    }
  }
  set buffer_name ${driver}_drive
  set buffer_net ${net_name}_drive
  set pins [lindex [dict get $cells $driver] 1]
  dict set cells $driver [list $kind [lmap connection $pins {
    expr {[lindex [split $connection =] 1] eq $net_name ? "[lindex [split $connection =] 0]=$buffer_net" : $connection}
  }]]
  dict set cells $buffer_name [list BUFx8_ASAP7_75t_R [list A=$buffer_net Y=$net_name]]
  dict set places $buffer_name [dict get $places $driver]
  set choices [candidates $buffer_name]
  if {[llength $choices] == 0} {
    error "eco metal: $driver drives [expr {$length / $dbu}] um of new wire, and no free BUFx8 lies within reach"
  }
  set inst [lindex $choices 0 1]
  take $buffer_name $inst
  dict set outputs $buffer_net $driver
  dict set outputs $net_name $buffer_name
  puts [format "eco metal: %s drives %.1f um of new wire through %s" $driver [expr {double($length) / $dbu}] [$inst getName]]
}

# the used spares take the new cells' connections: inputs off their ties, outputs onto the new nets
set gaining [dict create]
set losing [dict create]
set new_nets [dict create]
proc eco_net {net_name} {
  upvar #0 block block new_nets new_nets gaining gaining
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set new_nets $net_name 1
  } elseif {![dict exists $new_nets $net_name]} {
    dict set gaining $net_name 1
  }
  return $net
}
set cut_inputs 0
set tie_losing [dict create]
dict for {name inst} $assigned {
  lassign [dict get $cells $name] kind pins
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] ne $kind} {
    error "eco metal: $name is a $kind, but spare [$inst getName] is a [[$inst getMaster] getName]"
  }
  foreach connection $pins {
    lassign [split $connection =] pin net_name
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      incr cut_inputs
      dict set tie_losing [[$iterm getNet] getName] 1
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
  }
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  puts [format "eco metal: %s %s is %s at (%.3f, %.3f)" $name $kind [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

foreach net_name [dict keys $tie_losing] {
  [$block findNet $net_name] setDoNotTouch 1
}

# register pins onto the new nets; an old net left without loads goes, and its driver's output is cut,
# so that the gates behind it stay in place and wired, reading their nets but driving nothing
set cut {}
foreach register $registers {
  lassign $register name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  set loads 0
  foreach other [$old getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$old getBTerms]] > 0} {
    dict set losing [$old getName] 1
    continue
  }
  foreach other [$old getITerms] {
    lappend cut "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
    $other disconnect
  }
  odb::dbNet_destroy $old
}
foreach name $cut {
  puts "eco metal: output of $name cut, the cell left in place"
}
set channel [open $results_dir/7_1_used.txt w]
dict for {name inst} $assigned {
  puts $channel "[$inst getName] $name [lindex [dict get $cells $name] 0]"
}
close $channel

# the touched nets routed again on the low layers alone, every other wire kept where it can be
set touched [lsort -unique [concat [dict keys $new_nets] [dict keys $gaining] [dict keys $losing] [dict keys $tie_losing]]]
set violations [route_edits $touched $eco_metal_bottom_layer $eco_metal_top_layer]
puts "eco metal: [dict size $used] spares used, [expr {$free_count - [dict size $used]}] left free"
puts "eco metal: nets [dict size $new_nets] new, [dict size $gaining] gaining loads, [dict size $losing] losing loads, [llength $touched] to route"
puts "eco metal: $cut_inputs spare inputs cut from [dict size $tie_losing] tie nets"
puts "eco metal: [llength $cut] cells cut from the registers they fed"
puts "FIGURE eco_spares_used [dict size $used]"
puts "FIGURE eco_nets_touched [llength $touched]"
puts "FIGURE eco_ties_cut [dict size $tie_losing]"

# the route must be clean: a metal-only change has no later stage that could mend it
set checked [router_violations $results_dir/5_route_drc.rpt]
set antenna_violations [check_antennas -report_file $results_dir/5_route_antenna.rpt]
with_output_to_variable end_report {set faults [wiring_faults]}
set new_faults {}
foreach line [lsort -unique [split [string trim $end_report] "\n"]] {
  if {$line ni $start_lines} {
    lappend new_faults $line
    puts "eco metal: new wiring fault: $line"
  }
}
puts "eco metal: $violations violations after the route, $checked on the router's check, $antenna_violations antenna violations, $faults wiring faults, [llength $new_faults] of them new ($start_faults in the release's layout)"
if {$violations > 0 || $checked > 0 || $antenna_violations > 0 || [llength $new_faults] > 0} {
  error "eco metal: the route of the touched nets is not clean"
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
set eco_cells [dict values $assigned]
set eco_setup_fields {-fields {slew cap fanout}}
source flow/eco_timing.tcl
