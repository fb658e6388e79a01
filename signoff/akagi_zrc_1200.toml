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

# power and area recovery of release 1.6, against release 1.5's layout of this grade (run 32):
# standard-cell power on the workload at TT at least 10% below 14.452 mW, and leakage and
# standard-cell area not above 0.817 mW and 6,593.6 um2
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.006

[[goal]]
figure = "leakage_power_mw"
max = 0.8173

[[goal]]
figure = "cell_area_um2"
max = 6593.61
