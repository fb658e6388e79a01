source flow/settings.tcl
set_thread_count $thread_count

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir
foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_for_timing $platform_dir/rcx_patterns.rules
}

# functional constraints without set_driving_cell, which would count the slow library's port driver into every arc
set channel [open constraints/func.sdc]
set constraints [read $channel]
close $channel
set channel [open $views_dir/func_no_driver.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell}] \n]
close $channel
set ::clock_tree_built 1
read_sdc $views_dir/func_no_driver.sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
