source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/2_floorplan.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# first placement, which only orders the scan chains
set place_density 0.62
global_placement -density $place_density
write_db $results_dir/3_1_global.odb

source flow/scan_stitch.tcl
write_db $results_dir/3_2_scan.odb

# timing-driven placement of the stitched design
global_placement -incremental -timing_driven -routability_driven -density $place_density
write_db $results_dir/3_3_global.odb

# a buffer at every port, then slew, load and fanout repair
estimate_parasitics -placement
buffer_ports
repair_design
write_db $results_dir/3_4_repair.odb

# spare cell clusters over the units' regions, legalized with the rest and then held in place
source flow/spares.tcl
write_db $results_dir/3_5_spares.odb

detailed_placement
check_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
report_design_area

# scan flip-flops, scan-enable and port buffers came in after the grid's connections
global_connect
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
