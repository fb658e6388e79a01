source flow/settings.tcl
set_thread_count $thread_count

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
read_db $database
source flow/libraries.tcl
set block [ord::get_db_block]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc lines_of {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trim $text] "\n"]
}

# every constraint finds its objects
set name [file rootname [file tail $sdc]]
set log $results_dir/place_checks_$name.sdc.log
sta::redirect_file_begin $log
read_sdc $sdc
sta::redirect_file_end
set empty 0
foreach line [lines_of $log] {
  if {[regexp {not found|does nothing|no objects|matches nothing} $line]} {
    miss "$sdc: $line"
    incr empty
  }
}
if {$empty == 0} {
  puts "PASS  $sdc: every constraint matches"
}

# every endpoint constrained
set log $results_dir/place_checks_$name.setup.log
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set unconstrained 0
foreach line [lines_of $log] {
  regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> unconstrained
}
if {$unconstrained > 0} {
  miss "$sdc: $unconstrained unconstrained endpoints, listed in $log"
} else {
  puts "PASS  $sdc: no unconstrained endpoint"
}

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# the depth macros of the settings' north row, and the candidate and mask macros
set expected_macros [expr {[llength $depth_wrappers] + 2}]
if {[llength $macros] != $expected_macros} {
  miss "found [llength $macros] macros, expected $expected_macros"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    miss "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    miss "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      miss "macro $name overlaps [$other getName]"
    }
  }
}
puts "PASS  [llength $macros] macros checked for place, grid and overlap"

# every supply pin on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    miss "supply net $net is missing"
  }
}
if {$floating == 0} {
  puts "PASS  every supply pin is connected"
} else {
  miss "$floating supply pins in all are on no net"
}

if {$misses > 0} {
  puts "place_checks: $misses items missed"
  exit 1
}
puts "place_checks: all items met"
