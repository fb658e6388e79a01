source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/5_route.odb

# fill every gap in the rows; decaps added after routing can break spacing to wires, so the router checks again
filler_placement $filler_cells
check_placement
set violations [router_violations $results_dir/6_final_drc.rpt]
puts "final: $violations router violations after fill"
if {$violations > 0} {
  error "final: fill broke $violations routing rules"
}

# supply pins of every cell, the fillers included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
}
if {$unconnected > 0} {
  error "final: $unconnected supply pins are on no net"
}

# the routed DEF that sign-off reads, written before any extraction
write_def $results_dir/6_final.def
write_db $results_dir/6_final.odb
write_verilog -remove_cells $physical_cells $results_dir/6_final.v
report_design_area
