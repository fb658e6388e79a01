# the metal-only ECO stage's procs, beside those that every layout stage reads; a file of its own, so that
# the release's stages, which read tools/layout_hooks.tcl, stay as they are
source tools/layout_hooks.tcl

# a session that follows edits of a routed design; opened before the edits
proc open_edits {} {
  follow_edits
}

# the nets of the edits routed in detail on the given layers, the rest of the design kept; returns the
# router's count of violations left
proc route_edits {nets bottom_layer top_layer} {
  set_net_routing -layers $bottom_layer-$top_layer [get_nets $nets]
  set result [follow_edits -detailed]
  puts "route_edits: $result"
  return [dict get $result violations]
}
