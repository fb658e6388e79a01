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

# M7 straps sit in pairs on the two free tracks between reserved ones, at minimum width,
# so that no supply shape or via reaches a track of the top
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [expr {double([lindex [$m7_grid getGridX] $reserved_m7_phase]) / $dbu}]
set m7_pitch [expr {double([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / $dbu}]
set m7_strap_pitch [expr {56 * $reserved_m7_period * $m7_pitch}]
set m7_first_free [expr {$m7_origin + $m7_pitch - 0.016}]
set m7_offset [expr {$m7_first_free - $core_left + ceil(($core_left - $m7_first_free) / ($reserved_m7_period * $m7_pitch)) * $reserved_m7_period * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_strap_pitch -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps across each macro's M4 rails, joined to the core's M6
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
