gui::fit

# cells and macros without wires, the ECO's cells highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $added {
  gui::highlight_inst $name 0
}
save_image -width $large_picture_width $results_dir/6_final_eco.png
save_image -width $small_picture_width $results_dir/6_final_eco_small.png
