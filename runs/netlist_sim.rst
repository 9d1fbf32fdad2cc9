Scan shift and memory BIST on the final netlist
===============================================

Both simulations run on the netlist that OpenROAD writes from run 9's final database
(``build/nhr/final/nhr_final.odb``, 27,556 cells and ten macros). Scan shift is
``make check-scan-shift`` (``scripts/scan_shift.sh``, Icarus Verilog 13.0). Memory BIST is
``make check-bist-netlist`` (``scripts/bist_netlist.sh``, Verilator 5.046), which runs the bench
``tests/cases/bist_netlist_tb.sv`` twice from one build.

Settings
--------

Both runs are zero-delay, and no SDF is annotated. The cells are the kit's RVT Verilog models,
copied for the LVT and SLVT names, and the macros in the BIST runs are the models in
``tb/models``, which write the whole word. The only delay is 100 ps on every flop and latch
output. The clock tree's buffers have no delay, so without it a flop behind a deeper branch
takes the new bit of the flop before it. Verilator did exactly that on two kit flops in a small
test, where Icarus happened to give the old bit. The flow writes no SDF, Verilator reads none,
and Icarus drops the kit flops' conditional clock-to-output paths (``sorry: ifnone with an
edge-sensitive path is not supported``), so delays would have been partial at best. Timing is
left to static timing in sign-off.

The BIST runs use Verilator because Icarus cannot compile the SRAM models' package
(``nhr_tb_pkg``): it rejects unpacked array parameters, associative arrays, arrays of queues and
package functions called as statements. The Verilator build uses ``--timing``, ``-O1`` and
``--output-split-cfuncs 1000``, because the default ``-Os`` build had not compiled its first unit after
13 minutes, and a ``-O0`` build ran at 93 ns of simulated time per second (7.5 minutes a run).

In BIST ``test_mode`` and ``scan_en`` are low. The register port's clock passes the test clock
mux, which synthesis made from an AO21 (``reg_clk & !test_mode | clk & test_mode``), so its kit
model is the Liberty function. The 17 clock gates are ICGx4_ASAP7_75t_SL. The kit model opens a
latch on ENA or SE while CLK is low and gives GCLK = CLK and the latch, which is the Liberty
statetable and ``state_function : "CLK & IQ"``. The script checks both texts for every clock gate
in the netlist before it builds.

Runs
----

The bench resets both domains, reads ``ID``, starts BIST through the register port and polls
``BIST_STATUS`` every 256 core cycles. After BIST it offers one lookup, reloads four chains of
entries (service 256 to 259, tunnel 64 to 67, transport 512 to 515, adjacency 288 to 291, which
touch every bank) and one invalid service entry by commits, and checks that the lookup waits for
the release. It then checks seven results against values written by hand from the entry formats
(Trent-NHR interface, Entries): five forwards of depth 5 and one miss. In the fault run bit
40 of transport bank 1 (macro 5) reads 1 at address 33.

======================  =====================  ============  ============  =========  =========
Run                     Expected               BIST_STATUS   BIST_FAIL     Lookups    Wall time
======================  =====================  ============  ============  =========  =========
scan shift              16 chains shift        n/a           n/a           n/a        4 min 34 s
BIST, no fault          done, pass             00000006      00000000      7 correct  85 s
BIST, stuck bit         done, fail macro 5     00000202      80050021      7 correct  94 s
======================  =====================  ============  ============  =========  =========

The BIST runs share one build of 6 to 7.5 minutes on three threads and run side by side, so
``make check-bist-netlist THREADS=3`` took 9 min 7 s on the shared machine (7 min 55 s in an
earlier run of the script alone). The lines::

    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts)
    BIST_STATUS 00000006 after 41036 core cycles
    MEMORY BIST PASS (no fault: BIST_STATUS 00000006, BIST_FAIL 00000000, 7 lookups after the release)
    BIST_STATUS 00000202 after 41036 core cycles
    MEMORY BIST PASS (stuck-at-1 on bit 40 of macro 5 at address 33: BIST_STATUS 00000202, BIST_FAIL 80050021, 7 lookups after the release)

The 41,036 cycles count from the start write to the poll that saw done, against 40,960 cycles of
march on the 2,048-word service banks.

The check seen to fail
----------------------

