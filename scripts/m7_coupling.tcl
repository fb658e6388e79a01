source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $thread_count}]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_final.odb"}]
set out_dir [expr {[info exists ::env(M7_COUPLING_DIR)] ? $::env(M7_COUPLING_DIR) : "$results_dir/m7_coupling"}]
file mkdir $out_dir

# a wire of the top that switches against a block wire doubles their coupling, which late paths take,
# and one that switches with it cancels the coupling, which early paths take. The empty tracks are no
# bound for hold: the top's wires take over part of the field that ends on the ground there, so a wire
# beside a track carries less capacitance at factor 0 than with the track empty
set setup_factor [expr {[info exists ::env(M7_SETUP_FACTOR)] ? $::env(M7_SETUP_FACTOR) : 2.0}]
set hold_factor [expr {[info exists ::env(M7_HOLD_FACTOR)] ? $::env(M7_HOLD_FACTOR) : 0.0}]
set path_count 5

source flow/corners.tcl
read_db $database
source $platform_dir/setRC.tcl
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# block nets with wire on M7
set m7_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
      dict set m7_nets [$net getName] 1
      break
    }
  }
}

set start [clock seconds]
extract_with_couplings $rules_file $out_dir/empty_tracks.spef
set empty_seconds [expr {[clock seconds] - $start}]

# the top's wires: a net of minimum width along each reserved track over the core. A pin at the foot
# of each gives it a terminal, without which extraction leaves the net out
set prefix top_track_
foreach net [$block getNets] {
  if {[string match $prefix* [$net getName]]} {
    error "m7_coupling: the block already has a net [$net getName]"
  }
}
set core [$block getCoreArea]
set half_width [expr {[$m7 getMinWidth] / 2}]
set reserved 0
set index 0
set top_nets {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $reserved_m7_period == $reserved_m7_phase} {
    incr reserved
    if {$x - $half_width >= [$core xMin] && $x + $half_width <= [$core xMax]} {
      set net [odb::dbNet_create $block $prefix$x]
      set bterm [odb::dbBTerm_create $net $prefix$x]
      $bterm setIoType INPUT
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7 [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [expr {[$core yMin] + 2 * $half_width}]
      $pin setPlacementStatus PLACED
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath $m7 ROUTED
      $encoder addPoint $x [$core yMin]
      $encoder addBTerm $bterm
      $encoder addPoint $x [$core yMax]
      $encoder end
      lappend top_nets $net
    }
  }
  incr index
}
if {[llength $top_nets] == 0} {
  puts "FAIL no reserved M7 track lies over the core"
  exit 1
}
set wire_length [expr {double([$core dy]) / $dbu}]
puts [format "m7_coupling: %d of %d reserved M7 tracks lie over the core; each gets a wire %.3f um wide and %.2f um long" \
  [llength $top_nets] $reserved [expr {2.0 * $half_width / $dbu}] $wire_length]

set start [clock seconds]
extract_with_couplings $rules_file $out_dir/top_wires.spef
set wires_seconds [expr {[clock seconds] - $start}]

# the block alone again, for timing
set net_count [expr {[llength [$block getNets]] - [llength $top_nets]}]
foreach net $top_nets {
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  odb::dbNet_destroy $net
}
if {[llength [$block getNets]] != $net_count} {
  error "m7_coupling: [llength [$block getNets]] nets left after taking the top's wires out, where $net_count were due"
}

# slacks in ps; a corner without paths fails
proc slacks {} {
  set found {}
  foreach {name corner side} {setup slow max hold fast min} {
    set worst [worst_slack -scene $corner -$side]
    if {abs($worst) > 1e6} {
      puts "FAIL no $name path timed at the $corner corner"
      exit 1
    }
    dict set found $name [list $worst [total_negative_slack -scene $corner -$side]]
  }
  return $found
}

# the block as routed, the top's tracks empty; the port budgets take their reference register here
set start [clock seconds]
read_spef $out_dir/empty_tracks.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set without [slacks]
set timing_seconds [expr {[clock seconds] - $start}]

# the clock tree, from the timer's clock network
set clock_nets {}
set clock_typed 0
foreach net [$block getNets] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[sta::is_clock $pin]} {
      lappend clock_nets [$net getName]
      incr clock_typed [expr {[$net getSigType] eq "CLOCK"}]
      break
    }
  }
}
if {[llength $clock_nets] == 0} {
  puts "FAIL no clock net found"
  exit 1
}
set listing [open $out_dir/clock_nets.txt w]
puts $listing [join $clock_nets \n]
close $listing
puts [format "m7_coupling: %d clock nets from the port clk to the register and macro clock pins, %d of them of signal type CLOCK" \
  [llength $clock_nets] $clock_typed]

