gui::fit

# cells and macros without wires: the free spares in one colour, those that the ECO used in another
source flow/picture_cells.tcl
foreach inst [get_cells $spare_prefix*] {
  if {[get_full_name $inst] ni $used} {
    gui::highlight_inst [get_full_name $inst] 1
  }
}
foreach name $used {
  gui::highlight_inst $name 0
}
save_image -width $large_picture_width $results_dir/${stage}_eco_spares.png
save_image -width $small_picture_width $results_dir/${stage}_eco_spares_small.png

# one cluster that gives spares, close up
set first [lindex $used 0]
regexp {^(.*_c[0-9]+)_} $first -> cluster
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [get_cells ${cluster}_*] {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set left [expr {min($left, [$box xMin] / double($dbu))}]
  set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  set right [expr {max($right, [$box xMax] / double($dbu))}]
  set top [expr {max($top, [$box yMax] / double($dbu))}]
}
save_image -area [list [expr {$left - 3}] [expr {$bottom - 3}] [expr {$right + 3}] [expr {$top + 3}]] \
  -width $small_picture_width $results_dir/${stage}_eco_spares_detail.png
