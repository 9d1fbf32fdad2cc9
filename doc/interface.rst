Trent-NHR interface
===================

This is the behaviour of ``nhr`` as seen at its ports and registers. It is written so that the
block can be verified from it alone: every figure and rule that a testbench needs is given here
once. The architecture, pipeline and floorplan are in the plan (Trent-NHR plan).

Clocks are ``clk`` (core, 1.0 GHz) and ``reg_clk`` (register port, 250 MHz, asynchronous to
``clk``). All signals are sampled at the rising edge of their clock. "Edge n" counts rising edges
of ``clk`` after the edge at which a lookup is accepted (edge 0).

Ports
-----

``LABEL_SLOTS`` is the number of label stack entries in a result (10 to 14). The delivered block
uses 14, chosen in the plan's size section, so every walk of the tables fits in the stack.

==================  =====  ======================  ========  ==========================================
Port                Dir    Width                   Clock     Function
==================  =====  ======================  ========  ==========================================
``clk``             in     1                       clock     core clock, enters at the southwest corner
``rst_n``           in     1                       async     core reset, active low
``req_valid``       in     1                       clk       a lookup is offered
``req_ready``       out    1                       clk       the block accepts a lookup at this edge
``req_service``     in     12                      clk       service index
``req_key``         in     128                     clk       flow key
``res_valid``       out    1                       clk       a result is on ``res_*`` in this cycle
``res_status``      out    2                       clk       forward, slow path, miss, error
``res_depth``       out    4                       clk       number of label stack entries
``res_stack``       out    32 x ``LABEL_SLOTS``    clk       label stack entries, top first
``res_port``        out    8                       clk       egress port
``res_rewrite``     out    16                      clk       rewrite index
``res_credit``      in     1                       clk       one result credit returned per cycle high
``reg_clk``         in     1                       clock     register port clock
``reg_rst_n``       in     1                       async     register port reset, active low
``reg_req``         in     1                       reg_clk   access request
``reg_we``          in     1                       reg_clk   1 for a write
``reg_addr``        in     8                       reg_clk   register address
``reg_wdata``       in     32                      reg_clk   write data
``reg_ack``         out    1                       reg_clk   access done, high for one cycle
``reg_err``         out    1                       reg_clk   access refused, valid with ``reg_ack``
``reg_rdata``       out    32                      reg_clk   read data, valid with ``reg_ack``
``scan_en``         in     1                       clk       scan shift enable
``test_mode``       in     1                       static    test mode select
``scan_in``         in     16                      clk       scan chain inputs
``scan_out``        out    16                      clk       scan chain outputs
==================  =====  ======================  ========  ==========================================

In functional use ``test_mode`` and ``scan_en`` are low. ``scan_out`` is low in the RTL; its
chains are stitched after placement.

Lookups
-------

A lookup is accepted at an edge where ``req_valid`` and ``req_ready`` are both high. The block
then registers ``req_service`` and ``req_key``. The requester may change them, or offer the next
lookup, after that edge. ``req_ready`` does not depend on ``req_valid``.

