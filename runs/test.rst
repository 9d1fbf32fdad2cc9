Test hand-off of release 1.2
============================

Releases 1.0 and 1.1 shift the 16 chains on the netlist, but nothing measured what the chains
test. Release 1.2 adds the block's stuck-at patterns, their coverage and a timed capture cycle on
the 1.1 netlist, with no layout change. Run 16 is the development run of these pieces on run 15's
ECO database and netlist, each step run by hand with the committed scripts. Run 17 is the release
run, one ``make signoff`` from a clean checkout (Release run, below).

Patterns and coverage
---------------------

``make atpg`` runs ``atpg/nhr_atpg`` on ``build/nhr/eco/views/nhr.v`` with its chain file, one
thread and seed 1. The faults are single stuck-at faults on every pin of every logic cell (fill,
taps, end caps and decap left out, the tie cell in) and on every port bit, collapsed by
equivalence. The first attempt treats the macros as black boxes: random patterns, simulated 64
at a time, then a SAT test (CaDiCaL, 2,000 conflicts a call) for each fault left, with each new
test simulated against all the others, then reverse-order compaction. The second attempt loads
the chains once and gives four capture pulses, with the macros behaving as their models in
``tb/models`` (a read returns the word as it was before the pulse, an unwritten word reads X).
It first justifies write-then-read setups for each bank, then runs SAT on the faults left under
those setups (3,000 calls in all). Run 17's summary follows, and run 16's differed from it only
in its times. ``runs/atpg_summary.txt`` holds the summary of the newest run of ``make atpg``::

    class  uncollapsed  collapsed  meaning
    DT          183123     109048  detected
    PT            1748       1607  possibly detected
    TI              17         17  tied
    BL             123         98  blocked by test mode
    RE             265        220  redundant
    UU            1876        938  unused
    AU            2262       1815  ATPG untestable (needs a macro)
    ND              10         10  not detected
    AB               0          0  aborted
    all         189424     113753
    block: test coverage 97.85%, fault coverage 96.67%
    chip:  test coverage 71.44%, fault coverage 70.58% (133690 detected, 85419 collapsed)
    run time 1610.2 s, 1 thread, seed 1

==============================  ==============  ==============  ==========
Attempt                         Block test      Chip test       Patterns
==============================  ==============  ==============  ==========
1, macros as black boxes        84.44%          71.44%          708
2, with four-pulse sequences    97.85%          71.44%          708 + 344
==============================  ==============  ==============  ==========

The block figure misses the specification's 98% by 0.15 points, about 280 faults. A second run
gave a byte-identical STIL file and fault list. Another setting of the second attempt (1,000
conflicts a call with 4,000 calls) gave 97.84%, and one with two setups a fault was stopped when
it was about to pass the one-hour time-out. The
chip figure is a fault simulation of the same patterns with every input but the test and scan
ports unknown in capture, and no output but ``scan_out`` observed. No ATPG run was made under
those conditions, and with the resets unknown the macros stay disabled, so the second attempt
adds nothing there.

What is left, from the summary's 20 largest groups:

- the macros' read side: logic behind ``rd_out`` that needs a known read word, most of all the
  BIST compare trees, which need a word that differs from the BIST background in one bit, and the
  bank selects, which need both banks of a level read with different words (about 2,800 faults);
- logic seen only at macro inputs (about 420 faults);
- check registers whose stuck scan enable loads an unknown ``rd_out`` in the chain test (about
  430 faults, possibly detected);
- the macros' clock pins (228 faults), which memory BIST covers and scan cannot observe.

A test-mode bypass around each macro and an XOR tree of each macro's inputs into one scan cell
would close most of them; the summary bounds the coverage with both at 99.87%. The cheapest
bypass takes ``rd_out`` from the macro's own ``wd_in`` while ``test_mode`` is high, so that the
read side sees in the same capture cycle what the write side drives, with no new flops (a scan
register for each bit would add 974). ``make dft-estimate`` prices that change on run 15's ECO
database at SS, from each macro pin's routed slack, load and slew, with a probe cell at that load
(``runs/dft_estimate.txt``)::

    bypass muxes (AO22x2, one a rd_out bit)         974
    select buffers (BUFx4f, one per 16 muxes)        61
    XOR2 cells of the observation trees            1070
    observation scan flops (one a macro)             10
    in all                                         2115

