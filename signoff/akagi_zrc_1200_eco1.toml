# ECO 1 on the 1,200 MHz grade's routed layout of release 1.2: constant tiles as one-beat records. The
# design file, bench and RTL are make's patched copy under the ECO's build folder (make ECO=eco1 GRADE=1200)
include = ["signoff/akagi_zrc_1200.limits.toml", "signoff/akagi_zrc_common.toml", "signoff/akagi_zrc_1200_eco1_frozen.toml"]
design = "build/akagi_zrc_1200_eco1/src/design_1200.json"

[files]
synth = "build/akagi_zrc_1200_eco1/1_synth.v"
def = "build/akagi_zrc_1200_eco1/6_final.def"
gds = "build/akagi_zrc_1200_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clock_period_ps = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO's own targets, from the patch's cone: 133 register pins, 414 new cells, 454 cells that then
# drive nothing and 995 nets whose pins change (the plan, section ECO 1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 414
max = 456

[[goal]]
figure = "cells_removed"
min = 432
max = 476

[[goal]]
figure = "nets_rerouted"
max = 1990
