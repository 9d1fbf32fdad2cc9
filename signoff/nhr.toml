include = "signoff/nhr.limits.toml"
design = "design.json"
# Tool time-outs doubled for a flat block of 25,000 cells and ten macros
patience = 2

[files]
synth = "build/nhr/synth/nhr_synth.v"
odb = "build/nhr/final/nhr_final.odb"
gds = "build/nhr/final/nhr_final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request_reg*", "u_regs.bist_request_reg*", "u_regs.snapshot_request_reg*", "u_regs.reset_flag_ack_reg*", "u_core.commit_ack_reg*", "u_core.bist_ack_reg*", "u_core.snapshot_ack_reg*", "u_core.core_reset_flag_reg*"]
reason = "request and acknowledge levels of the four-phase handshakes between the register port and the core, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stage_data*", "u_regs.commit_table*", "u_regs.commit_index*", "u_regs.snapshot_clear_reg*", "u_core.bist_fail*", "u_core.bist_first_*", "u_core.snapshot_counters*", "u_core.snapshot_last_error*"]
reason = "held still while the request or acknowledge level that goes with them is high, and read only once that level has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, where both resets are held high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and functional comparisons hold scan_en low"

[[coverage.exclude]]
module = "nhr_bist"
text = ["default: begin"]
reason = "the BIST state register holds only the five codes of its type after reset, so no input reaches the default arm of the state case"

[power]
workload = "test=virus"
# Each bank's power is its access power times its access rate in the virus
# run (0.494 a cycle for the service, tunnel and adjacency banks, 0.247 for
# the transport banks): 2.47 mW for a service bank, 3.95 mW for a tunnel
# bank, 1.48 mW for an adjacency bank and 0.74 mW for a transport bank. The
# fakeram Liberty views already charge about 2.85 mW per instance in this
# run whatever the macro (2.70 mW of constant internal power on the clock
# pin, 0.13 mW leakage and a little switching), and 3.04 and 3.23 mW for the
# two tunnel banks, whose wide outputs switch more. An entry must be above
# zero. So the tunnel banks get the difference to the lower of the two, and
# the others a token 0.01 mW. That leaves the service banks 0.39 mW, the
# adjacency banks 1.38 mW, the transport banks 2.12 mW and tunnel bank 1
# 0.19 mW each above the specification's figure (12.2 mW in all).
macro_mw = { fakeram7_2048x39 = 0.01, fakeram7_256x256 = 0.91, fakeram_256x64 = 0.01 }
# Bumps sit on a 50 um pitch with centres at (25 + 50i, 25 + 50j) um from
# the block origin, VDD where i + j is even. Each bump feeds the M9 strap of
# its own net that runs through its footprint, on the strap's centre line,
# 1.56 um west of the bump centre for VDD and 1.56 um east for VSS, at three
# points 6 um apart.
sources.VDD = [
  ["M9", 23.438, 19.0], ["M9", 23.438, 25.0], ["M9", 23.438, 31.0],
  ["M9", 23.438, 119.0], ["M9", 23.438, 125.0], ["M9", 23.438, 131.0],
  ["M9", 73.438, 69.0], ["M9", 73.438, 75.0], ["M9", 73.438, 81.0],
  ["M9", 73.438, 169.0], ["M9", 73.438, 175.0], ["M9", 73.438, 181.0],
  ["M9", 123.438, 19.0], ["M9", 123.438, 25.0], ["M9", 123.438, 31.0],
  ["M9", 123.438, 119.0], ["M9", 123.438, 125.0], ["M9", 123.438, 131.0],
  ["M9", 173.438, 69.0], ["M9", 173.438, 75.0], ["M9", 173.438, 81.0],
  ["M9", 173.438, 169.0], ["M9", 173.438, 175.0], ["M9", 173.438, 181.0],
]
sources.VSS = [
  ["M9", 26.563, 69.0], ["M9", 26.563, 75.0], ["M9", 26.563, 81.0],
  ["M9", 26.563, 169.0], ["M9", 26.563, 175.0], ["M9", 26.563, 181.0],
  ["M9", 76.563, 19.0], ["M9", 76.563, 25.0], ["M9", 76.563, 31.0],
  ["M9", 76.563, 119.0], ["M9", 76.563, 125.0], ["M9", 76.563, 131.0],
  ["M9", 126.563, 69.0], ["M9", 126.563, 75.0], ["M9", 126.563, 81.0],
  ["M9", 126.563, 169.0], ["M9", 126.563, 175.0], ["M9", 126.563, 181.0],
  ["M9", 176.563, 19.0], ["M9", 176.563, 25.0], ["M9", 176.563, 31.0],
  ["M9", 176.563, 119.0], ["M9", 176.563, 125.0], ["M9", 176.563, 131.0],
]
