source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir
set no_driver_sdc $views_dir/func_no_driver.sdc
source flow/view_corner.tcl

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
