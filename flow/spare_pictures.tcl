source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
read_def $results_dir/$stage.def

if {[llength [get_cells $spare_prefix*]] == 0} {
  error "spare_pictures: no spare cell in $stage.def"
}

gui::show "source flow/spare_picture_views.tcl" false
