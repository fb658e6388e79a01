source flow/settings.tcl

source flow/lef.tcl
set stage 6_final
read_def $results_dir/$stage.def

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

gui::show "source flow/eco_spare_picture_views.tcl" false
