source flow/settings.tcl

set misses 0
proc item {name ok figure} {
  global misses
  if {$ok} {
    puts [format "%-5s %-28s %s" PASS $name $figure]
  } else {
    puts [format "%-5s %-28s %s" MISS $name $figure]
    incr misses
  }
}

# the placed design unless CHECK_DEF names another, such as the routed one
set layout_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/3_place.def"}]
foreach file [list $results_dir/1_synth.v $layout_def $scan_chain_file] {
  if {![file readable $file]} {
    error "check_floorplan: cannot read $file"
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout_def

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  error "check_floorplan: the layout has no rows"
}

# utilization at the start: synthesized cells and macros over the core
set synth_area 0.0
set synth_cells 0
set netlist [open $results_dir/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      if {$cell ne "module"} {
        error "check_floorplan: cell $cell of the netlist is in no LEF"
      }
      continue
    }
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr synth_cells
  }
}
close $netlist
if {$synth_cells == 0} {
  error "check_floorplan: no cells read from the netlist"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {100 * $synth_area / $core_area}]
# the netlist at RTL freeze derived the outline at the target utilization; later netlists and the other
# grade take that outline, and their utilization is reported and bounded from above
if {![info exists start_utilization_max]} {
  error "check_floorplan: the settings give no start_utilization_max"
}
item utilization_start [expr {$start_utilization <= 100 * $start_utilization_max}] \
  [format "%.2f%% of %.1f um2 core, %d cells, at most %.1f%% in the outline that %.0f%% of the RTL freeze netlist fixed" \
    $start_utilization $core_area $synth_cells [expr {100 * $start_utilization_max}] [expr {100 * $target_utilization}]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "%-5s %-28s %.2f%% with scan, taps and repairs" INFO utilization_placed [expr {100 * $placed_area / $core_area}]]

# outline
set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
item aspect_ratio [expr {$aspect <= $max_aspect_ratio}] \
  [format "%.3f (core %.3f x %.3f um, die %.3f x %.3f um)" $aspect [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# macros: the depth macros by the grade's north row, the candidate and mask macros by the plan
set expected_orient {}
foreach {name orientation} $depth_row {
  if {$name in $depth_wrappers} {
    dict set expected_orient $name $orientation
  }
}
dict set expected_orient u_cand_ram R0
dict set expected_orient u_mask_ram MY
set macros {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    foreach wrapper [dict keys $expected_orient] {
      if {[regexp "(^|\\.)$wrapper\\." [$inst getName]]} {
        dict set macros $wrapper $inst
      }
    }
  }
}
if {[dict size $macros] != [dict size $expected_orient] || $macro_count != [dict size $expected_orient]} {
  error "check_floorplan: found [dict size $macros] of the [dict size $expected_orient] macros by their wrappers, and $macro_count macros"
}
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  item "orientation $wrapper" [expr {[$inst getOrient] eq [dict get $expected_orient $wrapper]}] \
    [format "%s at %.3f %.3f, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]
}

# the north row: every depth macro against the north edge where the row puts it, the row ending at the
# east edge of the core, and the channels and the centre column at their widths between
set row_width 0
foreach {name orientation} $depth_row {
  switch $name {
    channel { incr row_width [expr {round($channel_width * $dbu)}] }
    centre { incr row_width [expr {round($centre_width * $dbu)}] }
    default { incr row_width [[[dict get $macros $name] getMaster] getWidth] }
  }
}
set x [expr {[$core xMax] - $row_width}]
set channels {}
for {set index 0} {$index < [llength $depth_row]} {incr index 2} {
  set name [lindex $depth_row $index]
  switch $name {
    channel - centre {
      set width [expr {round(($name eq "channel" ? $channel_width : $centre_width) * $dbu)}]
      if {$name eq "channel"} {
        # a channel between two macros holds a facing pair's pins on both sides
        set neighbours [list [lindex $depth_row $index-2] [lindex $depth_row $index+2]]
        set kind [expr {[lindex $neighbours 0] in $depth_wrappers && [lindex $neighbours 1] in $depth_wrappers ? "pair" : "side"}]
        lappend channels [list $x [expr {$x + $width}] $kind]
      }
      set x [expr {$x + $width}]
    }
    default {
      set box [[dict get $macros $name] getBBox]
      item "row $name" [expr {abs([$box xMin] - $x) <= 1 && [$box yMax] == [$core yMax]}] \
        [format "west edge at %.3f um (row %.3f um), north edge %s the core's" [um [$box xMin]] [um $x] \
          [expr {[$box yMax] == [$core yMax] ? "on" : "off"}]]
      set x [$box xMax]
    }
  }
}
foreach channel $channels {
  lassign $channel x0 x1 kind
  puts [format "%-5s %-28s %.3f to %.3f um, %s" INFO "channel" [um $x0] [um $x1] \
    [expr {$kind eq "pair" ? "between a facing pair" : "between a macro and the centre column"}]]
}
if {[llength $channels] != 2} {
  error "check_floorplan: the north row has [llength $channels] channels, not two"
}

# keep-outs: no cell inside a macro's halo
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  set intruders 0
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      incr intruders
    }
  }
  item "halo $wrapper" [expr {$intruders == 0}] "$intruders cells within $macro_halo_x x $macro_halo_y um"
}

# pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  return none
}
foreach {pattern side} $port_sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    if {[side_of $bterm] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  item "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] "[expr {$count - [llength $wrong]}] of $count on the $side edge [lrange $wrong 0 4]"
}
# the AXI read data of pixels x 0-3 and x 4-7: over the channel of a facing pair, or else on that
# channel's side of the centre column
foreach {first last} {0 127 128 255} channel $channels side {west east} {
  lassign $channel x0 x1 kind
  if {$kind ne "pair"} {
    set centre_x0 [lindex $channels 0 1]
    set centre_x1 [lindex $channels 1 0]
    if {$side eq "west"} {
      set x0 [$core xMin]
      set x1 $centre_x0
    } else {
      set x0 $centre_x1
      set x1 [$core xMax]
    }
  }
  set outside {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set box [[$block findBTerm "axi_rdata\[$bit\]"] getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1} {
      lappend outside "axi_rdata\[$bit\] at [um [$box xMin]]"
    }
  }
  item "pins axi_rdata $first-$last" [expr {[llength $outside] == 0}] \
    [format "%d outside %.3f to %.3f um, %s %s" [llength $outside] [um $x0] [um $x1] \
      [expr {$kind eq "pair" ? "the channel of a pair" : "the $side side of the centre column"}] [lrange $outside 0 3]]
}

# scan chains, traced through the netlist from each scan_in to its scan_out; repairs may put
# buffers, hold delay cells or inverter pairs on a scan connection, so loads are followed through all three
proc loads_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp "^([join $::repeater_prefixes |])" $master -> kind]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [concat $found [loads_through_buffers [$output getNet] [expr {$inverted ^ ($kind in $::inverter_prefixes)}]]]
      }
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
set broken {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || [llength $next] != 1} break
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    lappend broken "chain $chain stops after $length"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
item scan_chains [expr {[llength $broken] == 0 && $longest - $shortest <= 1 && $chained == $scan_flops}] \
  "$scan_chain_count chains of $shortest to $longest, $chained of $scan_flops scan flip-flops; [lrange $broken 0 3]"

set listed {}
set chain_list [open $scan_chain_file]
while {[gets $chain_list line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
    dict set listed $chain $length
  }
}
close $chain_list
set agree [expr {[dict size $listed] == $scan_chain_count}]
dict for {chain length} $listed {
  if {[lindex $lengths $chain] != $length} {
    set agree 0
  }
}
item scan_chain_file $agree "[dict size $listed] chains listed in [file tail $scan_chain_file]"

# routing layers: signals on M7 and below
proc wire_shapes {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    lappend found [list $layers $level [$shape xMin] [$shape xMax]]
  }
  return $found
}
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 1] > 7} {
        incr high_signal
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          incr high_signal
        }
      }
    }
  }
}
item routing_layers [expr {$top_routing <= 7 && $high_signal == 0}] \
  "router set to $min_routing_layer-$max_routing_layer, $high_signal signal shapes above M7"

# the top's M7 tracks: an obstruction over each, and no shape of the block on them
set m7 [$tech findLayer M7]
set keep_clear [expr {[$m7 getWidth] / 2}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $reserved_m7_period == $reserved_m7_phase} {
    lappend reserved $x
  }
  incr index
}
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre in $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    incr covered
  }
}
item m7_obstructions [expr {$covered == [llength $reserved]}] "$covered of [llength $reserved] reserved tracks covered"

set m7_shapes 0
proc on_reserved {x0 x1} {
  global reserved keep_clear m7_shapes
  incr m7_shapes
  foreach x $reserved {
    if {$x0 < $x + $keep_clear && $x1 > $x - $keep_clear} {
      return 1
    }
  }
  return 0
}
proc m7_level {layer} {
  if {$layer eq "NULL"} { return 0 }
  set name [$layer getName]
  expr {$name eq "M7" || $name eq "V6" || $name eq "V7"}
}
set on_tracks 0
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[m7_level [$via_box getTechLayer]] && [on_reserved [$via_box xMin] [$via_box xMax]]} {
            incr on_tracks
          }
        }
      } elseif {[m7_level [$box getTechLayer]] && [on_reserved [$box xMin] [$box xMax]]} {
        incr on_tracks
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {"M7" in [lindex $shape 0] && [on_reserved [lindex $shape 2] [lindex $shape 3]]} {
        incr on_tracks
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[m7_level [$box getTechLayer]] && [on_reserved [$box xMin] [$box xMax]]} {
          incr on_tracks
        }
      }
    }
  }
}
item m7_reserved_tracks [expr {$on_tracks == 0}] "$on_tracks of $m7_shapes M7, V6 and V7 shapes of the block on the top's tracks"

if {$misses > 0} {
  puts "check_floorplan: $misses items missed"
  exit 1
}
puts "check_floorplan: all items met"
