Trent-NHR plan
==============

Trent-NHR resolves the next hop of a packet for one 600 Gb/s pipe of a provider edge router. A
lookup brings a service index and a 128-bit flow key and walks four tables in a fixed pipeline:
service label, tunnel (SR policy or labeled unicast), transport LSP and adjacency. Each level can
push labels and names the entry of the next level, directly or through an ECMP group whose member
is picked by a flow hash. The label stack is merged on the way, and the result leaves on the east
edge under credits. Software stages entries through a slow register port and commits each one as
a slot in the lookup stream. The block is built flat as one level, ``nhr``, in ASAP7 at 1.0 GHz.

The behaviour at the ports and registers is specified in Trent-NHR interface. This document
covers how the block is built and why its sizes are what they are.

Pipeline
--------

Every lookup visits all four levels, so the latency is the same for every lookup. Edge numbers
count clock edges after the request is accepted (edge 0). At each level the macro address is
registered one cycle before the macro samples it, so the wire to the macro pins and its hold
buffers have a whole cycle.

====  ====================  ===================================================================
Edge  Stage                 Work
====  ====================  ===================================================================
0     accept                service index and key registered, credit taken
1     service read          service macro samples (bank = index bit 0); flow hash registered
2     service check         read data of the selected bank and its syndrome registered
3     service entry         corrected entry; stack holds the service label
4     tunnel read           tunnel macro samples (bank = pointer bit 0)
5     tunnel check          256-bit read and its 9-bit syndrome registered
6     tunnel entry          corrected 247-bit entry
7     tunnel merge          tunnel labels appended; transport member address (ECMP) registered
8     transport read        transport macro samples (bank = address bits 1:0)
9     transport check       read and syndrome registered
10    transport entry       corrected entry; transport labels appended
11    adjacency address     adjacency member address (ECMP) registered
12    adjacency read        adjacency macro samples (bank = address bit 0)
13    adjacency check       read and syndrome registered
14    adjacency entry       corrected entry; adjacency label appended; status decided
15    result                stack reversed to top first with TC, S and TTL; output register
====  ====================  ===================================================================

The latency is 15 cycles against the bound of 22. The seven spare cycles are the reserve for
timing fixes, and the tunnel path (edges 4 to 7) has first call on them.

The stack is kept bottom first while it grows, so each level appends at the current depth: the
tunnel's ten labels land at offset 0 or 1, the transport's two at offsets 0 to 11 and the
adjacency label at 0 to 13. The stack registers hold ``LABEL_SLOTS`` labels of 20 bits, and a
push beyond them only marks the lookup for the slow path. These registers and the result register
are what ``LABEL_SLOTS`` scales.

ECMP picks member ``base + ((h * (n + 1)) >> 8)`` for a group of ``n + 1`` members, with ``h`` an
8-bit slice of the flow hash. This spreads flows evenly without a divider: the product of an
8-bit and a 5-bit number is one small multiplier per level, in a stage of its own.

Tables
------

All tables use single-port macros with one access a cycle. A lookup reads one bank per level and
the other banks of that level stay disabled. Each word is protected by an extended Hamming code,
check bits above the data. Entry layouts and the code are in the interface's Entries section.

=========  =====================  =======  ==================  =================
Table      Macros                 Entries  Access rate         Power at the rate
=========  =====================  =======  ==================  =================
service    2 x fakeram7_2048x39   4,096    0.5 a cycle a bank  2.5 mW a bank
tunnel     2 x fakeram7_256x256   512      0.5 a cycle a bank  4.0 mW a bank
transport  4 x fakeram_256x64     1,024    0.25 a cycle a bank 0.75 mW a bank
adjacency  2 x fakeram_256x64     512      0.5 a cycle a bank  1.5 mW a bank
=========  =====================  =======  ==================  =================

The rates are those of the power virus (``virus``), which alternates the banks of every level
from one lookup to the next: 0.494 a cycle for a service, tunnel or adjacency bank and 0.247 for
a transport bank. The power is the access power of the requirements (5, 8 and 3 mW) times the
rate, 18.8 mW for all ten macros.

Updates and ordering
--------------------

A commit crosses from the register domain as a four-phase handshake: a request level and an
acknowledge level, each through a two-flop synchronizer. The core captures the staged words, the
table and the index, computes the check bits in the next cycle and then takes a slot at the accept
stage. The slot travels with the lookups and writes the whole word when it reaches its table's
read edge. Lookups ahead of it have read the old word by then, and lookups behind it read the
new one at least one cycle after the write, so no bypass is needed. The word itself waits in the
commit engine, so the pipeline carries only a tag for the slot.

