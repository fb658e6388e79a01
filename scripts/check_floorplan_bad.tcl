source flow/settings.tcl

# a broken copy of the placed design, or of GOOD_DEF: each change must turn one item of the check into a miss
set good_dir $::env(GOOD_DIR)
set good_def [expr {[info exists ::env(GOOD_DEF)] ? $::env(GOOD_DEF) : "$good_dir/3_place.def"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $good_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the second depth macro of the north row turned away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*[lindex $depth_wrappers 1].*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# a command pin moved to the north edge
set pin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set die [$block getDieArea]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [$tech findLayer M5] 10000 [expr {[$die yMax] - 100}] 10024 [$die yMax]

# one scan flip-flop taken out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a supply strap on one of the top's M7 tracks
set m7 [$tech findLayer M7]
set track [lindex [[$block findTrackGrid $m7] getGridX] [expr {30 * $reserved_m7_period + $reserved_m7_phase}]]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $m7 [expr {$track - 16}] [$die yMin] [expr {$track + 16}] [$die yMax] STRIPE

write_def $results_dir/3_place.def
file copy -force $good_dir/1_synth.v $results_dir/1_synth.v
file copy -force $good_dir/scan_chains.txt $results_dir/scan_chains.txt
