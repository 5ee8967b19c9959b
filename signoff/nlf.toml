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
max = 66.2658

# Hand-off views, committed from this layout and written again by make views
[[rebuilt]]
committed = "views/nlf.lef"
built = "build/views/nlf.lef"

[[rebuilt]]
committed = "views/nlf_SS.lib"
built = "build/views/nlf_SS.lib"

[[rebuilt]]
committed = "views/nlf_TT.lib"
built = "build/views/nlf_TT.lib"

[[rebuilt]]
committed = "views/nlf_FF.lib"
built = "build/views/nlf_FF.lib"

[[rebuilt]]
committed = "views/nlf_shift_SS.lib"
built = "build/views/nlf_shift_SS.lib"

[[rebuilt]]
committed = "views/nlf_shift_TT.lib"
built = "build/views/nlf_shift_TT.lib"

[[rebuilt]]
committed = "views/nlf_shift_FF.lib"
built = "build/views/nlf_shift_FF.lib"
