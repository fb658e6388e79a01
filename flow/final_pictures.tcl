source flow/settings.tcl

source flow/lef.tcl
read_def $results_dir/6_final.def

# the views need the window, which only gui::show opens
gui::show "source flow/final_picture_views.tcl" false
