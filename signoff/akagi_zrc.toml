include = "signoff/akagi_zrc.limits.toml"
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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first placement"
