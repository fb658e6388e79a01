set result_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform_dir $::env(PLATFORM_DIR)

# the grade's flow settings (make exports GRADE): its clock period, which the constraints read, and
# its synthesis options
set ::env(RESULTS_DIR) $result_dir
source flow/settings.tcl

set_thread_count 8

# slow corner, all three thresholds; the first library sets the units, the macros come last
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# wire estimate from the kit's layers
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef

# cells left out
# DFFHQx4 has no scan equivalent, and every flip-flop becomes a scan flip-flop after the floorplan
set_dont_use $dont_use_cells

# registers stay as the source names them, so later checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set define_options {}
foreach define $rtl_defines {
  lappend define_options -define $define
}
read_rtl -top akagi_zrc -parameter LANES=$lanes {*}$define_options {*}$rtl_files
link_design

# instantiated clock gates stay, an always-enabled one too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# a margin over the sign-off derates for what placement adds to wires
set_layout_estimate -figures [list derate $synth_wire_derate]

synthesize {*}$synth_options -stages $result_dir/1_synth_stages
report_results > $result_dir/1_synth_results.txt
report_cell_usage -flat > $result_dir/1_synth_stat.txt
report_design_area >> $result_dir/1_synth_stat.txt
report_checks -path_count 5 > $result_dir/1_synth_timing.txt
write_netlist $result_dir/1_synth.v
