Integration notes
=================

``nhr`` is the next-hop resolver that the chip places eight times, once per packet pipe. It is a
flat ASAP7 block of 185.112 x 221.130 um with ten SRAM macros, clocked at 1.0 GHz from the spine
at its southwest corner. The behaviour at the ports is specified in Trent-NHR interface, and the
floorplan, power grid and clock tree are described in Trent-NHR plan. These notes describe
release 1.3 (commit ``8ef7c69``). Its RTL mends memory BIST across resets, so the block was laid
out anew by the flow of release 1.0, then given the hold ECO of release 1.1 on its routed
database and the stuck-at patterns of release 1.2. Figures come from run 20, the one ``make
signoff`` from a clean checkout that built and signed off all three, and from the views written
from its ECO database.

Changes in release 1.3
----------------------

Software sees two changes, both in memory BIST (Trent-NHR interface, Memory BIST and Resets).
``STATUS`` bits 1 and 3 follow the core's lookup hold, so a register-port reset during a run no
longer hides the run or lets a second start through. A core reset just after a run no longer
clears its result, so a failing macro can no longer read as passing.

The ports, the pin placement and order, the outline and the power grid come from unchanged
scripts and are as in release 1.2, so a chip floorplan and spine built for 1.2 take 1.3. The
netlist, the SPEF, the GDS, the timing models and the order of the scan chains are new, and so
are the stuck-at patterns, which the tester must take again.

The ECO adds 726 hold buffers in free sites and routes only their nets. Every other cell,
the pins and the clock tree stay as routed, which sign-off's frozen check confirms against the
routed database. Hold at FF rises from +5.0 ps to +12.2 ps in every mode, and setup at SS is
+22.6 ps in func and +30.1 ps in bist. The block keeps that hold inside itself because flat timing of a top
in this kit has read hold inside a block 4 to 6 ps worse than the block alone. Flat timing of the
chip through the block is still good practice before tape-out, but the block does not depend on
it.

Hand-off views
--------------

