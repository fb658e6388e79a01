# ECO 2 on the 1,200 MHz grade's routed layout of release 1.4: PLANE_LIMIT 0 turns recompression off, made in
# metal alone on the spare cells. The design file, bench and RTL are make's patched copy (make ECO=eco2 GRADE=1200)
include = ["signoff/akagi_zrc_1200.limits.toml", "signoff/akagi_zrc_common.toml"]
design = "build/akagi_zrc_1200_eco2/src/design_1200.json"

[files]
synth = "build/akagi_zrc_1200_eco2/1_synth.v"
def = "build/akagi_zrc_1200_eco2/6_final.def"
gds = "build/akagi_zrc_1200_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clock_period_ps = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the release's cells stay where they were, fill included, and the supply and upper signal layers keep
# every shape; the change needs M1 to M5 and the vias between them (the plan, section Metal-only ECO)
[frozen]
start = "build/akagi_zrc_1200/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# the ECO's own targets, from the mapped cone of 12 spare cells, 32 inputs and 4 register pins: no cell
# added, removed, moved or resized, and at most 108 nets rerouted (the plan, section ECO targets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 108
