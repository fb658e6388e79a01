source flow/settings.tcl
set_thread_count $thread_count

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_final.odb"}]
set limit_ps 250
read_db $database
source flow/libraries.tcl
set ::clock_tree_built [expr {[info exists ::env(CHECK_IDEAL_CLOCK)] ? 0 : 1}]
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
source $platform_dir/setRC.tcl

# routed parasitics from a SPEF when given, else the global-route estimate
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
}

# lane arithmetic stages by the registers that end them
set stage_patterns {
  r3 {*u_lane.*r3_* *u_row_base*r3_*}
  r4 {*u_lane.*r4_* *u_row_base*r4_*}
  r5 {*u_lane.*r5_*}
  r6 {*u_lane.*r6_*}
  r7 {*u_lane.*r7_*}
}

set delays [dict create]
foreach {stage patterns} $stage_patterns {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -hierarchical $pattern] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "FAIL no register ends stage $stage"
    exit 1
  }
  # the longest data path into each endpoint, launch clock arrival taken off
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL no timed path ends stage $stage"
    exit 1
  }
  set delay -1.0
  foreach path $paths {
    set points [get_property $path points]
    set length [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$length > $delay} {
      set delay $length
      set longest_path $path
    }
  }
  dict set delays $stage $delay
  puts [format "stage %s  %4d endpoints  longest path %.1f ps  slack %.1f ps  %s -> %s" $stage [llength $pins] \
    $delay [get_property $longest_path slack] [get_full_name [get_property $longest_path startpoint]] [get_full_name [get_property $longest_path endpoint]]]
}

set longest [tcl::mathfunc::max {*}[dict values $delays]]
set shortest [tcl::mathfunc::min {*}[dict values $delays]]
set spread [expr {$longest - $shortest}]
puts "parasitics: $parasitics"
puts [format "FIGURE lane_stage_spread_ps %.1f" $spread]
if {$spread > $limit_ps} {
  puts [format "FAIL lane stages spread %.1f ps (%.1f to %.1f), over %d ps" $spread $shortest $longest $limit_ps]
  exit 1
}
puts [format "PASS lane stages within %.1f ps (%.1f to %.1f), limit %d ps" $spread $shortest $longest $limit_ps]
