source flow/settings.tcl
source flow/settings_eco.tcl
set_thread_count $thread_count

# a session from the trimmed DEF, since the held wires below are rebuilt in place
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $results_dir/7_1_trimmed.def
set block [ord::get_db_block]

set touched [dict create]
set channel [open $results_dir/7_1_touched.txt]
foreach net_name [split [string trim [read $channel]] "\n"] {
  if {[$block findNet $net_name] eq "NULL"} {
    error "eco metal route: touched net $net_name is not in the edited layout"
  }
  dict set touched $net_name 1
}
close $channel

# the trimmed ties are held too, and their trimmed wires go into the layout as they are
set trimmed [dict create]
set channel [open $results_dir/7_1_cut_pins.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set trimmed [lindex $line 0] 1
}
close $channel

# every other net is held as special wires of the same shapes, which the router neither moves nor rips up
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || ([dict exists $touched [$net getName]] && ![dict exists $trimmed [$net getName]])} {
    continue
  }
  # nets without wires, which have one pin, are held too, or the router takes them up
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco metal route: $held nets held with $shapes shapes, [expr {[dict size $touched] - [dict size $trimmed]}] nets to route on $eco_metal_bottom_layer to $eco_metal_top_layer"

# the touched nets alone, on the fewest layers that carry them
source $platform_dir/setRC.tcl
set_routing_layers -signal $eco_metal_bottom_layer-$eco_metal_top_layer
global_route -congestion_report_file $results_dir/7_2_congestion.rpt -verbose
detailed_route \
  -bottom_routing_layer $eco_metal_bottom_layer \
  -top_routing_layer $eco_metal_top_layer \
  -output_drc $results_dir/7_2_route_drc.rpt \
  -verbose 1
# a second call goes on from the first one's wires
if {[router_violations $results_dir/7_2_first_drc.rpt] > 0} {
  detailed_route \
    -bottom_routing_layer $eco_metal_bottom_layer \
    -top_routing_layer $eco_metal_top_layer \
    -output_drc $results_dir/7_2_route_drc.rpt \
    -verbose 1
}
# violations that the router leaves stay in the layout for sign-off to judge, and are counted here
set violations [router_violations $results_dir/7_2_check_drc.rpt]
puts "eco metal route: $violations router violations"
puts "FIGURE eco_router_violations $violations"
if {$violations > 0} {
  puts "MISS eco metal route: $violations router violations left, listed in $results_dir/7_2_check_drc.rpt"
}
write_def $results_dir/7_2_routed.def
