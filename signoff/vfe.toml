include = "signoff/vfe.limits.toml"
design = "design.json"

# Four times every tool's time-out. The timing audit of func at SS took up to 53 minutes in a passing run and
# stopped at the 60-minute default in a slower one, where it had reached two thirds of the ports.
patience = 4

# Layout folder, where the flow writes the final DEF and GDS
[vars]
layout = "build/flow"

[files]
synth = "build/synth/vfe_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# Clock-domain crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.ring_request", "u_cfg_core.core_acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.ring_segment[*].bits"]
to = ["u_cfg_core.layer_output[*].holding", "u_cfg_core.quantizer_copy"]
reason = "ring fields are held while the request is raised; the core loads them only after its synchronized request"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.pin_sync.first_stage"]
modes = ["func"]
reason = "pin sampled by the core reset's two-flip-flop synchronizer; assertion and release both synchronous, at the third edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset.pin_sync.first_stage"]
modes = ["func"]
reason = "pin sampled by the ring reset's two-flip-flop synchronizer; assertion and release both synchronous, at the third edge"

[power]
mode = "func"
workload = "test=workload"

# Release 1.1 recovers power at 1.4 GHz: the workload's power at the typical corner
[[goal]]
figure = "power_mw"
max = 48.7
