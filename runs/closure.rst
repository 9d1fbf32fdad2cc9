Closure: drop, skew and slew (runs 10 to 13)
============================================

Run 9 left three misses: 16.0 mV at the clock cells against 11.2 mV with both rails added, 93.4 ps
of clock skew at SS against 80 ps, and 73.1 ps of clock slew at TT on one pin against 60 ps. This
record covers the fixes, the power virus that now sets the currents, run 10 (the fixes rebuilt
from the floorplan on the cached build), run 11 (one ``make signoff`` from a clean checkout), the
hold touch-up in scan shift, run 12 (``make signoff`` from a clean checkout without it) and run 13
(``make signoff`` from a clean checkout with it, the run of release 1.0).

Where the drop came from
------------------------

The drop solver that sign-off runs was rerun on run 9's database with the resistance of some
layers cut to a tenth, everything else as sign-off had it (VDD, the old workload's power)::

    as signed off                                 7.89 mV
    M8, M9 and V8, V9 at a tenth                  2.66 mV
    M8 and M9 at a tenth                          2.76 mV
    V7, V8 and V9 at a tenth                      7.21 mV
    M7 to M9 and V7 to V9 at a tenth              2.43 mV
    M5 to M9 and V5 to V9 at a tenth              2.25 mV

So about 5 of the 8 mV were in the M8 and M9 straps themselves, not in the vias or the local
straps. The worst clock cells lie between x = 135 and 152 um and y = 95 and 120 um, in the middle
of the square of bumps at x = 125 and 175 um and y = 75 and 125 um, 27 to 44 um from the nearest
bump of each rail, where the current of the east logic from both sides meets (drop_map_run9.png).
The nearest SRAMs are tunnel bank 1, whose pin edge is about 40 um west, and the transport
column, about 35 um east. Sign-off puts each macro's current at its own supply pins, so the SRAM
current reaches these cells only through the top straps.

The top straps were already as wide as M8 and M9 allow (2.0 um), so their pitch was halved to
6.25 um, at 1.125 um spacing (the wide-metal rule wants 1.0 um). The pairs stay centred on the
bump rows and columns. On run 9's database, with the grid rebuilt and everything else kept:

================================  ==========  ==========  =================
Case                              VDD worst   VSS worst   Clock cells, sum
================================  ==========  ==========  =================
Run 9 grid, workload power        7.89 mV     8.56 mV     16.0 mV
6.25 um top pitch, workload       4.54 mV     4.72 mV     8.9 mV
6.25 um top pitch, virus power    5.73 mV     5.87 mV     11.3 mV
Same, three straps fed a bump     4.43 mV     4.60 mV     8.6 mV
================================  ==========  ==========  =================

M8 and M9 carry no signals, and the added vias from M7 land on M7's power straps, so the denser
top grid takes no routing track from the result or tunnel buses.

The virus raised the power from 53.5 to 60.9 mW on run 9's database (below), which took the
clock cells back over the limit with one strap fed at each bump. Each bump's pad is now taken as
20 um square, which the chip must provide, and sign-off feeds the three straps of the bump's net
that lie wholly under it instead of one. That is a change of the feed model, not of the grid,
and it is stated as a condition in the integration notes.

The power virus
---------------

The power run is now ``virus``: every entry valid, 14 labels on every lookup, groups of 8 and 9
members at both ECMP levels, and each lookup followed by one that reads the complementary entries
in other banks, with commits interleaved. Its SRAM access rates are 0.494 a cycle for the
service, tunnel and adjacency banks and 0.247 for the transport banks, and its read data toggle
at 0.946 against 0.490 in ``workload``. On run 9's database (``signoff run --only power,ir``):

==================  ===============  ==============
Group               workload (mW)    virus (mW)
==================  ===============  ==============
SRAMs               30.9             31.0
Clock network       8.2              8.2
Registers           8.6              12.2
Logic               5.8              9.4
Total               53.5             60.9
==================  ===============  ==============

The SRAM row is what sign-off charges: the fakeram Liberty views' own 2.85 mW an instance plus
the entries in ``[power] macro_mw``, against 18.8 mW from the specification's access figures at
these rates. Every drop figure in this record carries that excess.

Clock skew and slew
-------------------

Run 9's SRAM chain rounds ended on a rebuild that was never measured, and transport bank 1's
chain, rebuilt last, came out 42 ps early on the routed wires. The chains now aim at the
registers' mean, each build is measured, a rebuild keeps its source, and the loop ends on a
measurement. A trial of that version on run 9's placement chose chains of 12 to 14 stages from
the trunk where a short one came within a few ps, so each stage now counts 2 ps in the choice.

The slew miss was not a hold buffer. The tree builder had hung u_core.u_bist.expected_even_q_reg
straight on an upper-level net of the ungated tree, 91 um from its BUFx16f, and ten
accept_index registers likewise 59 to 81 um from theirs (73.1 and 62.9 ps at TT). The tree now
moves any register more than 40 um from its driver to a nearby leaf of the same gate, or puts the
far registers of a net on a new buffer halfway along the wire.

A clock ECO after detailed routing measures each SRAM clock on the extracted wires. A trial on run
9's routed database put five pad buffers in transport bank 1's chain, which had arrived at
209.4 ps, and dropped the last buffer of two late chains; the skew at SS went from 93.4 to 77.9
ps, but the pads took 24 ps each against the 15 ps assumed, and the far-sink moves at that stage
made ten registers 20 ps late. The pads are now sized at 24 ps, and the ECO moves only registers
whose clock slew is near the limit.

Run 10
------

Run 10 rebuilt the block from the floorplan on the cached build, with the new grid, the measured
chain rounds (without the 2 ps a stage yet), the far-sink step and the clock ECO (commits
``98c7371`` to ``1bad7a8``). At the tree, registers and SRAMs spanned 276.9 to 330.8 ps at SS on
the placement estimate, with setup at +20.9 ps and hold at +9.6 ps. Global route used 12.19% of
the tracks (run 9: 12.2%) with no overflow, so the denser top grid cost no routing. The detailed
router ended with 0 violations.

The clock ECO found no register with more than 55 ps of clock slew and moved no far sink. It
took the last buffer off the chains of both adjacency banks, which it measured 3 and 15 ps past
the latest register::

    registers on extracted wires at SS: 245.6 to 297.1 ps, mean 277.2 ps
    u_core.u_adjacency_bank0.u_ram/clk   late at 300.4 ps: last chain buffer dropped, about 279.1 ps
    u_core.u_adjacency_bank1.u_ram/clk   late at 312.1 ps: last chain buffer dropped, about 289.2 ps

Both chains had a single stage, so both SRAM clock pins (25 fF each) landed on the register leaf
that fed the chains, a BUFx8, and the whole ``signoff run`` read the clock slew limit broken there::

    fail slew/func/TT: 86.116 ps (at most 60), u_core.u_bist.mismatch_q[6]_reg/CLK; 7 of 5067 pins over

The ECO now leaves a chain of one stage alone (``f3f4eba``). Everything else in the run passed
but ``record``, which compares with run 9's figures: slack 54 of 54 (setup +5.3 ps at func SS,
hold +5.0 ps at FF), ir (4.85 mV, 0.69%, at 61.2 mW), drc, lvs, gatesim, equiv, crossings and
electrical. The worst setup path runs from ``u_core.bist_active_reg`` through the BIST write-data
select into tunnel bank 0, whose clock came through a 12-stage chain from the first trunk buffer,
so the two clocks shared almost nothing and the reconvergence credit was 6.2 ps.

