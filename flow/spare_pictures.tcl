source flow/settings.tcl

source flow/lef.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
read_def $results_dir/$stage.def

if {[llength [get_cells $spare_prefix*]] == 0} {
  error "spare_pictures: no spare cell in $stage.def"
}

gui::show "source flow/spare_picture_views.tcl" false
