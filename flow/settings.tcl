set design akagi_zrc
set thread_count 8
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# floorplan
# halos: 40 sites beside a macro leave room for the macro grid's edge straps and the M4 pin
# escapes at 0.288 um, 4 rows above and below it
# channels: 8 lanes, their read and write registers and the anchor registers of one macro pair,
# about 1,150 um2 with scan, at 60% over the 84 um macro height, plus both halos
# centre: the candidate macro (16.72 um) between two halos, under the fitter and broadcast logic
set target_utilization 0.48
set max_aspect_ratio 1.3
set core_margin 2.16
set macro_halo_x 2.16
set macro_halo_y 1.08
set channel_width 27.0
set centre_width 21.6

# routing
set min_routing_layer M2
set max_routing_layer M7
set reserved_m7_period 3
set reserved_m7_phase 0

# port sides
set port_sides {
  axi_* top
  cmd_* left
  meta_* left
  clk left
  rst_n left
  scan_* bottom
}

# scan
set scan_chain_count 16
set scan_chain_file $results_dir/scan_chains.txt
