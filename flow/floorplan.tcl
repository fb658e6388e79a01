source flow/settings.tcl
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
source flow/libraries.tcl

read_verilog $results_dir/1_synth.v
link_design $design
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros by their wrapper instance
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$wrapper\\." [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}
set depth_macros [lmap name $depth_wrappers { find_macro $name }]
set candidate_macro [find_macro u_cand_ram]
set mask_macro [find_macro u_mask_ram]
set depth_master [[lindex $depth_macros 0] getMaster]
set macro_width [expr {double([$depth_master getWidth]) / $dbu}]
set macro_height [expr {double([$depth_master getHeight]) / $dbu}]

# outline at the target utilization, square, on a grid of eight rows so that macros flush
# with the north edge have their M4 pins on track
set site_width 0.054
set row_group 2.16
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {$row_group * round(sqrt($core_area) / $row_group)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "floorplan: derived core %.3f x %.3f um" $core_width $core_height]
lassign $frozen_core_size core_width core_height
set aspect_ratio [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
set centre_width [expr {max($centre_width, [[$candidate_macro getMaster] getWidth] / double($dbu) + 2 * $macro_halo_x)}]
set row_width 0.0
foreach {name orientation} $depth_row {
  switch $name {
    channel { set row_width [expr {$row_width + $channel_width}] }
    centre { set row_width [expr {$row_width + $centre_width}] }
    default { set row_width [expr {$row_width + $macro_width}] }
  }
}
set west_strip [expr {$core_width - $row_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $aspect_ratio]
puts [format "floorplan: west strip %.2f um, channels %.2f um, centre %.2f um" $west_strip $channel_width $centre_width]
if {$aspect_ratio > $max_aspect_ratio} {
  error "aspect ratio $aspect_ratio is over $max_aspect_ratio"
}
if {$west_strip < 4 * $macro_halo_x} {
  error "west strip of $west_strip um is too narrow for the command and read address logic"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# depth macros against the north edge, from the west strip eastward as the grade's row lists them,
# pins toward their channel, with the fitter and broadcast logic in the centre column
set depth_bottom [expr {$core_top - $macro_height}]
set x [expr {$core_left + $west_strip}]
set channel_spans {}
foreach {name orientation} $depth_row {
  switch $name {
    channel {
      lappend channel_spans [list $x [expr {$x + $channel_width}]]
      set x [expr {$x + $channel_width}]
    }
    centre {
      set centre_left $x
      set x [expr {$x + $centre_width}]
    }
    default {
      place_macro -macro_name [[find_macro $name] getName] -location [list $x $depth_bottom] -orientation $orientation
      set x [expr {$x + $macro_width}]
    }
  }
}

# candidate macro against the south edge, under the centre, pins toward the selector and packer
set candidate_width [expr {double([[$candidate_macro getMaster] getWidth]) / $dbu}]
set candidate_left [expr {$centre_left + ($centre_width - $candidate_width) / 2}]
place_macro -macro_name [$candidate_macro getName] -location [list $candidate_left $core_bottom] -orientation R0

# mask macro in the south-west corner, pins toward the selector
place_macro -macro_name [$mask_macro getName] -location [list $core_left $core_bottom] -orientation MY

foreach macro [concat $depth_macros [list $candidate_macro $mask_macro]] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$macro getName] [$macro getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# the top owns every third M7 track; obstructions keep the block's wires and vias off them
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set die [$block getDieArea]
set track_index 0
set reserved_tracks 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$track_index % $reserved_m7_period == $reserved_m7_phase} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_width / 2}] [$die yMin] [expr {$x + $m7_width / 2}] [$die yMax]
    incr reserved_tracks
  }
  incr track_index
}
puts "floorplan: $reserved_tracks of $track_index M7 tracks reserved for the top"

source flow/taps.tcl
source flow/power.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

report_design_area
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