The core raises the acknowledge after the write. The register side stalls every staging, commit
and BIST control write while the request or the synchronized acknowledge is high, so the staged
words, table and index are stable whenever the core can capture them. They have no reset, so a
register-domain reset cannot change them under a capture.

One commit takes about 40 core cycles end to end: two synchronizer crossings each way (about 20
cycles at the register clock's 4 ns), capture and encoding (2), the wait for the slot (up to 1),
the walk to the adjacency write (12) and the register accesses. Staging a tunnel entry takes nine
register writes of at least two ``reg_clk`` cycles each, so software cannot commit more often
than about once every 110 core cycles. Commits therefore take under 1% of the slots.

The handshake and the ordering were model-checked before the RTL of the commit path was written
(Trent-NHR models).

Resets and modes
----------------

Each reset is synchronized on both edges by a two-flop synchronizer of its own clock and applied
synchronously to every other flop, because the library's scan flops have no asynchronous reset.
The synchronized reset also gates ``req_ready``, ``reg_ack`` and every macro enable directly, so
they are low from the cycle before the first reset edge.

A core reset alone must be seen by the register domain, which then completes a busy commit with
error. At the minimum of three core cycles the synchronized reset lasts about 3 ns, shorter than
a ``reg_clk`` period, so the core holds a flag from its reset until the register domain mirrors it
back, and at least 32 core cycles after the reset ends. Those 32 cycles cover a round trip through
both synchronizers at ``reg_clk`` periods up to 8 ns, so an acknowledge from before the reset can
never clear the flag of a new one.

In scan shift (``test_mode`` and ``scan_en`` high) every flop is on ``clk`` at 100 MHz: the test
clock mux puts the register port's flops on ``clk``, clock gates are opened through their test
pin and the reset synchronizers are bypassed. There is one clock, so the chains need no lockup
latches. The ``bist`` mode is the functional one with the BIST select held active, so that the
BIST paths into the macros are timed at 1.0 GHz.

Crossings
---------

=================================  ==============  ===============================================
Signal                             Scheme          Reason
=================================  ==============  ===============================================
``rst_n``, ``reg_rst_n``           reset           outside pins, two-flop synchronizer each
commit, BIST, snapshot requests    synchroniser    levels from the register domain
commit, BIST, snapshot acks        synchroniser    levels from the core
BIST lookup hold                   synchroniser    level from the core, kept through a reg reset
core reset flag and its ack        synchroniser    levels, one each way
staging words, table, index        qualified       stable while the commit request or ack is high
snapshot clear                     qualified       stable while the snapshot request is high
snapshot counters and last error   qualified       stable while the snapshot ack is high
BIST results                       qualified       fixed from the BIST ack until the next start
=================================  ==============  ===============================================

Each crossing path is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` and
its hold check removed by ``set_false_path -hold``.

Results and credits
-------------------

The header editor returns one credit per result, at most 16 cycles after it. A credit taken at
edge 0 is free again at edge ``L + 18`` (16 cycles in the header editor, one to register
``res_credit``, one to update ``req_ready``). At the bound of 22 cycles that is a loop of 40
cycles, so ``RESULT_CREDITS`` is 48, which leaves 8 credits of margin, and the counter has 6 bits.
At ``L`` = 15 the loop is 33 cycles. A result therefore never waits at the east edge and no output
queue is needed.

The throughput target is 893 Mpps (600 Gb/s of 64-byte packets with 20 bytes of preamble and
gap). One lookup a cycle at 1.0 GHz gives 1,000 Mpps, so commits may take up to 10% of the slots
before the target is missed.

Size
----

The cell count is counted at the first synthesis and ``LABEL_SLOTS`` is chosen on it, with the
additions that synthesis does not make (the additions are the estimate of the design review's
sizing row):

===================================================  ===========
Item                                                 Cells
===================================================  ===========
synthesized, ``LABEL_SLOTS`` = 12                    21,544
synthesized, ``LABEL_SLOTS`` = 14                    22,762
hold buffers on 1,080 macro inputs, about five each  5,400
hold buffers on scan paths                           1,500
timing repair                                        1,000
clock tree                                           300
predicted placed and routed, ``LABEL_SLOTS`` = 14    about 31,000
===================================================  ===========

One label slot moves about 600 cells, not the 900 first estimated, because the stack of 20-bit
labels is carried only from edge 7 to edge 14. Even at 14 slots the block is far below the
48,000 cells first planned, so ``LABEL_SLOTS`` is 14, the value nearest that size, and the
planned size is corrected here to about 31,000 placed cells. Nothing was added to reach a size.
At 14 slots every walk of the tables (1 + 10 + 2 + 1 labels) fits in the stack, so the depth
rule never sends a lookup to the slow path; the throughput is unchanged. The routed database of
run 9 has 27,556 cells: the stages after placement added 4,149 (clock tree, hold and repair
buffers) rather than the 8,200 predicted, because few SRAM inputs missed hold before repair (42
in run 6). The corrected size is therefore about 27,500 cells. The counts of each stage are in
the runs table.

Floorplan
---------

Data flows from west to east and each macro sits by its level's logic. The outline comes from
the first synthesis: 3,022.5 um2 of cells and 16,573 um2 of macros at 50% utilization need
39,191 um2 of core. We take the aspect ratio at the top of the allowed range, 1.2, because the
four transport banks stacked at the east edge take 172.8 um and must clear the adjacency pair
below them; at 1.1 the two met across 4 um. The core is 180.792 x 216.81 um (3,348 sites by
803 rows) inside a die of 185.112 x 221.130 um, and stays so at 14 label slots (51.9% placed).

===================  ===========  ==================  =============================================
Macro                Orientation  Lower left (um)     Placement
===================  ===========  ==================  =============================================
service bank 0       MY           2.160, 51.840       west edge, pins east into the service channel
service bank 1       R0           38.664, 51.840      facing bank 0 across the channel
tunnel banks 0, 1    MY           62.424, 133.920 /   stacked in the centre, pins east into the
                                  62.424, 49.680      east logic
transport banks 0-3  R0           166.212, 174.96 /   a column at the east edge, pins west into
                                  131.76 / 88.56 /    the east logic
                                  45.36
adjacency bank 0     MY           120.852, 2.160      southeast pair around a channel that opens
adjacency bank 1     R0           147.042, 2.160      north into the east logic
===================  ===========  ==================  =============================================

All macros stay upright, because their pins are on M4 along one vertical edge. Each sits on
the row grid with its pins on M4 tracks, has a 2 um halo and a soft keep-out beside its pin edge
sized for five hold buffers an input (1.08 to 2.32 um). Rows narrower than 4 um are dropped,
because a row that short gets little more than its end caps.

Request pins sit on the west edge (M6 where they cross service bank 0, else M4), result pins
spread along the east edge on M6 and cross the transport column to the output register, and the
register port, test and scan pins sit on the south edge on M5, west of the adjacency pair.
``clk`` (M7) and ``rst_n`` enter at the southwest corner.

Power grid
----------

Bumps sit over the block on a 50 um pitch, centres at (25 + 50i, 25 + 50j) um from the block
origin, VDD where i + j is even and VSS where it is odd. M9 (vertical) and M8 (horizontal) carry
power only, as 2.0 um VDD and VSS strap pairs (the widest the layers allow) at a 6.25 um pitch
(1.125 um apart, the wide-metal spacing plus a little), with one pair centred under every bump
row and column. M7 (0.544 um at 5.4 um), M6 and M5
(2.7 um) carry the current down, M5 crosses every macro to reach its M4 supply pins, and M1 and
M2 rails feed the rows. The vias between M6 and M7 and between M8 and M9 use a wider cut pitch,
since the default arrays break the via spacing and wide-metal rules.

The first routed database had the local straps at twice these pitches and 1.6 um top straps,
and dropped 16 mV even under a bump, so most of the drop was in the straps below M8. Its global
route used only 11% of the tracks on M2 to M7, which left room to halve the local pitches.
With those halved, run 9 still dropped 8 mV a rail, and scaling each layer's resistance on its
database showed that M8 and M9 held most of it (a tenth of their resistance took the worst VDD
drop from 7.89 to 2.76 mV, a tenth of the vias' only to 7.21 mV). Their pitch was then halved
from 12.5 um. Since M8 and M9 carry no signals and the added vias to M7 land on its power straps,
this takes no routing track. Sign-off feeds each bump at the three straps of its net that lie
under its pad, which the block takes as 20 um square; the chip must make its bump pads at least
that.

The static drop limit is 21 mV a rail at 1.25 times the virus power, so 16.8 mV (2.4%) at the
virus power that sign-off simulates, and 14 mV at every clock buffer and clock gate, so 11.2 mV
(1.6%) there. The macros draw 18.8 mW at the virus's access rates (see Tables), but sign-off
charges them 31 mW, because the fakeram Liberty views carry about 2.85 mW an instance of clock
pin power whatever the access rate, and an entry of its own must be above zero.

Clocks
------

``clk`` enters at the southwest corner, while most flops sit in the east logic between the tunnel
banks and the transport column. Its insertion delay must stay within 350 ps and its skew within
80 ps, counting the macros' clock pins. ``reg_clk`` drives only the register file and its side of
the crossings, about 350 flops near the south pins.

The core has 17 clock gates: one for each pipeline stage's wide registers, enabled by that
stage's valid bit, and one for the commit engine's word. In scan shift their test pins, tied to
``test_mode``, hold them open. The placer puts all 17 together north of the register file, near
(105, 45) um, because their enables come from the valid bits that run along the south rows.

The tree is built in this order:

1. The trunk runs from the clock pin east along the south rows, under the service logic, and
   north to a hub buffer in the middle of the clock gates. It has a BUFx10 at the pin, so that the
   chip's driver sees one small load, and a BUFx16f every 80 um or less. It is about 140 um long
   and takes about 75 ps at SS.
2. The hub drives every gate, a tap buffer in the middle of the 530 ungated flops, and the test
   clock mux, so that every gate starts its own tree at the same time.
3. The tree builder makes one tree for each gate, for the tap and for the register file behind
   the test clock mux.
4. Five gates of the service and tunnel levels clock registers on more than one side of tunnel
   bank 1 (the service label's stages run west of it). Their sink box is centred on the bank,
   which pushes the tree's root off the bank and makes every branch detour round it. The sinks
   are grouped by the side of the bank they lie on, and every group but the largest gets a
   branch buffer of its own, fed straight from the gate.
5. The trees differ in depth and spread, so the gates, branches and tap whose latest register
   arrives more than one and a half pad delays early get pad buffers in front, one at a time in
   rounds until none is left. This takes the heads from 218 to 357 ps down to 306 to 340 ps at SS
   on the placement estimate without raising the latest.
6. The tree builder hangs a few outlying registers straight on an upper level of their tree, up
   to 90 um from its buffer, and in run 9 one such wire broke the clock slew limit. A register
   more than 40 um from its driver moves to a leaf of the same gate near it, or where there is
   none, the far registers of that net share a new buffer halfway along the wire.
7. Every SRAM clock pin gets a chain of BUFx12f from the clock cell whose arrival, plus whole
   stages of at most 35 um, comes nearest the registers' mean arrival, with each stage counted as
   2 ps so that a short chain wins a near tie. The tree builder would otherwise put the SRAMs and
   the gates on a macro tree of their own and clock the flops 80 ps later. Each build is
   measured, and a chain more than half a stage off is rebuilt from the same source with the
   stage count its measured stage delay asks for, or from a later source where it would need
   fewer stages than its length allows. The rounds end on a measurement.
8. After detailed routing, a clock ECO measures every SRAM clock on the extracted wires against
   the registers. One that arrives before the earliest register gets pad buffers after its
   chain, one that arrives after the latest drops its last chain buffer where that brings it
   nearer the mean, and any register with more than 55 ps of clock slew at SS is moved as in
   step 6. The changed nets are routed again before the hold repair.

Clock cells are kept out of the strips beside the macros' pin edges, where the hold buffers go
and where SRAM read current peaks, and are locked while the repair buffers are legalized. Only
cells on ``clk`` may feed an SRAM chain, because cells of the register file's tree carry
``reg_clk`` in functional mode.

RTL freeze
----------

The RTL and the testbench are frozen at commit ``0c7c1e0``. The routed runs called for no change
to them: the one setup miss they showed (the BIST select into the SRAM input muxes, -7.5 ps at
SS in run 8) was closed in the flow by letting repair size the scan flop that drives it, and
run 9 met setup and hold in every mode at every corner. A later RTL change needs a reason from a
report, a review or a failing test.

Verification
------------

The testbench is written from the interface specification, with the reference model as its
scoreboard. Its runs are ``workload`` (a sustained realistic workload for the throughput and
latency figures), ``virus`` (the power virus: every lookup walks all four levels with 14 labels
and ECMP at the tunnel and transport levels, consecutive lookups read complementary entries in
other banks, and commits are interleaved; sign-off takes the power activity from it),
``commit_order``, ``commit_burst``, ``status``, ``credits``, ``core_reset``, ``register_reset``,
``bist_pass``, ``bist_fail``, ``ecc`` and ``registers``. The design review table names the run
that covers each finding. Scan shift through every chain and the four-state reset run are
separate scripts, because the bench runs in Verilator, which has two states.
Memory BIST is also run on the final netlist with the kit's cell models, once clean and once
with a stuck bit in one macro, and each run ends with a reload by commits and the release to
lookups (``make check-bist-netlist``).
