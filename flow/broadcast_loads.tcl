# the first logic cells behind each broadcast register, through buffers and inverters, kept as they are
# where the grade asks for it, so that no repair rebuilds or copies them and adds loads to the register.
# The tree stage sets the mark, and the database keeps it through the later stages
if {$keep_broadcast_loads} {
  set broadcast_loads [dict create]
  set broadcast_block [ord::get_db_block]

  proc broadcast_sinks {net} {
    upvar #0 broadcast_loads broadcast_loads
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp "^([join $::repeater_prefixes |])" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            broadcast_sinks [$output getNet]
          }
        }
      } else {
        dict set broadcast_loads [$inst getName] $inst
      }
    }
  }

  foreach inst [$broadcast_block getInsts] {
    if {[regexp {^u_bcast\.} [$inst getName]] && ![regexp {staging} [$inst getName]] &&
        [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          broadcast_sinks [$iterm getNet]
        }
      }
    }
  }
  dict for {name inst} $broadcast_loads {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "broadcast loads: [dict size $broadcast_loads] cells behind the broadcast registers kept as they are"
}
