include = "signoff/aeq_top.limits.toml"
design = "designs/aeq_top.json"

[files]
synth = "build/aeq_top/1_synth.v"
def = "build/aeq_top/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/aeq_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/aeq_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's own scan outputs low"
