Integration notes
=================

These notes are for the chip team that places ``nhr`` eight times, once per packet pipe. The
behaviour at the ports is specified in Trent-NHR interface; the floorplan and power grid are
described in Trent-NHR plan.

Clocks and resets
-----------------

``clk`` is tapped from the spine at the block's southwest corner and runs at 1.0 GHz. The
specification holds the block's insertion delay to at most 350 ps and its skew to 80 ps, counting
the macros' clock pins, so that neighbours on the spine can be balanced against it. ``reg_clk``
runs at 250 MHz, asynchronous to ``clk``. It must not run slower than 125 MHz, because the core
holds its reset flag for 32 core cycles, which covers the register domain's synchronizer round
trip only down to that rate.

Both resets may be asserted asynchronously and must last at least three cycles of their own
clock. They are synchronized inside the block. The header editor must be reset with the core
domain, since credits in flight are forgotten on both sides.

Port timing
-----------

The constraints in ``constraints/`` are the block's budgets, measured from the mean clock
arrival at the block's registers:

=====================  ==============================  ====================
Ports                  Outside the block               Modes
=====================  ==============================  ====================
``req_*``              400 ps                          func, bist
``res_*``              500 ps                          func, bist
``reg_*``              1.8 ns of the 4 ns period       func, bist
other ports, shift     40% of the clock period         all
=====================  ==============================  ====================

Every port is driven by a BUFx2 and loaded with 4 fF in the constraints. The header editor must
return each credit within 16 cycles of its result; the 48 credits cover the 22-cycle latency
bound with that return time.

Test
----

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high and both resets held high.
There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The library's scan flop has only an
inverted output, so each flop inverts the data it passes on; the chain order, written by the
placement stage, lists every flop so that a tester can account for it. Memory BIST is started and
read through the register port (interface, Memory BIST) and needs no tester pins.

Hand-off views
--------------

``make views`` builds every view from the committed files and puts them in ``build/nhr/views``:

==========================  ===========================================================
File                        Contents
==========================  ===========================================================
``nhr.gds``                 layout, with the SRAMs as empty cells (the kit's macros ship
                            no layout)
``nhr.lef``                 abstract with pins and obstructions
``nhr.v``                   scan-inserted netlist of the final database
``nhr.spef``                extracted parasitics of the final database
``nhr_SS.lib`` and others   timing model at SS, TT and FF, each written in a session of
                            its own from constraints without a driving cell
``func.sdc`` and others     constraints of the functional, shift and BIST modes
==========================  ===========================================================

The pin order follows the floorplan: requests on the west edge, results on the east edge, the
register port, test and scan pins on the south edge, and ``clk`` and ``rst_n`` at the southwest
corner. The timing models rest on the SRAMs' typical-only views with a 10% derate, so paths
through the SRAMs are estimates.
