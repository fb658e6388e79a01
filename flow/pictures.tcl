source flow/settings.tcl

source flow/lef.tcl
read_def $results_dir/3_place.def

# a congestion map from OpenROAD's own global router, beside the figures of the flow's
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -allow_congestion -critical_nets_percentage 0

# the views need the window, which only gui::show opens
gui::show "source flow/picture_views.tcl" false
