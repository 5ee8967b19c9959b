# NLF sign-off configuration, following the implementation

include = ["signoff/nlf.limits.toml", "signoff/nlf.sources.toml", "signoff/nlf.common.toml"]
design = "design.json"

# Flow build folder, moved with -D flow=DIR for a trial layout
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/nlf.v"
def = "$flow/nlf_final.def"
gds = "$flow/nlf_final.gds"

# The hand-off views are written from the ECO's layout and compared under its own configuration.
