# the cells ahead of the lanes' r6 registers twice as slow on late paths, as if that stage had been
# mapped to much weaker cells; the spread of the stages' worst paths then exceeds its limit
set r6_data_pins {}
foreach register [get_cells -hierarchical *u_lane.*r6_*] {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend r6_data_pins $pin
    }
  }
}
set_timing_derate -late 2.0 -cell_delay [get_fanin -to $r6_data_pins -only_cells -flat]
