gui::fit

# cells, macros and signal wires on every routing layer; no supplies, fillers or taps
source flow/picture_cells.tcl
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $large_picture_width $results_dir/6_final.png
save_image -width $small_picture_width $results_dir/6_final_small.png
