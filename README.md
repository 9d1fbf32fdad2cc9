# Trent-NHR

Trent-NHR is the hierarchical next-hop resolver of a provider edge router: one lookup a cycle
walks the service, tunnel, transport and adjacency tables (ten SEC-DED protected SRAM macros),
merges an MPLS label stack of up to 14 entries and returns the result under credits. Software
stages and commits entries through a 250 MHz register port; memory BIST and 16 scan chains are
built in. The block is `nhr`, flat, in ASAP7 at 1.0 GHz.

![Routed nhr after the hold ECO (run 20): macros, cell density and clock nets](runs/layout_run20.png)

The specification is in [doc/plan.rst](doc/plan.rst) (architecture, sizes, floorplan, power grid
and clocks) and [doc/interface.rst](doc/interface.rst) (ports, registers and timing); the review
table is [doc/design_review.rst](doc/design_review.rst), the protocol models are described in
[doc/model.rst](doc/model.rst), the chip team's notes are in
[doc/integration.rst](doc/integration.rst) and the drop figures in [doc/ir.rst](doc/ir.rst).

## Status

Releases are named by commit: 1.0 is `a48bdec`, 1.1 `445deb4`, 1.2 `0ba38b2` and 1.3 `8ef7c69`.
The landed repository carries no tags. Release 1.3 is the current one. Its RTL mends memory BIST
across resets (RTL freeze, below), so it is a new layout, built as before: the routed database,
the hold ECO on it (`eco/`, [runs/eco.rst](runs/eco.rst)) and the stuck-at test hand-off
(Release 1.2, below).

Run 20 built release 1.3 by one `make signoff THREADS=8` from a clean checkout of `35fd67b` in 2
h 26 min. Its checkout was brought to `8ef7c69`, which only renews the sign-off record for the
two added exceptions, before its sign-off runs began ([runs/bist_fix.rst](runs/bist_fix.rst)).
It gave SIGNOFF PASS in all three configurations: `signoff/nhr.toml` on the routed database (29
passed, record 40 of 40), `signoff/nhr_eco.toml` on the ECO database (30 passed, goals 10 of 10,
frozen 7 of 7, record 40 of 40) and `signoff/nhr_test.toml`, the ECO database with the `capture`
mode (30 passed, goals 12 of 12, frozen 7 of 7, record 40 of 40). Every own check passed on the
ECO database: four-state reset, scan shift through the 16 chains with and without routed delays,
memory BIST on the netlist clean and with a stuck bit, SLVT share, clock tree, clock-cell drop,
floorplan, views read back and compared with those before the ECO, the ATPG, the replay of its
patterns and the forced faults. The table is run 20's. Figures that the ECO changed give the
routed database's figure in brackets. The block's stuck-at coverage meets its 98% target on this
netlist, which release 1.2's missed (Open items). `signoff run signoff/nhr_test.toml --release` on run 20's databases, from a
checkout of `8ef7c69` with its own output folder, then gave SIGNOFF PASS (30 passed).

