.. =================================================================================================
.. integration.rst : integration notes for the reassembly buffer
.. =================================================================================================

==========================================
Egress Reassembly Buffer Integration Notes
==========================================

1 Block
=======

The ERB is delivered as the top level ``erb``, a 3:2 hard block with four copies of the hardened
bank ``erb_bank`` inside it. The link PCS is placed beside the west edge, the egress traffic manager
lies across the die to the east, and the register port, clocks, resets and scan enter on the south
edge. TopMetal2 is left to chip power, which joins the block's straps as the specification's section
10 describes. The ports and registers are specified in :doc:`interface` and the block's sizes in
:doc:`spec`.

2 Ports and Edges
=================

The ports are placed by interface on the edges of the following table.

======  ====================================================  ====================================
Edge    Ports                                                 Partner
======  ====================================================  ====================================
west    ``fabN_valid``, ``fabN_first``, ``fabN_data``,        link PCS, adjacent
        ``fabN_credit``, each link beside its receive port

east    ``eg_tvalid``, ``eg_tready``, ``eg_tdata``,           egress traffic manager, across the
        ``eg_tkeep``, ``eg_tlast``, ``eg_tuser``              die

south   ``apb_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,  register bus, clock and reset
        ``scan_en``, ``test_mode``, ``scan_in``,              sources, tester
        ``scan_out``
======  ====================================================  ====================================

Every functional output leaves from a register, and every budget of :doc:`interface`, section 2, is
counted at the block's pins. The partners own the rest of each cycle.

3 Clocks and Resets
===================

The core clock ``clk`` and the register clock ``pclk`` come from unrelated sources, and the block
needs no phase relation between them. Their periods in each mode are given in the specification,
section 8.1. Both must run while either reset is asserted. The resets are asserted asynchronously
and may come from any source. Their minimum lengths are given in the specification, section 8.4.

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
register that the request holds still. They are bounded by a maximum delay of one ``clk`` period
instead of being cut, and every timing exception carries its reason in the constraint file. The top
is timed with the bank's timing view, and a flat timing run across both levels checks that the
shares of each boundary cycle add up.

5 Hardened Bank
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

TopMetal1 straps    supply                                          TopMetal2 chip power
==================  ==============================================  ================================

The bank's ``rst_n`` is the top's synchronized core reset, which the bank synchronizes again. Its
scan chains are ``scan_in[2b+1:2b]`` of the top for bank b. Each copy is simulated as its RTL in the
top's testbench.

6 Hand-off Views
================

The hand-off views are built from the routed databases of both levels (``erb_bank`` and ``erb``),
once before the ECO and once after it, and are listed in the following table. ``make views``
builds them into ``build/handoff/erb_bank`` and ``build/handoff/erb``. The bank's views are written
from its final database with propagated clocks, one corner in each session, so every arc carries
the bank's own insertion delay (3.34 ns at slow, 1.48 ns at fast). The top's floorplan and clock
tree read the bank's LEF, Liberty and mean clock latency. The top is not routed yet, so its views
cannot be built today.

==========  ====================================================================================
View        Content
==========  ====================================================================================
GDS         final layout

LEF         abstract with pins, obstructions and supply pins

Liberty     timing view at the slow, typical and fast corners

Netlist     final Verilog netlist

SPEF        extracted parasitics with the kit's nominal rules, and for each corner the same
            extraction scaled to the kit's maximum (slow) or minimum (fast) rule set, with the
            late kit's rules after the ECO

SDC         constraints of the func and shift modes, written with the port delays resolved
==========  ====================================================================================

The views after the ECO are held to the same targets as those before it, and they contain none of
the cells that the late kit bans. The top's views after the ECO are built against the bank's views
after the ECO.
