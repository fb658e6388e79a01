source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $results_dir/6_final.def

# the cells that the ECO added, from the list beside the DEF
set channel [open $results_dir/eco_cells.txt]
set added [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $added] == 0} {
  error "eco_pictures: no added cell listed"
}

gui::show "source flow/eco_picture_views.tcl" false