| Target | Specification | Measured (run 20) | Check |
|---|---|---|---|
| Throughput | at least 893 Mpps | 983.4 Mpps (workload), 983.3 Mpps (virus) | sign-off bench |
| Latency | at most 22 cycles | 15 cycles | sign-off bench |
| Bench, gate-level simulation | every run passes | 16 of 16 items on RTL (12 runs), 24 of 24 on the netlists | sign-off |
| Mutants, coverage | 85% and 70% of mutants, 90% of lines and branches | 100% and 100%; 100% lines, 100% branches (one exclusion) | sign-off |
| Setup at SS, 1.0 GHz | no negative slack in any mode (ECO: at least +18 ps) | +22.6 ps (func), +30.1 ps (BIST), +1,597.3 ps (shift at 100 MHz) [+22.6, +33.0, +1,597.2] | sign-off |
| Hold at FF | no negative slack in any mode (ECO: at least +10 ps) | +12.2 ps (func, BIST and shift); +16.7 ps at TT [+5.0 at FF] | sign-off |
| Clock slew at TT | at most 60 ps at registers | 30.3 ps | sign-off |
| Clock insertion delay | at most 350 ps, SRAM pins counted | 301.1 ps at SS, 241.3 at TT, 215.9 at FF | `make check-clock-tree` |
| Clock skew | at most 80 ps, SRAM pins counted | 61.3 ps at SS, 50.6 at TT, 50.3 at FF | `make check-clock-tree` |
| Static IR drop | 21 mV a rail at 1.25 times the virus power (2.4% at it) | 4.80 mV (0.69%) at 61.1 mW, worst rail [4.77 mV at 60.9 mW] | sign-off |
| Drop at clock buffers and gates | 14 mV at 1.25 times the virus power, both rails added | 8.64 mV (10.80 mV at 1.25 times) | `make check-clock-drop` |
| SLVT share | at most 32% of cells | 13.8% (3,940 of 28,612 cells) | `make check-slvt` |
| Scan chains | 16, lengths within 5% | 16 of 316 to 317 flops (5,069); all shift on the ECO netlist, also with routed delays at FF and SS | `make check-scan-shift`, `make check-scan-shift-sdf` |
| Memory BIST | passes in simulation on the final netlist | done and pass on all ten macros; with bit 40 of transport bank 1 stuck at 1, fail on that macro alone at address 33; 7 lookups correct after the reload (Verilator, no delays) | `make check-bist-netlist` |
| Reset | no control output unknown after reset | passes (Icarus, four states) | `make check-four-state` |
| Outline, utilization | aspect 1.0 to 1.2, 50% at start; die 40,000 to 41,000 um2 | 1.2 (180.8 x 216.8 um core), 50.0% at start, 53.4% routed; die 40,933.8 um2 | sign-off, `make check-final-floorplan` |
| Signals on M1 to M7 | no signal above M7 | M2 to M7 | sign-off, floorplan check |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (163,574 markers in the rules that stock blocks break), LVS pass | sign-off |
| Cells | at most 62,000 | 22,781 synthesized, 23,416 placed, 28,612 routed [27,886] | sign-off, runs table |
| Stuck-at test coverage | at least 98%, block figure | 98.26% (fault coverage 97.06%); 71.80% with no wrapper; 84.34% with the macros as black boxes | `make atpg`, `make atpg-replay`, `make atpg-faults` |
| Capture timing | setup and hold at SS, TT and FF | hold +12.2 ps at FF, +14.9 at TT, +14.8 at SS; setup +1,597.3 ps at SS | sign-off (test configuration) |
| Frozen by the ECO | ports, pins, pin order, outline, clock tree, placement, logic | 0 changes in each; 726 cells added, none removed, resized or moved; 1,498 nets rerouted | sign-off (ECO configuration) |

