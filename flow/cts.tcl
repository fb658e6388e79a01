source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/3_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_touch [get_cells scan_enable_*]
source flow/broadcast_loads.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# the macros' clock pins leave the net while the tree is built, so that the tree balances registers alone
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_sink_slew $clock_leaf_slew
write_db $results_dir/4_1_tree.odb

# the tree from the clock port: each net with its driver, whether a clock gate lies above it,
# and whether it reaches register clock pins (a leaf) or tree cells only (the trunk)
proc tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]
}
set tree {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net gated
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set below [[$inst getFirstOutput] getNet]
      lappend pending [list $below [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]]
    } else {
      set leaf 1
    }
  }
  dict set tree $net [list $gated $leaf]
}

# double spacing on the trunk; the layers' width tables have no width between the least and five times it,
# so a double width is routed at the least width and loses its spacing too
create_ndr -name clock_trunk -spacing [list $min_clock_layer:$max_routing_layer *2]
set trunk_count 0
dict for {net kind} $tree {
  if {![lindex $kind 1]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk nets of [dict size $tree] clock nets take the rule clock_trunk"

# each macro hangs on the register tree: a buffer at its clock pin, fed from the ungated tree net nearby
# whose arrival brings the macro closest to the registers' mean latency at the slow corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [arrival $pin]}]
}
set register_mean [expr {$total / [llength $register_pins]}]
puts [format "cts: registers' mean latency %.1f ps at the slow corner" $register_mean]

set ungated_nets {}
dict for {net kind} $tree {
  if {![lindex $kind 0]} {
    lappend ungated_nets $net
  }
}
foreach pin $macro_pins {
  set macro [[$pin getInst] getName]
  set label [regsub -all {[^A-Za-z0-9]} $macro _]
  lassign [centre [$pin getBBox]] px py

  set nearby {}
  foreach net $ungated_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] dx dy
    lappend nearby [list [expr {abs($dx - $px) + abs($dy - $py)}] $net]
  }
  set nearby [lrange [lsort -integer -index 0 $nearby] 0 [expr {$macro_feed_candidates - 1}]]

  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_$label]
  set net [odb::dbNet_create $block clknet_macro_$label]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED

  set best ""
  foreach entry $nearby {
    set feed [lindex $entry 1]
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set error [expr {abs([arrival [get_pins $macro/clk]] - $register_mean)}]
    if {$best eq "" || $error < $best_error} {
      set best $feed
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s fed from %s, %.1f ps off the registers' mean" $macro [$best getName] $best_error]
}
detailed_placement

# timing with the tree; the scan enable is left free so that the shift paths get hold repair too
estimate_parasitics -placement
set ::scan_enable_free 1
set ::input_hold_extra $repair_input_hold_extra
set ::repair_slew_limit $repair_max_slew
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min

# the scan enable tree may be sized and buffered against slew, but no step may take it apart
unset_dont_touch [get_cells scan_enable_*]
repair_design
set_dont_touch [get_cells scan_enable_*]

# setup first, then hold with the delay cells, which the platform bars elsewhere, as cheaper padding
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

write_db $results_dir/4_cts.odb

set stage 4_cts
source flow/reports.tcl
