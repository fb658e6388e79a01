source flow/settings.tcl

source flow/lef.tcl
read_def $results_dir/6_final.def

# the cells that the ECO added, from the list beside the DEF
set channel [open $results_dir/eco_cells.txt]
set added [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $added] == 0} {
  error "eco_pictures: no added cell listed"
}

gui::show "source flow/eco_picture_views.tcl" false
