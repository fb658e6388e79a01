# timing at both corners in functional mode, as sign-off reads it: scan enable held low
set ::scan_enable_free 0
read_sdc constraints/func.sdc
set report $results_dir/${stage}_reports.txt.new
set channel [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
    if {![regexp {clk\s+(-?[0-9.]+)} $text -> slack]} {
      error "reports: no $side slack of clk at the $corner corner"
    }
    puts $channel [format "%s %s worst slack %.2f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
close $channel
report_tns >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# cells by threshold voltage, without taps, fillers and macros
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  regexp {_(R|L|SL)$} $master -> flavour
  dict incr counts $flavour
  incr cells
}
set channel [open $report a]
puts $channel "cells $cells"
dict for {flavour count} $counts {
  puts $channel [format "cells %sVT %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $channel
file rename -force $report $results_dir/${stage}_reports.txt
