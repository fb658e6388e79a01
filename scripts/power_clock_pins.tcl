source flow/settings.tcl
set_thread_count $thread_count

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_OUTPUT} {
  if {![info exists ::env($name)] || ($name ne "POWER_OUTPUT" && ![file exists $::env($name)])} {
    puts "FAIL power_clock_pins: $name is not set or names no file"
    exit 1
  }
}

# typical corner, all three thresholds; the macros have a typical view only
foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# workload activity: one line a pin, "name toggles_per_second duty", names with dots for hierarchy
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    puts "FAIL power_clock_pins: unparsed activity line: $line"
    exit 1
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $file

# -density counts transitions per library time unit (ps in this kit)
set per_unit 1e-12
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
    incr annotated
  }
}
puts "power_clock_pins: $annotated pins and ports annotated of [dict size $activity] in the activity"
if {$annotated != [dict size $activity]} {
  puts "FAIL power_clock_pins: the activity names pins that $::env(POWER_DB) lacks"
  exit 1
}

# registers: every flip-flop of the kit's sequential cells other than the clock gates
set registers {}
foreach inst [get_cells -hierarchical *] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  puts "FAIL power_clock_pins: no register in $::env(POWER_DB)"
  exit 1
}

# the workload as it ran, then every register pin but its clock held still at its workload duty, so that
# state-dependent clock pin tables see the states of the workload
report_power -instances $registers -digits 9 -format json > $::env(POWER_OUTPUT).workload.json
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      set name [string map {\\ {} / .} [get_full_name $pin]]
      set duty [expr {[dict exists $activity $name] ? [lindex [dict get $activity $name] 1] : 0}]
      set_power_activity -pins $pin -density 0 -duty $duty
    }
  }
}
report_power -instances $registers -digits 9 -format json > $::env(POWER_OUTPUT).clock_only.json
puts "power_clock_pins: [llength $registers] registers reported"
