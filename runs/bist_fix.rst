Memory BIST across resets, release 1.3
=======================================

Two bench checks added after release 1.2 failed on its RTL (commit ``4dc9d5b``). Both faults sit
in the crossing between the register port and memory BIST, and both were fixed in the RTL, so
release 1.3 is a new layout. Runs 18 and 19, the first two ``make signoff`` runs of the fix,
failed on faults of the flow and of one check, and run 20 rebuilt the routed database, the hold
ECO and the test hand-off from the mended checkout.

Register-port reset during BIST
-------------------------------

``register_reset`` now resets the register port 1,000 cycles into a BIST run and then reads
``STATUS``, writes a start, and commits a service entry while the run goes on. On the old RTL::

    ERROR 14359.8 ns: register 01 reads 00000000, expected 0000000a (mask ffffffff)
    ERROR 14367.8 ns: write of 18 completed without reg_err
    ERROR 14375.8 ns: register 19 reads 00000001, expected 00000000 (mask ffffffff)
    ERROR 54305.0 ns: req_ready low at edge 54306 with a free credit and no commit to take the slot

The register domain saw the run only through its own request, which the reset clears. ``STATUS``
bits 1 and 3 and the busy check that refuses a start read the request, so the start was taken.
In the core the request had fallen and risen again during the run, so at its end the BIST
controller went to idle for one cycle and started a second run. The waiting commit took that
free cycle and was then overwritten by the second run, whose hold is the ``req_ready`` low that
the last line reports.

The fix brings the core's lookup hold (a flop of the BIST state, ``u_core.bist_hold_reg``)
into the register domain through a two-flop synchronizer of its own and ORs it into ``STATUS``
bits 1 and 3 and into the busy check. It is a new crossing, with its row in the plan's crossing
table, its entry in sign-off's crossing list and its bound in ``constraints/func.sdc``.

A review of the fix worked a register-port reset of three cycles that clears a start's request
before the core answers. The first access after that reset must see the hold, two ``reg_clk``
cycles after the start. Under the 4 ns bound that the hold first shared with the acknowledges,
the round trip could take 8 ns, and a scratch simulation with 4.2 ns on that wire accepted a
second start and lost a commit again. The hold's wire now has its own bound of one core cycle,
which keeps the round trip within 6 ns.

Core reset just after BIST
--------------------------

``bist_fail`` now ends with 32 more runs, each with bit 40 of transport bank 1 stuck at 1 and a
core reset 0 to 20 ns after the core raises its acknowledge, in quarter ``reg_clk`` steps at
250 and at 125 MHz. On the old RTL, 15 of the 32 read as passing::

    ERROR 83557.4 ns: BIST_STATUS 00000006, BIST_FAIL 00000000 after a core reset 0 ns after the acknowledge at 250 MHz
    ...
    ERROR 332221.4 ns: BIST_STATUS 00000006, BIST_FAIL 00000000 after a core reset 6 ns after the acknowledge at 250 MHz
    ERROR 954455.4 ns: BIST_STATUS 00000006, BIST_FAIL 00000000 after a core reset 0 ns after the acknowledge at 125 MHz
    ...

The failing offsets were 0 to 6 ns at 250 MHz and 0 to 14 ns at 125 MHz, about two ``reg_clk``
cycles. The core cleared its results at reset, while the register domain, two synchronizer
stages behind, could still see the acknowledge and capture the cleared words. The results now
have no reset and change only at a start, which is what the crossing's exception had assumed.
All 32 runs then read ``BIST_STATUS`` 0x202 and ``BIST_FAIL`` 0x80050000 (the check also
accepts aborted, which none of them gave).

With both fixes the 12 bench runs pass in about 15 s (``bist_fail`` grew from 0.3 s to 10 s), and
coverage (100% of lines and branches) and mutants (30 of 30, 20 of 20 in control logic) stay
as they were.

Clean run after a failing one
-----------------------------

``bist_fail`` clears its stuck bits after the first failing run (transport bank 3, address 10),
runs BIST again and reads ``BIST_FAIL`` during that run and after it, then reloads and releases
the tables. It is the only run in which a passing BIST follows a failing one, so it is what shows
that a start clears the core's first failing address (``bist_pass`` starts from the simulator's
zero). With that clear taken out of ``nhr_bist``, the run fails::

    ERROR 83471.3 ns: register 1a reads 0000000a, expected 00000000 (mask ffffffff)

