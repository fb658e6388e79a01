set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1200}]
gui::fit

# placement: cells, macros and pins, without the supply grid
source flow/picture_cells.tcl
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $resolution $results_dir/3_place.png

# supply grid and the top's M7 tracks
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $resolution $results_dir/3_place_power.png
save_image -area {60 120 90 150} -resolution 0.02 $results_dir/3_place_power_detail.png

# routing demand estimated from the placement
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $resolution $results_dir/3_place_congestion.png
