# Trent-NHR

Trent-NHR is the hierarchical next-hop resolver of a provider edge router: one lookup a cycle
walks the service, tunnel, transport and adjacency tables (ten SEC-DED protected SRAM macros),
merges an MPLS label stack of up to 14 entries and returns the result under credits. Software
stages and commits entries through a 250 MHz register port; memory BIST and 16 scan chains are
built in. The block is `nhr`, flat, in ASAP7 at 1.0 GHz.

![Routed nhr: macros, cell density and clock nets](runs/layout_run13.png)

The specification is in [doc/plan.rst](doc/plan.rst) (architecture, sizes, floorplan, power grid
and clocks) and [doc/interface.rst](doc/interface.rst) (ports, registers and timing); the review
table is [doc/design_review.rst](doc/design_review.rst), the protocol models are described in
[doc/model.rst](doc/model.rst), the chip team's notes are in
[doc/integration.rst](doc/integration.rst) and the drop figures in [doc/ir.rst](doc/ir.rst).

## Status

Release 1.0 is signed off. Run 13 is one `make signoff THREADS=8` from a clean checkout of
commit `0ea67c2` with an empty build folder: synthesis to GDS, the hand-off views, the whole
`signoff run` and every own check, in 2 h 53 min (it shared the cores with other runs for most
of that). It gave SIGNOFF PASS (29 checks passed, the recorded figures matched 40 of 40) and
`make signoff: all passed`, with `signoff/pending` empty. Every target below is met in every
mode at every corner, and the table is that run's. A second whole `signoff run --record` on the
same database wrote its figures into `runs/signoff.csv` (SIGNOFF PASS, 28 passed), and
`signoff run --release` on it, from a checkout of `447215f`, gave SIGNOFF PASS (29 passed, record
40 of 40). The release commit differs from `0ea67c2` only in the records and documents that
describe run 13.

| Target | Specification | Measured (run 13) | Check |
|---|---|---|---|
| Throughput | at least 893 Mpps | 983.4 Mpps (workload), 983.3 Mpps (virus) | sign-off bench |
| Latency | at most 22 cycles | 15 cycles | sign-off bench |
| Bench, gate-level simulation | every run passes | 16 of 16 items on RTL (12 runs), 24 of 24 on the netlists | sign-off |
| Mutants, coverage | 85% and 70% of mutants, 90% of lines and branches | 100% and 100%; 100% lines, 100% branches (one exclusion) | sign-off |
| Setup at SS, 1.0 GHz | no negative slack in any mode | +21.6 ps (func and BIST), +1,581.5 ps (shift at 100 MHz) | sign-off |
| Hold at FF | no negative slack in any mode | +4.5 ps (func, BIST and shift) | sign-off |
| Clock slew at TT | at most 60 ps at registers | 28.9 ps | sign-off |
| Clock insertion delay | at most 350 ps, SRAM pins counted | 297.3 ps at SS, 245.1 at TT, 220.2 at FF | `make check-clock-tree` |
| Clock skew | at most 80 ps, SRAM pins counted | 56.6 ps at SS, 52.3 at TT, 52.4 at FF | `make check-clock-tree` |
| Static IR drop | 21 mV a rail at 1.25 times the virus power (2.4% at it) | 4.80 mV VDD, 4.85 mV VSS (0.69%) at 60.8 mW; 6.1 mV at 1.25 times | sign-off |
| Drop at clock buffers and gates | 14 mV at 1.25 times the virus power, both rails added | 9.36 mV (11.70 mV at 1.25 times) | `make check-clock-drop` |
| SLVT share | at most 32% of cells | 14.9% | `make check-slvt` |
| Scan chains | 16, lengths within 5% | 16 of 316 to 317 flops; all shift on the final netlist | `make check-scan-shift` |
| Memory BIST | passes in simulation on the final netlist | done and pass on all ten macros; with bit 40 of transport bank 1 stuck at 1, fail on that macro alone at address 33; 7 lookups correct after the reload (Verilator, no delays) | `make check-bist-netlist` |
| Reset | no control output unknown after reset | passes (Icarus, four states) | `make check-four-state` |
| Outline, utilization | aspect 1.0 to 1.2, 50% at start; die 40,000 to 41,000 um2 | 1.2 (180.8 x 216.8 um core), 50.0% at start, 53.2% routed; die 40,933.8 um2 | sign-off, `make check-final-floorplan` |
| Signals on M1 to M7 | no signal above M7 | M2 to M7, global route overflow 0 (12.15% of tracks) | sign-off, floorplan check |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (162,689 markers in the rules that stock blocks break), LVS pass | sign-off |
| Cells | at most 62,000 | 22,762 synthesized, 23,445 placed, 27,664 routed | sign-off, runs table |

The power comes from the power virus (`+test=virus`). Paths through the SRAMs rest on their
typical-only timing views with a 10% derate, and the SRAM power on the fakeram Liberty views,
which charge about 2.85 mW an instance whatever the access rate (31.0 mW against 18.8 mW from the
specification's access figures), so those figures and the drop are estimates. The runs are
listed in [runs/runs.rst](runs/runs.rst), with a record of each; this session's are in
[runs/closure.rst](runs/closure.rst).

## Release 1.0

Release 1.0 (tag `v1.0`) hands chip integration the GDS, the LEF, Liberty at SS, TT and FF, the
scan-inserted netlist and SPEF, an SDC for each mode, the pin order and the scan chain list, all
written by `make views` from run 13's final database, with the IR results in
[doc/ir.rst](doc/ir.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).
Since run 11 it adds one flow step and no design change: a hold touch-up in scan shift on the
extracted routed wires, which took shift hold at FF from +1.4 ps back to +4.5 ps, above run 9's
+3.9 ps, for 7 cells and 0.3 ps of setup. Run 12, the same `make signoff` from a clean checkout
of `2f7219d` without the touch-up, also gave SIGNOFF PASS with every own check passing.

## Open items

- The bump pad is taken as 20 um square, so that three straps of its net lie under each bump;
  the chip must provide at least that (doc/integration.rst).
- The SRAM power entries cannot go below zero, and the fakeram views carry their own clock pin
  power, so sign-off charges the macros 12.2 mW above the specification's access power; the drop
  figures are high by that much current.
- The memory BIST and scan shift netlist runs have no delays (no SDF is read).
- Hold at FF is +4.5 ps inside the block; flat timing of a top can read it a few ps worse, so
  the chip should time hold flat through the block (doc/integration.rst).

## RTL freeze

The RTL and testbench are frozen at commit `0c7c1e0`. The routed runs called for no RTL change:
the one setup miss (the BIST select into the SRAM input muxes, -7.5 ps in run 8) was fixed in
the flow by letting repair size the scan flop that drives it.

## Building

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), ImageMagick's `convert` for the
pictures under `runs/`, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage, saved under `build/nhr/STAGE` |
| `make views` | GDS, LEF, Liberty by corner, netlist, SPEF, constraints, pin order and scan chains under `build/nhr/views` |
| `make check-views` | the views read back in fresh openroad and sta sessions, as the chip team would |
| `make signoff` | everything to GDS and the views, the whole `signoff run`, the own checks, the IR results and the pictures; 2 h 21 min on 8 threads (run 12) and 2 h 53 min (run 13), each sharing the cores with other runs |
| `make model` | the Murphi models of the commit handshake and the update ordering |
| `scripts/four_state_reset.sh` | the four-state reset run in Icarus |
| `make check-scan-shift`, `make check-bist-netlist` | scan shift (Icarus) and memory BIST (Verilator) on the final netlist, without delays |

`THREADS` (default 8) is pinned so that runs repeat.
