# Trent-NHR

Trent-NHR is the hierarchical next-hop resolver of a provider edge router: one lookup a cycle
walks the service, tunnel, transport and adjacency tables (ten SEC-DED protected SRAM macros),
merges an MPLS label stack of up to 14 entries and returns the result under credits. Software
stages and commits entries through a 250 MHz register port; memory BIST and 16 scan chains are
built in. The block is `nhr`, flat, in ASAP7 at 1.0 GHz.

![Routed nhr](runs/routed_run9.png)

The specification is in [doc/plan.rst](doc/plan.rst) (architecture, sizes, floorplan, power grid
and clocks) and [doc/interface.rst](doc/interface.rst) (ports, registers and timing); the review
table is [doc/design_review.rst](doc/design_review.rst), the protocol models are described in
[doc/model.rst](doc/model.rst) and the chip team's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The flow runs from RTL to a routed database, GDS and hand-off views, and a whole
`signoff run` has been made on it in every mode at SS, TT and FF; the misses stand in
`signoff/pending` with their figures. The RTL is frozen at commit `0c7c1e0` (see below).

The latest whole run (run 9, commit `70105a6`) gave SIGNOFF FAIL with 25 checks passed: setup
and hold are met in every mode at every corner, and gatesim, equiv, rtl, crossings, drc, lvs,
routing, grid and electrical pass. It failed on clock slew at 2 of 5,067 clock pins, and on power
and ir, whose SRAM power entries the command refused as negative. With the entries corrected,
power and ir were run again alone (`--only power,ir`) on the same database and passed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 893 Mpps | 983.4 Mpps | sign-off bench, `+test=workload` |
| Latency | at most 22 cycles | 15 cycles | sign-off bench, `+test=workload` |
| Bench, gate-level simulation | every run passes | 15 of 15 items on RTL, 22 of 22 on the netlists | run 9 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | run 9 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 100% branches (one exclusion) | run 9 sign-off |
| Setup at SS, 1.0 GHz | no negative slack in any mode | +12.0 ps (func), +24.7 ps (BIST), +1,561 ps (shift at 100 MHz) | run 9 sign-off |
| Hold at FF | no negative slack in any mode | +4.7 ps (func and BIST), +3.9 ps (shift); worst at any corner +3.9 ps | run 9 sign-off |
| Clock insertion delay | at most 350 ps at every corner, SRAM pins counted | 302.8 ps at SS, 242.4 ps at TT, 216.9 ps at FF | run 9, `make check-clock-tree` |
| Clock skew | at most 80 ps at every corner, SRAM pins counted | **93.4 ps at SS** (miss), 74.3 at TT, 70.6 at FF; registers alone 41.5 ps | run 9, `make check-clock-tree` |
| Static IR drop | 2.4% a rail at the virus power (21 mV at 1.25 times) | 1.13% VDD (7.89 mV), 1.22% VSS (8.56 mV); run 9, `--only power,ir` | run 9 sign-off |
| Drop at clock buffers and gates | 11.2 mV at the virus power (14 mV at 1.25 times) | **16.0 mV** (miss) with both rails added; 7.65 and 8.36 mV a rail | run 9, `make check-clock-drop` |
| SLVT share | at most 32% of cells | 15.0% routed, 18.5% synthesized | run 9, `make check-slvt` |
| Scan chains | 16, lengths within 5% | 16 of 316 to 317 flops, all shift on the final netlist | run 9, `make check-scan-shift` |
| Memory BIST | passes in simulation on the final netlist | done and pass on all ten macros; with a stuck bit in transport bank 1, fail on that macro alone and its address; lookups correct after the reload (zero delay) | run 9, `make check-bist-netlist` |
| Aspect ratio, utilization at start | 1.0 to 1.2, 50% | 1.2 (180.8 x 216.8 um core), 50.0% at the floorplan, 53.2% routed | run 9 |
| Signals on M1 to M7 | no signal above M7 | M2 to M7, global route overflow 0 | run 9 |
| DRC, LVS | no class of error beyond a stock block's | 0 DRC violations (118,426 markers in the 16 rules that stock blocks break, not judged), LVS pass | run 9 sign-off |
| Cells | about 48,000 planned, corrected to about 31,000 | 22,762 synthesized, 23,407 placed, 27,556 routed | runs 2 and 9 |

Figures rest on the SRAMs' typical-only timing views with a 10% derate and on their access
power as the specification gives it, so paths through the SRAMs, the power and the drop are
estimates. The runs are listed in [runs/runs.rst](runs/runs.rst), with a record of each.

## Open items

- Clock slew of 73.1 ps against 60 ps at TT on two BIST flops' clock pins, one leaf of the
  ungated tree (sign-off `clocks`).
- Clock skew at SS of 93.4 ps against 80 ps, set by two SRAM chains (transport bank 1 early,
  adjacency bank 1 late); the registers alone are within 41.5 ps. The chain rounds end on a
  rebuild that is not measured again.
- Drop at clock buffers: 16.0 mV against 11.2 mV when both rails are added, the way the project's
  script reads the limit; each rail alone is within it.
- These three are to be fixed by an ECO on the routed database (a larger leaf buffer, one more
  stage or a pad in two SRAM chains, and spreading the clock buffers of the adjacency and result
  trees round (140, 105) um), which is not written yet. Each stands in `signoff/pending`.
- The SRAM power entries cannot go below zero, so the service, adjacency and transport banks
  are charged 0.35, 1.35 and 2.1 mW each above their access power (11.8 mW in all), on top of
  the fakeram Liberty views' own 2.84 mW; the drop figures are therefore high.
- `make signoff` has not run from a clean checkout end to end; run 9 ran its stages one by one
  and two sessions were repeated from the saved database of the step before (runs/routing.rst).
  The views of run 9 were made by the recipes of `make views` with the earlier stages marked
  done, and `scripts/check_views.sh` passed on them (run records, Hand-off views).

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
| `make signoff` | everything to GDS and the views, the whole `signoff run`, then the own checks; about 2.5 hours on 8 threads |
| `make model` | the Murphi models of the commit handshake and the update ordering |
| `scripts/four_state_reset.sh` | the four-state reset run in Icarus |
| `make check-scan-shift`, `make check-bist-netlist` | scan shift (Icarus) and memory BIST (Verilator) on the final netlist, without delays |

`THREADS` (default 8) is pinned so that runs repeat.
