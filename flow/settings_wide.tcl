# the wide-memory derivative: the 1,000 MHz grade with its depth store in two 256x256 macros, read at the
# end of flow/settings.tcl and holding only what differs. Clock, outline, pins, reserved tracks, grid,
# scan, spare kinds and the layout stages' settings stay the 1,000 MHz grade's, so that a top takes
# either block's abstract without moving a wire

# the RTL's wide depth store and its macro
lappend rtl_defines ZRC_WIDE_DEPTH_STORE=1
lappend macro_masters fakeram7_256x256

# each wide macro stands where the outer macro of a pair stands in the grades, pins toward the centre,
# so that the channels and the centre column keep their widths
set depth_row {
  u_depth_ram_even MY
  channel -
  centre -
  channel -
  u_depth_ram_odd R0
}

# the 1,000 MHz grade's spare sites: the eight that fall inside a wide macro or its halo move to the
# nearest free point, and registers out of reach still get sites of their own
set spare_site_table flow/spare_sites.txt
# the 27 sites of the table and two more for the reach: a command queue register in the west strip, and
# the fetch unit's ar_accepted register below the even macro, which lost the site that stood where the macro stands
set spare_clusters 29
