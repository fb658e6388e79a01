gui::fit

# cells and macros without wires, the spare cells highlighted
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
save_image -width $large_picture_width $results_dir/${stage}_spares.png
save_image -width $small_picture_width $results_dir/${stage}_spares_small.png
