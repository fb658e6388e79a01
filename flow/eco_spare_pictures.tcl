source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
set stage 6_final
read_def $results_dir/$stage.def

# the spares that the ECO used, from its edit stage's list
set channel [open $results_dir/7_1_used.txt]
set used {}
foreach line [split [string trim [read $channel]] "\n"] {
  lappend used [lindex $line 0]
}
close $channel
if {[llength $used] == 0} {
  error "eco_spare_pictures: no used spare in $results_dir/7_1_used.txt"
}

gui::show "source flow/eco_spare_picture_views.tcl" false
