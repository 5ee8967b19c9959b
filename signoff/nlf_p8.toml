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

# Release 1.3 goals: the setup margin and hold of the release 1.2 ECO, and no more power at TT than it had
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 82.8655

# Hand-off views, committed from this layout and written again by make views
[[rebuilt]]
committed = "views/nlf_p8.lef"
built = "build/p8/views/nlf_p8.lef"

[[rebuilt]]
committed = "views/nlf_p8_SS.lib"
built = "build/p8/views/nlf_p8_SS.lib"

[[rebuilt]]
committed = "views/nlf_p8_TT.lib"
built = "build/p8/views/nlf_p8_TT.lib"

[[rebuilt]]
committed = "views/nlf_p8_FF.lib"
built = "build/p8/views/nlf_p8_FF.lib"

[[rebuilt]]
committed = "views/nlf_p8_shift_SS.lib"
built = "build/p8/views/nlf_p8_shift_SS.lib"

[[rebuilt]]
committed = "views/nlf_p8_shift_TT.lib"
built = "build/p8/views/nlf_p8_shift_TT.lib"

[[rebuilt]]
committed = "views/nlf_p8_shift_FF.lib"
built = "build/p8/views/nlf_p8_shift_FF.lib"
