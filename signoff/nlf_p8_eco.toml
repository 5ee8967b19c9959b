# NLF ECO sign-off configuration of the speed grade P = 8

include = ["signoff/nlf_p8.limits.toml", "signoff/nlf_p8.sources.toml", "signoff/nlf.common.toml"]
design = "design_p8.json"

# ECO flow folder, and the released flow folder that it starts from
[vars]
flow = "build/p8/eco"
start = "build/p8/flow"

[files]
synth = "$flow/synth/nlf.v"
def = "$flow/nlf_final.def"
gds = "$flow/nlf_final.gds"

# The ECO keeps the released layout but for Vt swaps and buffers on input ports
# New and swapped cells change the base layers, so those are not kept.
[frozen]
start = "$start/nlf_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ECO goals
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
figure = "cells_added"
max = 4

# Hand-off views, written again from the ECO's layout by make views FLOW_BUILD=build/eco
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
