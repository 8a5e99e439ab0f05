.. =================================================================================================
.. integration.rst : integration notes for the reassembly buffer
.. =================================================================================================

==========================================
Egress Reassembly Buffer Integration Notes
==========================================

1 Block
=======

The ERB is delivered as the top level ``erb``, a hard block of 3,595.2 x 2,396.5 um with four copies
of the hardened bank ``erb_bank`` inside it. The link PCS is placed beside the west edge, the egress
traffic manager lies across the die to the east, and the register port, clocks, resets and scan
enter on the south edge. Both levels are routed to GDS, and their views are handed over twice, from
the signed-off databases and again after the late-kit ECO. The ports and registers are specified in
:doc:`interface` and the block's sizes in :doc:`spec`.

2 Ports and Edges
=================

The ports are placed by interface on the edges of the following table, which also gives the number
of pins on each edge.

======  ====================================================  ====  ================================
Edge    Ports                                                 Pins  Partner
======  ====================================================  ====  ================================
west    ``fabN_valid``, ``fabN_first``, ``fabN_data``,        140   link PCS, adjacent
        ``fabN_credit``, each link beside its receive port

east    ``eg_tvalid``, ``eg_tready``, ``eg_tdata``,           155   egress traffic manager, across
        ``eg_tkeep``, ``eg_tlast``, ``eg_tuser``                    the die

south   ``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,  111   register bus, clock and reset
        ``scan_en``, ``test_mode``, ``scan_in``,                    sources, tester
        ``scan_out``
======  ====================================================  ====  ================================

The west and east pins are on Metal3 and Metal5, and the south pins on Metal2. Every
functional output leaves from a register, and the budgets of :doc:`interface`, section 2, are
counted at the block's pins. The partners own the rest of each cycle.

3 Clocks and Resets
===================

The core clock ``clk`` and the register clock ``pclk`` come from unrelated sources, and the block
needs no phase relation between them. Their periods in each mode are given in the following table.

======  ===================  ==========  ==========
Mode    scan_en, test_mode   clk         pclk
======  ===================  ==========  ==========
func    0                    8.333 ns    20 ns
shift   1                    40 ns       40 ns
======  ===================  ==========  ==========

Both clocks must run while either reset is asserted. The resets are asserted asynchronously, may
come from any source and are released through a synchronizer inside the block. Their minimum
lengths are given in the specification, section 8.4.

A core reset empties the buffer and restarts the credits from zero, so the partners of the core
domain must be restarted with ``rst_n``, as the following table gives. The register bus master is
reset with ``presetn``.

==================  ========================================  ======================================
Partner             Restarted with rst_n                      If it is not
==================  ========================================  ======================================
Link sender         credit count set to zero, next cell a     its surplus credits cost as many
                    sop cell of a new packet                  cells, counted in NO_CREDIT, and cells
                                                              of a packet cut by the reset are
                                                              counted in CLOSED_DROPS

Traffic manager     receive state, dropping a packet that     the cut packet is joined to the next
                    ended without eg_tlast                    packet that it receives
==================  ========================================  ======================================

The block keeps working when a sender is not restarted, and it never holds a cell twice, but the
cells in the last column of the table are lost.

4 Constraints by Mode
=====================

Each level has its own constraints for each mode, as the following table gives. The port budgets are
those of :doc:`interface`, section 2.

======  =========  ============================  ==================================================
Mode    Level      Clocks                        Ports
======  =========  ============================  ==================================================
func    erb        clk and pclk, asynchronous    link, ready, egress and APB budgets, scan_en and
                                                 test_mode held at 0

func    erb_bank   clk                           boundary ports against clk, sharing each boundary
                                                 cycle with the top

shift   erb        clk and pclk at the shift     scan_in and scan_out against the clock of their
                   period                        chain, scan_en and test_mode held at 1

shift   erb_bank   clk at the shift period       scan ports against clk
======  =========  ============================  ==================================================

Paths between ``clk`` and ``pclk`` end on the first stage of an ``erb_sync`` or on a handshake data
register that the request holds still. They are bounded by a maximum delay of 8 ns, under one
``clk`` period, instead of being cut, and each timing exception carries its reason in the
constraint file. The top is timed with the bank's timing views, and a flat timing run across both
levels checks that the shares of each boundary cycle add up.

