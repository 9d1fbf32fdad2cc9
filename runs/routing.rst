Routing and the first sign-off runs
===================================

Runs 7 and 8 are the first two routed databases, both from the build's own stages: global route
with repair on its estimate, detailed route, fill and extraction (``flow/route.tcl``). Run 9
rebuilt the block from the floorplan after what run 8's sign-off showed.

Run 7
-----

Global routing had no overflow, the detailed router ended with 0 violations, and routed timing
at SS met setup by 0.3 ps. Its worst path, though, ended on tunnel bank 0's clock pin behind the
tunnel entry clock gate::

    ^ u_core.u_tunnel_level.u_entry_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
    ^ clk_sram_u_core_u_tunnel_bank0_u_ram_buffer_0/Y (BUFx12f_ASAP7_75t_SL)

Four SRAM clock chains had started at buffers below pipeline clock gates, so those SRAMs would
have missed any access in a cycle where that gate was closed. Scan shift also missed hold by
32.5 ps at FF between the register file and the core. Both were fixed in the clock tree stage
(clock tree record), and the database was not signed off.

Run 8
-----

Global route used 11.4% of the tracks on M2 to M7 with no overflow, and setup went from
-35.3 ps to +10.3 ps with repair on the estimate (hold +10.0 ps at FF). The detailed router took
23.6 minutes on 8 threads and ended with 0 violations; antenna checks found nothing, since the
ASAP7 technology LEF has no antenna rules. The congestion picture (``nhr_congestion.png``, the
router's estimate over the global route) shows the only dense strip along the tunnel banks' pin
edge, where the 256-bit buses leave the macros.

The whole ``signoff run`` on this database gave SIGNOFF FAIL with 24 checks passed, among them
gatesim, equiv, rtl, crossings, drc (0 violations), lvs, routing, grid, power and sdc. The
misses::

    fail setup/func/SS: -0.007461 ns (at least 0), u_core.bist_active_reg/QN to
         u_core.u_tunnel_bank0.u_ram/wd_in[204]; 4 of 16298 endpoints miss
    fail hold/shift/FF: -0.025991 ns (at least 0), u_regs.stage_data[217]_reg/QN to
         u_core.u_bist.address_sampled_q[10]_reg/SI; 111 of 11231 endpoints miss
    fail slew/func/TT: 69.989 ps (at most 60), u_core.u_tunnel_level.check_label[12]_reg/CLK
    fail slew/func/SS: 10 pins over; worst place4337/A 0.332 ns (at most 0.32)
    fail drop/VDD: 2.7197 % (at most 2.4), 19 mV at u_core.u_adjacency_bank1.u_ram
    fail drop/VSS: 2.6786 % (at most 2.4), 18.8 mV at u_core.u_transport_bank0.u_ram

Causes, each read from the reports:

- The BIST select comes from one SDFHx1, whose output slew was 171 ps into a buffer tree of five
  levels. The scan flops were kept from repair along with mapping, so repair could not size it.
- The shift misses were the register file's scan links with the core. The flow repaired hold in
  the functional mode only, where those links cross clocks.
- The clock slew was on a branch of the tunnel check gate. Its sinks lay both west of tunnel
  bank 1 and under it, so the branch's own box was centred on service bank 1 and its tree
  detoured again.
- The drop was 10 to 19 mV nearly everywhere, and 16 mV even under the bump at (125, 25) um, so
  it came from the local straps rather than the top mesh. The SRAMs were also charged about
  2.84 mW each by their Liberty views on top of the configured access power, 50.8 mW of the
  73.2 mW in all, against the 19 mW that the access rates give.

Fixes for run 9: repair may size scan flops up (placement); each side of a bank gets its own
branch (clock tree); hold and slew are repaired on the extracted wires in both the functional
and the shift mode (routing); the M5 and M6 straps go to a 2.7 um pitch and M7 to 5.4 um, with
M8 and M9 straps widened to 2.0 um; and the SRAM power entries carry the difference between the
specification's access power and the Liberty views' own.

Run 9
-----

Run 9 rebuilt the block from the floorplan with those fixes (commits ``14022ca`` and
``28c5df7``). Placement met setup by +29.3 ps on its estimate. The clock tree's pads took the
heads from 226 to 342 ps down to 288 to 324 ps at SS; the SRAM chains did not all settle, since
the last of the three rounds rebuilds without measuring again, and transport bank 1's chain ended
at 252 ps with the derates (clock tree check on the estimate: 315.9 ps insertion and 76.1 ps skew
at SS). Global route used 12.2% of the tracks, which the denser straps had cut by 6.5%, with no
overflow, and repair took setup from -45.1 to +4.4 ps. The detailed router ended with 0
violations after 28 minutes.

Hold repair on the extracted wires::

    extracted, func: setup 10.7 ps (TNS 0.0 ps), hold -9.6 ps (TNS -34.4 ps)
    func hold repair: 50 cells changed, 221 nets to route again
    extracted, shift: setup 1616.8 ps (TNS 0.0 ps), hold -27.1 ps (TNS -1978.5 ps)
    shift hold repair: 339 cells changed, 2190 nets to route again

The shift figures count the flops behind the clock gates, which the flow's shift timing had
missed until the gates' SE pins were left free (OpenSTA passes no edge through a gate whose SE is
held high).

