add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# rail ends at a halo
# a row that stops at a macro's halo can run up to a whole pitch past its last M5 strap, which also
# stops at the halo, so a pair of M5 straps stands two sites inside the row ends beside every macro
# where the last regular pair is more than a micron short of them. The grid builder drops a strap
# within 72 nm of a halo without a message, and a row end lies up to a site from it
set m5_pair_width [expr {2 * $m5_width + 0.072}]
set site [expr {round($site_width * $dbu)}]
set rail_end_offsets [dict create]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set halo_left [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set halo_right [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set halo_bottom [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set halo_top [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $halo_bottom || [$row_box yMin] >= $halo_top} {
      continue
    }
    if {[$row_box xMax] <= $halo_left && [$row_box xMax] > $halo_left - $site} {
      set row_end [expr {double([$row_box xMax]) / $dbu - $core_left}]
      set pair_left [expr {$row_end - 2 * $site_width - $m5_pair_width}]
      set last_pair [expr {floor(($row_end - $m5_pair_width - $m5_offset + $m5_width / 2) / $m5_pitch)}]
      set overhang [expr {$row_end - ($last_pair * $m5_pitch + $m5_offset - $m5_width / 2 + $m5_pair_width)}]
    } elseif {[$row_box xMin] >= $halo_right && [$row_box xMin] < $halo_right + $site} {
      set row_end [expr {double([$row_box xMin]) / $dbu - $core_left}]
      set pair_left [expr {$row_end + 2 * $site_width}]
      set first_pair [expr {ceil(($row_end - $m5_offset + $m5_width / 2) / $m5_pitch)}]
      set overhang [expr {$first_pair * $m5_pitch + $m5_offset - $m5_width / 2 - $row_end}]
    } else {
      continue
    }
    if {$overhang > 1.0} {
      dict set rail_end_offsets [format %.3f [expr {$pair_left + $m5_width / 2}]] [list [$macro getName] $overhang]
    }
  }
}
dict for {offset end} $rail_end_offsets {
  puts [format "power: M5 pair at %.3f um for rail ends %.2f um past the last strap beside %s" \
    [expr {$core_left + $offset}] [lindex $end 1] [lindex $end 0]]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $offset -number_of_straps 1
}

# M7 straps stand alone in the middle of the gap between two reserved tracks, so that no supply
# shape or via reaches a track of the top. The grid builder keeps 48 nm from an obstruction and drops
# a strap closer than that without a message, so a strap on a free track (32 nm away) never appears.
# VDD and VSS alternate every 14 gaps
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [expr {double([lindex [$m7_grid getGridX] $reserved_m7_phase]) / $dbu}]
set m7_pitch [expr {double([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / $dbu}]
set m7_gap_pitch [expr {$reserved_m7_period * $m7_pitch}]
set m7_strap_pitch [expr {28 * $m7_gap_pitch}]
set m7_first_gap [expr {$m7_origin + $m7_gap_pitch / 2}]
set m7_offset [expr {$m7_first_gap + ceil(($core_left - $m7_first_gap) / $m7_gap_pitch) * $m7_gap_pitch - $core_left}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $m7_strap_pitch -offset $m7_offset -nets VDD
add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $m7_strap_pitch -offset [expr {$m7_offset + $m7_strap_pitch / 2}] -nets VSS

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# cut pitches keep the V6 and V8 arrays within the deck's spacing. The generated V7 array fills the M8
# strap, and at a strap's end its last cut then lacks the M7 end enclosure (V7.M7.EN.1), so it stops at 20 rows
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps across each macro's M4 rails, joined to the core's M6
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# the grid builder drops straps silently: every M7 strap must stand, on both nets, off the top's tracks
set m7 [[ord::get_db_tech] findLayer M7]
foreach {net_name net_offset} [list VDD $m7_offset VSS [expr {$m7_offset + $m7_strap_pitch / 2}]] {
  set expected_straps [expr {int(floor(($core_right - $core_left - $net_offset) / $m7_strap_pitch)) + 1}]
  set strap_xs [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      dict set strap_xs [$box xMin] [$box xMax]
    }
  }
  foreach {x_min x_max} $strap_xs {
    foreach x [[[ord::get_db_block] findTrackGrid $m7] getGridX] {
      set index [expr {($x - [lindex [$m7_grid getGridX] 0]) / ($m7_pitch * $dbu)}]
      if {round($index) % $reserved_m7_period == $reserved_m7_phase && $x + $m7_width / 2 > $x_min && $x - $m7_width / 2 < $x_max} {
        error "power: $net_name strap at [expr {double($x_min) / $dbu}] um covers a reserved M7 track"
      }
    }
  }
  puts "power: $net_name has [dict size $strap_xs] M7 straps, $expected_straps planned"
  if {[dict size $strap_xs] != $expected_straps} {
    error "power: the grid builder left out M7 straps of $net_name"
  }
}
