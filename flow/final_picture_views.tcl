gui::fit

# cells, macros and signal wires on every routing layer; no supplies, fillers or taps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width $large_picture_width $results_dir/6_final.png
save_image -width $small_picture_width $results_dir/6_final_small.png
