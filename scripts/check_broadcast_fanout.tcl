source flow/settings.tcl
set_thread_count $thread_count

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_final.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$results_dir/check_broadcast_fanout.txt"}]
set limit 24
read_db $database
set block [ord::get_db_block]

# sinks of a net, counted through buffers and inverters
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp "^([join $::repeater_prefixes |])" $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sink_count [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# broadcast registers: every flip-flop of u_bcast but the staging register
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_bcast\.} $name] && ![regexp {staging} $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  puts "FAIL no broadcast register found in $database"
  exit 1
}

set out [open $report w]
set worst 0
set worst_name ""
set over 0
set groups [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [sink_count [$iterm getNet]]
    }
  }
  puts $out [format "%-60s %3d" [$inst getName] $loads]
  regsub {\\?\[[0-9]+\\?\][^.]*$} [$inst getName] "" group
  if {![dict exists $groups $group] || [dict get $groups $group] < $loads} {
    dict set groups $group $loads
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_name [$inst getName]
  }
  if {$loads > $limit} {
    incr over
  }
}
close $out

puts "broadcast registers [llength $registers], loads listed in $report"
dict for {group loads} $groups {
  puts [format "  %-50s most loads %d" $group $loads]
}
puts "FIGURE broadcast_max_loads $worst"
if {$over > 0} {
  puts "FAIL $over broadcast registers drive more than $limit loads, the worst $worst_name with $worst"
  exit 1
}
puts "PASS every broadcast register drives at most $limit loads (worst $worst, $worst_name)"