Two copies of the netlist break one macro's compare in the BIST controller, made with the sed
scripts in ``tests/cases``: ``bist_compare_always_fails.sed`` ties the D pin of macro 9's
mismatch flop high, and ``bist_compare_never_fails.sed`` ties macro 5's low. Each was given as
``BIST_NETLIST``, and ``make check-bist-netlist`` failed. With macro 9 always failing, both
runs failed::

    ERROR 41123 ns: BIST_STATUS 00002002, expected 00000006
    ERROR 41131 ns: BIST_FAIL 80090000, expected 00000000
    MEMORY BIST FAIL (no fault: 2 errors)
    ERROR 41123 ns: BIST_STATUS 00002202, expected 00000202
    ERROR 41131 ns: BIST_FAIL 80090000, expected 80050021
    MEMORY BIST FAIL (stuck-at-1 on bit 40 of macro 5 at address 33: 2 errors)

With macro 5 never failing, the clean run passed and the fault run failed::

    ERROR 41123 ns: BIST_STATUS 00000006, expected 00000202
    ERROR 41131 ns: BIST_FAIL 00000000, expected 80050021
    MEMORY BIST FAIL (stuck-at-1 on bit 40 of macro 5 at address 33: 2 errors)

The script also fails when a tool, the database or a tb/models model is missing, when Verilator
cannot build, when a run passes its time-out, or when a run prints no pass line.

Scan shift with routed delays
-----------------------------

``scripts/scan_shift.sh -s FF|SS`` (``make check-scan-shift-sdf`` runs both corners side by
side) writes an SDF of the routed database and its SPEF in OpenROAD, in the shift mode, and
runs the same bench with ``$sdf_annotate``. The kit models are copied with a time unit of 1 ps,
because Icarus reads SDF values in the unit of the annotated module, and without the 100 ps flop
output delay. Icarus takes the unconditional IOPATH entries and the INTERCONNECT entries. The
55,619 COND entries, whose expressions Icarus cannot parse, are dropped, and the XOR and XNOR
arcs of the LVT and SLVT cells, which have COND entries alone, get one entry spanning them. The
macros' clock-to-output arcs, the wires to outputs that the bench leaves open and every timing
check are dropped too. Icarus runs no timing checks, so the run catches a race against zero
hold time, not against the cells' hold values.

Why the release 1.1 runs never finished
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.1 both corners printed nothing in almost four hours of one core each. We took
the run apart on run 15's clock-tree database (``nhr_cts.odb``), with the netlist that the script
writes from it (27,001 cells and 4,500 taps) and an SDF at FF from placement-estimated
parasitics (30.5 MB as written, 11.4 MB after the filter, 48,976 IOPATH and 65,317
INTERCONNECT entries). Each phase ran on one core under a ``timeout``, with at most two runs
side by side.

=========================================  ==============  ===========  ============
Phase                                      Wall time       Peak memory  Output
=========================================  ==============  ===========  ============
Kit models alone, compile (606 cells)      0.4 s           49 MB        775 B
Kit models alone, vvp of an empty top      0.0 s           7 MB
Every cell type once, compile and vvp      4.8 s, 2.3 s    327 MB       27 MB
Netlist without SDF, compile               8.8 s           979 MB       97 MB
Netlist without SDF, vvp load              8.6 s           437 MB
Netlist without SDF, 20 shifts             1.2 s more      437 MB
Annotation, 6,750 cells' IOPATH only       16.7 s          437 MB
Annotation, 13,500 cells' IOPATH only      41.4 s          437 MB
Annotation, all 48,976 IOPATH only         133 s           437 MB
Annotation, 8,164 INTERCONNECT only        50 s            439 MB
Annotation, 16,329 INTERCONNECT only       101 s           440 MB
Annotation, whole SDF                      500 s           450 MB
951 shifts after IOPATH only               458 s           437 MB       PASS
951 shifts after the whole SDF             101 s           450 MB       16 chains X
=========================================  ==============  ===========  ============

The cell models, their specify blocks and primitives cost seconds, and so does the netlist
without delays. Annotation is the phase that grows. Icarus finds every CELL instance and every
INTERCONNECT pin by a linear search of the top scope, so an INTERCONNECT entry costs about
6 ms here, and a cell's IOPATH entries cost more the further down the scope its instance sits.
The SDF's size matters only through its entry count.

That search explains the four hours. The netlist written from a routed database holds 571,872
instances, 544,208 of them fill and tap cells without pins, so the top scope is 18 times larger.
On run 15's final database the annotation read its SDF at 955 bytes a second against 12 to 16 kB
a second on the clock-tree netlist. That rate gives 1.8 hours for the INTERCONNECT entries, and
the cells, scaled by the size of the scope, add about 0.7 hours, so the annotation alone takes
about 2.4 hours on an idle core, and longer with both corners and the sign-off runs sharing the
machine. The three-hour time-out could not end it either, because vvp acts on SIGTERM only
between events and ``$sdf_annotate`` is a single call. A ``kill -TERM`` on that run was ignored,
and it took SIGKILL to stop it.

