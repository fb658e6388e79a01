# ECO stage, read after the grade's settings
# passes in which each new cell moves to the mean place of its drivers and loads
set eco_spread_passes 12
# setup margin of the repair of the new logic on global routes
set eco_setup_margin 20
