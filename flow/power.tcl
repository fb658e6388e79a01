add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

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
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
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
