# every signal pin stands where the pin table puts it ($pin_table, written by scripts/write_pin_table.py
# from the 1,000 MHz grade's floorplan), so that both speed grades carry the same pins. The pin plan
# below placed them there first; with an empty pin_table it places them again, for a new table
if {$pin_table ne ""} {
  set channel [open $pin_table]
  set placed {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "pins: unread line in $pin_table: $line"
    }
    lassign $line name layer x y width height
    if {[get_ports -quiet $name] eq ""} {
      error "pins: $name of $pin_table is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    dict set placed $name 1
  }
  close $channel
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS} && ![dict exists $placed $name]} {
      error "pins: port $name has no row in $pin_table"
    }
  }
  puts "pins: [dict size $placed] pins placed from $pin_table"
  return
}

# port lists by group, from the design's own ports
proc port_names {pattern {first 0} {last 1000000}} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> bit] && ($bit < $first || $bit > $last)} {
      continue
    }
    lappend names $name
  }
  return $names
}

# read data over the channels whose lanes take it, west channel first, from the floorplan's north row
if {[llength $channel_spans] != 2} {
  error "pins: the north row has [llength $channel_spans] channels, not two"
}
foreach {first last} {0 127 128 255} span $channel_spans {
  lassign $span left right
  set_io_pin_constraint -pin_names [port_names axi_rdata* $first $last] \
    -region top:[expr {$left + $macro_halo_x}]-[expr {$right - $macro_halo_x}]
}

# read address and the rest of the read channel over the north-west logic
set axi_others [concat [port_names axi_ar*] [port_names axi_rvalid] [port_names axi_rready] [port_names axi_rresp*] [port_names axi_rlast]]
set_io_pin_constraint -pin_names $axi_others -region top:$core_left-[lindex $channel_spans 0 0]

# command port north of the clock and reset, metadata south of them
set west_middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names [port_names cmd_*] -region left:[expr {$west_middle + 5}]-$core_top
set_io_pin_constraint -pin_names [list clk rst_n] -region left:[expr {$west_middle - 5}]-[expr {$west_middle + 5}]
set_io_pin_constraint -pin_names [port_names meta_*] -region left:$core_bottom-[expr {$west_middle - 5}]

# scan on the south edge, each chain's input and output side by side in its own stretch,
# scan_en in the middle
set chain_stretch [expr {$core_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set begin [expr {$core_left + $chain * $chain_stretch}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:$begin-[expr {$begin + $chain_stretch / 2}]
}
set_io_pin_constraint -pin_names scan_en \
  -region bottom:[expr {$core_left + $core_width / 2 + $chain_stretch / 2}]-[expr {$core_left + $core_width / 2 + $chain_stretch}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_margin
