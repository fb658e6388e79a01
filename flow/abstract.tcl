source flow/settings.tcl
set_thread_count $thread_count

set views_dir $results_dir/views
file mkdir $views_dir

foreach vt {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $results_dir/6_final.odb

# netlist, parasitics and the constraints of both modes as the timer holds them
write_verilog -remove_cells $physical_cells $views_dir/$design.v
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $views_dir/$design.spef
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  write_sdc $views_dir/${design}_$mode.sdc
}

# the abstract comes from the database without the obstructions that keep the block off the top's M7 tracks,
# which would otherwise close those tracks in the abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $views_dir/${design}_merged.lef

# the abstract merges neighbouring M7 wires into wide shapes, which the wide-metal spacing rule would keep
# 0.072 um from the top's wires. Every M7 shape of the block is of minimum width, so the obstructions
# are marked with that width for spacing
set m7_width [$m7 getWidth]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set sizes {}
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set rect [$shape getBox]
        lappend sizes [$shape getTechLayer] [$rect dx] [$rect dy]
      } elseif {[$shape getTechVia] ne "NULL"} {
        foreach box [[$shape getTechVia] getBoxes] {
          lappend sizes [$box getTechLayer] [$box getDX] [$box getDY]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach piece [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        lappend sizes [$piece getTechLayer] [$piece getDX] [$piece getDY]
      }
    }
  }
  foreach {layer dx dy} $sizes {
    if {$layer eq $m7 && min($dx, $dy) > $m7_width} {
      error "abstract: net [$net getName] has an M7 shape wider than the layer's width"
    }
  }
}
set m7_rule_width [format %.3f [expr {double($m7_width) / $dbu}]]

# the abstract merges nearby shapes, which closes the top's tracks again: the M7 obstructions are cut
# back to leave each reserved track open with its spacing on both sides
set keep_out [expr {double([$m7 getWidth]) / $dbu / 2 + double([$m7 getSpacing]) / $dbu}]
set track_index 0
set strips {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$track_index % $reserved_m7_period == $reserved_m7_phase} {
    lappend strips [list [expr {double($x) / $dbu - $keep_out}] [expr {double($x) / $dbu + $keep_out}]]
  }
  incr track_index
}

proc cut_strips {x1 x2 strips} {
  set pieces {}
  foreach strip $strips {
    lassign $strip left right
    if {$right <= $x1 || $left >= $x2} {
      continue
    }
    if {$left > $x1} {
      lappend pieces [list $x1 $left]
    }
    set x1 [expr {max($x1, $right)}]
  }
  if {$x2 > $x1} {
    lappend pieces [list $x1 $x2]
  }
  return $pieces
}

set input [open $views_dir/${design}_merged.lef]
set output [open $views_dir/$design.lef w]
set in_obstructions 0
set layer ""
set cut 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstructions && [regexp {^(\s*)LAYER\s+M7\s*;} $line -> indent]} {
    puts $output "${indent}LAYER M7 DESIGNRULEWIDTH $m7_rule_width ;"
    continue
  }
  if {$in_obstructions && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    foreach piece [cut_strips $x1 $x2 [lsort -real -index 0 $strips]] {
      lassign $piece left right
      puts $output [format "%sRECT %.4f %s %.4f %s ;" $indent $left $y1 $right $y2]
    }
    incr cut
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $views_dir/${design}_merged.lef
puts "abstract: [llength $strips] reserved M7 tracks kept open through $cut obstruction shapes"

# no M7 shape of the abstract may reach a reserved track
set channel [open $views_dir/$design.lef]
set text [read $channel]
close $channel
set in_obstructions 0
set layer ""
set blocked 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$layer eq "M7" && [regexp {RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> x1 x2]} {
    foreach strip $strips {
      lassign $strip left right
      if {$x1 < $right - $keep_out / 2 && $x2 > $left + $keep_out / 2} {
        incr blocked
      }
    }
  }
}
if {$blocked > 0} {
  error "abstract: $blocked M7 shapes of the abstract lie on reserved tracks"
}