5 Power and Layers
==================

The block's supply pins are TopMetal2 straps that run east to west over the whole die, as the
following table gives. TopMetal2 is chip power, and the chip's grid joins these straps.

=========  ======  ========  ==========================================================
Net        Width   Pitch     Extent
=========  ======  ========  ==========================================================
VDD        6 um    52.2 um   1.92 um from the west edge to 1.92 um from the east edge
VSS        6 um    52.2 um   the same, 26.1 um from the VDD straps
=========  ======  ========  ==========================================================

The straps cross each bank 13.05 um above its south edge and every 26.1 um from there, on the
rows that the bank keeps free of its own TopMetal2 fill.

The static IR drop inside the block is limited to 3% per rail, shared as 1.5% in the bank, measured
from its TopMetal1 pins, and 1.5% at the top, measured from its TopMetal2 pins to the bank pins and
to its own cells, because the drops of the two levels add. The drop of the chip's grid up to the
TopMetal2 straps is not part of that 3% and adds to it, so the chip's grid must stay within the
share that the chip's budget gives it.

The block uses every routing layer over its outline. Its abstract obstructs Metal1 to TopMetal1
over the whole outline and leaves TopMetal2 open between the straps, but the GDS holds the block's
metal fill there. The block's GDS meets the kit's density rules on every layer by itself, so the
chip must put no fill inside the outline, on any layer. Chip signals must not be routed over the
block on any layer.

Each signal pin of the abstract carries its antenna figure in um2: an input the gate area of the
cells and bank pins on its net (``ANTENNAGATEAREA``), an output the diffusion area of its driver
(``ANTENNADIFFAREA``). The block's wire from a pin to its first gate is not counted, so the chip's
antenna check must protect the block's inputs on the chip's side. The unread inputs
``apb_pwdata[31:16]`` carry a gate area of 0.

6 Hardened Bank
===============

The bank ``erb_bank`` is hardened once and placed four times as ``u_bank0`` to ``u_bank3``, stacked
from north to south in orientation R0, with 18.9 um channels between them. Each copy faces the west
strip with its write side and the east strip with its read side. The bank's pins are given in the
following table.

==================  ==============================================  ================================
Place               Pins                                            Faces
==================  ==============================================  ================================
west edge           ``wr_``, ``lk_``, ``al_``, ``dr_``              crossbar, append engine,
                                                                    allocator

east edge           ``rd_``, ``np_``, ``fr_``                       walker and egress stage

south edge, middle  ``clk``, ``rst_n``, ``scan_en``,                clock tree and reset of the top
                    ``test_mode``, ``scan_in[1:0]``,
                    ``scan_out[1:0]``

TopMetal1 straps    supply                                          TopMetal2 of the top
==================  ==============================================  ================================

The bank's ``rst_n`` is the top's synchronized core reset, which the bank synchronizes again. Its
scan chains are ``scan_in[2b+1:2b]`` of the top for bank b. Each copy is simulated as its RTL in the
top's testbench.

The bank's abstract (``erb_bank.lef``) is summarized in the following table. Distances along the
west and east edges count from the south edge, and along the south edge from the west edge.

=============  =====================================================================================
Item           Content
=============  =====================================================================================
Size           2,769.12 x 529.2 um, class BLOCK

West edge      186 pins, ``wr_`` (138), ``lk_`` (23), ``al_`` (17) and ``dr_`` (8), 93 on Metal3 and
               93 on Metal5, from 9.98 to 243.28 um

East edge      171 pins, ``rd_`` (139), ``np_`` (24) and ``fr_`` (8), 85 on Metal3 and 86 on
               Metal5, from 9.98 to 225.64 um

South edge     8 pins on Metal2, from 1,370.3 to 1,404.1 um

Signal pins    365 (202 inputs, 163 outputs), each 0.2 um wide and 0.8 um deep

Supply pins    54 VDD and 55 VSS straps on TopMetal1, 4 um wide, running north to south, each net at
               a 50.4 um pitch and the two nets 25.2 um apart

Obstructions   Metal1 to Metal5 over the whole outline up to 525.64 um, where the bank's shapes end,
               and on TopMetal1 a 14 um fill lane east of each VDD strap, over the whole height

