# the wide-memory derivative: the 1,000 MHz grade's RTL with its depth store in two 256x256 macros,
# built with the derivative's flow settings (make GRADE=wide), and that grade's constraints, outline
# and pins
include = ["signoff/akagi_zrc_wide.limits.toml", "signoff/akagi_zrc_common.toml"]
design = "design_wide.json"

[files]
synth = "build/akagi_zrc_wide/1_synth.v"
def = "build/akagi_zrc_wide/6_final.def"
gds = "build/akagi_zrc_wide/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# power on the workload at TT not above that of release 1.6's 1,000 MHz layout (run 40)
[[goal]]
figure = "power_mw"
max = 43.71