``make eco-views`` writes every view of the release from the ECO database into
``build/nhr/eco/views``, each kind in an openroad session of its own (``flow/views.tcl``), as
``make views`` does for the routed database before the ECO into ``build/nhr/views``. ``make check-views`` then reads them back as
the chip team would (``scripts/check_views.sh``).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Contents
     - Made by
   * - ``nhr.gds``
     - layout, with the SRAMs as empty cells (the kit's macros ship no layout)
     - copy of the final GDS, streamed by KLayout
   * - ``nhr.lef``
     - abstract with signal pins on their edges, VDD and VSS as their M8 and M9 straps, and
       obstructions over the whole core on M1 to M9
     - ``write_abstract_lef -bloat_occupied_layers``, with the M8 straps added from the database's
       special wires, since the tool gives the supplies their M9 straps only
   * - ``nhr.v``
     - scan-inserted netlist, without fill and taps
     - ``write_verilog`` of the final database
   * - ``nhr.spef``
     - extracted parasitics
     - copy of the routed SPEF
   * - ``nhr_SS.lib``, ``nhr_TT.lib``, ``nhr_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF
     - ``write_timing_model``, one corner a session, from ``func.sdc`` without its port driver
   * - ``func.sdc``, ``shift.sdc``, ``bist.sdc``
     - constraints of the three modes, self-contained
     - the mode's SDC read on the routed block at SS, TT and FF, with sourced files inlined and
       reference pins written out
   * - ``nhr_pins.txt``
     - pin order
     - from the database's block terminals
   * - ``nhr_scan_chains.txt``
     - scan chains
     - traced from the database, SI to QN, and compared with the chains as stitched

The timing models are written from the functional mode only, so scan shift and BIST are timed
with the netlist, the SPEF and their SDC. The constraints need nothing from the project or the
sign-off tools. Their port delays name the register clock pin nearest the mean arrival as
``-reference_pin``, so they are meant for the block's netlist and not for the models. Read with
the netlist and SPEF in sta at SS (``make check-views``, run 20), they give +22.6 ps of setup slack in ``func``, +30.4 ps in ``bist`` and +1,597.3 ps
in ``shift``, against +22.6, +30.1 and +1,597.3 ps at sign-off, which extracts its own parasitics.

Pins
----

Every signal pin is one shape on the block's edge, 0.4 um deep and 0.024 um wide on M4 and M5 or
0.032 um wide on M6 and M7. ``nhr_pins.txt`` lists each one with its edge, layer, centre and its
order along the edge, counted from the edge's south or west end. There are no pins on the north
edge.

=====  ====  ==========  ================  ===============================================
Edge   Pins  Layers      Span (um)         Ports
=====  ====  ==========  ================  ===============================================
west   142   M4, M6      y 3.0 to 93.3     ``req_*``, on M6 where they cross service bank 0
south  114   M5, M7      x 3.0 to 114.9    ``clk`` and ``reg_clk`` on M7, and on M5 the
                                           resets, ``reg_*``, ``scan_en``, ``test_mode``
                                           and the scan pins
east   480   M6          y 3.0 to 218.1    ``res_*``
=====  ====  ==========  ================  ===============================================

Clocks
------

``clk`` enters on M7 at x = 3.024 um on the south edge, next to the southwest corner, where the
spine taps in. Its tree is the block's own, so the spine only has to deliver the edge to that pin in
time with the neighbours. The chip balances its spine against the block's insertion delay, which is
the latest clock arrival at a register or SRAM clock pin:

======  ==================  ==================  =================
Corner  Own clock check     Timing model        Skew (own check)
======  ==================  ==================  =================
SS      301.1 ps            291.1 ps            61.3 ps
TT      241.3 ps            234.7 ps            50.6 ps
FF      215.9 ps            211.4 ps            50.3 ps
======  ==================  ==================  =================

The own check (``make check-clock-tree``, run 20) reads the sign-off run's parasitics without
derates. The model column is the clock tree path of ``clk`` in ``nhr_*.lib``, which a chip-level
timer adds on its own. The limits are 350 ps of insertion and 80 ps of skew at every corner.

``reg_clk`` runs at 250 MHz, asynchronous to ``clk``, and enters on M7 at x = 6.032 um. It must not
run slower than 125 MHz, because the core holds its reset flag for 32 core cycles, which covers
the register domain's synchronizer round trip only down to that rate.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low, may be asserted
asynchronously and must last at least three cycles of their own clock, with the clock running,
because each is synchronized inside the block on both edges and then applied synchronously.

At power-up both are held low with both clocks running, and they can be released in either order,
since each domain handles a reset of the other (Trent-NHR interface, Resets). ``req_ready`` rises
within four cycles after ``rst_n`` rises. Software should then wait until ``STATUS`` bit 0 reads 0
before it commits an entry or starts BIST, because both complete with ``reg_err`` while the core's
reset flag is up, which is at least 32 core cycles after ``rst_n`` rises. The header editor must be
reset with the core domain, since credits in flight are forgotten on both sides. In scan shift
both resets are held high.

Port timing
-----------

The budgets below are the time outside the block, from the constraints in ``constraints/``, counted
from the mean clock arrival at the block's registers. Every input may change right at that edge
(``-min 0``). Every port is driven by a BUFx2 and loaded with 4 fF.

============================================  =============  ===============  ===============
Ports                                         Clock          func and bist    shift (100 MHz)
============================================  =============  ===============  ===============
``req_valid``, ``req_service``, ``req_key``   ``clk``        400 ps           4 ns
``req_ready``                                 ``clk``        400 ps           4 ns
``res_*`` results                             ``clk``        500 ps           4 ns
``res_credit``                                ``clk``        500 ps           4 ns
``reg_req``, ``reg_we``, ``reg_addr``,        ``reg_clk``    1.8 ns           4 ns on ``clk``
``reg_wdata``
``reg_ack``, ``reg_err``, ``reg_rdata``       ``reg_clk``    1.8 ns           4 ns on ``clk``
``scan_in``, ``scan_en``, ``test_mode``       ``clk``        400 ps           ``scan_in`` 4 ns
``scan_out``                                  ``clk``        400 ps           4 ns
``rst_n``                                     ``clk``        400 ps           4 ns
``reg_rst_n``                                 ``reg_clk``    1.8 ns           4 ns on ``clk``
============================================  =============  ===============  ===============

In shift every register is on ``clk``, so the register-port pins are timed on it too, and
``scan_en`` and ``test_mode`` are held high. Each reset pin reaches only the first stage of its
synchronizer in func and bist, where it is bounded to one cycle of its clock and has no hold
check. The header editor must return each credit within 16
cycles of its result, and the 48 credits cover the 22-cycle latency bound with that return time.

The models time the ports against the ``clk`` pin rather than the mean arrival. With every port
timed edge to edge against that pin, ``nhr_SS.lib`` reads 454.5 ps of setup slack and -185.9 ps of
hold slack (``make check-views``, run 20). The hold figure reflects the insertion delay seen from the pin, so the chip's registers
that talk to the block must be clocked from the spine in balance with the block's own.

Power
-----

Bumps sit over the block on a 50 um pitch, with centres at (25 + 50i, 25 + 50j) um from the block
origin, VDD where i + j is even and VSS where it is odd. The block holds 16 of them, eight on each
rail, at i and j from 0 to 3. Each bump lands on the M9 strap of its own net that runs through its
footprint. The block takes a bump pad to be 20 um square, and the chip must make it at least
that, so that three M9 straps of the bump's own net lie wholly under it: the one centred 1.56 um
from the bump centre (west for VDD, east for VSS) and those 6.25 um either side. Sign-off feeds
the grid at three points on each of these straps, 6 um apart, and nowhere else. M8 and M9 carry
only VDD and VSS, as 2.0 um strap pairs at a 6.25 um pitch, and all of them are pins in
``nhr.lef``.

In the power virus run 20 drew 61.1 mW at TT (0.70 V), which is 87.3 mA a rail, or about
10.9 mA a bump on average. At 1.25 times that power, where the drop limit of 21 mV a rail applies,
it is 109.1 mA a rail and about 13.6 mA a bump. These figures are estimates, because 31.0 mW of
them is SRAM power from the fakeram views (see Known limits). With the SRAMs at the 18.8 mW that
their access rates give, the block would draw about 49.0 mW. The worst drop is 4.80 mV a rail and
8.64 mV at a clock cell with both rails added; the figures and the worst instances are in IR drop
results.

Test
----

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high and both resets held high. The
16 chains run from ``scan_in[k]`` to ``scan_out[k]`` and hold 316 or 317 flops each, 5,069 in all.
``nhr_scan_chains.txt`` lists each chain's ports, length and flops in order from ``scan_in``. It is
traced from the final database, through the port and hold buffers on the links, and checked
against the order that placement stitched. The library's scan flop has only an inverted output,
so each flop inverts the data that it passes on. No link between flops inverts in run 20, and the
file marks any that would.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The patterns follow the protocol of Trent-NHR interface (Test mode): ``test_mode`` high
throughout, each load of the 16 chains (317 cycles at 100 MHz, ``scan_en`` high, both resets
high) overlapping the last unload, then one capture cycle with ``scan_en`` low, or four for the
patterns that write a macro word and read it back. In capture every flop is on ``clk`` (the test
clock mux takes the register port's flops off ``reg_clk``, which is held low), the clock gates
are open through their test pin, and the bypassed reset synchronizers put ``rst_n`` and
``reg_rst_n`` straight onto the synchronous resets of their domains.

``make atpg`` writes ``nhr_stuck_at.stil`` (IEEE 1450: signals, the chains with the inversion of
each link, the timing, the load, unload and capture procedures, and the expected values with X
where a value is not to be compared) and ``nhr_stuck_at_faults.txt`` (each fault's class) into
the release's views folder, and a summary into the run records. On release 1.3's netlist
(run 20) the set is the chain test and 1,297 patterns, 691 with one capture cycle and 606 with
four, 414,899 tester cycles or 4.1 ms at 100 MHz. The patterns replay without a mismatch on
the netlist, and 200 detected faults drawn from the fault list each show in the replay when
forced into the netlist (run 20).

==================================================  ===============  ===============
Stuck-at coverage, release 1.3 netlist (run 20)     Test coverage    Fault coverage
==================================================  ===============  ===============
Block: every port driven and strobed                98.26%           97.06%
Chip: no wrapper, only the test and scan ports      71.80%           70.92%
==================================================  ===============  ===============

The faults are single stuck-at faults on every pin of every logic cell, 190,230 in all (113,854
after collapsing). The block figure meets the specification's 98% by 0.26 points. The faults
left are on the macros' read side (their outputs are unknown to the tester until a word has been
written in the same pattern), on logic seen only at macro inputs, and on the macros' clock pins.
A test-mode bypass around each macro and observation flops on its inputs would close most of
them, and that DFT change would be a new layout. The chip figure needs a wrapper, or the chip's own chains around
the block, to reach the block's.

The chip must provide ``test_mode``, ``scan_en``, ``clk`` at 100 MHz for shift and for each
capture pulse, and a path from the tester or its compression logic to the 16 ``scan_in`` and
``scan_out`` ports. For the block figure it must also drive the block's inputs and observe its
outputs in capture, with both resets under the tester's control. ``signoff`` times the capture
cycle as its own mode (``capture``, 10 ns): hold is +12.2 ps at FF, +14.9 ps at TT and +14.8 ps
at SS, as in shift, and setup +1,597.3 ps at SS. The tables are undefined after a test, so
software reloads them as after memory BIST.

Transition-delay (at-speed) patterns are not provided. The block has no on-chip clock controller
that could give a launch and capture pair at 1 GHz, so delay faults are open at the block level
and are the chip's to cover.

Memory BIST needs no tester pins and runs through the register port. The registers are specified
in Trent-NHR interface (Register port, Memory BIST). A run goes as follows:

1. Write 1 to ``BIST_CONTROL`` (0x18) bit 0. The block stops accepting lookups, lets those already
   accepted finish, and runs March C- on all ten macros at once.
2. Poll ``BIST_STATUS`` (0x19) until bit 1 (done) or bit 3 (aborted by a core reset) is set,
   about 41,000 core cycles later. With done, bit 2 shows a pass and bits 13:4 a fail for each
   macro.
3. On a fail, ``BIST_FAIL`` (0x1A) gives the first failing macro in bits 19:16 and its address in
   bits 10:0. Macros 0 and 1 are the service banks, 2 and 3 the tunnel banks, 4 to 7 the
   transport banks and 8 and 9 the adjacency banks.
4. The tables now hold test patterns. Commit the entries again while lookups are still held, then
   write 1 to ``BIST_CONTROL`` bit 1 to release lookups.

A start while a commit is busy waits until the commit is done. A start while the core is in reset,
and a release before BIST is done, complete with ``reg_err``.

Known limits
------------

- The SRAMs have only typical timing views, so every corner uses them with a 10% derate. Paths
  through the SRAMs, in the models as in the netlist timing, are estimates.
- The fakeram Liberty views charge about 2.85 mW to every instance whatever its access rate (3.01
  and 3.25 mW for the tunnel banks). The block's power, the currents above and the drop are therefore
  estimates, and high ones.
- The GDS has empty SRAM cells, so the chip's DRC and LVS must treat them as black boxes by their
  LEF, as the block's sign-off does.
- ``nhr.v`` has no supply ports. The supplies are the LEF's VDD and VSS pins.
- The memory BIST run on the final netlist has no delays. The scan shift with the routed SDF
  passes at FF and SS on release 1.3's database, but Icarus runs no timing checks, so it shows
  races against zero hold and not the library's hold values (Scan shift and memory BIST on the
  final netlist, in the run records).
- The block takes each bump pad to be at least 20 um square (Power).
