# Release 1.1: the hold ECO on the routed release 1.0 database
include = ["signoff/nhr.limits.toml", "signoff/nhr.common.toml"]

[files]
synth = "build/nhr/synth/nhr_synth.v"
odb = "build/nhr/eco/nhr_eco.odb"
gds = "build/nhr/eco/nhr_eco.gds"

# The ECO adds hold buffers in free sites and routes their nets. Fill comes
# out before the buffers are placed and is laid again after routing; the
# placement item does not count fill, so no fill cell needs an exception.
[frozen]
start = "build/nhr/final/nhr_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# Hold margin kept inside the block for the chip's flat timing, and the
# setup that the buffers may spend
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_bist_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.018

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.018

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.018
