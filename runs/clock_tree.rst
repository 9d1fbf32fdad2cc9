Clock tree
==========

Run 6 is the clock tree of the build (``flow/cts.tcl``, commit ``f073957``), on the placed
database of run 5. The figures below are from ``scripts/clock_tree.tcl``, which takes the late
rising arrival without derates at every register and SRAM clock pin on ``clk``, here on the
placement estimate with clock wires on M5.

Earlier attempts
----------------

Three trees were tried on scratch copies of the placed database before this one.

The stock tree builder, run from the corner pin with the SRAM pins left on the net, put the 17
clock gates, the test clock mux and the SRAMs on a macro tree of its own::

    [INFO CTS-0011]  Clock net "clk" for macros has 28 sinks.

and clocked the flops 345 to 461 ps at SS. With the SRAM pins taken off the net it gave 265 to
341 ps on the flops alone, but only by padding every gate with delay buffers up to the slowest
gated tree: the gates' clock pins arrived at 163 to 235 ps, and the trees below them took up to
150 ps. The slowest were the tunnel check and entry trees, whose root had been pushed from the
centre of their sink box, which lies on tunnel bank 1, to x = 34 um in the service channel::

    clkbuf_0_u_core.u_tunnel_level.check_clk in 202.4 out 230.8 at 35316 87210

A trunk of our own ahead of the stock builder, without ``-clk_nets``, was buffered again net by
net and cost 100 ps. With ``-clk_nets`` the gated trees were not balanced (226 to 386 ps).

Fixes
-----

The tree now has a hub among the gates that drives every gate directly, one tree for each gate
from the tree builder, a branch buffer for the registers on the far side of tunnel bank 1, pads
in front of early gates added one round at a time, and SRAM chains aimed at the middle of the
registers' window (Trent-NHR plan, Clocks).

Two faults of intermediate versions were found by reading the databases, and the clock script
now fails on both. One version fed two SRAMs from the register file's tree, which carries
``reg_clk`` in functional mode. The next fed four SRAM chains from buffers below pipeline clock
gates, so those SRAMs would have missed any access in a cycle where that gate was closed; its
routed database (run 7) showed it as the worst setup path, ending on tunnel bank 0's clock
behind the tunnel entry gate. SRAM chains now start only at buffers ahead of every gate, and the
script was seen to fail on both databases.

Run 7 also showed the register file about 100 ps ahead of the core in scan shift (hold
-32.5 ps at FF on the scan inputs between them), because its tree starts behind the test clock
mux. The mux's ``clk`` input now gets a chain like an SRAM, aimed so that with ``test_mode`` high
the register file arrives in the middle of the core's window (326.0 ps on average against
316.1 ps).

Results
-------

=======  ==============  ==========  =========
Corner   Insertion (ps)  Skew (ps)   Pins
=======  ==============  ==========  =========
SS       340.6           66.2        4,728
TT       267.1           47.9        4,728
FF       232.1           44.8        4,728
=======  ==============  ==========  =========

The latest pin at SS and TT is transport bank 1's clock, at the end of its chain, and the
earliest at SS is adjacency bank 1's, so the chains set the skew on this estimate. The stage
repaired setup at SS and hold at FF with a 10 ps hold margin: setup +20.2 ps, hold +9.9 ps, with
2,606 hold buffers (the platform's HB delay cells freed for this). Before repair, 1,501
endpoints missed hold at all: 997 scan inputs, 462 data inputs and 42 SRAM inputs.

Not run at this stage: extracted parasitics, the shift and BIST modes. The routed figures are in
the routing record.