The own clock check first read 69.7 ps of skew, with transport bank 0's clock at 213.3 ps, and
62.8 ps on the parasitics that the sign-off run extracted, with that clock at 273.1 ps. The SPEF
that the check read was run 9's: ``make final`` does not rebuild the routed SPEF, which only
``make route`` makes, and the run had been made with ``make final``. The check now reads the
sign-off run's parasitics, which always belong to the database it judged. The clock-cell drop read
9.35 mV with both rails added, against 11.2 mV.

Run 11
------

Run 11 is one ``make signoff THREADS=8`` from a clean checkout of commit ``35a55ee`` with an
empty build folder: synthesis to GDS, the views, the whole ``signoff run`` and the own checks, in
2 h 13 min. It carries the chain choice with 2 ps a stage, and its clock ECO ran before the guard
on one-stage chains (``f3f4eba``), which would have made no difference, since the only chain it
shortened (adjacency bank 0) had two stages.

At the tree, registers and SRAMs spanned 268.0 to 322.5 ps at SS on the placement estimate, setup
+20.4 ps and hold +9.5 ps. Global route used 12.15% of the tracks with no overflow and left setup
at +5.5 ps after repair; the detailed router ended with 0 violations. The clock ECO::

    registers on extracted wires at SS: 240.5 to 296.0 ps, mean 277.6 ps
    register clock pins above 55.0 ps of slew at SS: 0
    u_core.u_adjacency_bank0.u_ram/clk   late at 291.1 ps: last chain buffer dropped, about 271.5 ps

