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

# Port budgets of the shift mode, the project's own: 2 ns of the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in func, where only the chain ends are timed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
mode = "func"
workload = "test=workload"