The power comes from the power virus (`+test=virus`). Paths through the SRAMs rest on their
typical-only timing views with a 10% derate, and the SRAM power on the fakeram Liberty views,
which charge about 2.85 mW an instance whatever the access rate (31.0 mW against 18.8 mW from the
specification's access figures), so those figures and the drop are estimates. The runs are
listed in [runs/runs.rst](runs/runs.rst), with a record of each.

## Release 1.2

Release 1.2 (commit `0ba38b2`) adds the block's production-test hand-off on the 1.1 netlist, with no layout change:
the stuck-at test protocol (doc/interface.rst, Test mode), STIL patterns from the project's own
ATPG (`atpg/`), their replay on the netlist with forced faults, and a `capture` mode in sign-off.
`make signoff` writes the STIL file and the fault list into `build/nhr/eco/views`, beside 1.1's
views. Run 16 developed each piece on run 15's ECO database, and run 17, the release run,
repeated every figure ([runs/test.rst](runs/test.rst)). Run 17 was one `make signoff THREADS=8`
from a clean checkout of `0ba38b2` in 3 h 40 min. It rebuilt run 15's databases exactly, gave
SIGNOFF PASS in all three configurations and passed every own check, and `signoff run
signoff/nhr_test.toml --release` on its databases then gave SIGNOFF PASS.

| Item | Run 17 |
|---|---|
| Stuck-at test coverage, block (ports driven and strobed) | 97.85% (fault coverage 96.67%) against the 98% asked for; 84.44% with the macros as black boxes |
| Stuck-at test coverage, chip (no wrapper) | 71.44% (fault coverage 70.58%) |
| Patterns | chain test, 708 single-capture and 344 four-pulse patterns, byte for byte as in run 16; ATPG 27 min on one thread |
| Replay on the netlist | 5,574,252 unload and output bits of 336,203 tester cycles match (Verilator, 29 min with the build); 200 of 200 drawn detected faults forced into the netlist each mismatch, 0 of 50 redundant faults do (over the first 100 patterns) |
| Capture timing (10 ns) | hold +13.0 ps at FF, +17.5 at TT, +22.8 at SS; setup +1,552.7 ps at SS; SIGNOFF PASS of `signoff/nhr_test.toml` |

Release 1.2's block coverage missed the 98% asked for by about 280 faults, on the macros' read
side, on logic seen only at macro inputs and on the macros' clock pins. The DFT change that would close it
is a test-mode bypass around each macro, with `rd_out` taken from the macro's own `wd_in`, and
an XOR tree of each macro's inputs into a scan flop: 99.87% at most by the ATPG's bound.
`make dft-estimate` prices it on run 15's ECO database at 2,115 cells (7.5% more), with the worst
SRAM read path at SS going from +267.6 to +193.4 ps and the worst write path from +65.2 to
+62.0 ps (estimates, since the macros have a typical-only view). It is an RTL change and a new
layout, a release of its own. Release 1.3 meets the figure without it (Status).

## Release 1.1

Release 1.1 (commit `445deb4`) is a hold ECO on the routed 1.0 database. It adds 719 hold buffers
in free sites and routes their nets, with every cell, pin and clock cell of 1.0 in place, and
takes hold at FF from +4.5 ps to +13.0 ps in every mode. Run 15 built it by one `make signoff
THREADS=8` from a clean checkout of that commit in 2 h 32 min, with SIGNOFF PASS in both
configurations and every own check passing, and rebuilt run 13's 1.0 database and run 14's ECO
exactly. It hands chip integration the same kinds of views as 1.0, written by `make eco-views`
from the ECO database into `build/nhr/eco/views`. Against 1.0's (`make check-compare-views`,
runs 14 and 15), the LEF, the pin order and the scan chain list are equal; the netlist has 719 more
buffers and no other change; and the timing models differ only in values (every arc moves a little; the largest change is on `req_service[0]`, behind new hold buffers, with 34.7 ps more setup and 32.0 ps less hold required at SS). Hold
inside the block now carries the margin that flat timing of a top in this kit has been seen to
take, so the chip no longer needs to time hold flat through the block because of it; flat timing
stays good practice before tape-out.

## Release 1.0