Hold repair on the extracted wires changed 48 cells in the functional mode and 590 in scan shift
(2,925 nets routed again, 0 router violations).

The ``signoff run`` inside ``make signoff`` passed every check but two::

    FAIL  clocks       21 of 22 items passed
          fail pending/slew/*/TT: nothing fails under the pending row nhr:clocks:slew/*/TT: remove the row
    FAIL  record       24 of 27 items passed
          fail power_mw: 60.835, recorded as 53.549 (within 1.07)

The slew miss was gone (28.9 ps at TT), so its pending row went, and the figures had moved with
the virus, so they were recorded again by a second whole ``signoff run --record`` on the same
database (see below). The own checks in ``make signoff`` all passed: the four-state reset run,
scan shift through the 16 chains, the SLVT share (14.9%), the clock check (56.6 ps of skew at SS
on the flow's SPEF), the clock-cell drop (9.36 mV), the floorplan check (24 items) and the views
read back. The memory BIST on the netlist and the pictures were added to ``make signoff`` after
``35a55ee``; they ran on run 11's database from the checkout of ``2cc34fb`` with the final
database marked done (``make -o build/nhr/final/nhr_final.odb``), as did the clock check on
sign-off's parasitics. That check read 56.6 ps of skew at SS, 52.3 at TT and 52.4 at FF, and
297.3 ps of insertion at SS, the same as on the routed SPEF, which ``make signoff`` had rebuilt.

==========================  ====================  ======================  ======================
Figure                      Run 9                 Run 10                  Run 11
==========================  ====================  ======================  ======================
Setup, func SS              +12.0 ps              +5.3 ps                 +21.9 ps
Hold, func FF               +4.7 ps               +5.0 ps                 +5.1 ps
Hold, shift FF              +3.9 ps               +5.0 ps                 +1.4 ps
Clock slew, TT              73.1 ps, 2 pins       86.1 ps, 7 pins         28.9 ps
Clock skew at SS (own)      93.4 ps               62.8 ps                 56.6 ps
Clock-cell drop, summed     16.0 mV (workload)    9.35 mV (virus)         9.36 mV (virus)
Worst rail drop             8.56 mV (1.22%)       4.85 mV (0.69%)         4.85 mV (0.69%)
Power                       53.5 mW (workload)    61.2 mW (virus)         60.8 mW (virus)
Global route usage          12.2%                 12.19%                  12.15%
Routed cells                27,556                27,645                  27,657
Wire length                 281,152 um            281,149 um              280,551 um
==========================  ====================  ======================  ======================

Hold in scan shift at FF came out at +1.4 ps, below run 9's +3.9 ps though still met. The worst
paths run from the register file's staging words, clocked through the test clock mux chain, into
the commit engine's tunnel encoder. The shift repair works to a 5 ps margin, but it reads the
parasitics extracted after the clock ECO, before the functional repair changed 48 cells, and
judges the 2,925 nets that it then routes again on their global-route estimate. So it saw these
paths a few ps better than the final wires give. A larger margin for the shift repair, or
another extraction between the two repairs, would keep run 9's margin; either changes the
routing stage, so neither was run in this session.

With the pending row removed, a second whole ``signoff run --record`` on run 11's database, from
the checkout of ``2cc34fb``, recorded the figures in ``signoff.csv`` and gave::

    SIGNOFF PASS nhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The memory BIST on the final netlist (``make check-bist-netlist``, Verilator, no delays) passed
both runs::

    MEMORY BIST PASS (no fault: BIST_STATUS 00000006, BIST_FAIL 00000000, 7 lookups after the release)
    MEMORY BIST PASS (stuck-at-1 on bit 40 of macro 5 at address 33: BIST_STATUS 00000202, BIST_FAIL 80050021, 7 lookups after the release)

The pictures of run 11 are ``layout_run11.png`` (macros, cell density and clock nets),
``congestion_run11.png`` (the router's estimate over the global route) and
``drop_map_run11.png`` (from the record run; IR drop results has the tables).

``signoff run --release`` on the same database, from the checkout of ``58badb8``, compared the
recorded figures and gave::

    PASS  record       40 of 40 items passed
    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run in that session: a ``make signoff`` from a clean checkout of the final commit, which
would be the first to include the BIST netlist run and the pictures and to find the figures
already recorded, and a larger shift hold margin.

Hold in scan shift on the routed wires
--------------------------------------

Run 11's hold report (``hold_repair.rpt``) shows where the shift margin went::

    extracted, shift: setup 1612.4 ps (TNS 0.0 ps), hold -32.5 ps (TNS -2833.3 ps)
    shift hold repair: 590 cells changed, 2925 nets to route again, setup 1585.3 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps) before routing

and the flow's own timing of the routed database then read +0.4 ps of shift hold at FF (sign-off
+1.4 ps). The repair met its 5 ps margin on the global route's estimate of the nets it rerouted,
and the routed wires came out faster. Two fixes were tried on run 11's database, from the step
they change, at 4 threads, and judged by the flow's own timing, one mode and corner a session:

=================================  ============  ==========  ==========  ==========  ===========
Trial                              Cells added   Shift hold  Func hold   Func setup  Nets routed
                                                 FF          FF          SS          again
=================================  ============  ==========  ==========  ==========  ===========
Run 11 as built                    590           +0.4 ps     +5.1 ps     +21.9 ps    2,925
Shift repair margin 10 ps          870           +2.1 ps     +6.4 ps     +18.7 ps    4,325
Touch-up on extracted wires        590 + 9       +4.2 ps     +4.5 ps     +21.6 ps    2,925 + 108
=================================  ============  ==========  ==========  ==========  ===========

The larger margin bought 1.7 ps for 280 more buffers and 3 ps of setup, since the more nets the
repair reroutes, the more of its estimate is wrong. The touch-up (route steps ``hold_extract``
and ``hold_touch``) extracts the routed database after the shift repair and runs the same repair
once more on those wires at the same margin; it changed 9 cells, routed 108 nets again with no
router or antenna violation, and took about 25 minutes at 4 threads. It went into the flow at
``0ea67c2``. The functional hold lost 0.6 ps to the rerouted neighbours; the worst hold of any mode in
the trial, +4.2 ps, is above run 9's +3.9 ps.

Run 12: make signoff of the flow without the touch-up
-----------------------------------------------------

Run 12 is one ``make signoff THREADS=8`` from a clean checkout of ``2f7219d`` with an empty build
folder, started before the touch-up was written. It rebuilt run 11's database exactly (27,657
routed cells, 280,551 um of wire, the same slacks), found the figures already recorded and the
pending list empty, and ended::

    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FOUR-STATE RESET PASS
    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts)
    PASS (6 items)
    PASS clock-drop  worst 9.36 mV at clkbuf_2_2_0_u_core.u_adjacency_level.check_clk (11.70 mV at 1.25 times the power), limit 11.2 mV (14 mV)
    PASS (24 items)
    CHECK VIEWS PASS
    MEMORY BIST PASS (no fault: BIST_STATUS 00000006, BIST_FAIL 00000000, 7 lookups after the release)
    MEMORY BIST PASS (stuck-at-1 on bit 40 of macro 5 at address 33: BIST_STATUS 00000202, BIST_FAIL 80050021, 7 lookups after the release)
    make signoff: wall time 2 h 21 min at THREADS=8
    make signoff: all passed

