# NLF sign-off configuration, following the implementation

include = ["signoff/nlf.limits.toml", "signoff/nlf.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/nlf.v"
def = "build/flow/nlf_final.def"
gds = "build/flow/nlf_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nlf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_shift.sdc"]

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Power from the workload's load window, at the typical corner
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
