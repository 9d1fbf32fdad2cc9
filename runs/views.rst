Hand-off views
==============

The hand-off views were written from run 9's final database (commit ``70105a6``) by the views
scripts of commit ``04047a3``, and read back with ``scripts/check_views.sh``. ``make -n views``
would have rebuilt every stage from synthesis in this build folder, whose stage checksums were not
carried over, so the views' recipes were run as make prints them with the final database, its
GDS, the SPEF and the stitched chains marked old (``make -n -o FILE ... views``), on 3 threads. They
took 8 min 42 s, most of it in the three constraint sessions (80 s each, three corners loaded) and
the three timing models (70 s each).

What the tools gave
-------------------

``write_abstract_lef -bloat_occupied_layers`` blocks M1 to M9 with one rectangle each, from
(0, 0) to (185.112, 218.993) um, which covers the core and all ten macros. It gives VDD and VSS
their 14 M9 straps each but none of their M8 straps, so ``flow/views.tcl`` adds the 17 M8 straps
of each net from the special wires and then holds both layers to the database::

    VDD: 17 straps on M8
    VDD: 14 straps on M9
    VSS: 17 straps on M8
    VSS: 14 straps on M9
    obstructions on M1 to M7 cover the core and 10 macros

===========================  =================================  ===============================
Item                         As the tool or project wrote it    Hand-off view
===========================  =================================  ===============================
VDD and VSS pins             14 M9 straps each                  14 M9 and 17 M8 straps each
Files sourced by the SDCs    the sign-off helper; ``bist.sdc``  none
                             also ``func.sdc``
Port delay reference pins    chosen when the SDC is read        named in the SDC
===========================  =================================  ===============================

The scan chains traced from the database equal the stitched ones. Hold repair had put buffers on
many links, and none of them inverts::

    chain 15: scan_in[15] to scan_out[15], 317 flops, inverted links none
    5067 scan flops on 16 chains, as in build/nhr/place/scan_chains.txt

The constraints in ``constraints/`` source the sign-off helper, and ``bist.sdc`` sources
``func.sdc``. The view versions source nothing. The helper picked ``entry_stack[36]_reg`` of the
transport level as the core's reference register in ``func`` and ``bist``,
``u_bist.element_q[2]_reg`` in ``shift`` and ``bist_fail_word[16]_reg`` of the register file for
``reg_clk``. Those sessions warn that the FF release of the platform's SIMPLE libraries lacks the
XOR2 arcs of the SS one (``STA-1111``, 28 times) and that each macro library is read once a corner
(``STA-1140``). Both touch only the choice of reference register.

Read back
---------

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Session
     - Read
     - Warnings
     - Result
   * - openroad
     - platform tech and cell LEFs, ``nhr.lef``, SS cell Liberty, ``nhr_SS.lib``, wrapper top
     - 30
     - 738 pins, none open; LEF, model and pin order agree
   * - sta, models
     - ``nhr_SS.lib``, ``nhr_TT.lib`` and ``nhr_FF.lib`` as corners, wrapper top
     - 0
     - 738 pins in each model
   * - sta, func
     - SS cell and macro Liberty, ``nhr.v``, ``nhr.spef``, ``func.sdc``
     - 30, none from the SDC
     - setup +12.0 ps
   * - sta, shift
     - as for func, with ``shift.sdc``
     - 30, none from the SDC
     - setup +1,561 ps
   * - sta, bist
     - as for func, with ``bist.sdc``
     - 30, none from the SDC
     - setup +25.4 ps

The 30 warnings of each session are ``STA-1212`` on output-pin timing groups in the platform's
SIMPLE libraries, which the platform's own flow suppresses. Some lines of the summary::

    obstruction on M7: 99.0% of the outline
    nhr_SS.lib: 738 pins, nhr.lef: 738 pins
    clk insertion in nhr_SS.lib: 292.9 ps
    SS: worst setup slack 417.9 ps, worst hold slack -210.2 ps
    func at SS: worst setup slack 12.0 ps, worst hold slack 8.4 ps

The netlist sessions agree with sign-off on setup in ``func`` and ``shift`` and read 0.7 ps more in
``bist`` (+24.7 ps at sign-off, which extracts its own parasitics). The models' clock tree paths
(292.9, 235.8 and 212.4 ps at SS, TT and FF) are 4 to 10 ps below the own clock check's insertion
(302.8, 242.4 and 216.9 ps), which takes the latest arrival including the SRAM clock pins.

Not read: the GDS, which is a copy of the one sign-off checked and was not opened again; hold at
FF on the netlist, since the netlist sessions load SS only; the models arc by arc against the
netlist; and the views in a chip-level floorplan, route or DRC.

Failing inputs
--------------

Each script was run once on a faulty input, and each failed as intended:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Script
     - Faulty input
     - Outcome
   * - ``views.tcl``, abstract
     - scratch copy without ``-bloat_occupied_layers``
     - ``LEF obstructions on M1 leave part of core (2.160 2.160 182.952 218.970) open``
   * - ``views.tcl``, abstract
     - scratch copy that skips the M8 straps
     - ``LEF pin VDD has 0 rectangles on M8, the database 17 straps``
   * - ``views.tcl``, scan
     - ``SCAN_CHAINS`` naming a copy of the chain list with two flops of chain 3 swapped
     - ``chain 3 differs from ... at position 10``
   * - ``views.tcl``, sdc
     - ``VIEW_SDC_DIR`` naming a copy of the constraints whose ``func.sdc`` sources a further file
     - ``func.sdc sources /tmp/demo/extra.sdc, which is neither a constraint file nor the
       sign-off helper``
   * - ``check_views.sh``
     - a views folder whose ``nhr.lef`` lacks ``req_key[5]``, whose ``func.sdc`` sources a file
       and whose ``bist.sdc`` names a pin that does not exist
     - ``func.sdc sources a file``, ``nhr_SS.lib pin req_key[5] is not in nhr.lef``,
       ``bist.sdc: 2 warnings while reading`` (``STA-363``, ``STA-473``), then
       ``CHECK VIEWS FAIL``

Note that OpenROAD links the wrapper's ``u_nhr`` without a word when the LEF lacks a pin that the
Liberty model has, so only the script's own comparison shows the missing pin.