Every lookup produces exactly one result, in order. A lookup accepted at edge 0 has its result on
``res_*`` with ``res_valid`` high in the cycle after edge ``L``, for one cycle, where ``L`` is the
latency. ``L`` is the same for every lookup, independent of traffic, commits and table contents,
and is at most 22. The delivered block has ``L`` = 15 (see the plan's pipeline). When
``res_valid`` is low, the other result outputs carry no meaning.

``req_ready`` is high in a cycle exactly when all of the following hold:

- a result credit is free (see Credits),
- no commit slot is taken at the next edge (see Commits),
- lookups are not held by memory BIST (see Memory BIST),
- the core domain is not in reset and has left it (see Resets).

Credits
-------

The header editor holds ``RESULT_CREDITS`` = 48 results. The block starts with 48 free credits
after a core reset. Accepting a lookup takes one credit. Each edge at which ``res_credit`` is high
returns one. A credit returned at edge ``e`` can be taken by a lookup accepted at edge ``e + 2``
at the earliest, and ``req_ready`` is high in the cycle before edge ``e + 2`` if nothing else
holds it. With no credit returned, exactly 48 lookups are accepted and ``req_ready`` then stays
low. The header editor must return each credit within 16 cycles of the result and never return
more credits than results it has taken. A credit may be returned from the cycle in which its
result is on ``res_*``. The header editor is reset with the core domain, and credits in flight
at a core reset are forgotten on both sides.

Results
-------

==================  ==============================================================
Field               Value
==================  ==============================================================
``res_status``      0 forward, 1 slow path, 2 miss, 3 error
``res_depth``       labels in the stack, 0 to ``LABEL_SLOTS``; 0 unless forward
``res_stack``       entry ``j`` (``j`` = 0 is the top) at bits ``32j + 31 : 32j``
``res_port``        egress port of the adjacency entry; 0 unless forward
``res_rewrite``     rewrite index of the adjacency entry; 0 unless forward
==================  ==============================================================

A label stack entry is the standard MPLS layout: label in bits 31:12, TC in bits 11:9, bottom
of stack (S) in bit 8 and TTL in bits 7:0. Entries ``j >= res_depth`` are zero, and so is the
whole stack unless the status is forward.

The walk
--------

The flow hash ``h`` is CRC-32C (polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF,
final XOR 0xFFFFFFFF) of the 16 bytes of ``req_key``, byte 0 (``req_key[7:0]``) first. Only
``h[15:0]`` is used. For example, the key with byte ``k`` equal to ``k`` (``req_key`` =
0x0F0E0D0C0B0A09080706050403020100) gives h = 0xD9C908EB, and the key 0 gives 0x42709AEA.

Each lookup reads one entry from each table, in this order:

1. Service entry ``S`` at index ``req_service``.
2. Tunnel entry ``T`` at index ``S.tunnel``.
3. Transport entry ``P`` at index ``(T.base + ((h[7:0] * (T.group + 1)) >> 8)) mod 1024``.
4. Adjacency entry ``A`` at index ``(P.base + ((h[15:8] * (P.group + 1)) >> 8)) mod 512``.

Every lookup reads all four, whatever the entries hold. After an uncorrectable entry the later
levels read from the entry's raw pointer bits; which entries they reach is not specified, and
the status is error regardless. The status is decided as follows, and
only the first rule that applies counts:

1. Take the levels in the order service, tunnel, transport, adjacency. The first level whose
   entry is uncorrectable, invalid or punted decides: error if uncorrectable, else miss if
   invalid, else slow path. An entry is punted when its punt bit is set or its push count is
   above the labels it holds (a tunnel push count of 11 to 15, a transport push count of 3).
   Later levels are then ignored, their ECC errors included.
2. Slow path if the total push count (S.push + T.push + P.push + A.push, at most 14) exceeds
   ``LABEL_SLOTS``.
3. Otherwise forward.

For forward, the stack is, from the bottom: the service label if S.push is 1, then tunnel labels
0 to T.push - 1, then transport labels 0 to P.push - 1, then the adjacency label if A.push is 1.
Every entry takes TC and TTL from the tunnel entry, and S is set on the bottom entry only.
``res_stack`` gives it top first, so with depth ``d`` the adjacency label (if pushed) is entry 0
and the bottom label is entry ``d - 1``.

Counters of corrected and uncorrectable errors count every lookup's four reads, whatever the
status (see Error counters).

Entries
-------

Each table entry is a data field protected by an extended Hamming code (SEC-DED). The stored
word is ``{parity, check[r-1:0], data[d-1:0]}``.

==========  =====  ===  ======  ========================
Table       d      r    word    macros
==========  =====  ===  ======  ========================
service     32     6    39      2 x fakeram7_2048x39
tunnel      247    8    256     2 x fakeram7_256x256
transport   57     6    64      4 x fakeram_256x64
adjacency   57     6    64      2 x fakeram_256x64
==========  =====  ===  ======  ========================

Data bit ``i`` takes Hamming position ``p(i)``, the ``i``-th integer from 3 upwards that is not
a power of two (3, 5, 6, 7, 9, ...). Check bit ``j`` is the XOR of the data bits whose position
has bit ``j`` set. ``parity`` is the XOR of all data and check bits. On a read, the syndrome
``s`` is check XOR recomputed check, and ``q`` is the XOR of the whole stored word:

- ``s`` = 0 and ``q`` = 0: clean.
- ``q`` = 1: a single error, corrected and counted. ``s`` = 0 points at the parity bit, ``s`` a
  power of two at check bit ``log2(s)``, and any other ``s`` at the data bit with ``p(i) = s``.
  An ``s`` that names no bit is uncorrectable.
- ``q`` = 0 and ``s`` != 0: a double error, uncorrectable.

Fields, from bit 0 of the data:

==========  ====================================================================================
Table       Fields (bit positions)
==========  ====================================================================================
service     valid 0, punt 1, push 2, label 22:3, tunnel pointer 31:23
tunnel      valid 0, punt 1, push 5:2, labels 0 to 9 at 20k + 25 : 20k + 6, TC 208:206,
            TTL 216:209, transport base 226:217, group 230:227, reserved 246:231
transport   valid 0, punt 1, push 3:2, labels 0 and 1 at 20k + 23 : 20k + 4, adjacency base 52:44,
            group 56:53
adjacency   valid 0, punt 1, push 2, label 22:3, egress port 30:23, rewrite index 46:31,
            reserved 56:47
==========  ====================================================================================

A group field ``n`` names an ECMP group of ``n + 1`` members (1 to 16) starting at the base.
Banks are chosen by the low index bits: service and tunnel by bit 0, transport by bits 1:0 and
adjacency by bit 0. The remaining bits address the macro.

Register port
-------------

An access starts when ``reg_req`` is high. The requester holds ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` until it sees ``reg_ack`` high, which the block raises for exactly
one cycle, at the earliest in the cycle after the one in which it first sees the request.
``reg_err`` and ``reg_rdata`` are valid in that cycle. The requester may drive the next access
from the edge at which it sees ``reg_ack``; ``reg_ack`` is never high in two consecutive cycles.
Read data of a write, and of an access with ``reg_err``, is zero.

An access completes with ``reg_err`` when its address is not in the table below, when it writes
a read-only register, or where the table says so. It has no other effect.

=========  ==================  ====  ============================================================
Address    Name                Kind  Contents
=========  ==================  ====  ============================================================
0x00       ``ID``              R     0x4E48 in 31:16, version 0x01 in 15:8, ``LABEL_SLOTS`` in 7:0
0x01       ``STATUS``          R     0 core in reset, 1 lookups held by BIST, 2 commit busy,
                                     3 BIST busy (from a start until lookups are released)
0x08-0x0F  ``STAGE0-7``        RW    staged entry data, word ``k`` holding data bits
                                     ``32k + 31 : 32k``; no reset
0x10       ``COMMIT``          RW    write: table in 17:16 (0 service, 1 tunnel, 2 transport,
                                     3 adjacency), index in 11:0; starts a commit; other bits of
                                     a write are ignored. Read: the last table and index written
0x11       ``COMMIT_STATUS``   R     0 busy, 1 done, 2 error
0x18       ``BIST_CONTROL``    RW    write 1 to bit 0 to start, 1 to bit 1 to release lookups.
                                     Reads zero
0x19       ``BIST_STATUS``     R     0 running, 1 done, 2 pass, 3 aborted, 13:4 fail per macro
0x1A       ``BIST_FAIL``       R     31 valid, 19:16 first failing macro, 10:0 its address
0x1F       ``ERROR_CONTROL``   RW    write 1 to bit 0 to clear every error counter and
                                     ``LAST_ERROR``; reads zero
0x20-0x23  ``CORRECTED0-3``    R     corrected errors of service, tunnel, transport, adjacency
0x24-0x27  ``UNCORRECTED0-3``  R     uncorrectable errors, same order
0x28       ``LAST_ERROR``      R     31 valid, 30 uncorrectable, 17:16 table, 11:0 index
=========  ==================  ====  ============================================================

Bits not named read as zero. A register-port reset clears the other registers, except that
``COMMIT`` keeps its table and index. The error counters, ``LAST_ERROR`` and ``STATUS`` bits 0, 1
and 3 show core state. That reset does not clear them, and they are valid from the first access
after it. ``STATUS`` bits 0, 1 and 3 reach the register port through synchronizers and can lag the
core by up to three ``reg_clk`` cycles, so a BIST start written that soon after the release is
still refused.

Commits
-------

Software writes the entry's data into ``STAGE0-7`` (words that the table does not use are
ignored) and then writes ``COMMIT``. The block computes the check bits, takes one slot in the
lookup stream and writes the whole entry when that slot passes the table. Index bits above the
table's size are ignored.

The ``COMMIT`` write is acknowledged at once and sets ``COMMIT_STATUS`` to busy, clearing done
and error. Busy and done are never read together. The core captures the staged words within a
few cycles, then holds ``req_ready`` low for one cycle. The edge at the end of that cycle is the
commit's slot: every lookup accepted before it reads the old entry and every lookup accepted
after it reads the new one. A commit takes no credit and produces no
result. When the entry is written, ``COMMIT_STATUS`` shows done and not busy, about 40 core
cycles after the write.

While a commit is busy, a write to ``STAGE0-7``, ``COMMIT`` or ``BIST_CONTROL`` is stalled with
``reg_ack`` low until the commit is done, so back-to-back commits need no polling. Reads are
never stalled by a commit.

Memory BIST
-----------

A write of 1 to ``BIST_CONTROL`` bit 0 starts BIST. The block stops accepting lookups, lets the
lookups and any commit slot already accepted finish, and then runs March C- on all ten macros at
once, twice: with a solid background (data all zero) and with a checkerboard (data bit ``i`` is
``i`` mod 2, inverted at odd addresses). The elements are, with ``D`` the background and each
macro over its own depth: up (write ``D``), up (read ``D``, write ``~D``), up (read ``~D``, write
``D``), down (read ``D``, write ``~D``), down (read ``~D``, write ``D``), up (read ``D``). The
words are written raw, without check bits. A run takes about 41,000 core cycles.

When it ends, ``BIST_STATUS`` shows done and pass (no failing macro) or the failing macros, and
``BIST_FAIL`` the first mismatch found, the lowest macro number first if several fail at once.
A start clears ``BIST_FAIL``, which reads zero during the run and after a passing one, whatever an
earlier run found.
Macros are numbered 0 and 1 for service banks 0 and 1, 2 and 3 for the tunnel banks, 4 to 7 for
the transport banks and 8 and 9 for the adjacency banks.

The tables then hold test patterns, so lookups stay held, with ``req_ready`` low, until software
writes 1 to ``BIST_CONTROL`` bit 1. Lookups are held, and released, within six core cycles after
the write's ``reg_ack`` rises. Commits are served in that time, so the tables can be loaded
before traffic returns. A release before BIST is done, and a start while BIST is busy, complete
with ``reg_err``. A commit written while BIST runs is served when the run ends.

Error counters
--------------

Each table has a corrected and an uncorrectable error counter of 16 bits, which stop at 0xFFFF.
Every lookup's read of each level counts. ``LAST_ERROR`` holds the table and index of the most
recent error of either kind; with errors at several levels in one cycle, the later level wins.
The counters are in the core domain. A read of any of them copies all of them at once into a
snapshot, which then crosses to the register domain, so the read returns the counts as they were
at one core cycle a few cycles after the request. A write of 1 to ``ERROR_CONTROL`` bit 0 takes
such a snapshot and clears the counters in the same cycle. Counts resume from zero after a core
reset.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and may be released at any time. Each
must be held low for at least three cycles of its own clock. Each domain's reset is synchronized
to its clock, so the logic is reset from the second or third edge after the pin falls. No
transfer completes, and no macro is enabled, from the cycle before the first edge at which the
logic is reset: ``req_ready`` and ``reg_ack`` are low then.

A core reset alone drops the lookups in flight and any commit slot that has not written its
entry. ``res_valid`` is low from that cycle. The free credits return to 48 and ``req_ready``
rises within four cycles after ``rst_n`` rises. Tables keep their contents, except that an entry
whose commit slot was in flight may or may not be written. BIST in progress is aborted
(``BIST_STATUS`` aborted) and lookups are released. A start that completed just before the
register domain sees the flag is aborted too. A run already done keeps its ``BIST_STATUS``, and
lookups are released. A reset within three ``reg_clk`` cycles after a run ends leaves either that
run's result or aborted. After an aborted run the tables are undefined until software reloads
them. The register domain learns of the core reset
through a flag that the core holds from its reset until the register domain has acknowledged it
and the commit and BIST requests are seen low, and at least 32 core cycles after the reset ends.
The core takes no commit and starts no BIST while the flag is up. ``reg_clk`` must run at
125 MHz or faster for the 32 cycles to cover the acknowledge's round trip. While it sees the flag:

- a busy commit completes with done and error, and software commits the entry again (writing a
  whole entry twice is harmless),
- a write to ``COMMIT`` or a start of BIST completes with ``reg_err``,
- a read of an error counter or of ``LAST_ERROR``, or a write of ``ERROR_CONTROL``, completes
  with ``reg_err``, and
  one that was waiting for its snapshot completes so too,
- ``STATUS`` bit 0 reads 1.

After its reset the core ignores a commit, snapshot or BIST request that is already high until it
has seen it low, so one request never acts twice.

A register-port reset alone leaves lookups running. It clears the register domain's requests.
A commit whose entry the core has already captured is still written, but not acknowledged, and
the core returns to idle before it looks at a new request. ``COMMIT``'s table and index and the
staging words keep their values, so a captured commit is written to the entry that software
named. BIST already started runs to its end, after which lookups are released.
``BIST_STATUS`` and ``BIST_FAIL`` read zero after the reset, and the run's result is not
reported. ``STATUS`` bits 1 and 3 show the run until it ends. ``reg_ack`` rises
at the earliest in the cycle after the first ``reg_clk`` edge at which the synchronized reset is
released.

Where requests meet
-------------------

=================================================  ================================================
Case                                               Outcome
=================================================  ================================================
lookup and commit on one entry                     lookups accepted before the slot see the old
                                                   entry, those after it the new one
two commits to one entry                           the second is stalled until the first is done,
                                                   so the second one's data stands
commit written while BIST runs                     served when the run ends
BIST start while a commit is busy                  stalled until the commit is done
BIST and lookups                                   lookups accepted before the start finish with
                                                   results; none is accepted until release
commit and core reset                              completes with error; the entry may or may not
                                                   be written
commit and register-port reset                     a captured commit is written without
                                                   acknowledgement; otherwise dropped, so the
                                                   entry holds either the named data or its old
                                                   data
counter read and core reset                        completes with ``reg_err``
error counts in one cycle at all four levels       all four counters count
=================================================  ================================================

Test mode
---------

With ``test_mode`` high every flop, the register port's included, is on ``clk``: the test clock
mux takes the register port's flops off ``reg_clk``, the clock gates are held open through their
test pin and the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` reach the
synchronous resets of their domains directly. ``reg_clk`` then clocks nothing and is held low.
Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``, 316 or 317 flops each. Their order is
listed with the hand-off netlist, position 0 next to ``scan_in``. The library's scan flop has
only an inverted output, so each flop inverts the bit that it passes on.

A stuck-at test is a sequence of patterns, each a load of the chains followed by one capture
cycle, or by four for the patterns that write a macro word and read it back. Inputs are applied
and outputs strobed in every capture cycle, and the unload follows the last one. Every cycle is
10 ns long (100 MHz). The tester applies its inputs at 0 ns, strobes the outputs at 4 ns and
pulses ``clk`` high from 5 ns to 10 ns.

===========  =========  ===========  ===================  =============================================
Phase        scan_en    test_mode    rst_n, reg_rst_n     Other inputs and outputs
===========  =========  ===========  ===================  =============================================
load/unload  1          1            1                    ``scan_in`` driven and ``scan_out`` strobed
                                                          every cycle, 317 cycles, other inputs 0
capture      0          1            driven by the        every input driven, every output strobed,
                                     pattern              one ``clk`` pulse a cycle, one or four cycles
===========  =========  ===========  ===================  =============================================

Each load overlaps the unload of the pattern before it, so the first bit that ``scan_out[k]``
shows in a load is the captured bit of position 316 or 315 of chain k, and a chain of 316 flops
takes one padding bit first. The first two loads of a test, with no capture between them, are the
chain test, which shifts 0011 repeated through every chain. The patterns are delivered in STIL
(IEEE 1450), with the chains, the inversion of each link, the procedures above and the expected
values, X where a value is not to be compared.

Stuck-at coverage is given two ways. The block's own figure counts the ports as driven and strobed
by the tester, as above. The chip's figure drives only ``test_mode``, ``scan_en``, ``clk`` and
``scan_in``, takes every other input as unknown in capture, the resets included, and strobes
only ``scan_out``, which is what the chip sees of the block without a wrapper. Both resets must
still be high in shift, but the figure takes no credit for them in capture.

With the resets bypassed, a low ``rst_n`` or ``reg_rst_n`` in a capture cycle resets its domain's
flops at that ``clk`` edge, as a synchronous reset would. Both must be high in every shift cycle,
or the chain would load reset values. The macros' enables come from flops in the chains, so a
macro is written in any shift or capture cycle in which they happen to be high. The tables are
therefore undefined after a test, and software reloads them, as after memory BIST.
