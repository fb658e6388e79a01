set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
# sites aim 0.5 um inside the reach, since the spare check measures from each cluster's legalized cells
set reach [expr {round(($spare_reach - 0.5) * $dbu)}]
set core [$block getCoreArea]

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_percentile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# the cells of one cluster, in four rows of about equal width around its site
set row_height [expr {round(0.27 * $dbu)}]
set cluster_masters {}
foreach {master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cluster_masters $master
  }
}
set cluster_width 0
foreach master $cluster_masters {
  incr cluster_width [$master getWidth]
}
set row_width [expr {$cluster_width / 4 + 1}]
set tie_low_master [$db findMaster $spare_tie_low]
set tie_high_master [$db findMaster $spare_tie_high]

# keep-outs: every macro with its halo, and a margin of half a cluster
set cluster_half_width [expr {round(2.0 * $dbu)}]
set cluster_half_height [expr {round(0.6 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list \
      [expr {[$box xMin] - round($macro_halo_x * $dbu) - $cluster_half_width}] \
      [expr {[$box yMin] - round($macro_halo_y * $dbu) - $cluster_half_height}] \
      [expr {[$box xMax] + round($macro_halo_x * $dbu) + $cluster_half_width}] \
      [expr {[$box yMax] + round($macro_halo_y * $dbu) + $cluster_half_height}]]
  }
}
set x_low [expr {[$core xMin] + $cluster_half_width}]
set x_high [expr {[$core xMax] - $cluster_half_width}]
set y_low [expr {[$core yMin] + $cluster_half_height}]
set y_high [expr {[$core yMax] - $cluster_half_height}]

# the nearest point inside the core and outside every keep-out
proc spare_legal {x y} {
  upvar #0 keep_outs keep_outs x_low x_low x_high x_high y_low y_low y_high y_high dbu dbu
  set x [expr {min(max($x, $x_low), $x_high)}]
  set y [expr {min(max($y, $y_low), $y_high)}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $keep_outs {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set choices {}
        if {$left >= $x_low} { lappend choices [list [expr {$x - $left}] $left $y] }
        if {$right <= $x_high} { lappend choices [list [expr {$right - $x}] $right $y] }
        if {$bottom >= $y_low} { lappend choices [list [expr {$y - $bottom}] $x $bottom] }
        if {$top <= $y_high} { lappend choices [list [expr {$top - $y}] $x $top] }
        lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  error "spares: no free place near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# sites from the site table when the settings name one, so that every netlist gets the clusters of the
# layout that wrote it, under the same names; else from the units' regions below
set sites {}
set table_sites 0
if {$spare_site_table ne ""} {
  set channel [open $spare_site_table]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> cluster left bottom]} {
      error "spares: unread line in $spare_site_table: $line"
    }
    if {$cluster ne [format "%sc%02d" $spare_prefix [llength $sites]]} {
      error "spares: $cluster of $spare_site_table is out of order"
    }
    set site [list [expr {round($left * $dbu) + $row_width / 2}] [expr {round($bottom * $dbu) + 2 * $row_height}]]
    # a table written for other macros can put a site inside a macro or its halo: the site then moves to
    # the nearest free point
    set legal $site
    foreach box $keep_outs {
      lassign $box box_left box_bottom box_right box_top
      lassign $site x y
      if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
        set legal [spare_legal {*}$site]
      }
    }
    if {$legal ne $site} {
      puts [format "spares: %s moved from %.3f %.3f to %.3f %.3f um, clear of the macros" $cluster \
        {*}[lmap value [concat $site $legal] { expr {double($value) / $dbu} }]]
    }
    lappend sites $legal
  }
  close $channel
  set table_sites [llength $sites]
}

