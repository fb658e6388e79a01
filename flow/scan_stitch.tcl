set db [ord::get_db]
set block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan flip-flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [list $inst] [center_of $inst]]
  }
}
set flop_count [llength $flops]

# chains by location: equal slices of the die from west to east; each chain runs north through
# the west half of its slice and back south through the east half, so both ends lie on the south edge
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set slice [lrange $flops $first $last]
  set middle [expr {[llength $slice] / 2}]
  set north [lsort -integer -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]
  lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# the chain that starts furthest west takes the westmost scan_in port
set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
}
set port_order [lmap entry [lsort -integer -index 1 $scan_ports] { lindex $entry 0 }]

set chain_file [open $scan_chain_file w]
foreach flop_list $chains port $port_order {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  puts $chain_file "chain $port scan_in\[$port\] scan_out\[$port\] [llength $flop_list]"
  foreach flop $flop_list {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
    puts $chain_file "  [$flop getName]"
  }

  # the output keeps the buffer that synthesis put on its constant
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }
}
close $chain_file

# the tie for unstitched scan inputs is no longer read
set tie [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan inputs are still tied low"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# scan enable: a tree of buffers, each driving at most 24 pins close to it, under one root buffer at the port
set scan_enable_fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [list $iterm] [center_of [$iterm getInst]]]
  }
}
set level 0
set buffer_count 0
while {[llength $loads] > 1} {
  set next_loads {}
  set group_index 0
  foreach group [split_by_place $loads $scan_enable_fanout] {
    # buffers and their nets get different names: a netlist reader refuses a name used for both
    set name "scan_enable_l${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable_net
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffer_count
  }
  set loads $next_loads
  incr level
}
puts "scan: $flop_count flip-flops in $scan_chain_count chains of [expr {$flop_count / $scan_chain_count}] to [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}], scan_en through $buffer_count buffers on $level levels"
