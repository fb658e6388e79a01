set result_file [lindex $argv 0]
set cone_file [lindex $argv 1]
set platform_dir $::env(PLATFORM_DIR)

# the grade's flow settings, for the spare kinds and the kinds kept for drive
set ::env(RESULTS_DIR) [file dirname $result_file]
source flow/settings.tcl
source flow/settings_eco.tcl
set_thread_count 1

# the spare cells are all RVT; the slow corner sets the units
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

# the cone in the spare kinds of the metal-only stage's settings alone
set_dont_use *
foreach kind $eco_spare_map_kinds {
  unset_dont_use $kind
}

read_rtl -top eco_cone $cone_file
link_design
synthesize -goal area
report_cell_usage -flat
write_netlist -noattr $result_file