Release 1.0 (commit `a48bdec`) hands chip integration the GDS, the LEF, Liberty at SS, TT and FF,
the scan-inserted netlist and SPEF, an SDC for each mode, the pin order and the scan chain list,
all written by `make views` from run 13's final database. Run 13 was one `make signoff
THREADS=8` from a clean checkout of `0ea67c2`, 2 h 53 min, SIGNOFF PASS (29 passed, record 40 of
40) with every own check passing, and `signoff run --release` on its database from a checkout of
`447215f` gave SIGNOFF PASS. Its hold at FF is +4.5 ps in every mode and its setup at SS
+21.6 ps.

## Open items

- The block's stuck-at test coverage is 98.26% against the 98% asked for (run 20). The same
  ATPG gave 97.85% on release 1.2's netlist, so the margin rests on the netlist and on the
  ATPG's search, and a later layout can fall short again. The DFT change that would give a
  margin is a new release (Release 1.2, below). The forced-fault cross-check replays the 50 redundant faults over the first 100 patterns only. The
  ATPG calls some stuck scan enables detected by the chain test that the replay does not see on
  a small case; that case stays in `make atpg-replay-cases` as a listed miss
  ([runs/test.rst](runs/test.rst)).
- Transition-delay (at-speed) patterns are not provided: the block has no on-chip clock
  controller for a 1 GHz launch and capture.
- Scan shift with routed delays (`make check-scan-shift-sdf`) runs in Icarus, which runs no
  timing checks, so it catches races against zero hold, not the library's hold values
  ([runs/netlist_sim.rst](runs/netlist_sim.rst)). The memory BIST netlist run has no delays.
- The bump pad is taken as 20 um square, so that three straps of its net lie under each bump;
  the chip must provide at least that (doc/integration.rst).
- The SRAM power entries cannot go below zero, and the fakeram views carry their own clock pin
  power, so sign-off charges the macros 12.2 mW above the specification's access power; the drop
  figures are high by that much current.

## RTL freeze

The RTL and testbench are frozen at commit `0c7c1e0`. The routed runs called for no RTL change:
the one setup miss (the BIST select into the SRAM input muxes, -7.5 ps in run 8) was fixed in
the flow by letting repair size the scan flop that drives it.

Two RTL changes came after the freeze, both for release 1.3 and both from failing bench runs
([runs/bist_fix.rst](runs/bist_fix.rst)):

| Commit | Change | Reason |
|---|---|---|
| `f989cca` | The core's BIST lookup hold crosses to the register port by a synchronizer of its own and sets `STATUS` bits 1 and 3 and the busy check that refuses a start; the BIST results have no reset and change only at a start | `register_reset` and `bist_fail` failed on the 1.2 RTL (a start accepted after a register-port reset during BIST, and a failing run read as a pass after a core reset) |
| `d8841f5` | The new crossing is bounded to one core cycle (constraints only) | review row R19: under the 4 ns bound of the other acknowledges a second start could still be accepted |

## Building

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), ImageMagick's `convert` for the
pictures under `runs/`, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model`
also needs Debian's `rumur`, and the ATPG Debian's `libcadical-dev` and `zlib1g-dev`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, `signoff run --early` on the placed database, the floorplan check, and the ATPG and replay cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage, saved under `build/nhr/STAGE` |
| `make views` | GDS, LEF, Liberty by corner, netlist, SPEF, constraints, pin order and scan chains under `build/nhr/views` |
| `make check-views` | the views read back in fresh openroad and sta sessions, as the chip team would |
| `make eco`, `make eco-views` | release 1.1: the hold ECO on the 1.0 database, its GDS and views under `build/nhr/eco` |
| `make hold-paths`, `make check-compare-views` | the worst hold endpoints of each mode on 1.0 and 1.1, and 1.1's views compared with 1.0's |
| `make signoff` | 1.0 to GDS and its views, then the ECO and its views beside the 1.0 sign-off run, the whole `signoff run` of both configurations, and the own checks, the IR results and the picture on the ECO database, then the 1.2 sign-off configuration; the shift with routed delays, and the ATPG with the replay and the forced faults, run beside the rest (2 h 26 min on 8 threads, run 20) |
| `make atpg` | release 1.2: stuck-at patterns (STIL) and the fault list into `build/nhr/eco/views`, the summary into `runs/atpg_summary.txt` (20 to 47 min, one thread) |
| `make atpg-replay`, `make atpg-faults` | the patterns replayed on the ECO netlist in Verilator, and 200 drawn detected and 50 redundant faults forced into it |
| `make dft-estimate` | the DFT change that the ATPG summary proposes for the macros, priced at SS on the ECO database into `runs/dft_estimate.txt` (2 minutes) |
| `make atpg-tests`, `make atpg-replay-cases` | the ATPG's known-answer cases and the replay's small case with its bad inputs (both in `make ci`) |
| `make model` | the Murphi models of the commit handshake and the update ordering |
| `scripts/four_state_reset.sh` | the four-state reset run in Icarus |
| `make check-scan-shift`, `make check-bist-netlist` | scan shift (Icarus) and memory BIST (Verilator) on the final netlist, without delays |
| `make check-scan-shift-sdf` | scan shift with the routed delays of the shift mode at FF and at SS (Icarus, about 23 minutes a corner) |

`THREADS` (default 8) is pinned so that runs repeat.
