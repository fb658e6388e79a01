# ECO stage, read after the grade's settings
# passes in which each new cell moves to the mean place of its drivers and loads
set eco_spread_passes 12
# setup margin of the repair of the new logic on global routes
set eco_setup_margin 20
# buffers that the repair of the new nets may not use: each buffer is an added cell, and within the
# 1,200 MHz grade's 90 ps slew these took 10 to 24 loads of a select net each, where BUFx6f and larger
# take 16 to 45 (the select nets' trees fell from 30 buffers to 21)
set eco_repair_dont_use {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_*}