That is 7.5% more cells than the routed 28,383. The SRAM read paths have +267.6 ps or more at
SS, and a mux costs a bit 42.7 to 104.1 ps in RVT (25.7 to 67.5 ps in SLVT) at its routed load,
so the worst read path falls to +193.4 ps (tunnel bank 1, ``rd_out[5]``; +220.4 ps with the mux
in SLVT) and no bit goes negative. The taps add 1.9 fF to each input net and 2.4 fF to each
``wd_in`` net, which costs the worst write path 3.2 ps (tunnel bank 0, ``wd_in[194]``, +65.2 to
+62.0 ps). Hold only gains from both. Since the macros have a typical-only timing view, these
slacks are estimates. The layout cost is not priced: each tunnel macro gets about 540 of the new
cells, which must sit by its pin edge, where the widest buses already run. The change is an RTL
change and a new layout, a release of its own.

Replay and forced faults
------------------------

``scripts/atpg_replay.sh`` turns the STIL file into vectors (``scripts/stil_vectors.py``) and
replays them on the ECO netlist in Verilator with the kit's cell functions and the macros'
models, through the scan ports exactly as the file says: every load, unload and capture cycle,
the chain test first, X bits not compared. Verilator builds the netlist in 4 to 10 minutes and
replays about 1,000 patterns in under an hour; Icarus compiles in seconds but ran a 10-pattern
cut of the first pattern set 13 times slower, about 5 hours for a whole set, and reads X from
the macros, so the make targets use Verilator.

The good replay of run 16's pattern set (the script as ``make atpg-replay`` runs it, one core)
passed with no
mismatch::

    TIME build (verilator): 576.4 s
    TIME replay (verilator, vectors 0 to 336202): 3340.3 s
    ATPG REPLAY PASS (chain test and 1052 patterns, 336203 vectors, 5574252 bits compared)

For the cross-check, 200 faults that the ATPG calls DT and 50 that it proved RE are drawn with
seed 1450 and each forced on its cell pin (the pin alone, apart from the other loads of its
net) in a run of its own (the script as ``make atpg-faults`` runs it, with 5 jobs, 54 minutes)::

    FAULTS DT: 200 forced, 200 mismatched; RE: 50 forced, 0 mismatched; 0 runs failed
    FAULTS the first mismatch of a DT fault was at scan_out for 198 and at an output port for 2
    TIME fault runs: 2852 s in all, 4.2 s a DT fault, 261.2 s an RE fault
    ATPG FAULTS PASS (every DT fault mismatched, no RE fault did; patterns of the RE runs: 100)

Of the 200 DT faults, 57 are called detected by the chain test, 26 by a four-pulse sequence and
117 by a single-capture pattern. A DT run stops at its first mismatch, so for the two faults
first seen at ``res_stack`` it was not checked whether they also upset an unload bit. Each RE
fault ran over the chain test and the first 100 patterns, not over the whole set.

The replay's checks were each seen to fail on the small case in ``tests/cases/atpg_replay``
(``make atpg-replay-cases``, in CI): a flipped unload bit, a flipped chain-test bit, a chain link
turned into a buffer in the netlist, a clock gate's enable called DT, a detected fault called RE,
a wrong pattern index and a pattern index that does not exist. The ATPG's own cases
(``make atpg-tests``, in CI) each compare a small netlist's classes, chains or unload values
with the known answer, and each is also run against a wrong answer that must miss: a redundant
fault, a fault blocked by test mode, a fault behind a macro, a fault that a four-pulse sequence
detects, an inverting chain link, an unload, and a cell that the ATPG does not model.

Capture timing
--------------

No mode of 1.0 or 1.1 timed the capture pulse. ``constraints/capture.sdc`` is the shift mode's
SDC with ``scan_en`` held at 0 instead of 1: both clocks at 10 ns, ``test_mode`` at 1, so every
flop is on ``clk``, the clock gates are open through their test pin and the reset synchronizers
are bypassed, and every port timed against ``clk`` with 40% of the period outside the block. It
has no exception. ``signoff/nhr_test.toml`` adds the mode to the three of ``signoff/nhr.common.toml`` on the 1.1
database, with 1.1's frozen table and goals, a hold goal of +10 ps in capture, and a crossing
entry for the two resets, which the tester drives in capture.

