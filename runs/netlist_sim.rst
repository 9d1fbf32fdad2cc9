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

For release 1.1 we also tried the shift bench with an SDF of the routed database, written in
OpenROAD in the shift mode at FF and at SS (``scripts/scan_shift.sh -s FF|SS``,
``make check-scan-shift-sdf``). The script copies the kit models with a time unit of 1 ps,
because Icarus reads SDF values in the unit of the annotated module, and leaves out the 100 ps
flop output delay. Icarus takes the unconditional IOPATH entries and the INTERCONNECT entries.
On release 1.0's database it annotated 47,741 IOPATH entries at FF (44,719 at SS) in 27,664
cells and 65,980 INTERCONNECT entries. It dropped the 55,619 COND entries, whose expressions
Icarus cannot parse, and gave the XOR and XNOR arcs of the LVT and SLVT cells, which have COND
entries alone, one entry spanning them. The macros' clock-to-output arcs, the wires to outputs
that the bench leaves open and every timing check were dropped too. Icarus runs no timing
checks, so such a run catches a race against zero hold time, not the cells' hold values.

Neither run finished. Both had printed nothing after almost four hours of one
core each, so the SDF annotation or the delayed shift itself is too slow in Icarus at this size.
Earlier tries of the same runs stopped on 45 ``Could not find intermodpath!`` errors from wires
to open outputs, which the script now drops. The check is not part of ``make signoff`` and has
not been seen to fail on a bad input (a copy of the FF SDF with 400 ps added on one clock wire
of chain 0 ran no further than the clean run). The scan shift and BIST checks of release 1.1 stay
without delays.

Not covered
-----------

- No delays: glitches on the gated clocks and the test clock mux, and every timing question, are
  left to static timing.
- The fault is a stuck cell on the SRAM model's read at one address of one macro. Stuck pins,
  coupling faults and faults in the other nine macros were not run.
- Scan capture and the BIST runs in shift mode were not simulated.
- The sign-off command's own gate-level runs of the bench (``bist_pass`` and ``bist_fail`` among
  them) use cells built from Liberty. These runs use the kit's Verilog models instead.