On the RTL as it stands the 12 runs pass (``bist_fail`` in 4.9 s), and a local CI run on a clean
clone of commit ``6c1d283`` passed coverage (740 of 740 lines, 288 of 288 branches) and mutants
(30 of 30, 20 of 20 in control logic). Run 21 rebuilt the ECO database from a clean checkout of
that commit with ``make eco THREADS=8``, and sign-off's gate-level bench (``signoff run
signoff/nhr_eco.toml --only gatesim``) passed all 24 runs, the 12 on the synthesized netlist and
the 12 on the ECO netlist, each from three random starts and from all ones. No other sign-off
group was run on run 21.

Run 18
------

Run 18 was one ``make signoff THREADS=8`` from a clean checkout of ``d8841f5``. Synthesis gave
22,781 cells (22,762 in release 1.2), and the flow reached GDS with +38.0 ps of setup in func by
its own timer and hold repaired to about +5 ps at FF, and the ECO followed. It failed in four
places:

- ``crossings`` in all three sign-off configurations::

      FAIL  crossings  qualified/u_regs.stage_data*: scan_out[2] takes u_regs.stage_data[*]_reg

  Chain 2's serpentine ended in the register block, on a staging flop, and ``scan_out`` is
  timed on ``clk``. The chains used to end on core flops by chance of their order. Placement
  now moves the last plain core flop of such a chain to its end.
- ``record`` in all three, because the new bound adds two exceptions (18 against 16 recorded,
  and 2,324 excepted endpoints against 2,312). That change is intended, and the record was
  renewed for run 20 (below).
- ``make check-bist-netlist`` read ``STATUS`` in the ``reg_clk`` cycle after the release was
  accepted and found bit 1 still set. ``STATUS`` may follow the core's release by up to three
  ``reg_clk`` cycles (Trent-NHR interface, Register port), so the check now waits three cycles.
- ``make atpg`` did not build, because the machine lacked Debian's ``libcadical-dev``, and the
  replay and the forced faults had no patterns to read.

The other checks of the run passed, among them the floorplan check and the 16 chains of 316 to
317 flops (5,069 in all) with their shift. Its sign-off figures are not carried into the tables,
since the machine that held its build was replaced before they were written down.

Run 19
------

Run 19 was one ``make signoff THREADS=8`` from a clean checkout of ``1595911``, with the chain
ends and the netlist BIST check mended. Every chain now ended on a core flop, and sign-off
crossings passed. Sign-off of the routed database failed setup by less than a picosecond::

    FAIL  slack        53 of 54 items passed, 177 s
        fail setup/func/SS: -0.000662 ns (at least 0), u_core.bist_active_reg/QN to u_core.u_tunnel_bank0.u_ram/wd_in[225]; 1 of 16304 endpoints miss, by 0.000662 ns in all

The path is the BIST select, which fans out through a buffer tree to the input muxes of every
macro. The two last buffers of the tree were BUFx2 cells driving 32 loads each, with 0.28 ns of
slew. The route stage had repaired setup only on the global route's estimate. Its own report
shows what the extracted wires took::

    global route: setup -35.9 ps (TNS -2783.8 ps), hold -0.6 ps (TNS -0.6 ps)
    after repair: setup 6.8 ps (TNS 0.0 ps), hold 9.5 ps (TNS 0.0 ps)
    extracted, func: setup -35.2 ps (TNS -39.2 ps), hold -13.7 ps (TNS -62.4 ps)
    func hold repair: 71 cells changed, 461 nets to route again, setup -11.0 ps (TNS -19.9 ps), hold 5.6 ps (TNS 0.0 ps) before routing

Run 18 had passed sign-off setup after the same steps, so the margin rested on the placement.
The func round on the extracted wires now repairs setup with the global route's 10 ps margin
before it repairs hold. Replayed on run 19's clock-ECO database, that round resized three
cells and reported +20.2 ps before routing, where it had -11.0 ps.

Run 19 was stopped during the ECO, once the fix was known. Before that, its netlist BIST check
passed on the routed database, clean and with the stuck bit (``BIST_FAIL`` 0x80050021, address
33), so the three-cycle wait was seen to serve. The same change also lets the shift with routed
delays and the ATPG with its replay run beside the other checks in ``make signoff``, since run
17 spent 3 h 40 min running them one after another.

