source flow/settings.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_final.odb"}]
set coupling_dir [expr {[info exists ::env(M7_COUPLING_DIR)] ? $::env(M7_COUPLING_DIR) : "$results_dir/m7_coupling"}]
set out_dir [expr {[info exists ::env(M7_SPLIT_DIR)] ? $::env(M7_SPLIT_DIR) : "$results_dir/m7_clock_split"}]
set path_count [expr {[info exists ::env(M7_SPLIT_PATHS)] ? $::env(M7_SPLIT_PATHS) : 50}]
set clock_factors {0 2}
set began [clock seconds]
file mkdir $out_dir

# parasitics of the coupling check: the empty tracks, and per clock factor late data paths at the
# setup factor and early ones at the hold factor
set spef_files [list $coupling_dir/empty_tracks.spef]
foreach factor $clock_factors {
  lappend spef_files $coupling_dir/late_clock$factor.spef $coupling_dir/early_clock$factor.spef
}
foreach file [list $database {*}$spef_files $coupling_dir/clock_nets.txt] {
  if {![file readable $file]} {
    puts "FAIL m7_clock_split: cannot read $file"
    exit 1
  }
}

source flow/corners.tcl
read_db $database
source $platform_dir/setRC.tcl

# the port budgets take their reference register with the tracks empty, as in the coupling check
read_spef $coupling_dir/empty_tracks.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reference -
set budget [at_mean_arrival clk]
set at [lsearch -exact $budget -reference_pin]
if {$at >= 0} {
  set reference [get_full_name [lindex $budget $at+1]]
}
puts "m7_clock_split: port budgets count from the clock at $reference"

# the clock tree from the port clk, pin by pin; a cell joins the tree where one of its outputs is a clock
set tree [open $out_dir/tree.txt w]
set objects [dict create clk [get_ports clk]]
puts $tree "clk - source"
set queue [list [list clk [get_nets -of_objects [get_ports clk]]]]
set tree_nets {}
set others {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item driver net
  lappend tree_nets [get_full_name $net]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name $load]
    dict set objects $load_name $load
    set outputs {}
    foreach output [get_pins -quiet -of_objects [get_property $load instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend outputs $output
      }
    }
    if {[llength $outputs] > 0} {
      puts $tree "$load_name $driver input"
      foreach output $outputs {
        set output_name [get_full_name $output]
        dict set objects $output_name $output
        puts $tree "$output_name $load_name driver"
        set output_net [get_nets -quiet -of_objects $output]
        if {[llength $output_net] == 1} {
          lappend queue [list $output_name $output_net]
        }
      }
    } elseif {[get_property $load is_register_clock]} {
      puts $tree "$load_name $driver sink"
    } else {
      puts $tree "$load_name $driver other"
      lappend others $load_name
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] ne "clk"} {
      lappend others [get_full_name $port]
    }
  }
}
close $tree
if {[llength $others] > 0} {
  puts "FAIL m7_clock_split: the clock reaches pins that are neither tree cells nor clock pins, such as [lindex $others 0]"
  exit 1
}

# every net of the coupling check's clock list must lie on the traced tree
set listing [open $coupling_dir/clock_nets.txt]
set listed [split [string trim [read $listing]] \n]
close $listing
set missing {}
foreach name $listed {
  if {$name ni $tree_nets} {
    lappend missing $name
  }
}
if {[llength $missing] > 0 || [llength $listed] != [llength $tree_nets]} {
  puts "FAIL m7_clock_split: [llength $tree_nets] nets traced from clk, [llength $listed] in the clock list, [llength $missing] of them not traced"
  exit 1
}
puts "m7_clock_split: [dict size $objects] clock tree pins on [llength $tree_nets] nets"

# launch clock pin of each register and macro, and their outputs, whose delay from the clock pin
# follows the clock's slew
set clock_pins [dict create]
set outputs [dict create]
set listing [open $out_dir/outputs.txt w]
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  dict set clock_pins [get_full_name $instance] [get_full_name $pin]
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    dict set outputs [get_full_name $output] $output
    puts $listing "[get_full_name $output] [get_full_name $pin]"
  }
}
close $listing

