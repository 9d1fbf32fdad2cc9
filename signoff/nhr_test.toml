# Release 1.2: the release 1.1 database signed off with the scan capture mode
include = ["signoff/nhr.limits.toml", "signoff/nhr.common.toml"]

[files]
synth = "build/nhr/synth/nhr_synth.v"
odb = "build/nhr/eco/nhr_eco.odb"
gds = "build/nhr/eco/nhr_eco.gds"

# The layout is release 1.1's, so it is held to release 1.0 as 1.1's own
# sign-off holds it.
[frozen]
start = "build/nhr/final/nhr_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# Arrays of tables from an included file come first, so func stays the main
# mode and capture is timed after the three modes of the shared settings.
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers in scan capture, where the tester drives both resets as inputs timed against clk"

# The margins that release 1.1 keeps inside the block, capture included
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
figure = "hold_slack_capture_FF_ns"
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

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.018