if {$table_sites == 0} {
  # each unit's region from its placed instances: registers and named cells carry the unit's name
  # (u_select.*, or g_lane[N].* for one lane), and the region is the span of their middle 90%
  set unit_points [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^((u_[a-z_0-9]+)|(g_lane\[[0-9]+\]))\.} $name -> unit]} {
      continue
    }
    dict lappend unit_points $unit [spare_center $inst]
  }
  if {[dict size $unit_points] == 0} {
    error "spares: no placed instance carries a unit's name"
  }

  # sites on a grid of the pitch over each region, then merged where closer than half a pitch
  set sites {}
  proc spare_add_site {x y} {
    upvar #0 sites sites pitch pitch
    lassign [spare_legal $x $y] x y
    foreach site $sites {
      lassign $site site_x site_y
      if {abs($site_x - $x) + abs($site_y - $y) < $pitch / 2} {
        return 0
      }
    }
    lappend sites [list $x $y]
    return 1
  }
  foreach unit [lsort [dict keys $unit_points]] {
    set xs [lmap point [dict get $unit_points $unit] { lindex $point 0 }]
    set ys [lmap point [dict get $unit_points $unit] { lindex $point 1 }]
    set left [spare_percentile $xs 0.05]
    set right [spare_percentile $xs 0.95]
    set bottom [spare_percentile $ys 0.05]
    set top [spare_percentile $ys 0.95]
    set columns [expr {max(1, round(double($right - $left) / $pitch))}]
    set rows [expr {max(1, round(double($top - $bottom) / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        spare_add_site [expr {$left + round(($column + 0.5) * ($right - $left) / $columns)}] \
          [expr {$bottom + round(($row + 0.5) * ($top - $bottom) / $rows)}]
      }
    }
  }
}
set grid_sites [llength $sites]

# every register of a control unit with a site within the reach and four within twice the reach. A
# register short of either gets a site on a lattice of a sixth of the pitch around it, the free point
# furthest from the other sites, at least a third of a pitch from each
proc spare_sites_near {x y distance} {
  upvar #0 sites sites
  set count 0
  set nearest ""
  foreach site $sites {
    lassign $site site_x site_y
    set apart [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$apart <= $distance} {
      incr count
    }
    if {$nearest eq "" || $apart < $nearest} {
      set nearest $apart
    }
  }
  list $nearest $count
}
proc spare_fill_near {name x y} {
  upvar #0 sites sites pitch pitch reach reach
  set step [expr {$pitch / 6}]
  while 1 {
    lassign [spare_sites_near $x $y [expr {2 * $reach}]] nearest count
    if {$nearest <= $reach && $count >= $::spare_clusters_in_reach} {
      return
    }
    set bound [expr {$nearest > $reach ? $reach : 2 * $reach}]
    set best ""
    for {set dx -$bound} {$dx <= $bound} {incr dx $step} {
      for {set dy -$bound} {$dy <= $bound} {incr dy $step} {
        if {abs($dx) + abs($dy) > $bound} {
          continue
        }
        set point [list [expr {$x + $dx}] [expr {$y + $dy}]]
        if {[spare_legal {*}$point] ne $point} {
          continue
        }
        lassign [spare_sites_near {*}$point 0] apart
        if {$apart < $pitch / 3} {
          continue
        }
        if {$best eq "" || $apart > [lindex $best 0]} {
          set best [concat [list $apart] $point]
        }
      }
    }
    if {$best eq ""} {
      error "spares: no site can be added near $name"
    }
    lappend sites [lrange $best 1 2]
    upvar #0 added_sites added_sites
    incr added_sites
    puts [format "spares: site added at %.2f %.2f um for %s" \
      [expr {double([lindex $best 1]) / $::dbu}] [expr {double([lindex $best 2]) / $::dbu}] $name]
  }
}
set control_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lindex [split [$inst getName] .] 0] in $spare_control_units} {
    lappend control_registers [concat [list [$inst getName]] [spare_center $inst]]
  }
}
set added_sites 0
foreach register [lsort -index 0 $control_registers] {
  spare_fill_near {*}$register
}
puts "spares: [llength $sites] clusters, $table_sites from $spare_site_table, [expr {$grid_sites - $table_sites}] from the units' regions and $added_sites for control registers out of reach"

# clusters numbered in bands of half a pitch from south to north, and from west to east in each band;
# the table's keep their numbers, and sites added for reach follow them
set sites [concat [lrange $sites 0 [expr {$table_sites - 1}]] [lmap site [lsort -integer -index 1 [lsort -integer -index 0 [lmap site [lrange $sites $table_sites end] {
  list [lindex $site 0] [expr {[lindex $site 1] / ($pitch / 2)}] [lindex $site 1]
}]]] { list [lindex $site 0] [lindex $site 2] }]]

set spare_area 0
set spare_cells 0
foreach site $sites {
  lassign $site site_x site_y
  set cluster [format "%sc%02d" $spare_prefix [lsearch -exact $sites $site]]
  set left [expr {$site_x - $row_width / 2}]
  set bottom [expr {$site_y - 2 * $row_height}]

  # ties
  set ties {}
  foreach {kind master} [list low $tie_low_master high $tie_high_master] {
    set tie [odb::dbInst_create $block $master ${cluster}_tie_$kind]
    $tie setLocation [expr {$left - [$master getWidth]}] [expr {$bottom + ($kind eq "low" ? 0 : $row_height)}]
    $tie setPlacementStatus PLACED
    # the net is named by its value, since a netlist may not give a net and an instance one name
    set net [odb::dbNet_create $block ${cluster}_[expr {$kind eq "low" ? "zero" : "one"}]]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    $tie setDoNotTouch 1
    dict set ties $kind $net
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    incr spare_cells
  }

  # gates, inputs tied, outputs open
  set tie_loads [dict create low 0 high 0]
  set x $left
  set row 0
  set index 0
  foreach master $cluster_masters {
    if {$x - $left + [$master getWidth] > $row_width && $row < 3} {
      incr row
      set x $left
    }
    set gate [odb::dbInst_create $block $master [format "%s_g%02d_%s" $cluster $index [string tolower [lindex [split [$master getName] _] 0]]]]
    $gate setLocation $x [expr {$bottom + $row * $row_height}]
    $gate setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        set kind [expr {[dict get $tie_loads low] <= [dict get $tie_loads high] ? "low" : "high"}]
        $iterm connect [dict get $ties $kind]
        dict incr tie_loads $kind
      }
    }
    $gate setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    incr spare_cells
    incr index
  }
  dict for {kind net} $ties {
    $net setDoNotTouch 1
  }
}
set spare_area [expr {double($spare_area) / $dbu / $dbu}]
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_cells [llength $sites] $spare_area]
