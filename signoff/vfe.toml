include = "signoff/vfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vfe_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

# SRAM models with plain writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
mode = "func"
workload = "test=workload"
