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

# power and area recovery of release 1.6, against release 1.5's layout of this grade (run 31):
# standard-cell power on the workload at TT at least 10% below 11.485 mW, leakage and standard-cell
# area not above 0.790 mW and 5,703.7 um2, and setup at SS at least +70 ps
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.336

[[goal]]
figure = "leakage_power_mw"
max = 0.7899

[[goal]]
figure = "cell_area_um2"
max = 5703.69

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.070
