# threshold and size changes of the recovery stages, each timed before the next and taken back if it costs
# too much: flow/power_recovery.tcl after routing and flow/split_eco.tcl after its repair. The caller sets
# power_setup_margin, power_hold_margin and power_max_slew and has the design timed

# a cell takes another master where setup at SS and hold at every corner keep their margins through it
# and its output slew stays within the recovery's limit, or within its own slew where that was higher;
# each change is timed before the next and taken back if it costs too much. Clock tree cells, clock gates,
# registers and the scan enable tree keep theirs, so the tree and the chains stay as they are
proc try_master {inst master} {
  upvar #0 power_setup_margin setup_margin power_hold_margin hold_margin power_max_slew max_slew
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set slew_limits [lmap output $outputs { expr {max($max_slew, [get_property $output slew_max])} }]
  # a cell kept behind a broadcast register loses its mark for the change alone: another threshold or a
  # smaller drive of the same function adds no load to the register, and the later repairs find it kept
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  set taken 1
  foreach output $outputs slew_limit $slew_limits {
    if {[get_property $output slack_max] < $setup_margin || [get_property $output slack_min] < $hold_margin
        || [get_property $output slew_max] > $slew_limit} {
      replace_cell $name $old
      set taken 0
      break
    }
  }
  $inst setDoNotTouch $kept
  return $taken
}

# one threshold step up (SL to L, or L to R) for each of the cells given, in their order; returns the
# count taken
proc raise_thresholds {insts step} {
  set higher [dict get {SL L L R} $step]
  set swapped 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[regexp "^(.*)_$step\$" $master -> base] && [get_lib_cells -quiet */${base}_$higher] ne ""} {
      incr swapped [try_master $inst ${base}_$higher]
    }
  }
  return $swapped
}
