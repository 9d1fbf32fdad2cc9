Hold ECO of release 1.1
=======================

Release 1.0 left hold at FF at +4.5 ps in every mode. Flat timing of a top in this kit has read
hold inside a block 4 to 6 ps worse than the block alone, so we add the margin inside the block
instead of asking the chip for it. Release 1.1 is a hold ECO on the routed 1.0 database. The RTL
and the flow scripts of 1.0 are unchanged, so ``make`` still rebuilds the 1.0 database exactly,
and the ECO (``eco/``) starts from that database and writes its own database, GDS and views.

Paths found
-----------

``make hold-paths`` lists the 20 worst hold endpoints of each mode at FF on the extracted 1.0
database (``eco/hold_paths.tcl``, the kit's FF views, one mode a session). The excerpt is
committed with the run records as ``hold_paths_1.0.txt``. The worst of every mode is the same path::

    func at FF: 20 worst hold endpoints (database nhr_final.odb)
    slack ps  launch clock    capture clock   end class     start -> end
        4.55  clk             clk             register (D)  u_core.service_hash[9]_reg/QN -> u_core.u_tunnel_level.read_hash[9]_reg/D

It is a core register-to-register path through one inverter, from the service level's entry
gate branch to the tunnel level's read gate branch, which is clocked 31 ps later. Neither
``scan_en``, ``test_mode`` nor the BIST select lies on it, so sign-off read the same 4.548 ps in
func, bist and shift. That confirms the guess of one path that no case analysis touches. In
shift our own timing puts a port path 0.3 ps below it (``req_key[104]`` into
``accept_key[104]_reg``, 4.21 ps), which sign-off's shift run does not list among its worst.

The endpoints under 12 ps fall into four classes (func and shift at FF, 1.0):

==========================  ======  ======
Class                       func    shift
==========================  ======  ======
Register data (D)           121     255
Scan chain link (SI)        185     249
Synchronizer                1       5
SRAM input                  2       2
All                         309     511
==========================  ======  ======

Every class sits at +4.5 to +6 ps for the same reason. The route stage repairs hold with a
5 ps margin, in func and then in shift, and then once more in shift on the extracted wires (the
touch-up of 1.0). Each repair lifts the endpoints under 5 ps to just over 5 ps and leaves the
rest. The functional repair judged its buffers' nets on the global route's estimate, and the
routed wires took up to 0.5 ps back from the few paths that ended nearest the margin. The shift
repair did the same with up to 4 ps (the touch-up record of 1.0: +5.0 ps before routing, +1.3 ps
after), which the touch-up put back to 5 ps on the extracted wires. Port paths in shift (request
keys and ``scan_in``) have a minimum input delay of zero at the registers' mean clock arrival and
were repaired to the same margin.

Repair on the routed wires
--------------------------

``make eco`` runs ``eco/run_eco.sh`` on the 1.0 final database. A round extracts the routed
wires, repairs hold in func, bist and shift, one mode a session with SS and FF loaded, routes the
new nets and extracts again. It is judged on that extraction, one mode and one corner a session,
as sign-off times them. The repair inserts buffers only (``repair_timing -hold``, with sizing, pin
swaps and Vt swaps off) and keeps 19 ps of setup on any path that it buffers. Fill comes out before
the first repair and goes back after the route. The cells of the release are locked while the
legalizer places the new buffers, and each new buffer keeps one site free on either side. A
session fails if any cell of the release moved or changed size, or if a buffer landed on a clock
net. Only the new buffers' nets lose their wires.

The detailed router stopped once in every trial on the same pin, in its second optimization
pass::

    [ERROR DRT-1231] Pin u_core.transport_stack\[33\]_reg/D does not have access point

That flop's D net was not touched by the ECO, and the flop abuts a hold buffer of release 1.0 on
its east side. As the kit notes advise, the route is tried again from the same database with the
nets of the cells within 1 um of that flop routed again too (30 nets). That route finished with
no router or antenna violation, and later rounds route those nets from the start. An earlier
trial also rerouted the nets of every cell within 0.5 um of a new buffer (3,924 nets in func
alone), as the route stage of 1.0 does, and stopped on the same pin, so the ECO routes only what
changed.

Rounds
------

Each line is one repair session or one judged extraction of ``rounds.rpt``. Hold is the worst
at FF and setup the worst at SS, from the ECO's own timing on the extracted wires, which read the
1.0 database exactly as sign-off did in func (+4.55 ps hold, +21.55 ps setup)::

    round0: func hold 4.55 setup 21.55; bist hold 4.55 setup 21.55; shift hold 4.21 setup 1581.55;
    func repair: 465 buffers added (0 abutting a cell), 926 nets to route, hold 13.00 ps at FF, setup 20.85 ps at SS before routing
    bist repair: 4 buffers added (0 abutting a cell), 7 nets to route, hold 13.00 ps at FF, setup 20.85 ps at SS before routing
    shift repair: 236 buffers added (0 abutting a cell), 470 nets to route, hold 13.00 ps at FF, setup 1554.54 ps at SS before routing
    round1 route try 1: no access point for u_core.transport_stack\[33\]_reg/D
    1 cells with a blocked pin: 30 nets around them routed again
    routed: 0 router violations, 0 antenna violations
    round1: func hold 9.81 setup 21.79; bist hold 9.81 setup 21.79; shift hold 9.62 setup 1552.67;
    func repair: 11 buffers added (0 abutting a cell), 22 nets to route, hold 13.00 ps at FF, setup 20.97 ps at SS before routing
    bist repair: 1 buffers added (0 abutting a cell), 2 nets to route, hold 13.00 ps at FF, setup 20.97 ps at SS before routing
    shift repair: 2 buffers added (0 abutting a cell), 4 nets to route, hold 13.00 ps at FF, setup 1552.67 ps at SS before routing
    1 cells with a blocked pin: 30 nets around them routed again
    routed: 0 router violations, 0 antenna violations
    round2: func hold 13.00 setup 23.56; bist hold 13.00 setup 23.56; shift hold 12.01 setup 1552.67;

=====  ======  =======  ===========  ===========  ===========  =============  ===========
Round  Margin  Buffers  Nets routed  Hold func    Hold shift   Setup func SS  Setup shift
=====  ======  =======  ===========  ===========  ===========  =============  ===========
1.0    --      --       --           +4.55 ps     +4.21 ps     +21.55 ps      +1,581.55 ps
1      13 ps   705      1,403 + 30   +9.81 ps     +9.62 ps     +21.79 ps      +1,552.67 ps
2      13 ps   14       28 + 30      +13.00 ps    +12.01 ps    +23.56 ps      +1,552.67 ps
=====  ======  =======  ===========  ===========  ===========  =============  ===========

BIST reads as func in every line. Round 1 met its margin on the estimate and lost up to 3.4 ps
to the routed wires. It left one register input under 10 ps in func (``res_rewrite[11]``,
9.81 ps), one endpoint in shift (9.62 ps), and a few chain links, register inputs and an SRAM
input at 12.2 to 12.9 ps, so the second round added only 14 buffers and met the goal.

A second round at a 15 ps margin was also tried on round 1's database. It added 470 buffers and
lifted every endpoint but one to 14.1 ps or more, but the route made that one chain link
(``accept_key[125]_reg`` into ``service_hash[4]_reg/SI``) 3 ps faster, to 9.09 ps, worse than
round 1. A wide second round moves more wires than it mends, so the driver repeats the 13 ps
margin, which touches only the endpoints that the last route left short, and keeps the best
round.

The trials ran as two calls of the driver, round 1 on run 13's final database and round 2 on
round 1's database with the blocked pin carried over, which are the steps that one
``make eco`` takes.

Sign-off
--------

Both configurations were run on run 14's databases from a scratch checkout with the files of
``10f6d7b``: ``signoff/nhr.toml`` on the 1.0 database and ``signoff/nhr_eco.toml`` on the ECO
database, whose ``[frozen]`` table starts from the 1.0 database. The 1.0 configuration, now read
through the shared settings file, gave what run 13 gave::

    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run of the ECO configuration, with ``--record``, passed every check but ``frozen``,
and that only because its exception for fill matched nothing: the placement item does not count
fill cells. Every kept item was unchanged::

    FAIL  frozen       7 of 8 items passed, 340 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL nhr_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The exception was taken out (``940a147``) and the whole run repeated::

    PASS  frozen       7 of 7 items passed, 364 s
    PASS  slack        54 of 54 items passed, 431 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS nhr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures against release 1.0 (sign-off, every mode; own checks on the same databases):

==============================  ===================  ===================
Figure                          1.0 (run 13)         1.1 (run 14)
==============================  ===================  ===================
Hold at FF, every mode          +4.5 ps              +13.0 ps
Hold at TT, func and shift      +9.9, +9.0 ps        +17.5, +17.5 ps
Setup at SS, func and BIST      +21.6 ps             +23.6 ps
Setup at SS, shift              +1,581.5 ps          +1,552.7 ps
Clock slew at TT                28.9 ps              28.9 ps
Clock insertion, SS (own)       297.3 ps             297.4 ps
Clock skew, SS (own)            56.6 ps              56.6 ps
Clock-cell drop, both rails     9.36 mV              9.42 mV
Worst rail drop                 4.85 mV (0.69%)      4.89 mV (0.70%)
Power (virus)                   60.84 mW             61.10 mW
SLVT share                      14.9%                14.5%
Routed cells                    27,664               28,383
Wire length                     280,556 um           280,996 um
DRC stock markers               162,689              162,720
==============================  ===================  ===================

Frozen against 1.0: ports, pins, pin order, outline, clock tree, placement and logic show
0 changes, with 719 cells added, none removed, resized or moved, and 1,495 nets rerouted. The
added cells are all BUFx2 in RVT. Scan shift through the 16 chains, memory BIST on the ECO
netlist (clean and with one stuck bit), the four-state reset run, the floorplan check and the
views read back all passed. ``make hold-paths`` on the ECO database (``hold_paths_1.1.txt``) puts
the worst endpoint at 13.0 ps in func and bist, a chain link, and at 12.0 ps in shift, a port
path, which our own timing reads 1 ps below sign-off.

Release run
-----------

Run 15 is the run of release 1.1: one ``make signoff THREADS=8`` from a clean checkout of
``445deb4``, with ``build/`` pointing at an empty folder. It built 1.0 to GDS and its views, then
the ECO and its views beside the 1.0 sign-off run, then signed off both configurations and ran
every own check on the ECO database, in 2 h 32 min::

    SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: wall time 2 h 32 min at THREADS=8
    make signoff: all passed

The ECO repeated run 14 line for line in ``rounds.rpt``, the router's retry included::

    round1 route try 1: no access point for u_core.transport_stack\[33\]_reg/D
    round2: func hold 13.00 setup 23.56; bist hold 13.00 setup 23.56; shift hold 12.01 setup 1552.67;
    ECO done after 2 rounds: worst hold 12.01 ps at FF in round2.odb

Every sign-off figure of both configurations equals the one recorded from runs 13 and 14, so
``signoff.csv`` is unchanged, and the record check passed 40 of 40 in each. The ECO again added
719 buffers and rerouted 1,495 nets, hold at FF is +13.0 ps in every mode, setup at SS +23.6 ps
in func and bist, the worst rail drops 4.89 mV, the clock cells 9.42 mV, and the routed block
has 28,383 cells. The worst hold endpoints of ``make hold-paths`` are those of
``hold_paths_1.1.txt``. The four-state reset run, scan shift through the 16 chains, memory BIST
on the netlist, the SLVT share, the clock tree, the clock-cell drop, the floorplan check and the
views read back and compared with 1.0's all passed.

Not run
-------

Run 15 ran the scan shift and memory BIST checks without delays. The scan shift with routed
delays was run afterwards on run 15's final and ECO databases, with the script's fix for the
cause that had kept it from finishing, and passed at FF and SS on both (Scan shift and memory
BIST on the final netlist, Scan shift with routed delays).