The reroute of 2,190 nets ended with 0 router violations and no pin without access. The whole
``signoff run`` on run 9 gave SIGNOFF FAIL with 25 checks passed::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  clocks       18 of 21 items passed
          fail slew/func/TT: 73.126 ps (at most 60), u_core.u_bist.expected_even_q_reg/CLK;
               2 of 5067 pins over
    ERROR power        power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a
                       power above zero

The power entries had been set below zero to take the Liberty views' own 2.84 mW off, which the
command refuses. With the least entries it takes (0.01 mW, and 1.0 mW for the tunnel banks),
``signoff run --only power,ir`` on the same database passed::

    pass drop/VDD: 1.1267 % (at most 2.4), 7.89 mV at clkbuf_leaf_14_u_core.u_adjacency_level.read_clk
    pass drop/VSS: 1.2224 % (at most 2.4), 8.56 mV at clkbuf_leaf_0_u_core.u_adjacency_level.read_clk

The project's own checks on the final database: scan shift through all 16 chains, the four-state
reset run, the SLVT share (15.0%) and the floorplan check (24 items, 53.2%) pass. The clock check
passes insertion (302.8 ps at SS) but not skew (93.4 ps at SS, set by the SRAM chains of
transport bank 1 and adjacency bank 1; the registers alone span 41.5 ps), and the clock-cell drop
reads 16.0 mV against 11.2 mV with both rails added (``scripts/clock_drop.py``; each rail alone is
within). These three misses are in the pending list.

The drop map of this run (``drop_map_run9.png``, from ``make drop-map``) puts the worst of both
rails together in the east logic between x = 135 and 152 um and y = 95 and 120 um, where the sum
of the two rails passes 15 mV. That patch lies in the middle of the square of bumps at x = 125
and 175 um, y = 75 and 125 um, 27 to 44 um from each, and it is also where the clock
buffers bunch.

Two sessions of this run were lost to our own scripts, not to the tools: a routing step was
edited while a session of it was running, and the session, which reads its script as it goes,
stopped on the shifted text after the detailed route had finished; and the first neighbour search
called a method that dbBox does not have. Each was rerun from the saved database of the step
before it.

==========================  ====================  ======================
Figure (sign-off)           Run 8                 Run 9
==========================  ====================  ======================
Setup, func SS              -7.5 ps               +12.0 ps
Hold, func FF               -2.4 ps               +4.7 ps
Hold, shift FF              -26.0 ps              +3.9 ps
Clock slew, TT              70.0 ps, 19 pins      73.1 ps, 2 pins
Static drop VDD / VSS       2.72% / 2.68%         1.13% / 1.22%
Placed cells                27,367                27,556
Power                       73.2 mW               53.5 mW
Wire length                 279,653 um            281,152 um
==========================  ====================  ======================

Run 8's drop and power carry the SRAMs' Liberty power twice over (50.8 mW of macro power), run
9's with the entries above (30.9 mW). Not run on run 9: ``make views`` and ``make signoff`` as
one command.
