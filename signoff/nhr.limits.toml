# Trent-NHR: the specification's limits for the block nhr (one level, flat).

kind = "block"
kit = "asap7"

# Ceiling on cells: twice the corrected estimate of about 31,000 placed cells
# at LABEL_SLOTS = 14, because synthesis settings alone move the count by half.
cells = 62000

[limits]
# 21 mV (3% of 0.7 V) per rail at 1.25 times the virus power. The drop is
# linear in current, so at the workload's own power the bar is 3% / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. The core clock and the register-port clock in the functional and
# memory BIST modes, and every clock at the 100 MHz shift rate in scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan capture for the stuck-at test patterns: one capture pulse with scan
# enable low and test mode high, at the shift rate. Optional, since only a
# configuration that times the capture names this mode.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

# Generated clocks take their master's period.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Port budgets. Request and ready 400 ps, result and credits 500 ps, register
# port 1.8 ns, in the modes that run the core clock.
[[timing.port]]
name = ["req_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Every other port, and every port in scan shift: 40% of its clock's period
# outside the block. Drivers and loads for all ports in all modes.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the sustained workload run of the testbench.
# 600 Gb/s of 64-byte packets is 893 Mpps; at most 22 cycles without back-pressure.
[[goal]]
figure = "bench_lookup_mpps"
min = 893.0

[[goal]]
figure = "bench_latency_cycles"
max = 22.0

# Outline, fixed at RTL freeze: a 180.792 x 216.81 um core (aspect 1.2) at 50%
# starting utilization of the first synthesis, with a 2.16 um margin on every
# side, is 40,933.8 um2 of die. The band allows a few rows either way and no
# relief of the utilization.
[[goal]]
figure = "die_area_um2"
min = 40000.0
max = 41000.0
