# the 1,200 MHz grade: the same RTL, constraints, outline and pins as the 1,000 MHz grade, built with
# the grade's flow settings (make GRADE=1200); the constraints take the period from clock_period_ps
include = ["signoff/akagi_zrc_1200.limits.toml", "signoff/akagi_zrc_common.toml"]
design = "design_1200.json"

[files]
synth = "build/akagi_zrc_1200/1_synth.v"
def = "build/akagi_zrc_1200/6_final.def"
gds = "build/akagi_zrc_1200/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clock_period_ps = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
