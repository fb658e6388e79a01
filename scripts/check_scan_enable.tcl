source flow/settings.tcl
set_thread_count $thread_count

# both sign-off modes hold scan_en by case analysis, and the flow's own timing takes its paths out;
# here they are timed in mode shift with scan_en free, from the pin to every scan and test enable
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_final.odb"}]
source flow/corners.tcl
read_db $database
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

set misses 0
foreach {kind corner} {max slow min fast} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "check_scan_enable: no $kind path from scan_en at the $corner corner"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "scan_en %s at %s: slack %.1f ps to %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $endpoint]
  if {$slack < 0} {
    incr misses
  }
  if {$kind eq "max"} {
    puts "FIGURE scan_enable_setup_slack_ps [format %.1f $slack]"
  }
}
if {$misses > 0} {
  puts "FAIL scan_en misses the shift clock on $misses of setup and hold"
  exit 1
}
puts "PASS scan_en meets setup and hold in mode shift"
