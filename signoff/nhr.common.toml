# Settings that both the release and its hold ECO are signed off with

design = "design.json"
# Tool time-outs doubled for a flat block of 25,000 cells and ten macros
patience = 2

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
from = ["u_regs.commit_request_reg*", "u_regs.bist_request_reg*", "u_regs.snapshot_request_reg*", "u_regs.reset_flag_ack_reg*", "u_core.commit_ack_reg*", "u_core.bist_ack_reg*", "u_core.bist_hold_reg*", "u_core.snapshot_ack_reg*", "u_core.core_reset_flag_reg*"]
reason = "request and acknowledge levels of the four-phase handshakes between the register port and the core, and the BIST lookup hold, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stage_data*", "u_regs.commit_table*", "u_regs.commit_index*", "u_regs.snapshot_clear_reg*", "u_core.bist_fail*", "u_core.bist_first_*", "u_core.snapshot_counters*", "u_core.snapshot_last_error*"]
reason = "held still while the request or acknowledge level that goes with them is high (the BIST results from the edge at which their acknowledge rises until the next start), and read only once that level has passed its synchronizer"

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
# the block origin, VDD where i + j is even. A bump pad is taken as 20 um
# square (two fifths of the pitch), and the chip must make it at least that.
# The M9 straps run in VDD and VSS pairs at 6.25 um, with the pair centred on
# the bump, so three straps of the bump's own net lie wholly under its pad:
# the one 1.56 um from the centre (west for VDD, east for VSS) and those
# 6.25 um either side of it. Each is fed at three points 6 um apart.
sources.VDD = [
  ["M9", 17.188, 19.0], ["M9", 17.188, 25.0], ["M9", 17.188, 31.0],
  ["M9", 23.438, 19.0], ["M9", 23.438, 25.0], ["M9", 23.438, 31.0],
  ["M9", 29.688, 19.0], ["M9", 29.688, 25.0], ["M9", 29.688, 31.0],
  ["M9", 17.188, 119.0], ["M9", 17.188, 125.0], ["M9", 17.188, 131.0],
  ["M9", 23.438, 119.0], ["M9", 23.438, 125.0], ["M9", 23.438, 131.0],
  ["M9", 29.688, 119.0], ["M9", 29.688, 125.0], ["M9", 29.688, 131.0],
  ["M9", 67.188, 69.0], ["M9", 67.188, 75.0], ["M9", 67.188, 81.0],
  ["M9", 73.438, 69.0], ["M9", 73.438, 75.0], ["M9", 73.438, 81.0],
  ["M9", 79.688, 69.0], ["M9", 79.688, 75.0], ["M9", 79.688, 81.0],
  ["M9", 67.188, 169.0], ["M9", 67.188, 175.0], ["M9", 67.188, 181.0],
  ["M9", 73.438, 169.0], ["M9", 73.438, 175.0], ["M9", 73.438, 181.0],
  ["M9", 79.688, 169.0], ["M9", 79.688, 175.0], ["M9", 79.688, 181.0],
  ["M9", 117.188, 19.0], ["M9", 117.188, 25.0], ["M9", 117.188, 31.0],
  ["M9", 123.438, 19.0], ["M9", 123.438, 25.0], ["M9", 123.438, 31.0],
  ["M9", 129.688, 19.0], ["M9", 129.688, 25.0], ["M9", 129.688, 31.0],
  ["M9", 117.188, 119.0], ["M9", 117.188, 125.0], ["M9", 117.188, 131.0],
  ["M9", 123.438, 119.0], ["M9", 123.438, 125.0], ["M9", 123.438, 131.0],
  ["M9", 129.688, 119.0], ["M9", 129.688, 125.0], ["M9", 129.688, 131.0],
  ["M9", 167.188, 69.0], ["M9", 167.188, 75.0], ["M9", 167.188, 81.0],
  ["M9", 173.438, 69.0], ["M9", 173.438, 75.0], ["M9", 173.438, 81.0],
  ["M9", 179.688, 69.0], ["M9", 179.688, 75.0], ["M9", 179.688, 81.0],
  ["M9", 167.188, 169.0], ["M9", 167.188, 175.0], ["M9", 167.188, 181.0],
  ["M9", 173.438, 169.0], ["M9", 173.438, 175.0], ["M9", 173.438, 181.0],
  ["M9", 179.688, 169.0], ["M9", 179.688, 175.0], ["M9", 179.688, 181.0],
]
sources.VSS = [
  ["M9", 20.312, 69.0], ["M9", 20.312, 75.0], ["M9", 20.312, 81.0],
  ["M9", 26.562, 69.0], ["M9", 26.562, 75.0], ["M9", 26.562, 81.0],
  ["M9", 32.812, 69.0], ["M9", 32.812, 75.0], ["M9", 32.812, 81.0],
  ["M9", 20.312, 169.0], ["M9", 20.312, 175.0], ["M9", 20.312, 181.0],
  ["M9", 26.562, 169.0], ["M9", 26.562, 175.0], ["M9", 26.562, 181.0],
  ["M9", 32.812, 169.0], ["M9", 32.812, 175.0], ["M9", 32.812, 181.0],
  ["M9", 70.312, 19.0], ["M9", 70.312, 25.0], ["M9", 70.312, 31.0],
  ["M9", 76.562, 19.0], ["M9", 76.562, 25.0], ["M9", 76.562, 31.0],
  ["M9", 82.812, 19.0], ["M9", 82.812, 25.0], ["M9", 82.812, 31.0],
  ["M9", 70.312, 119.0], ["M9", 70.312, 125.0], ["M9", 70.312, 131.0],
  ["M9", 76.562, 119.0], ["M9", 76.562, 125.0], ["M9", 76.562, 131.0],
  ["M9", 82.812, 119.0], ["M9", 82.812, 125.0], ["M9", 82.812, 131.0],
  ["M9", 120.312, 69.0], ["M9", 120.312, 75.0], ["M9", 120.312, 81.0],
  ["M9", 126.562, 69.0], ["M9", 126.562, 75.0], ["M9", 126.562, 81.0],
  ["M9", 132.812, 69.0], ["M9", 132.812, 75.0], ["M9", 132.812, 81.0],
  ["M9", 120.312, 169.0], ["M9", 120.312, 175.0], ["M9", 120.312, 181.0],
  ["M9", 126.562, 169.0], ["M9", 126.562, 175.0], ["M9", 126.562, 181.0],
  ["M9", 132.812, 169.0], ["M9", 132.812, 175.0], ["M9", 132.812, 181.0],
  ["M9", 170.312, 19.0], ["M9", 170.312, 25.0], ["M9", 170.312, 31.0],
  ["M9", 176.562, 19.0], ["M9", 176.562, 25.0], ["M9", 176.562, 31.0],
  ["M9", 182.812, 19.0], ["M9", 182.812, 25.0], ["M9", 182.812, 31.0],
  ["M9", 170.312, 119.0], ["M9", 170.312, 125.0], ["M9", 170.312, 131.0],
  ["M9", 176.562, 119.0], ["M9", 176.562, 125.0], ["M9", 176.562, 131.0],
  ["M9", 182.812, 119.0], ["M9", 182.812, 125.0], ["M9", 182.812, 131.0],
]
