Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. A second review of the same kind followed (rows R10 to R14), R15 came from the hold
figures of release 1.0, and R16 from the test hand-off that releases 1.0 and 1.1 lack. R17 and
R18 came from failing bench checks on memory BIST across resets, and R19 from a review of the same
kind of their fix. Each row
gives the case that failed, its severity, the fix now in the plan or the specification, and the
test or run that covers it. Test names are runs of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 32 result credits and a 16-cycle credit return, a credit comes back 40 cycles after
       it is taken at the 22-cycle latency bound, so only 0.80 lookups a cycle (800 Mpps)
       could be accepted.
     - high
     - 48 credits, sized for the bound; the 16-cycle return is a condition on the header editor.
     - ``workload`` (credits returned at the 16-cycle limit, ``lookup_mpps``), ``credits``
   * - R2
     - A staging write issued before the previous commit was acknowledged was refused without
       any sign to software, and the next commit wrote stale data with fresh check bits.
     - high
     - Staging, commit and BIST control writes stall while a commit is busy; ``reg_err`` is
       defined for every access; ``COMMIT_STATUS`` shows busy, done and error.
     - ``commit_burst``
   * - R3
     - Resets of either domain lost or duplicated commits: an acknowledge at capture reported
       success for a slot that a core reset then dropped; a request still high after a core
       reset wrote twice; after a register reset a new request was taken for the old one.
     - high
     - The acknowledge follows the table write; a core reset completes a busy commit with error;
       after its reset the core ignores a request until it has seen it low; a register reset
       drops the request and the core finishes a captured write without acknowledging it.
     - Murphi model of the handshake; ``core_reset``, ``register_reset``
   * - R4
     - An asynchronous reset assertion into synchronous-reset flops let a transfer complete at
       the edge that cleared the input register, and a commit could write a zero word to index 0.
     - high
     - Both edges of each reset are synchronized; the synchronized reset gates ``req_ready``,
       ``reg_ack`` and every macro enable directly; resets last at least three cycles.
     - ``core_reset``, ``register_reset`` (no transfer and no macro enable from the cycle before the
       first reset edge); the four-state reset run
   * - R5
     - Error counters in the register domain counted at most one error in four core cycles and
       sampled the failing index while it changed.
     - medium
     - Saturating counters and the last error live in the core domain and cross as a frozen
       snapshot.
     - ``ecc`` (a burst of at least 1,000 single errors counted exactly, double errors)
   * - R6
     - The six 256x64 macros did not fit under the east logic as facing pairs.
     - high
     - The transport banks stand in a column at the east edge and the adjacency banks form a
       facing pair in the southeast.
     - Floorplan check in CI; congestion picture and layout picture of the routed runs (run
       records, Routing)
   * - R7
     - One strap pair per bump row could not hold 14 mV at the clock buffers.
     - medium
     - M8 and M9 carry power only, as wide strap pairs at a fine pitch; sign-off is fed at the
       bumps; clock buffers stay out of the rows beside macro pin edges.
     - ``signoff`` ir on the routed database and the clock buffer drop script (run records:
       run 8 missed at 2.72%, run 9 passed the rails but read 16.0 mV at the clock cells, and
       runs 11 to 13, with the top straps at 6.25 um, read 4.85 mV a rail and 9.36 mV at the
       clock cells at the virus power; Closure)
   * - R8
     - ``LABEL_SLOTS`` chosen on the synthesized count alone would miss the placed size by about
       7,000 cells of hold buffers and clock tree.
     - medium
     - The choice counts synthesized cells plus the predicted additions and is checked on the
       placed and routed databases.
     - Runs table (synthesized, placed and routed cell counts: 22,762, 23,445 and 27,664 at
       14 slots in run 13)
   * - R9
     - The plan gave 113 south-edge pins and 20 core cycles a commit.
     - medium
     - Corrected to 114 pins and about 40 cycles.
     - Floorplan check (pin sides against the port list); ``workload`` counts commits
   * - R10
     - A pending commit meets a core reset of the minimum three cycles. The register domain,
       sampling every 4 ns, can miss a reset state that lasts about 3 ns, never completes the
       commit, and keeps its request high, while the core ignores a request already high after
       its reset. The register port then stalls until a register reset.
     - high
     - The core holds a reset flag from its reset until the register domain acknowledges it,
       for at least 32 core cycles after the reset ends; the register domain acts on the flag.
     - ``core_reset`` (a three-cycle reset with a commit pending); Murphi model of the handshake
   * - R11
     - A register reset one cycle after a commit request cleared the table and index while the
       core could still capture them, so the commit overwrote entry 0 of the service table with
       valid check bits.
     - high
     - The table and index flops have no reset, like the staging words, and stay stable until
       the core can no longer capture them.
     - ``register_reset`` (a commit captured across a register reset writes only the named entry)
   * - R12
     - An error counter read while the core is in reset had no way to complete, which blocked the
       whole register port.
     - medium
     - While the register domain sees the core reset flag, counter reads complete with
       ``reg_err``, and a read waiting for its snapshot is completed so too.
     - ``core_reset`` (a counter read during a core reset)
   * - R13
     - A punted service entry with tunnel pointer 0 reaches an invalid tunnel entry, and the plan
       allowed either slow path or miss; an uncorrectable word behind an invalid entry allowed
       miss or error.
     - medium
     - The first level with an uncorrectable, invalid or punted entry decides, in that priority;
       later levels are ignored; the stack depth check comes last.
     - ``status``
   * - R14
     - After BIST, nothing kept lookups from walking test patterns while software reloaded the
       tables.
     - medium
     - Lookups stay held after BIST until software writes the release bit; commits are served
       meanwhile.
     - ``bist_pass`` (a lookup offered after BIST waits for the release)
   * - R15
     - Hold inside the block was +4.5 ps at FF in release 1.0, and flat timing of a top in this
       kit has read hold inside a block 4 to 6 ps worse than the block alone, which would leave
       the chip with a miss or almost no margin.
     - medium
     - Release 1.1 adds hold buffers by an ECO on the routed 1.0 database, with nothing else
       moved, to at least +10 ps at FF in every mode while keeping setup at SS at +18 ps or more.
     - the sign-off configuration of the ECO (its hold and setup goals and the frozen check),
       run 14, and run 15, one ``make signoff`` from a clean checkout that rebuilt it exactly
   * - R16
     - The 16 chains shift and memory BIST is signed off, but a block whose chains shift while
       its stuck-at coverage is unmeasured, with no patterns and no timed capture cycle, cannot
       go to production test.
     - high
     - Release 1.2 adds the test protocol to the specification, a stuck-at ATPG with STIL
       patterns for the 1.1 netlist, their replay on the netlist with forced faults, and a
       ``capture`` mode in sign-off. The block figure was 97.85% test coverage against 98% on
       that netlist and is 98.26% on release 1.3's. The DFT change that would give it a margin
       (a test-mode bypass around the macros and observation flops on their inputs) is not made.
     - ``make atpg``, ``make atpg-replay``, ``make atpg-faults`` and the test sign-off
       configuration, runs 16, 17 and 20; ``make atpg-tests`` and ``make atpg-replay-cases`` in CI
   * - R17
     - A register-port reset during BIST cleared the only request through which the register
       domain saw the run: ``STATUS`` read 0, a new start was accepted, and the core began it in
       the cycle after the first run, overwriting a commit that took that one free cycle.
     - high
     - The core's lookup hold crosses to the register domain by a synchronizer of its own and is
       ORed into ``STATUS`` bits 1 and 3 and into the check that refuses a start.
     - ``register_reset`` (``STATUS``, a refused start and a commit written during the run, after
       a register-port reset); run 20
   * - R18
     - A core reset within about two ``reg_clk`` cycles after a failing run ended cleared the
       core's results before the register domain captured them, so ``BIST_STATUS`` read done
       and pass.
     - high
     - The results have no reset and change only at a start.
     - ``bist_fail`` (a core reset 0 to 20 ns after the acknowledge, at 250 and 125 MHz); run 20
   * - R19
     - After R17's fix, a register-port reset of three cycles that clears a start's request
       before the core answers needs the hold back within two ``reg_clk`` cycles. Under the
       4 ns bound of the other acknowledges the round trip could reach 8 ns, and with 4.2 ns on
       that wire a simulation accepted a second start again.
     - medium
     - The hold's wire is bounded to one core cycle (round trip at most 6 ns).
     - The constraint (func, bist) and sign-off timing of run 20

The plan's own clock insertion and skew scripts stay, because the command's clock figures count
only the level's registers and leave out the macros' clock pins, which the specification's
350 ps and 80 ps include.
