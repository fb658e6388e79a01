source flow/settings.tcl

# a copy of the routed design in which the loads of the second and third slope_x copies move onto the
# fourth, as if synthesis had merged the three clones; the broadcast fanout check must fail on it
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc output_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "check_broadcast_fanout_bad: no register $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "check_broadcast_fanout_bad: $name drives nothing"
}

set moved 0
for {set bit 0} {[$block findInst "u_bcast.g_copy\\\[3\\\].bc_sx_copy\\\[$bit\\\]\$_DFF_P_"] ne "NULL"} {incr bit} {
  set to [output_net "u_bcast.g_copy\\\[3\\\].bc_sx_copy\\\[$bit\\\]\$_DFF_P_"]
  foreach copy {1 2} {
    set from [output_net "u_bcast.g_copy\\\[$copy\\\].bc_sx_copy\\\[$bit\\\]\$_DFF_P_"]
    foreach iterm [$from getITerms] {
      if {[$iterm isInputSignal]} {
        # the 1,200 MHz flow marks the cells behind the broadcast registers do-not-touch
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        incr moved
      }
    }
  }
}
puts "check_broadcast_fanout_bad: $moved loads moved from copies 1 and 2 to copy 3"
write_db $results_dir/6_final.odb
