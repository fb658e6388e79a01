source flow/settings.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set database $results_dir/$stage.odb
if {![file readable $database]} {
  error "report_clock_tree: cannot read $database"
}

set timing_corners {slow SS typical TT fast FF}
source flow/corners.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# parasitics: extracted on a routed database, else estimated from the placement, which comes
# nearer to the extracted tree than estimates from global routes do
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_for_timing $platform_dir/rcx_patterns.rules
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

if {![get_property [get_clocks clk] is_propagated]} {
  error "report_clock_tree: clk is not propagated, so there is no tree to read"
}

# a built tree leaves the clock port with tree cells alone on its net
set direct 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  error "report_clock_tree: $direct sinks hang on the clock port's own net, so there is no tree to read"
}

# latency of a clock pin at a corner, midway between its early and late arrival of the rising edge
proc latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report_clock_tree: no arrival of clk at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2}
}

# sinks: register and macro clock pins; clock gates are part of the tree
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master in $macro_masters} {
    lappend macros $pin
  } elseif {![string match ICG* $master]} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0 || [llength $macros] == 0} {
  error "report_clock_tree: found [llength $registers] register and [llength $macros] macro clock pins"
}

set report [open $results_dir/${stage}_clock_tree.txt.new w]
foreach corner [dict keys $timing_corners] {
  set values {}
  foreach pin $registers {
    lappend values [latency $pin $corner]
  }
  set sorted [lsort -real $values]
  set lowest [lindex $sorted 0]
  set highest [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-7s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps" \
    $corner [llength $registers] $lowest $highest $mean [expr {$highest - $lowest}]]
  puts $report $line
  puts $line
  set all_lowest $lowest
  set all_highest $highest
  foreach pin $macros {
    set value [latency $pin $corner]
    set all_lowest [expr {min($all_lowest, $value)}]
    set all_highest [expr {max($all_highest, $value)}]
    set line [format "%-7s macro %-40s insertion %6.1f ps, %+6.1f from the register mean" \
      $corner [get_full_name [$pin instance]] $value [expr {$value - $mean}]]
    puts $report $line
    puts $line
  }
  set line [format "%-7s all sinks  insertion %6.1f to %6.1f ps, skew %5.1f ps" $corner $all_lowest $all_highest [expr {$all_highest - $all_lowest}]]
  puts $report $line
  puts $line
}
close $report
file rename -force $results_dir/${stage}_clock_tree.txt.new $results_dir/${stage}_clock_tree.txt