Antennas       each input's gate area (``ANTENNAGATEAREA``) and each output's driver diffusion
               (``ANTENNADIFFAREA``) behind the pin, in um2, on the pin's layer
=============  =====================================================================================

The west and east pins stand beside the logic band under the SRAM row, so no wire crosses an SRAM.
Between two straps 21.2 um of TopMetal1 is left open, or 7.2 um beside a fill lane, where the top
routes north and south across the banks. The bank's TopMetal2 holds only its fill, which the abstract
does not show, in the rows between the top's straps of section 5. The abstract after the ECO has
the same outline, pins, pin order and lanes.

The antenna figures count the bank's cells only. The bank's wire from a pin to its first gate and
the bank's diodes are left out, so the level above must protect a bank input on its own side, as
the top does with a diode beside each bank input.

7 Hand-off Views
================

The hand-off views are built from the final databases of both levels, once before the late-kit ECO
and once after it. ``make views`` writes the first set into ``build/handoff/erb_bank`` and
``build/handoff/erb``, and ``make views-eco`` writes the second into ``build/handoff_eco/erb_bank``
and ``build/handoff_eco/erb``. Each folder holds the files of the following table, where
``<level>`` is ``erb_bank`` or ``erb``.

==========  ==========================  ============================================================
View        Files                       Content
==========  ==========================  ============================================================
GDS         ``<level>.gds``             final layout with metal fill, the top with the bank's layout
                                        in its four places

LEF         ``<level>.lef``             abstract with pins, supply pins, obstructions and antenna
                                        figures, the bank's being the partition abstract of section 6

Liberty     ``<level>_slow.lib``,       timing view at the slow, typical and fast corners
            ``<level>_typ.lib``,
            ``<level>_fast.lib``

Netlist     ``<level>.v``               final Verilog netlist without filler cells

SPEF        ``<level>.spef``,           nominal extraction, and the same extraction scaled for the
            ``<level>_slow.spef``,      slow and fast corners by the factors of the specification,
            ``<level>_fast.spef``       section 12.2

SDC         ``<level>_func.sdc``,       constraints of each mode, written with the port delays
            ``<level>_shift.sdc``       resolved
==========  ==========================  ============================================================

Each Liberty view is written in a session that loads its corner alone, from that corner's
extraction, and the typical view from the nominal one. The clocks are propagated, so each arc
carries the level's own insertion delay. The views before the ECO are extracted with the kit's
rules and those after it with the late kit's. The top's floorplan, clock tree and timing read the
bank's LEF and Liberty, and the top's views after the ECO are built on the bank's views after the
ECO.

8 Late-Kit ECO
==============

8.1 Late Kit
------------

The late kit is derived from the installed one by ``make late-kit`` (``flow/lib/late_kit.py``) into
``build/late_kit``. Its files are given in the following table. The platform files stand in a flow
home under ``build/late_kit/flow``, whose IHP platform links the other files to the installed ones,
and the ECO runs with that flow home.

==================================  ==================================================================
File                                Change from the installed kit
==================================  ==================================================================
``setRC.tcl``                       capacitance of Metal1 to Metal5 and of the signal and clock
                                    wires times 1.1

``IHP_rcx_patterns.rules``          coupling and fringe capacitance of Metal1 to Metal5 times 1.1,
                                    the same file under the name ``rcx_patterns.rules``

``sg13g2_stdcell_*.lib``            slow, typical and fast copies that mark the five banned cells
                                    ``dont_use``

``banned_cells.txt``                the banned cells, one a line, beside the flow home
==================================  ==================================================================

The script refuses a kit file that it cannot parse in full, and it writes the figures before and
after to ``summary.txt``.

8.2 Stages
----------

Each level's ECO starts from its signed-off final database and runs in ``build/eco/<level>``, the
bank first (``make eco-erb_bank``) and then the top (``make eco-erb``). The stages run on the late
kit and are given in the following table.

=======  ====================================  ===================================================
Stage    Scripts                               Work
=======  ====================================  ===================================================
eco      ``flow/lib/eco.tcl``,                 metal fill and filler removed, each banned cell
         ``flow/<level>/eco.tcl``              replaced in place on the same pins, swapped cells
                                               legalized with all other cells locked, their nets
                                               routed again, antenna rounds, filler

