source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $results_dir/6_final.def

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

gui::show "source flow/spare_picture_views.tcl" false
gui::fit

# cells and macros without wires: every spare in one colour, the used ones in another
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst [get_cells $spare_prefix*] {
  gui::highlight_inst [get_full_name $inst] 0
}
foreach name $used {
  gui::highlight_inst $name 1
}
save_image -width $large_picture_width $results_dir/6_final_eco_spares.png
save_image -width $small_picture_width $results_dir/6_final_eco_spares_small.png
