# slow corner, all three thresholds; the first library sets the units
foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# same cells barred as in synthesis; scan flip-flops come in by swap only
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQNx1_ASAP7_75t_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
