# the 1,000 MHz grade
include = ["signoff/akagi_zrc.limits.toml", "signoff/akagi_zrc_common.toml"]
design = "design.json"

[files]
synth = "build/akagi_zrc/1_synth.v"
def = "build/akagi_zrc/6_final.def"
gds = "build/akagi_zrc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