# data nets take the setup factor on late paths and the hold factor on early ones. The clock tree takes
# one factor on both sides, timed at 0 and at 2 in turn, because at one edge a clock wire sees one state
# of its neighbours, and the timer credits no common path between the port budgets' reference register
# and a capture register
set clock_factors {0 2}
set writes {}
foreach factor $clock_factors {
  lappend writes --write $setup_factor $factor $out_dir/late_clock$factor.spef \
    --write $hold_factor $factor $out_dir/early_clock$factor.spef
}
set start [clock seconds]
if {[catch {exec python3 scripts/ground_couplings.py $out_dir/top_wires.spef --prefix $prefix \
  --clock-nets $out_dir/clock_nets.txt {*}$writes \
  --reference $out_dir/empty_tracks.spef --table $out_dir/couplings.txt 2>@1} result]} {
  puts $result
  puts "FAIL the couplings could not be grounded"
  exit 1
}
puts $result
set rewrite_seconds [expr {[clock seconds] - $start}]

# capacitance added to each net against the empty tracks, in fF, by clock factor and side
set is_clock [dict create]
foreach name $clock_nets {
  dict set is_clock $name 1
}
set table [open $out_dir/couplings.txt]
gets $table
set coupled {}
set added [dict create]
set coupling_sum 0.0
set data_added_sum 0.0
set m7_coupled 0
set m7_added_sum 0.0
set clock_coupled 0
set clock_coupling_sum 0.0
set m7_clock_coupled 0
while {[gets $table line] >= 0} {
  lassign $line name coupling total reference
  lappend coupled $name
  set coupling_sum [expr {$coupling_sum + $coupling}]
  foreach factor $clock_factors {
    foreach {side data_factor} [list setup $setup_factor hold $hold_factor] {
      set net_factor [expr {[dict exists $is_clock $name] ? $factor : $data_factor}]
      dict set added $factor $side $name [expr {$total + ($net_factor - 1.0) * $coupling - $reference}]
    }
  }
  if {[dict exists $is_clock $name]} {
    incr clock_coupled
    set clock_coupling_sum [expr {$clock_coupling_sum + $coupling}]
    incr m7_clock_coupled [dict exists $m7_nets $name]
    continue
  }
  set setup_added [expr {$total + ($setup_factor - 1.0) * $coupling - $reference}]
  set data_added_sum [expr {$data_added_sum + $setup_added}]
  if {[dict exists $m7_nets $name]} {
    incr m7_coupled
    set m7_added_sum [expr {$m7_added_sum + $setup_added}]
  }
}
close $table
if {[llength $coupled] == 0} {
  puts "FAIL no block net couples to the top's wires"
  exit 1
}
set data_added [dict filter [dict get $added 0 setup] script {name value} {expr {![dict exists $is_clock $name]}}]
lassign [lsort -real -decreasing -stride 2 -index 1 $data_added] largest_name largest
puts [format "m7_coupling: %d block nets have M7 wire, %d clock nets and %d data nets of them couple to the top's wires" \
  [dict size $m7_nets] $m7_clock_coupled $m7_coupled]
puts [format "m7_coupling: %d block nets couple to the top's wires in all, with %.1f fF, %d clock nets of them with %.1f fF" \
  [llength $coupled] $coupling_sum $clock_coupled $clock_coupling_sum]
puts [format "m7_coupling: added to data nets on late paths (factor %g, against the empty tracks) %.1f fF in all, %.1f fF on nets with M7 wire, largest %.2f fF on %s" \
  $setup_factor $data_added_sum $m7_added_sum $largest $largest_name]

# capacitance added along a path, and its largest share
proc path_added {path_end added} {
  set sum 0.0
  set most 0.0
  set most_name ""
  set seen [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      set name [get_full_name $net]
      if {[dict exists $seen $name] || ![dict exists $added $name]} {
        continue
      }
      dict set seen $name 1
      set value [dict get $added $name]
      set sum [expr {$sum + $value}]
      if {abs($value) > abs($most)} {
        set most $value
        set most_name $name
      }
    }
  }
  list $sum $most $most_name
}

proc path_record {path added} {
  list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack] \
    [get_property $path arrival] [get_property $path required] {*}[path_added $path $added]
}