fix      ``flow/lib/fix.tcl``,                 post-route repair of capacitance, slew, setup and
         ``flow/<level>/eco.tcl``              hold on the late extraction with allowed cells
                                               only, touched nets routed again, antenna rounds

                                               bank only: drivers within 15% of a limit on their
                                               extracted load buffered, leaf clock nets that the
                                               ``eco`` stage lengthened by half routed again, or
                                               buffered at their registers past 100 fF of growth,
                                               up to three rounds

final    ``flow/lib/finish.tcl``               metal fill, final database, netlist and SPEF with
                                               the late rules

gds      ``flow/lib/gds.sh``                   GDS

views    ``flow/lib/views.tcl``,               Liberty, LEF and SDC for the hand-off
         ``flow/lib/sdc.tcl``
=======  ====================================  ===================================================

The ``eco`` stage writes its swaps to ``eco_summary.txt``. It fails, and keeps its database as
``eco_failed.odb``, when a banned cell is left. Router markers are cleared as in the ``fix`` stage,
and an antenna or router fault left after that is reported (FLW-144) and passed to the ``fix``
stage, which routes again. The top's ECO reads
the bank's LEF and Liberty after the bank's ECO and is repaired against them. The RTL, constraints
and flow scripts of the signed-off design are not changed by the ECO, so make still rebuilds the
databases before it.

8.3 What the ECO Changes
------------------------

Each banned cell is replaced by the next allowed size on the same pins. The replacements, and the
banned cells in the final netlists before the ECO (runs S19 and F13), are given in the following
table.

========================  ================  ========  ======
Banned cell               Replacement       erb_bank  erb
========================  ================  ========  ======
``sg13g2_dlygate4sd1_1``  ``sg13g2_buf_2``  0         0
``sg13g2_dlygate4sd2_1``  ``sg13g2_buf_2``  0         0
``sg13g2_dlygate4sd3_1``  ``sg13g2_buf_2``  231       0
``sg13g2_inv_1``          ``sg13g2_inv_2``  886       0
``sg13g2_buf_1``          ``sg13g2_buf_2``  1,644     0
========================  ================  ========  ======

An inverter or buffer keeps its function with a stronger drive. A delay gate becomes a buffer, and
the hold that it gave is restored by the repair stage with allowed buffers. The top leaves the five
cells out of its synthesis and of all repairs, so its ``eco`` stage replaces no cell and keeps
its wires, and the top changes only where its repair against the late extraction and the bank's new
views needs it.

For the chip, the outline, ports, pins, pin order and logic of both levels stay as they were. The
GDS, netlists, timing views, SPEF and resolved SDC change. The figures after the ECO are recorded
in ``runs/runs.rst`` and in the README's table of targets.

8.4 Sign-off
------------

Each level has a sign-off configuration before and after the ECO, as the following table gives.
Both configurations of a level include the same limits (``signoff/<level>.limits.toml``).

=============================  ========  ==================================  =====================
Configuration                  Level     Database                            Extraction rules
=============================  ========  ==================================  =====================
``signoff/erb_bank.toml``      erb_bank  ``build/erb_bank/final.odb``        kit

``signoff/erb.toml``           erb       ``build/erb/final.odb``, with the   kit
                                         bank's views

``signoff/erb_bank_eco.toml``  erb_bank  ``build/eco/erb_bank/final.odb``    late kit, all corners

``signoff/erb_eco.toml``       erb       ``build/eco/erb/final.odb``, with   late kit, all corners
                                         the bank's views and sign-off
                                         report after its ECO
=============================  ========  ==================================  =====================

The configurations after the ECO hold a ``[frozen]`` table, which takes the final database before
the ECO as the start and keeps ports, pins, pin order, outline and logic. ``make signoff`` builds
and signs off the bank, the bank after the ECO, the top and the top after the ECO in that order,
each with its hand-off views, and runs the project's checks after each top, among them ``make
banned-cells``, which fails when a banned cell is left at either level. A level whose build fails
gets no sign-off, and the levels that do not read it are still built and signed off.
