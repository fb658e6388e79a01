gui::fit

# cells and macros without wires, the spare cells highlighted
source flow/picture_cells.tcl
foreach inst [get_cells $spare_prefix*] {
  gui::highlight_inst [get_full_name $inst] 0
}
save_image -width $large_picture_width $results_dir/${stage}_spares.png
save_image -width $small_picture_width $results_dir/${stage}_spares_small.png