Run 20
------

Run 20 is one ``make signoff THREADS=8`` from a clean checkout of ``35fd67b``. The record check
would have failed on the two new exceptions again, so while the flow ran, ``signoff run --only
exceptions --record`` renewed those figures on run 19's routed database, and the run's checkout
was brought to ``8ef7c69``, which changes only ``runs/signoff.csv``, before its sign-off runs
began. The ECO configurations read run 19's routed database in place of an ECO database for
that, since the ECO adds only buffers and both figures follow the constraints and the registers.

The flow came to the same global route as run 19, and the new setup round on the extracted wires
held::

    extracted, func: setup -35.2 ps (TNS -39.2 ps), hold -13.7 ps (TNS -62.4 ps)
    func hold repair: 74 cells changed, 498 nets to route again, setup 20.2 ps (TNS 0.0 ps), hold 5.6 ps (TNS 0.0 ps) before routing

The ECO took hold at FF from +5.0 ps to +12.2 ps in two rounds (726 buffers, 1,498 nets routed
again). The lines that decide the run, from its log::

    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nhr_test: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS (16 chains, 5069 flops, 951 shifts)
    MEMORY BIST PASS (stuck-at-1 on bit 40 of macro 5 at address 33: BIST_STATUS 00000202, BIST_FAIL 80050021, 7 lookups after the release)
    SCAN SHIFT PASS (16 chains, 5069 flops, 951 shifts) with routed delays at FF
    SCAN SHIFT PASS (16 chains, 5069 flops, 951 shifts) with routed delays at SS
    block: test coverage 98.26%, fault coverage 97.06%
    ATPG REPLAY PASS (chain test and 1297 patterns, 414899 vectors, 7054784 bits compared)
    ATPG FAULTS PASS (every DT fault mismatched, no RE fault did; patterns of the RE runs: 100)
    make signoff: wall time 2 h 26 min at THREADS=8
    make signoff: all passed

The ATPG took 1,199 s on one thread and the replay 35 minutes with its build, beside the other
checks. The block coverage meets the 98% that release 1.2 missed by 0.15 points, with 1,297
patterns (691 single-capture, 606 four-pulse) against 1,052. Nothing in the ATPG changed, so the
gain comes from the new netlist and the search it allows, and is small enough that a later
layout could lose it.

After the run, ``signoff run signoff/nhr_test.toml --release -j 6`` on run 20's databases, from
the run's checkout and with its own output folder, applied the release bars::

    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr_test: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 (run 17) against release 1.3 (run 20), on the ECO database where not said otherwise:

==========================================  ====================  ====================
Figure                                      Release 1.2, run 17   Release 1.3, run 20
==========================================  ====================  ====================
Cells, synthesized                          22,762                22,781
Cells, routed before the ECO                27,664                27,886
Hold buffers added by the ECO               719                   726
Cells, routed                               28,383                28,612
Setup at SS, func and bist (ps)             +23.6, +23.6          +22.6, +30.1
Hold at FF, every mode (ps)                 +13.0                 +12.2
Setup at SS before the ECO, func (ps)       +21.6                 +22.6
Hold at FF before the ECO (ps)              +4.5                  +5.0
Clock insertion and skew at SS (ps)         297.4, 56.6           301.1, 61.3
Static IR drop, worst rail (mV)             4.89 at 61.1 mW       4.80 at 61.1 mW
Drop at clock cells, both rails (mV)        9.42                  8.64
SLVT share                                  14.5%                 13.8%
Scan flops                                  5,067                 5,069
Stuck-at test coverage, block               97.85%                98.26%
make signoff wall time                      3 h 40 min            2 h 26 min
==========================================  ====================  ====================

Not run, and weaknesses
-----------------------

- The record of the exceptions was renewed on run 19's database, and for the ECO
  configurations on that database standing in for an ECO database. Run 20's own figures (18 and
  20 exceptions, 2,320 excepted endpoints) lie within the record.
- The register-port reset case of the review's row R19 was worked in a scratch simulation with
  a delay on one wire, not on the routed netlist with its delays. The routed crossing is held to
  its bound by sign-off timing only.
- ``register_reset`` and ``bist_fail`` ran on the synthesized and the ECO netlists in sign-off's
  gate-level simulation, which has no cell or wire delays. The netlist BIST check has no delays
  and no resets during the run either.
