source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $thread_count}]

# the same corner, libraries, parasitics and constraints that flow/timing_model.tcl gives the view
set corner $::env(VIEW_CORNER)
set out_file $::env(FLAT_TIMING_FILE)
file mkdir [file dirname $out_file]
set no_driver_sdc [file dirname $out_file]/func_no_driver_$corner.sdc
source flow/view_corner.tcl

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "flat_port_timing: [llength $clocks] clocks, where the view has one"
}
set clock [lindex $clocks 0]
set clock_name [get_full_name $clock]
set clock_port [get_ports $clock_name]
set period [get_property $clock period]

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [[$inst getMaster] getName]
  }
}

proc macro_of {pin} {
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $::macros $instance]} {
    return $instance
  }
  return ""
}

# least period from the paths between registers, with the block's uncertainty, which the view's
# minimum_period carries since no top can add it there
set sinks [all_registers -clock_pins]
set paths [find_timing_paths -from $sinks -to [all_registers -data_pins] -path_delay max -group_path_count 1]
if {[llength $paths] != 1} {
  error "flat_port_timing: no path between registers"
}
set path [lindex $paths 0]
set least_period [expr {$period - [get_property $path slack]}]
set least_period_start [get_property $path startpoint]
set least_period_end [get_property $path endpoint]

# the same for paths that start or end at a macro, whose timing is typical at every corner
set macro_pins [get_pins [lmap name [dict keys $macros] {string cat $name /*}]]
set macro_slack ""
foreach direction {-from -to} {
  foreach path [find_timing_paths $direction $macro_pins -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$macro_slack eq "" || $slack < $macro_slack} {
      set macro_slack $slack
      set macro_path_pins [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {$macro_slack eq ""} {
  error "flat_port_timing: no path starts or ends at the [dict size $macros] macros"
}

# a top applies its own uncertainty to the view's checks, so the block's is left out here
unset_clock_uncertainty -setup -hold $clock

# every data input switches at the clock edge, so that its worst slack gives its requirement
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne $clock_name} {
    lappend inputs $port
    set_input_delay 0 -clock $clock $port
  }
}
foreach port $inputs {
  foreach kind {max min} {
    foreach rf {rise fall} {
      set arrival [get_property $port arrival_${kind}_$rf]
      # a port under case analysis has no arrival at all
      if {[string is double -strict $arrival] && ![string match -nocase *inf* $arrival] && abs($arrival) > 0.001} {
        error "flat_port_timing: [get_full_name $port] still arrives at $arrival ps, so an input delay of the constraints stands"
      }
    }
  }
}

set channel [open $out_file w]
puts $channel "corner $corner"
puts $channel "parasitics $parasitics"
puts $channel "constraints $no_driver_sdc"
puts $channel [format "clock %s period %.4f slew_rise %.4f slew_fall %.4f" $clock_name $period \
  [get_property $clock_port slew_max_rise] [get_property $clock_port slew_max_fall]]

# setup and hold at each input
foreach port $inputs {
  set name [get_full_name $port]
  puts $channel "port $name input"
  foreach {kind check} {max setup min hold} {
    foreach rf {rise fall} {
      set paths [find_timing_paths -${rf}_from $port -path_delay $kind -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
      set endpoint [get_property $path endpoint]
      set macro [macro_of $endpoint]
      puts $channel [format "arc %s %s %s %.4f slew %.4f end %s macro %s" $name $check $rf $value \
        [get_property $port slew_${kind}_$rf] [get_full_name $endpoint] [expr {$macro eq "" ? "-" : $macro}]]
    }
  }
  set macro_ends {}
  foreach pin [get_fanout -from $port -endpoints_only] {
    set macro [macro_of $pin]
    if {$macro ne ""} {
      lappend macro_ends [get_full_name $pin]
    }
  }
  puts $channel "cone $name macro_pins [llength $macro_ends] [join [lrange $macro_ends 0 3] { }]"
}

# clock to each output, with the total load of the port's net
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  with_output_to_variable report {report_net -digits 5 $name}
  if {![regexp {Total capacitance:\s*(\S+)} $report -> load]} {
    error "flat_port_timing: no total capacitance in the report of net $name"
  }
  puts $channel [format "port %s output load %.5f" $name $load]
  foreach kind {max min} {
    foreach rf {rise fall} {
      set paths [find_timing_paths -${rf}_to $port -path_delay $kind -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set startpoint [get_property $path startpoint]
      set macro [macro_of $startpoint]
      puts $channel [format "arc %s %s %s %.4f slew %.4f start %s macro %s" $name $kind $rf [get_property $path arrival] \
        [get_property $port slew_${kind}_$rf] [get_full_name $startpoint] [expr {$macro eq "" ? "-" : $macro}]]
    }
  }
  set macro_starts {}
  foreach pin [get_fanin -to $port -startpoints_only] {
    set macro [macro_of $pin]
    if {$macro ne ""} {
      lappend macro_starts [get_full_name $pin]
    }
  }
  puts $channel "cone $name macro_pins [llength $macro_starts] [join [lrange $macro_starts 0 3] { }]"
}

# clock latency to the registers and macros, which the view gives as clock tree paths
set latest {rise -1e9 fall -1e9}
set earliest {rise 1e9 fall 1e9}
foreach pin $sinks {
  foreach rf {rise fall} {
    set late [get_property $pin arrival_max_$rf]
    set early [get_property $pin arrival_min_$rf]
    if {$late ne "" && $late > [dict get $latest $rf]} {
      dict set latest $rf $late
      dict set latest_pin $rf $pin
    }
    if {$early ne "" && $early < [dict get $earliest $rf]} {
      dict set earliest $rf $early
      dict set earliest_pin $rf $pin
    }
  }
}
set edges [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
foreach rf {rise fall} {
  foreach {bound extreme extreme_pin} [list max $latest $latest_pin min $earliest $earliest_pin] {
    set pin [dict get $extreme_pin $rf]
    set macro [macro_of $pin]
    puts $channel [format "tree %s %s %.4f sink %s macro %s" $bound $rf [expr {[dict get $extreme $rf] - [dict get $edges $rf]}] \
      [get_full_name $pin] [expr {$macro eq "" ? "-" : $macro}]]
  }
}
set macros_on_path [lsearch -all -inline -not -exact [lsort -unique [lmap pin [list $least_period_start $least_period_end] {macro_of $pin}]] ""]
puts $channel [format "period min %.4f start %s end %s macro %s" $least_period [get_full_name $least_period_start] \
  [get_full_name $least_period_end] [expr {$macros_on_path eq "" ? "-" : [join $macros_on_path ,]}]]
puts $channel [format "macro_period %.4f start %s end %s" [expr {$period - $macro_slack}] {*}$macro_path_pins]
close $channel
puts "flat_port_timing: [llength $inputs] inputs and [llength [get_ports -filter {direction == output}]] outputs at $corner written to $out_file"
