gui::fit

# cells and macros without wires, the ECO's cells highlighted
source flow/picture_cells.tcl
foreach name $added {
  gui::highlight_inst $name 0
}
save_image -width $large_picture_width $results_dir/6_final_eco.png
save_image -width $small_picture_width $results_dir/6_final_eco_small.png
