# slow corner, all three thresholds; the first library sets the units
foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

set_dont_use $dont_use_cells
