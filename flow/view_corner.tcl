# one corner a session, which the caller names in $corner: with several loaded, every view gets the slow
# corner's clock-to-output. The caller also names $no_driver_sdc, where the constraints go without
# set_driving_cell, which would count the slow library's port driver into every arc
foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set parasitics $::env(VIEW_SPEF)
} else {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_for_timing $platform_dir/rcx_patterns.rules
  set parasitics extracted
}

set channel [open constraints/func.sdc]
set constraints [read $channel]
close $channel
set channel [open $no_driver_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell}] \n]
close $channel
set ::clock_tree_built 1
read_sdc $no_driver_sdc
