# NLF speed grade P = 8 sign-off configuration, following the implementation

include = ["signoff/nlf_p8.limits.toml", "signoff/nlf_p8.sources.toml", "signoff/nlf.common.toml"]
design = "design_p8.json"

# Flow build folder, moved with -D flow=DIR for a trial layout, and the layout read, -D layout=placed for the placement
[vars]
flow = "build/p8/flow"
layout = "final"

[files]
synth = "$flow/synth/nlf.v"
def = "$flow/nlf_$layout.def"
gds = "$flow/nlf_final.gds"

# The hand-off views are written from the ECO's layout and compared under its own configuration.
