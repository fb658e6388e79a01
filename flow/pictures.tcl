source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $results_dir/3_place.def

# a congestion map from OpenROAD's own global router, beside the figures of the flow's
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -allow_congestion -critical_nets_percentage 0

# the views need the window, which only gui::show opens
gui::show "source flow/picture_views.tcl" false
