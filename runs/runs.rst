Runs
====

Every run that reached a stage, newest last. Slacks are at SS with 5% OCV and 30 ps of setup
uncertainty, from the flow's own timer (``timing.rpt`` of the stage); hold is at FF once a clock
tree exists. Placement-stage figures rest on estimated wires and on the macros' typical-only
views with a 10% derate, so they are estimates.

=====  ======================  ==========  ======  ======  ======  ========  =====  ===========  =======
Run    What                    Stage       WNS ps  TNS ps  Hold    Overflow  DRC    Area um2     Cells
=====  ======================  ==========  ======  ======  ======  ========  =====  ===========  =======
1      synth, 12 slots         synthesis   +224    0       n/a     n/a       n/a    3,022.5      21,544
2      synth, 14 slots         synthesis   n/a     n/a     n/a     n/a       n/a    3,190.0      22,762
3      place, 12, aspect 1.1   floorplan   n/a     n/a     n/a     n/a       n/a    n/a          n/a
4      place, 12, aspect 1.2   placement   +23.5   0       n/a     0         n/a    20,135       22,174
5      place, 14, aspect 1.2   placement   +15.6   0       n/a     0         n/a    20,331       23,403
6      clock tree on run 5     clock tree  +20.2   0       +9.9    n/a       n/a    n/a          27,219
7      route, first tree       routed      +0.3    0       -3.6    0         0      n/a          n/a
8      route, fixed tree       sign-off    -7.5    -21.1   -26.0   0         0      20,688       27,367
9      rebuilt from floorplan  sign-off    +12.0   0       +3.9    0         0      20,710       27,556
10     new grid, tree, ECO     sign-off    +5.3    0       +5.0    0         0      20,721       27,645
11     make signoff, clean     sign-off    +21.9   0       +1.4    0         0      20,712       27,657
12     make signoff, clean     sign-off    +21.9   0       +1.4    0         0      20,712       27,657
13     hold touch-up, release  sign-off    +21.6   0       +4.5    0         0      20,713       27,664
14     hold ECO on run 13      sign-off    +23.6   0       +13.0   0         0      20,765       28,383
15     make signoff, 1.1       sign-off    +23.6   0       +13.0   0         0      20,765       28,383
16     1.2 test on run 15      sign-off    +23.6   0       +13.0   0         0      20,765       28,383
17     make signoff, 1.2       sign-off    +23.6   0       +13.0   0         0      20,765       28,383
18     make signoff, 1.3 try   sign-off    n/a     n/a     n/a     0         n/a    n/a          n/a
19     make signoff, 1.3 try   sign-off    -0.7    -0.7    +4.7    0         0      20,730       27,896
20     make signoff, 1.3       sign-off    +22.6   0       +12.2   0         0      20,782       28,612
21     make eco, bench check   ECO         +22.6   0       +10.5   n/a       n/a    n/a          n/a
=====  ======================  ==========  ======  ======  ======  ========  =====  ===========  =======

Area is standard cells plus macros as ``report_design_area`` gives it, or as sign-off gives it
from run 8 on; cells are standard cells without taps, end caps and fill (4,254 to 4,500 taps and
end caps). Run 1's slack is from an ideal-clock, wire-free timing of the synthesized netlist.
Run 3 stopped at the floorplan check (placement.rst). Run 5 is the CI flow on commit ``ccfd8d4``
to ``fbdab6a``. Run 6's figures are from placement estimates after repair, run 7's from the
flow's own routed timing (hold at FF, with the shift mode at -32.5 ps), and runs 8 and 9's from
the whole ``signoff run``, worst over the three modes (TNS is the setup misses' total). Run 10
was built with ``make final`` on the cached build, run 11 by one ``make signoff`` from a clean
checkout of ``35a55ee``, run 12 by one ``make signoff`` from a clean checkout of ``2f7219d``, which
rebuilt run 11's database exactly, and run 13, the run of release 1.0, by one ``make signoff``
from a clean checkout of ``0ea67c2``. Run 14 is the hold ECO of release 1.1, built by the steps
of ``make eco`` on run 13's final database and signed off in both configurations from a checkout
with the files of ``10f6d7b``. Run 15, the run of release 1.1, is one ``make signoff`` from a
clean checkout of ``445deb4`` (2 h 32 min on 8 threads). It rebuilt run 13's 1.0 database and
run 14's ECO exactly: the same rounds, buffers and rerouted nets, and every sign-off figure of
both configurations equal to the recorded ones. Run 16 is the development run of release 1.2's
test hand-off on run 15's ECO database: the ATPG, the replay and the sign-off configuration
with the capture mode, each run by hand with the committed scripts. Run 17, the run of release
1.2, is one ``make signoff`` from a clean checkout of ``0ba38b2`` (3 h 40 min on 8 threads). It
rebuilt run 15's databases exactly and repeated run 16's patterns, coverage and replay. Runs 18 to 20 lay out
release 1.3, whose RTL mends memory BIST across resets, each by one ``make signoff`` from a clean
checkout. Run 18 (``d8841f5``) failed sign-off crossings on a scan chain that ended in the
register block, and its figures were lost with the machine that held its build. Run 19
(``1595911``) failed sign-off setup by 0.7 ps and was stopped during the ECO, so its row gives the
routed database before the ECO. Run 20 (``35fd67b``) is the run of release 1.3. Run 21 is
``make eco THREADS=8`` from a clean checkout of ``6c1d283``, built to run sign-off's gate-level
bench on an ECO netlist after ``bist_fail`` gained a clean run (bist_fix.rst). Its figures are
the ECO's own timer after its last round (hold worst over the three modes at FF, 10.5 ps in
shift), since no sign-off timing was run on it.

Records: synthesis.rst (runs 1 and 2), placement.rst (runs 3 to 5), clock_tree.rst (run 6 and
the trees tried before it), routing.rst (runs 7 to 9, with the sign-off runs), views.rst (the
hand-off views of run 9 and how they read back), netlist_sim.rst (scan shift and memory BIST on
run 9's final netlist), closure.rst (runs 10 to 13, with the hold touch-up trial), eco.rst (runs 14 and 15, and the ECO's trials), test.rst (runs 16 and 17), bist_fix.rst
(runs 18 to 21).
