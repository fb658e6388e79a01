# the 1,200 MHz grade: read at the end of flow/settings.tcl, over the 1,000 MHz grade's settings, and
# holding only what differs. Outline, macros, pins, reserved tracks, power grid and scan stay as they are,
# so that a top takes either grade's abstract without moving a wire

# the clock period in ps, which the constraints read
set ::clock_period_ps 833
