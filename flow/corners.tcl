# slow and fast corners, all three thresholds; the first library sets the units.
# the macros have a typical view only, which every corner reads. A report may add the typical corner
if {![info exists timing_corners]} {
  set timing_corners {slow SS fast FF}
}
define_corners {*}[dict keys $timing_corners]
foreach {corner process} $timing_corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

set_dont_use $dont_use_cells