The six items are the clock check's insertion and skew at SS, TT and FF (297.3, 245.1 and
220.2 ps; 56.6, 52.3 and 52.4 ps), and the 24 the floorplan check's. For 1 h 10 min of it a
second run at 8 threads shared the 15 cores, so the wall time is longer than the run alone
would take. ``signoff run --release`` on its database, from a checkout with ``2f7219d``'s flow
and records, at 4 jobs beside run 13, also gave SIGNOFF PASS (29 passed, record 40 of 40). Run 12
met every target but kept shift hold at +1.4 ps, so it is a fallback, not the release.

Run 13: the make signoff of release 1.0
---------------------------------------

Run 13 is one ``make signoff THREADS=8`` from a clean checkout of ``0ea67c2`` (the touch-up) with
an empty build folder. Up to the shift repair it rebuilt run 11's database exactly; the touch-up
then changed the same 9 cells as the trial and routed 108 nets again with no router or antenna
violation::

    extracted, shift: setup 1581.5 ps (TNS 0.0 ps), hold 1.3 ps (TNS 0.0 ps)
    shift hold repair: 9 cells changed, 108 nets to route again, setup 1581.5 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps) before routing
    antenna violations after routing the touch-up: 0
    router violations after routing the touch-up: 0

The record check passed against run 11's recorded figures, and the run ended::

    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FOUR-STATE RESET PASS
    SCAN SHIFT PASS (16 chains, 5067 flops, 951 shifts)
    MEMORY BIST PASS (no fault: BIST_STATUS 00000006, BIST_FAIL 00000000, 7 lookups after the release)
    MEMORY BIST PASS (stuck-at-1 on bit 40 of macro 5 at address 33: BIST_STATUS 00000202, BIST_FAIL 80050021, 7 lookups after the release)
    PASS slvt  4116 of 27664 standard cells are SLVT (14.9%, limit 32.0%), LVT 8064, RVT 15484; 544208 taps, end caps, fill and decap cells not counted
    PASS (6 items)
    PASS clock-drop  worst 9.36 mV at clkbuf_2_2_0_u_core.u_adjacency_level.check_clk (11.70 mV at 1.25 times the power), limit 11.2 mV (14 mV)
    PASS (24 items)
    CHECK VIEWS PASS
    make signoff: wall time 2 h 53 min at THREADS=8
    make signoff: all passed

Run 12 at 8 threads, then sign-off runs at 4 and 6 jobs, shared the 15 cores with it for most of
its time, which made it slower than run 11 alone (2 h 13 min). A second whole
``signoff run --record`` on its database, from a checkout with the same flow, wrote its figures
into ``signoff.csv`` and gave::

    SIGNOFF PASS nhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same database, from the checkout of ``447215f`` (the release
records), at 8 jobs, compared the new record and gave::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ====================  ======================
Figure                      Run 12                Run 13
==========================  ====================  ======================
Setup, func and BIST SS     +21.9 ps              +21.6 ps
Hold, func and BIST FF      +5.1 ps               +4.5 ps
Hold, shift FF              +1.4 ps               +4.5 ps
Clock slew, TT              28.9 ps               28.9 ps
Clock skew at SS (own)      56.6 ps               56.6 ps
Clock-cell drop, summed     9.36 mV               9.36 mV
Worst rail drop             4.85 mV (0.69%)       4.85 mV (0.69%)
Power                       60.83 mW              60.84 mW
Routed cells                27,657                27,664
Wire length                 280,551 um            280,556 um
DRC stock markers           162,682               162,689
==========================  ====================  ======================

Setup and hold are non-negative in every mode at every corner, and above run 9's +12.0 and
+3.9 ps. The IR results, the drop map and the layout and congestion pictures of release 1.0
(``layout_run13.png``, ``congestion_run13.png``, ``drop_map_run13.png``) come from this run.