# the change of slack split into that of the data arrival and that of the required time, each as it
# moves the slack; the arrival holds the launch clock
proc compare_paths {label paths corner side} {
  puts $label
  puts [format "  %8s %8s %8s %8s %8s %8s  %s" with without change arrival required "data fF" "path, and the data net with most added"]
  foreach path $paths {
    lassign $path from to slack arrival required sum most most_name
    set before [find_timing_paths -through $from -to $to -path_delay $side -scenes $corner -group_path_count 1]
    if {[llength $before] != 1} {
      puts "FAIL no path from [get_full_name $from] to [get_full_name $to] without the top's wires"
      exit 1
    }
    set before [lindex $before 0]
    set sign [expr {$side eq "max" ? -1 : 1}]
    puts [format "  %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f  %s -> %s (%s %.2f fF)" $slack [get_property $before slack] \
      [expr {$slack - [get_property $before slack]}] [expr {$sign * ($arrival - [get_property $before arrival])}] \
      [expr {-$sign * ($required - [get_property $before required])}] $sum [get_full_name $from] [get_full_name $to] $most_name $most]
  }
}

# with the top's wires, once for each clock factor; both files are read anew each time, and the
# empty tracks read back between must give the slacks without the wires again
set start [clock seconds]
set coupled_nets [get_nets $coupled]
if {[llength $coupled_nets] != [llength $coupled]} {
  puts "FAIL [llength $coupled] coupled nets in the table, [llength $coupled_nets] found in the block"
  exit 1
}
set with [dict create]
foreach factor $clock_factors {
  read_spef -max $out_dir/late_clock$factor.spef
  read_spef -min $out_dir/early_clock$factor.spef
  dict set with $factor [slacks]
  set setup_paths {}
  foreach path [find_timing_paths -through $coupled_nets -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend setup_paths [path_record $path [dict get $added $factor setup]]
  }
  set hold_paths {}
  foreach path [find_timing_paths -through $coupled_nets -path_delay min -scenes fast -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend hold_paths [path_record $path [dict get $added $factor hold]]
  }
  set report $out_dir/m7_coupling_paths_clock$factor.txt
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {cap slew} > $report
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {cap slew} >> $report

  read_spef -max $out_dir/empty_tracks.spef
  read_spef -min $out_dir/empty_tracks.spef
  set again [slacks]
  foreach name {setup hold} {
    if {abs([lindex [dict get $again $name] 0] - [lindex [dict get $without $name] 0]) > 0.01} {
      puts "FAIL $name slack without the top's wires read back as [lindex [dict get $again $name] 0] ps, first [lindex [dict get $without $name] 0] ps"
      exit 1
    }
  }
  compare_paths "worst setup paths at SS through nets coupled to the top's wires, clock factor $factor, in ps" $setup_paths slow max
  compare_paths "worst hold paths at FF through nets coupled to the top's wires, clock factor $factor, in ps" $hold_paths fast min
}
set timing_seconds [expr {$timing_seconds + [clock seconds] - $start}]

puts [format "m7_coupling: run time %d s extraction of the empty tracks, %d s with the top's wires, %d s grounding, %d s timing" \
  $empty_seconds $wires_seconds $rewrite_seconds $timing_seconds]
set missed {}
set worst ""
foreach factor $clock_factors {
  foreach {name corner data_factor} [list setup SS $setup_factor hold FF $hold_factor] {
    lassign [dict get $with $factor $name] wns tns
    lassign [dict get $without $name] old_wns old_tns
    set verdict [expr {$wns < 0 ? "MISS" : "MET "}]
    puts [format "%s %-5s at %s, data factor %g, clock factor %g: WNS %.2f ps, TNS %.2f ps; without the top's wires %.2f ps and %.2f ps" \
      $verdict $name $corner $data_factor $factor $wns $tns $old_wns $old_tns]
    if {$wns < 0} {
      lappend missed [format "%s %.2f ps at %s with clock factor %g" $name $wns $corner $factor]
    }
    if {$worst eq "" || $wns < $worst} {
      set worst $wns
    }
  }
}
puts [format "FIGURE m7_coupling_slack_ps %.2f" $worst]
if {[llength $missed] > 0} {
  puts "FAIL slack with the top's M7 wires: [join $missed {, }]"
  exit 1
}
puts [format "PASS setup and hold met with the top's M7 wires at both clock factors (worst slack %.2f ps)" $worst]