Before sign-off we timed capture at FF on run 15's routed database as the routing stage left it
(hold repair done, before the ECO), next to func and shift, with ``eco/hold_paths.tcl`` and the
ECO's handling of the clock gates' test pin extended to capture in a scratch copy. Capture's
worst 40 endpoints and its endpoint counts under each slack were exactly shift's. Both modes put
every flop on ``clk``, and the library's scan flop times hold on D and SI whatever ``scan_en``
holds, so the capture paths (the register port's flops into the core's synchronizers, the reset
bypass, the chain links) are shift's, which the flow and the 1.1 ECO already repair. Nothing
failed only in capture, so no ECO was needed.

``signoff run signoff/nhr_test.toml --record`` on run 15's databases::

    PASS  crossings    11 of 11 items passed, 481 s
    PASS  frozen       7 of 7 items passed, 184 s
    PASS  slack        72 of 72 items passed, 439 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS nhr_test: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=================  ==============  ==============  ==============
Slack              func            shift           capture
=================  ==============  ==============  ==============
Hold at FF         +13.0 ps        +13.0 ps        +13.0 ps
Hold at TT         +17.5 ps        +17.5 ps        +17.5 ps
Hold at SS         +24.1 ps        +22.8 ps        +22.8 ps
Setup at SS        +23.6 ps        +1,552.7 ps     +1,552.7 ps
=================  ==============  ==============  ==============

The run was made from a copy of the project outside the checkout, so the lock had nothing to be
compared with there, and ``signoff run --only lock`` in the checkout passed on its own. The record
was not judged because this run wrote it (the ``nhr_test`` rows of ``runs/signoff.csv``). A first
run, with the 1.1 database as its own frozen start, stopped frozen with an error ("frozen.start
is the final layout itself") and record with no rows, and passed every other check with the same
figures; the configuration now starts from the 1.0 database, as 1.1's does.

Release run
-----------

Run 17 is one ``make signoff THREADS=8`` from a clean checkout of ``0ba38b2``, with ``build/``
linked to an empty folder. It rebuilt release 1.0 and the 1.1 ECO exactly as run 15 did (28,383
cells, 280,996 um of wire, hold +13.0 ps at FF, setup +23.6 ps at SS, 4.89 mV of drop) and then
ran what release 1.2 adds. The lines that decide it, from its log::

    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nhr_test: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts) with routed delays at FF
    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts) with routed delays at SS
    TIME replay (verilator, vectors 0 to 336202): 1607.3 s
    ATPG REPLAY PASS (chain test and 1052 patterns, 336203 vectors, 5574252 bits compared)
    FAULTS DT: 200 forced, 200 mismatched; RE: 50 forced, 0 mismatched; 0 runs failed
    TIME fault runs: 1000 s in all, 1.9 s a DT fault, 141.3 s an RE fault
    ATPG FAULTS PASS (every DT fault mismatched, no RE fault did; patterns of the RE runs: 100)
    make signoff: wall time 3 h 40 min at THREADS=8
    make signoff: all passed

The ATPG wrote byte for byte the STIL file and fault list of run 16 (equal MD5 sums), and
``runs/atpg_summary.txt`` differs only in its phase times. Its time varies from run to run
(1,610 s here, 2,802 s in run 16), so its time-out is now two hours instead of one.
The good replay took 29 minutes with its build (1 h 5 min in run 16), and the forced faults ran
8 at a time.

After the run, ``signoff run signoff/nhr_test.toml --release -j 6`` from the same checkout, on
run 17's databases and with its own output folder, applied the release bars::

    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr_test: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run, and weaknesses
-----------------------

- The RE faults are replayed over the chain test and the first 100 patterns only, because one
  fault over every pattern costs a whole replay.
- The replay is a two-state, zero-delay simulation with 100 ps on flop outputs. Unknown values
  become 0, so a detection that depends on an unknown can match by chance, and each DT fault run
  starts at its own pattern's load, not from the state that the pattern before it left.
- The ATPG classes some stuck scan enables as detected by the chain test from a shift simulation
  with random scan values, not from the flush of an unknown state. On a small case
  (``tests/cases/atpg_replay/chain_test_possible.v``) it calls ``u_second.stage[2]_reg/SE SA0``
  detected, and the replay does not see it. The case stays in the replay's cases as a listed
  miss. On the block the 57 drawn faults that the chain test is said to detect all showed in the
  replay, but the classification is not mended.
- A fault without a test in the second attempt stays AU, PT or ND and is never called
  redundant, since four pulses and unknown macro contents bound the search. Its undecided SAT
  calls (793) are not counted as AB.