# arrival of the rising clock edge at each pin, early and late, at both corners
proc write_arrivals {file objects} {
  set channel [open $file w]
  foreach {name object} $objects {
    foreach scene {slow fast} {
      with_output_to_variable text {report_arrival -scene $scene -digits 4 $object}
      if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        puts "FAIL m7_clock_split: no arrival of the rising clock at $name at the $scene corner"
        exit 1
      }
      puts $channel "$name $scene $rise_early $rise_late $fall_early $fall_late"
    }
  }
  close $channel
}

# every path end of one side, by the endpoint's edge, with its launch and capture clock pins
proc write_paths {file side scene path_count clock_pins reference} {
  set channel [open $file w]
  set count 0
  foreach edge {rise fall} {
    set paths [find_timing_paths -path_delay ${side}_$edge -scenes $scene -group_path_count 100000000 \
      -endpoint_path_count $path_count]
    incr count [llength $paths]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port]} {
        set launch $reference
        set kind port
      } else {
        set instance [get_full_name [get_property $start instance]]
        if {![dict exists $clock_pins $instance]} {
          puts "FAIL m7_clock_split: path from [get_full_name $start], an instance without a clock pin"
          exit 1
        }
        set launch [dict get $clock_pins $instance]
        set kind pin
      }
      set capture [get_property $path endpoint_clock_pin]
      set capture [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
      set clocks [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
      if {$clocks ne {clk clk}} {
        puts "FAIL m7_clock_split: path from [get_full_name $start] to [get_full_name $end] clocked by $clocks"
        exit 1
      }
      puts $channel [format "%s %s %s %s %s %s %s %.4f %.4f %.4f" [get_full_name $start] $kind $launch \
        [get_full_name $end] [expr {[get_property $end is_port] ? "port" : "pin"}] $capture $edge \
        [get_property $path slack] [get_property $path arrival] [get_property $path required]]
    }
  }
  close $channel
  return $count
}

# every endpoint that the timer sees, timed or not, which the bounds must cover
foreach {name scene side} {setup slow max hold fast min} {
  set listing [open $out_dir/${name}_endpoints.txt w]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 \
    -endpoint_path_count 1 -unconstrained] {
    puts $listing [get_full_name [get_property $path endpoint]]
  }
  close $listing
}

# per clock factor: the arrivals at the tree, every path end of both sides, and the worst paths in
# full for a cross-check of the arrivals
set timing_start [clock seconds]
foreach factor $clock_factors {
  read_spef -max $coupling_dir/late_clock$factor.spef
  read_spef -min $coupling_dir/early_clock$factor.spef
  foreach {name scene side} {setup slow max hold fast min} {
    set worst [worst_slack -scene $scene -$side]
    if {abs($worst) > 1e6} {
      puts "FAIL m7_clock_split: no $name path timed at the $scene corner"
      exit 1
    }
  }
  write_arrivals $out_dir/arrivals_clock$factor.txt $objects
  write_arrivals $out_dir/outputs_clock$factor.txt $outputs
  foreach {name scene side} {setup slow max hold fast min} {
    set count [write_paths $out_dir/${name}_clock$factor.txt $side $scene $path_count $clock_pins $reference]
    puts "m7_clock_split: clock factor $factor, $count $name paths"
    report_checks -path_delay $side -scenes $scene -format json -group_path_count 20 -endpoint_path_count 1 \
      > $out_dir/${name}_clock${factor}_worst.json
    report_checks -path_delay $side -scenes $scene -format json -from [all_inputs] -group_path_count 5 -endpoint_path_count 1 \
      > $out_dir/${name}_clock${factor}_inputs.json
    report_checks -path_delay $side -scenes $scene -format json -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 \
      > $out_dir/${name}_clock${factor}_outputs.json
  }
}
set timing_seconds [expr {[clock seconds] - $timing_start}]

# bounds by endpoint
set bounds_start [clock seconds]
set failed [catch {exec python3 scripts/m7_clock_split.py $out_dir --factors {*}$clock_factors --paths $path_count \
  --reference $reference 2>@1} result]
puts "m7_clock_split: run time [expr {[clock seconds] - $began}] s, of which [expr {$bounds_start - $began - $timing_seconds}] s\
 loading and tracing, $timing_seconds s timing at both factors, [expr {[clock seconds] - $bounds_start}] s bounds"
puts $result
if {$failed} {
  exit 1
}