The last row of the first table shows a second fault, which would have failed the run once it
got past the annotation. Icarus 13 scales every INTERCONNECT delay by the time unit of the last
scope that it compiled, which is one of the bench's (1 ns), and not by the netlist's 1 ps. Every
wire was 1,000 times too long. The 16.5 ps wire to the SE pin of
``u_core.snapshot_counters[76]_reg``, for example, held that pin at X for the first 16.5 ns. The
IOPATH delays sit in the cells' own scopes and were right, which is why the run with IOPATH
entries alone passed.

The script now leaves the fill and tap cells out of the netlist copy for Icarus, compiles a copy
of the bench with a unit of 1 ps, and sends SIGKILL a minute after SIGTERM. Its time-out (``-t``,
3 hours by default) reports whether the annotation had finished. Run 15's final database, one
core a run, FF and SS side by side (the annotation time is from the failing run below, which ran
alone):

==============================  ============================  =================
Run 15, final database          Before                        After
==============================  ============================  =================
Instances given to Icarus       571,872                       27,664
Annotation at FF                about 2.4 h (extrapolated)    517 s
Whole script, FF                stopped by hand after 851 s   1,274 s, PASS
Whole script, SS                not run                       1,258 s, PASS
Peak memory                     1.9 GB                        1.1 GB
==============================  ============================  =================

The after runs annotated 47,741 IOPATH entries at FF (44,719 at SS) in 27,664 cells and 65,980
INTERCONNECT entries, with shift hold at +4.2 ps at FF and +13.8 ps at SS in OpenSTA::

    SDF annotation gave 0 errors and 0 warnings
    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts) with routed delays at FF
    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts) with routed delays at SS

The same script on run 15's hold ECO database (``nhr_eco.odb`` and its SPEF, 28,383 cells,
542,704 fill and tap cells left out) annotated 48,460 IOPATH entries at FF (45,438 at SS) and
66,699 INTERCONNECT entries and passed at both corners, in 1,372 s at FF and 1,346 s at SS. A
full shift of the 16 chains with routed delays therefore takes 21 to 23 minutes on one core,
about 9 to 10 minutes of it annotation.

The SDF check seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~

We gave the script a copy of the FF SDF of run 15's final database, made with
``tests/cases/scan_shift_sdf/late_clock_leaf.awk``, which adds 300 ps to the clock wire of
``u_core.snapshot_counters[93]_reg``, position 100 of chain 0. That flop and position 99 hang
off the same leaf (``clkbuf_leaf_35_clk_tap_net``), and OpenSTA gives the link between them
+15.8 ps of hold slack at FF (28.6 ps from CLK to QN, 0.1 ps of wire, 4.9 ps of library hold).
The note in that folder gives the commands. The run took 1,248 s and failed on chain 0 alone::

    FAIL chain  0: 316 flops, 96011 of 201296 bits wrong, first: scan_out after 316 shifts is 1, expected 0
    PASS chain  1: 317 flops, 201930 bits checked
    SCAN SHIFT FAIL (1 of 16 chains)

Not checked with delays
~~~~~~~~~~~~~~~~~~~~~~~

- Icarus runs no timing checks, so a link fails here only when its data changes before the
  late clock edge. A link that misses the library hold time by less than that still passes.
- The COND entries are lost, so each arc takes its unconditional delay (or the span of its COND
  entries for XOR and XNOR), and the macros' outputs have no delay.
- The 1 ps copy of the bench works around Icarus 13's choice of scope. The script checks the
  bench's unit and its single delay, but cannot see which scope Icarus takes. The clean runs,
  which fail with X when the wires are 1,000 times too long, are what show it right.
- Release 1.1's ``make signoff`` (run 15) ran only the zero-delay shift. ``make signoff`` runs the
  shift with routed delays on the ECO database from the next release on.

Not covered
-----------

- No delays: glitches on the gated clocks and the test clock mux, and every timing question, are
  left to static timing.
- The fault is a stuck cell on the SRAM model's read at one address of one macro. Stuck pins,
  coupling faults and faults in the other nine macros were not run.
- Scan capture and the BIST runs in shift mode were not simulated.
- The sign-off command's own gate-level runs of the bench (``bist_pass`` and ``bist_fail`` among
  them) use cells built from Liberty. These runs use the kit's Verilog models instead.
