.. ============================================================================
.. runs.rst : run table and records of the implementation
.. ============================================================================

====
Runs
====

1 Run Table
===========

Every run that decided something is listed in the following table. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 250 ps setup uncertainty, with ideal clocks up to the clock
tree. Overflow is the global-route estimate taken after placement. For the top's runs R3 and F1,
slack and hold come from the ``fix`` stage's measuring sessions on the scaled extraction of the
routed database, before and after its repair. For the routed runs (R1, S2)
slack, hold and area are the figures of the ``signoff run`` on the GDS (slack at slow with max RC,
hold the worst over modes and corners, area without filler), and DRC counts the router's markers.

====  ==========  =============================  ========  =========  ======  =========  =====  ===========
Run   Level       Stage reached                  WNS (ns)  TNS (ns)   Hold    Overflow   DRC    Cells um2
====  ==========  =============================  ========  =========  ======  =========  =====  ===========
P1    erb_bank    detailed placement, 378 um     -0.155    -0.671     n/a     n/a        n/a    290,582
                  tall (cells over free area)
P2    erb_bank    detailed placement, link       +0.057    0.000      n/a     32         n/a    290,701
                  fence, SRAM flops fixed
P3    erb         detailed placement,            -2.345    -78.982    n/a     n/a        n/a    707,072
                  wirelength driven
P4    erb         detailed placement, timing     +0.077    0.000      n/a     12,802     n/a    712,905
                  driven, 2.41:1 die
P5    erb_bank    clock tree (P2)                -0.192    n/a        +0.047  n/a        n/a    n/a
P6    erb_bank    detailed placement, 2,769 x    +0.096    0.000      n/a     0          n/a    288,992
                  567 um at 55.9%
P7    erb         detailed placement, 3:2 die    +0.17     0.000      n/a     46,110     n/a    733,927
P8    erb         detailed placement, 96 cells   -0.924    -1.566     n/a     n/a        n/a    730,831
                  a bank, 1.614:1 die
P9    erb         detailed placement, 3:2 die,   +0.133    0.000      n/a     n/a        n/a    733,355
                  ports at mid-edge
P10   erb         detailed placement, 3:2 die,   +0.111    0.000      n/a     9,601      n/a    734,725
                  band under the stack
P11   erb         detailed placement, context    +0.123    0.000      n/a     n/a        n/a    736,879
                  SRAMs at the strip's ends
P12   erb         detailed placement, context    +0.104    0.000      n/a     1,663      n/a    741,491
                  SRAMs in the band (not kept)
P13   erb         global route of P10 with       n/a       n/a        n/a     3,715      n/a    734,725
                  TopMetal1 open over banks
P14   erb         detailed placement, context    +0.144    0.000      n/a     1,390      n/a    742,309
                  SRAMs in a 177.7 um band
C3    erb         clock tree (P14), stopped in   n/a       n/a        n/a     n/a        n/a    n/a
                  legalization
P15   erb         detailed placement, six band   +0.093    0.000      n/a     1,964      n/a    745,337
                  rows, density 0.55
P16   erb         detailed placement, band rows  +0.143    0.000      n/a     1,758      n/a    745,492
                  east of the SRAMs
C4    erb         clock tree (P16), stopped in   n/a       n/a        n/a     n/a        n/a    n/a
                  legalization (pads in band)
C5    erb         clock tree (P16), pads at the  n/a       n/a        n/a     n/a        n/a    n/a
                  port, stopped in legalization
P17   erb         global placement, 14 band      -8.107    -1,691.2   n/a     n/a        n/a    n/a
                  rows (buffering kept, +152%)
P18   erb         global placement, 10 rows,     -7.692    -1,640.9   n/a     n/a        n/a    n/a
                  SRAMs 300 um east (same)
P19   erb         detailed placement, 14 band    -0.205    -0.295     n/a     0          n/a    693,917
                  rows, virtual timing passes
P20   erb         detailed placement, 10 rows,   -0.754    -3.946     n/a     0          n/a    694,540
                  SRAMs 300 um east
C6    erb         clock tree and repair (P19)    -0.777    -44.484    +0.049  n/a        n/a    n/a
C7    erb         clock tree and repair (P20)    -1.251    -47.358    +0.047  n/a        n/a    n/a
G2    erb         global route (C6), stopped in  -1.142    n/a        -0.683  0          n/a    n/a
                  setup repair (GRT-0232)
G3    erb         global route (C6), stopped in  -1.142    n/a        -0.683  0          n/a    n/a
                  repair (GRT-0229)
G4    erb         G3 without clock NDR, stopped  -1.102    n/a        n/a     0          n/a    n/a
                  in repair (GRT-0228)
G5    erb         global route (C6), repair on   -1.018    n/a        -0.637  0          n/a    n/a
                  estimates, full reroute
R2    erb         detailed route (G5), stopped   n/a       n/a        n/a     0          0      n/a
                  in antenna repair (DPL-0036)
P21   erb         detailed placement, write      +0.032    0.000      n/a     0          n/a    690,218
                  flops free, bank reserves
C8    erb         clock tree and repair (P21)    +0.021    0.000      +0.053  n/a        n/a    n/a
G6    erb         global route (C8), repair on   -1.063    n/a        -0.333  0          n/a    n/a
                  estimates, full reroute
R3    erb         detailed route (G6)            -1.778    n/a        -5.479  0          0      n/a
F1    erb         post-route repair (R3)         -0.669    n/a        -0.124  0          0      n/a
S6    erb         GDS, sign-off of F1            -0.606    -2.311     -0.089  0          0      n/a
B1    erb_bank    detailed placement, 96 cells,  +0.178    0.000      n/a     0          n/a    228,446
                  2,769.1 x 529.2 um
R1    erb_bank    GDS, first route (B1)          -0.554    -3.015     -0.059  0          0      294,030
S2    erb_bank    GDS, sign-off RC in the flow,  +0.153    0.000      -0.057  0          0      296,070
                  bus ports kept
S3    erb_bank    GDS, post-route timing ECO     +0.359    0.000      +0.039  0          0      296,752
S4    erb_bank    GDS, capacitance repair in     +0.376    0.000      +0.039  0          0      296,790
                  the ECO
S5    erb_bank    GDS, clean checkout at         +0.376    0.000      +0.039  0          0      296,789
                  ``1c46806``
====  ==========  =============================  ========  =========  ======  =========  =====  ===========

2 Records
=========

2.1 P1 and P6: Bank Utilization
-------------------------------

The first bank floorplan counted 56% over the area left free by the SRAMs. With 262,689 um2 of
cells after the scan swap, that gave a bank of 2,901 x 378 um and a logic band of about 150 um
under the SRAM row. Stacked four times with 20 um channels, the top die came out at 3,805 x 1,580
um, a 2.41:1 outline, where the specification asks for 3:2.

The plan's bank of 2,900 x 560 um at 56% counts the SRAMs in the utilization, as the sign-off
figure ``utilisation_pct`` does. The floorplan now divides cells and SRAMs together by 0.56, and the
end margins of the SRAM row were cut from 72 um to 6 um, because the bank's pins sit in the logic
band below the row. The bank is now 2,769.1 x 567.0 um at 55.9%, and the top die follows at
3,504.5 x 2,336.0 um, which is exactly 3:2.

========================  ===============  ===============
Figure                    P1               P6
========================  ===============  ===============
Bank outline (um)         2,901.1 x 378.0  2,769.1 x 567.0
Utilization, with SRAMs   80.6%            55.9%
Density of free area      55.8%            27.8%
Placed WNS (ns)           -0.155           +0.096
Overflow estimate         not taken        0
Top die (um)              3,804.5 x 1,580  3,504.5 x 2,336
Top aspect                2.41             1.50
========================  ===============  ===============

2.2 P2: Link Read Path and SRAM Flops
-------------------------------------

The bank's worst path runs from ``u_link.read_cell`` through the 128:1 read mux of the link memory
to ``np_next`` and ``np_bytes``. The select fan-out tree and the wire of the mux dominate. Two
placement steps closed it: a fence that holds the link memory and its read mux at the east end,
beside the ``np_`` ports, and fixing the flops that drive ``A_DIN`` and capture ``B_DOUT`` in the
rows under their SRAM pins, because the read path leaves no margin for wire after the SRAM's
6.9 ns clock-to-output.

2.3 P3 and P4: Top Placement
----------------------------

With wirelength-driven global placement, the walker and the completion queue logic were spread
across the die, and the top missed by 2.345 ns (``cq_rd_class`` back to itself through the walker's
class choice, and ``u_append.rr_q`` to ``cq_wr_entry``). Timing-driven global placement kept each
unit together and met the period with +0.077 ns. The global-route estimate then showed 12,802
overflowing edges. The bank abstract blocks every layer, so all west-east wiring uses the three
channels, and the space beside the queue SRAM is crowded. This congestion is the next work at the
top.

2.4 P7: Top on the 3:2 Die
--------------------------

The top is placed again on the 3:2 die of section 2.1, with strips of 515.5 um (west) and 216.0 um
(east) that start at 53.9% and 54.1%. Timing repair took the worst slack from -0.368 ns (at
``cq_wr_entry``) to +0.151 ns, and the placed report gives +0.17 ns at ``g_rx[1].u_rx.head_data``
and ``cq_wr_valid``. The global-route estimate took 75 minutes and reported overflow on 20,000
cells, 46,110 in all, against 12,802 on the 2.41:1 die of run P4 (the report may stop at 20,000
entries). The run then stopped while writing its summary, because the placement script was edited
while OpenROAD was still reading it, so the database of this run was removed by make and must be
rebuilt. The bank abstract blocks every routing layer, so all west-east wiring of the top crosses
the three 18.9 um channels, and these now carry the wider banks' traffic over a taller die. The
channels, the abstract's obstructions and the pin placement are the next work at the top.

2.5 P5: Bank Clock Tree
-----------------------

The tree builder put 21 buffers (about 2.1 ns) ahead of the register tree when asked for
insertion-delay balancing, and setup fell to -1.33 ns. With ``-no_insertion_delay`` the SRAM clock
pins are reached at least 2.18 ns (slow) and 1.04 ns (fast) ahead of their neighbouring flops, against the
0.8 ns and 0.35 ns that the specification needs, and WNS was -0.192 ns on the link read path.
The offset is larger than needed and costs read margin on the capture side. It is not yet part of
the flow's saved stages.

2.6 Bench From a Random Start
-----------------------------

The run ``both_resets`` started from random state failed at the first clock edge with assertions
in five units, among them the free list's double-free check. The simulator applies an asynchronous
reset only at its edge, and a reset synchronizer whose random start value was already 0 gave no
edge to the bank's reset. The bench now lowers both resets once before the first clock edge
through the test-mode bypass, and every run passes.

2.7 B1 and C1: Bank at 96 Cells and Its Clock Tree
--------------------------------------------------

With ``CELLS_PER_BANK`` at 96 the bank placed 10,096 cells (7,501 logic, 2,161 buffers and 434
ties) on an outline of 2,769.1 x 529.2 um at 56.1%, with +0.178 ns of placed slack. Its tree,
built as in run P5 with ``-no_insertion_delay``, clocked the registers behind the wide write and
capture gates at 3.0 to 3.25 ns and the free list's port registers at 1.25 to 1.5 ns, against a
mean of 2.12 ns at slow. The input ports are timed from the mean, so hold at global route was
-0.504 ns (``wr_data[63]`` to ``sram_wr_data[63]_reg``), and sign-off's ``clocks`` check allows
port registers only 0.5 ns from the mean. The gate subtrees span the whole 2.7 mm row, eleven
levels of ``sg13g2_buf_16``.

The tree is now built with insertion-delay balancing, which counts each gate's subtree. The tree
builder then puts 18 buffers ahead of the register tree, and every register lies between 3.25 and
3.75 ns (mean 3.26 ns). Setup after the tree went from +0.541 to +0.054 ns, hold at global route
from -0.504 to -0.025 ns, and the SRAM clock pins stay 2.03 ns (slow) and 0.93 ns (fast) ahead of
their flops.

2.8 R1: First Bank Route and Sign-off
-------------------------------------

The bank routed with no router marker in 9 minutes of detailed routing (8 threads). The first
``signoff run signoff/erb_bank.toml`` failed on four items::

    fail setup/func/slow_1p08V_125C: -0.55365 ns (at least 0), u_link.read_cell[1]_reg/Q to np_next[4]_reg/D
    fail nets: 5 nets break an antenna rule: net358 on Metal3 at output358/A (ratio 579.62, at most 200.00)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rd_data[74]_reg/Q 323.7 fF (at most 300)
    error final/build: the final netlist lacks the RTL's ports scan_in, scan_out, wr_addr, wr_data, lk_cell and 11 more

The flow had estimated and extracted with the kit's nominal capacitance, and saw -0.010 ns. Sign-off
takes that capacitance times 1.12 at slow and 0.88 at fast, and the link read path (the select
fan-out of ``read_cell`` through a chain of ``sg13g2_buf_1`` and the read mux) is dominated by wire,
so it lost 0.55 ns. The flow now sets the same spread for its estimates at each corner. The
antenna misses were left by detailed routing, so the route stage now repairs antennas on the
routed wires and routes again. The netlists had bus ports split into bits by ``splitnets -ports``
in synthesis, which gate simulation, power and IR could not bind to the RTL, so synthesis now keeps
bus ports whole.

2.9 S2: Bank Sign-off With the Flow on Sign-off RC
--------------------------------------------------

Rebuilt from synthesis with these changes, the bank routed with no marker and no antenna
violation. The second sign-off run passes 22 checks, among them setup, DRC, LVS, routing,
antennas, clocks, power (11.2 mW) and IR. Two slack items remain::

    fail hold/func/fast_1p32V_m40C: -0.002062 ns (at least 0), scan_in[1] to u_link.entry[216]_reg/SCD
    fail removal/shift/fast_1p32V_m40C: -0.056523 ns (at least 0), rst_n to u_bank_reset.stage[0]_reg/RESET_B

Both are hold-type checks that the flow does not repair: hold repair runs in the functional mode
only, and ``scan_in`` and ``rst_n`` reach their first registers directly from the pins.

==========================  ===========  ===========
Figure                      R1           S2
==========================  ===========  ===========
Setup, slow, max RC (ns)    -0.554       +0.153
Worst hold-type check (ns)  -0.059       -0.057
Antenna nets over the rule  5            0
Capacitance misses          1            0
Sign-off checks passed      7            22
==========================  ===========  ===========

2.10 P8 to P11: Top Congestion at 96 Cells a Bank
-------------------------------------------------

At 96 cells the bank is 2,769.1 x 529.2 um. It keeps the width of its SRAM row, so the stack of
run P7's floorplan came out lower while the strips kept their width, and the die of run P8 was
3,527.0 x 2,184.8 um, a 1.614:1 outline. The floorplan said so:

::

   [WARNING FLW-0120] strips need 3527.0 um, more than the 3:2 width of 3277.4 um

Run P8 missed timing by 0.924 ns, from ``u_append.rr_q`` to ``ev_error``. The full global route
of runs P8, P9 and P11 was stopped, so the runs are compared on a global route cut to ten
iterations of the same router, summed over its congestion report as the flow does. Only P10 also
has the flow's own figure.

Only 55 nets join the two strips after global placement, and 58 after repair, so the channels,
with about 60 horizontal tracks each, are not the limit. The overflow of run P8 lies in the
regions of the following table, at ten iterations.

================================  ========  ==========
Region                            Vertical  Horizontal
================================  ========  ==========
West strip                        6,273     29
West strip beside the SRAMs       3,131     180
Over the banks (capacity 0)       4,910     1,218
East strip and its SRAM           2,500     44
Bank edges, channels, mouths      631       247
================================  ========  ==========

The west strip is 530 um wide and 2,185 um tall, and between 1,030 and 1,170 of its nets cross
each horizontal cut in its middle third. The context SRAM column blocks Metal2 and Metal4 over
137 um of that width, so about 1,100 vertical tracks remain, and the flow kept 65% of Metal2 and
50% of Metal3 back from the router. The router then spills west-strip wires onto the banks at capacity
0. It also runs the nets to the banks' south pins (``scan_en``, ``test_mode``, ``rst_n``, ``clk``
and the bank scan ports) straight through the stack at x = 1,890 um, and u_bank3 stood on the
core edge, so its south pins and the crossings from the queue SRAM's corner had no room at all.

Run P10 takes two fixes. The core height is now the root of the 3:2 condition with both strips
at 56%, so the die is 3,487.2 x 2,324.7 um and a band of 143.6 um lies under u_bank3, carrying
its south pins and the crossings at the south ends of the strips. The band's rows are cut back to
the strips, because the first attempt left 82 repair buffers stranded there:

::

   [INFO DPL-0034] Detailed placement failed on the following 82 instances:
   [ERROR DPL-0036] Detailed placement failed.

The top's adjustments of Metal2 and Metal3 are lowered from 0.65 and 0.50 to 0.30 and 0.25, which
still keeps more back than the kit flow's 0.05. On the P10 placement this alone took the
ten-iteration estimate from 17,401 to 6,113.

Three further changes were tried and dropped. An abstract that obstructs only Metal1 to Metal5,
with the bank's TopMetal1 straps as its only TopMetal1 shapes, gained nothing, because the
installed router gives TopMetal1 no capacity over a block that obstructs Metal5 while TopMetal1
is the top routing layer (TopMetal1 resources 102,980 with or without the bank's TopMetal1
obstruction, against 380,150 when the abstract stops at Metal4). The bank's views were left as
they were. Run P9 gathered the fabric and egress ports over the middle half of their edges, so
that the receive ports would pull the crossbar to mid-height. The crossbar stayed beside the
banks, the mid-height cut grew from 1,157 to 1,281 nets and the estimate rose from 17,401 to
21,497, so the ports went back to their quarters. Run P11 stood the two context SRAMs at the
north and south ends of the west strip, to free Metal2 and Metal4 at mid-height. The
ten-iteration estimate moved from 6,113 to 6,220, with the peaks now beside the SRAMs and in the
east strip, so the SRAMs stay stacked at mid-height. Wider channels were not tried, because the
channels hold under 1% of the overflow.

The figures before and after are given in the following table.

==============================  ====================  ====================
Figure                          P8                    P10
==============================  ====================  ====================
Die (um)                        3,527.0 x 2,184.8     3,487.2 x 2,324.7
Aspect                          1.614                 1.500
Channels (um)                   18.9                  18.9
Band under u_bank3 (um)         0                     143.6
Strips, west and east (um)      530.9 and 223.2       503.0 and 211.2
Strip utilization               56.0% and 56.0%       55.5% and 55.6%
Placed WNS (ns)                 -0.924                +0.111
Placed TNS (ns)                 -1.566                0.000
Cells, buffers, ties            31,596, 7,575, 617    31,596, 7,701, 617
Cell area (um2)                 730,831               734,725
Overflow, ten iterations        19,163                6,113
Overflow, flow                  not taken             9,601
==============================  ====================  ====================

The flow's full global route of run P10 reports the following.

::

   worst slack ns                  0.111
   routing overflow                 9601
   congested cells                  8712

Of that overflow, 6,740 lies over the banks at capacity 0, 2,574 in the strips and beside their
SRAMs, and 287 at the bank edges and in the channels. The wires over the banks belong to 88 nets,
and 65 of them, with 5,244 of the 6,740, are west-strip nets that run 450 to 1,000 um north to
south. The router has moved the west strip's shortage of vertical tracks onto the banks, where
it cannot stay.

The floorplan check passes on the P10 database. Slack is with ideal clocks. Hold, the clock tree and detailed routing were not run, so whether
detailed routing holds with 70% of Metal2 and 75% of Metal3 given to the global router is not
checked.

2.11 C2: Top Clock Tree on the P10 Placement
--------------------------------------------

The top's tree was built on the P10 placement with the bank's final views, outside the saved
stages. The bank's registers take the edge 3.34 ns (slow) after its clock pin, so the top's
register tree is delayed by buffers at its root until the banks' registers and the top's own take
the edge together. The first attempt padded the whole clock net, the early SRAM and bank branches
with it, so 48 pads moved nothing but the derate on the common path, and the banks stayed
2.89 ns (slow) behind. The pads now go in front of the register tree's own root pins only, and 20
of them bring the banks within 0.11 ns (slow) and 0.13 ns (fast).

The tree itself was poor. It was built over the whole die, its branch points fell over the banks,
and legalizing them sent the trunk from the west strip to the east strip and back four times::

    1.306    2.956 ^ clkbuf_1_1_1_clk/X (sg13g2_buf_16)     at x = 3,296 um
    1.328    4.746 ^ clkbuf_3_6_1_clk/X (sg13g2_buf_16)     at x = 433 um
    1.294    6.234 ^ clkbuf_5_27_0_clk/X (sg13g2_buf_16)     at x = 3,284 um

Registers of the APB counters took the edge at 8.53 ns (fast) while the core reset synchronizer
took it at 2.57 ns, and hold repair strung 20 delay cells on the reset net. Setup after the tree
was -8.10 ns and hold -7.40 ns. The clock plan now gives each part of the die (west strip, east
strip, band under the stack) a root buffer at the centre of its registers, and the tree builder
balances the subtrees from the clock pin.

=======================================  ============  ============  ============
Figure                                   whole net     tree roots    strip roots
                                         padded        padded
=======================================  ============  ============  ============
Root pads                                48            20            10
Banks' registers behind the top (slow)   2.89 ns       0.11 ns       0.14 ns
Worst setup before repair                -8.70 ns      -8.70 ns      -2.76 ns
Endpoints failing setup before repair    1,823         1,779         337
=======================================  ============  ============  ============

The repair after the strip-root tree was stopped unfinished, since the top cannot be routed on
this placement. The trunk from the clock pin to the two strip roots still runs 6.5 mm on average
to each sink, and it is the next thing to build by hand along the band under the stack.

2.12 S3 and S4: Post-route ECO of the Bank
------------------------------------------

The stage ``fix`` mends the last misses on the routed database, as the ECO would. It extracts the
routed wires in a session of its own, with resistance, coupling and ground capacitance scaled for
each corner somewhat beyond sign-off's (1.17, 1.10, 1.15 at slow and 0.83, 0.90, 0.85 at fast),
repairs setup and hold in the functional mode and hold in shift mode, legalizes with the unchanged
cells locked, routes the nets whose pins changed or moved again, repairs antennas and refills. It
fails, with its database renamed, when any slack, antenna or router fault is left. On the bank of
run S4 it resized one cell and buffered two nets for capacitance, upsized five cells for setup,
and added 15 hold cells in the functional mode and one in shift mode (the removal check of
``rst_n``). The routed bank holds 231 ``sg13g2_dlygate4sd3_1`` from hold repair in all, which the
late kit bans, so the ECO will have to replace them.

Run S3 on that database passed 26 checks and missed one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_read.read_latched_reg/Q 302.7 fF (at most 300)

The flop drives the enable of the read capture gates across the bank, and the routed wire took it
past the Liberty limit that the placement estimate had kept clear. The stage now runs
``repair_design`` with a 10% margin ahead of the timing repair, which resized one cell and buffered
two nets. Run S4 gives SIGNOFF PASS for the bank (28 checks passed, none open, the record
written to ``runs/signoff.csv``), with the figures below.

===============================  ===========  ===========
Figure                           S3           S4
===============================  ===========  ===========
Setup, slow, max RC (ns)         +0.359       +0.376
Hold, worst of modes (ns)        +0.039       +0.039
Capacitance misses               1            0
Cells changed by the ECO stage   84           101
Power (mW)                       11.18        11.18
IR drop                          0.05%        0.05%
Verdict                          FAIL         PASS
===============================  ===========  ===========

The scan shift simulation gives both chains back at their table lengths (1,244 and 1,245 flops) on
the final netlist, and the floorplan check passes on the final database.

2.13 P12: Context SRAMs in the Band Under the Stack
---------------------------------------------------

Run P12 tests the cause found in runs P8 to P11. The two context SRAMs leave the west strip and
stand side by side in the band under ``u_bank3`` in MX, their pins facing north onto six rows of
capture flops (178 SRAM-side flops fixed, as before), and the west strip keeps all its width for
Metal2 and Metal4. The band must then hold an SRAM, its halo, the flop rows and the row halo,
181.4 um, while the 3:2 solve leaves only about 55 um, so the core is set by the stack and the band
and the die grows. The floorplan was built on branch ``top-band`` and is not kept on main.

===============================  =====================  =====================
Figure                           P10                    P12
===============================  =====================  =====================
Die (um)                         3,487.2 x 2,324.7      3,549.6 x 2,366.3
Die area (mm2)                   8.11                   8.40
Band under u_bank3 (um)          143.6                  181.4
Strips, west and east (um)       503.0 and 211.2        486.2 and 290.4
Strip utilization                55.5% and 55.6%        39.7% and 39.7%
Placed WNS (ns)                  +0.111                 +0.104
Overflow, flow                   9,601                  1,663
Overflow over the banks          6,740                  301
===============================  =====================  =====================

Of the 1,663 left, 1,119 lie in one spot of the west strip (y = 1,400 to 1,700 um, x = 200 to
400 um) and 218 in the band beside the SRAMs. The west strip's shortage of vertical tracks is
mostly gone, and the router no longer spills its wires over the banks. The strips fall to 39.7%,
far below the banks' 56%, which is the padding that finding R8 rejects, and part of the gain comes
from that room. The floorplan check was not run on this database (it would fail the strips), nor
were the tree, hold or detailed routing. A shorter band (fewer flop rows) or narrower channels
would be needed to keep 3:2 near 56% with the SRAMs out of the strip.

2.14 P13: TopMetal1 Over the Banks
----------------------------------

The router of run P10 spilled the west strip's north-south wires over the banks, where the top had
no capacity at all, although the bank uses TopMetal1 only for its supply straps, 4 um wide at a
50.4 um pitch. Three things closed TopMetal1 there. The bank's abstract obstructed TopMetal1 over
its whole outline, the top's floorplan obstructed TopMetal1 over the bank column to keep the chip
grid off it, and the installed global router treats its top layer over a block as closed wherever
the layer below is obstructed. Removing both obstructions alone left TopMetal1 at 103,617 resources,
as before. With TopMetal2 named to the global router as well, at an adjustment of 1.0, TopMetal1
rose to 181,763::

   Layer     Direction    Resources     Resources    Reduction (%)
   TopMetal1    Vertical       181763        137899          24.13%
   TopMetal2    Horizontal     197064             0          100.00%

The flow now writes the bank's abstract without the TopMetal1 obstruction, since the straps stand in
it as pins, removes the top's TopMetal1 obstructions once the grid is built, gives the global router
TopMetal2 with no capacity and stops the detailed router at TopMetal1. The run was a global route of
the P10 placement, read back from DEF with the new abstract, in a session outside the saved stages.

=====================================  ==============  ==============
Figure                                 TopMetal1 shut  TopMetal1 open
=====================================  ==============  ==============
TopMetal1 resources, derated           70,291          137,899
TopMetal1 usage                        29.2%           19.5%
Overflow, Metal2 to TopMetal1          9,718           3,715
West strip, vertical                   not split       1,651
Over the banks' west ends, horizontal  not split       1,081
Over the banks, vertical               not split       516
=====================================  ==============  ==============

The overflow that is left lies in the west strip at mid-height (y = 800 to 1,400 um, over its whole
width), beside the context SRAMs, and over the first 300 um of the banks, where a wire that climbs to
TopMetal1 over a bank needs a horizontal step that only the channels can carry. The floorplan
therefore also takes the context SRAMs out of the strip (run P14).

2.15 P14 and C3: Context SRAMs in the Band, and the Tree on It
--------------------------------------------------------------

Run P14 builds the floorplan of run P12 with the flow of run P13. The band under the stack holds the
two context SRAMs in MX and their capture flops. Three flop rows (band 170.1 um) were tried first,
and legalization failed on 33 cells, repair buffers and append capture flops crowded into the rows
over the SRAMs::

   [INFO DPL-0034] Detailed placement failed on the following 33 instances:
   [ERROR DPL-0036] Detailed placement failed.

With five rows the band is 177.7 um, and the placement is legal. The flow's global route of the
placed top gives::

   worst slack ns                  0.144
   routing overflow                 1390
   congested cells                   912

Of the 1,390, 491 are vertical and 337 horizontal in the west strip, 283 horizontal in the band
beside the SRAMs, and 259 horizontal over the first few gcells of the banks, where a wire steps onto
TopMetal1. The estimate comes from the place stage (``-allow_congestion``), not from the grt stage.

===============================  =====================  =====================
Figure                           P10                    P14
===============================  =====================  =====================
Die (um)                         3,487.2 x 2,324.7      3,543.8 x 2,362.5
Die area (mm2)                   8.11                   8.37
Band under u_bank3 (um)          143.6                  177.7
Strips, west and east (um)       503.0 and 211.2        482.4 and 288.5
Strip utilization                55.5% and 55.6%        40.0% and 40.1%
Placed WNS (ns)                  +0.111                 +0.144
Cell area (um2)                  734,725                742,309
Overflow, flow                   9,601                  1,390
===============================  =====================  =====================

The strips now start 16 points below the banks, which the floorplan check fails, and the die is
3.2% larger than the tight outline. Both are listed in ``signoff/pending``.

Run C3 built the top's tree on the P14 placement, outside the saved stages. The three roots took
4,259 sinks in the west strip, 1,889 in the east strip and 120 in the band. Nineteen root pads put
the banks' registers 0.13 ns (slow) and 0.21 ns (fast) behind the top's mean arrival, and the SRAM
clock pins 4.09 ns (slow) and 1.84 ns (fast) ahead of their flops. Legalization after the tree then
failed on one capture flop at the east end of the band rows::

   [INFO DPL-0035]  u_append.ctx_wr_record_q\[31\]_reg
   [ERROR DPL-0036] Detailed placement failed.

The flop stands at x = 1,890.7 um against the end of its row (1,913.8 um), where 164 clock
repeaters had been stacked before legalization (section 2.16 gives the cause). A second attempt, which let legalization move
cells up to 800 um along the rows and 40 um across them, failed on one repair buffer instead
(``wire76770``). Its place was not read, since the stage writes no database when legalization fails. The timing repair after the tree,
global and detailed routing of the top have not run on this floorplan.


2.16 C4 and C5: Why the Top's Tree Could Not Be Legalized
----------------------------------------------------------

The cause of the C3 failure was found in the flow's own step that moves cells onto rows before
legalization. The clock branches to the east strip and to the bank clock pins cross the band east
of the context SRAMs and the bank column, where the floorplan left no rows. Their repeaters were
moved to the nearest row site, which for all of them was the east end of the band rows over the
SRAMs (x = 1,909.8 um), and 164 cells were stacked there. The flow now keeps the band's rows from
strip to strip and holds the placer out of the part east of the SRAMs with a soft blockage, which
is lifted after global placement, so that clock and repair buffers are legalized where the wires
need them. A cell moved onto a row is now kept clear of the row's end by its own width.

Run C4 built the tree on run P16 (below) with these changes. Legalization still failed on seven
cells in the band rows. The saved database (``cts_failed.odb``) showed that ``insert_buffer`` had
left all 19 root pads beside the band's root buffer, in the band rows, and that the band rows over
the SRAMs were about 83% full at their west end (500 um of cells for each 100 um of row, over six
rows). The pads now stand beside the clock port. With that (run C5) legalization failed on five
append flops in the same rows::

   [INFO DPL-0035]  u_append.ctx_capture_q\[49\]_reg
   [INFO DPL-0035]  u_append.scan_record\[12\]_reg
   [ERROR DPL-0036] Detailed placement failed.

So the band rows themselves are too few for the flops and logic that gather at the SRAM pins.

Both runs measured the SRAM offsets with the SRAM branch at the clock port and then moved down the
chain of root pads. At the port the SRAMs took the edge 4.26 ns (slow) and 1.88 ns (fast) before
their flops, so a read would reach its capture flop inside the hold window at the fast corner. After
all 19 pads the offsets are 1.20 ns and 0.48 ns, above the floors of 0.8 and 0.35 ns, and the branch
now stays there.

=======================================  ==============  ==============  ==============
Figure                                   C3              C4              C5
=======================================  ==============  ==============  ==============
Placement                                P14             P16             P16
Root pads                                19              19              15
Banks' registers behind the top, slow    0.13 ns         0.09 ns         not read
SRAM offset, slow / fast                 4.09 / 1.84 ns  1.20 / 0.48 ns  1.69 / 0.85 ns
Cells stacked onto rows                  164             53              34
Cells the legalizer could not place      1               7               5
=======================================  ==============  ==============  ==============

2.17 P15 to P18: The Band's Wires and the Placer's Timing Pass
---------------------------------------------------------------

Run P15 took six band rows and a placement density of 0.55 in place of 0.70, since the strips start
at 40% and the placer packed the crossbar's cells into one spot of the west strip. Run P16 added the
band's rows east of the SRAMs and set the SRAMs' Metal5 straps at the top to a 40 um pitch (from 20
um). The overflow estimates came out at 1,964 and 1,758, against 1,390 in run P14. The crossbar spot
at x = 200 to 400 um, y = 1,400 to 1,600 um fell from 738 to 647, and the rest lies in the band at
its west end.

Over the context SRAMs the global router gives Metal5 a horizontal capacity of 6 in a 7.2 um cell,
and 2 to 3 where a strap runs, against 24 to 28 over rows. With the straps over one SRAM removed
(probe G1) it reads 6 everywhere, so the straps account only for the low rows. The band's wires were
counted on the placed P16 database: 304 nets with a pin below 250 um cross the line x = 600 um and
209 lie wholly below it, against about 210 tracks in the band at that line (rows and SRAM). Most of
them join the SRAM flops to the append logic in the west strip.

Two floorplans follow from this: fourteen band rows with the SRAMs where they were (run P17, die
3,595.2 x 2,396.5 um, 8.62 mm²), and ten rows with the SRAMs moved 300 um east, so that band rows
west of them take the append logic beside the SRAMs (run P18, 3,572.2 x 2,381.4 um, 8.51 mm²).
Both placements failed on timing before any repair (WNS -8.1 and -7.7 ns, the worst slack before
the first repair pass; the runs were stopped there). The placer's log showed
why::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1005017.750 um^2 (+152.46%)
   [INFO GPL-1001] Global placement finished at iteration 282

The placer buffers the netlist for timing at two overflow levels and keeps the changes. The second
pass normally undoes most of the first (-55% in run P14), but with more free rows the seeded start
lies below the second level and that pass never ran, so the cells kept 2.5 times their area. The
top now runs the placer's timing passes virtually (``place_keep_resize`` 0.0), and leaves the
buffering to the repair after placement. The routability mode is off at the top as well, since its
estimate reads about eight times the capacity over the bank stack in every run and gives up.

2.18 P19 to G2: The Placed Top Routes Globally
------------------------------------------------

With the placer's timing passes virtual, both floorplans place with no overflow in the flow's
global-route estimate (runs P19 and P20), and the cell area falls from 745,492 to 693,917 um²,
since the placer's kept buffering had also inflated run P14. Run P19 (fourteen rows) ends 0.2 ns
short with ideal clocks and run P20 (SRAMs moved east) 0.75 ns short, so P19 is kept. Its band rows
over the SRAMs are 38% full, and the tree on it (run C6) legalizes at the first attempt::

   clock root west   4129 sinks at 270.1 1134.0
   clock root east   1886 sinks at 3424.3 1239.8
   clock root band    253 sinks at 1082.8 170.1
   SRAM trunk after 16 of 16 pads: slow 1.6043664174958394 fast 0.7987090988592627

===============================  ==============  ==============
Figure                           P19 / C6        P20 / C7
===============================  ==============  ==============
Die (um)                         3,595.2 x       3,572.2 x
                                 2,396.5         2,381.4
Die area (mm2)                   8.62            8.51
Band (um)                        211.7           196.6
Strip utilization                37.0%           38.3%
Placed WNS, ideal clocks (ns)    -0.205          -0.754
Overflow estimate                0               0
Root pads                        16              16
Banks' registers behind, slow    0.085 ns        0.083 ns
Banks' registers behind, fast    0.159 ns        0.158 ns
SRAM offset, slow / fast         1.60 / 0.80 ns  1.61 / 0.81 ns
WNS after the tree and repair    -0.777 ns       -1.251 ns
Hold after repair                +0.049 ns       +0.047 ns
===============================  ==============  ==============

The worst path after the tree runs from the append engine's round-robin register in the west strip
through 7.8 ns of logic and wire into an SRAM write-data flop beside its pin in the band
(``u_append.ctx_wr_record_q[16]_reg``).

The grt stage on run C6 (run G2) routed every net with no overflow in 22 seconds::

   Total          2277166        490278           21.53%             0 /  0 /  0
   worst slack max -1.142
   worst slack min -0.683

The setup repair on the global routes then stopped in its own incremental reroute::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report names one cell at x = 1,188 to 1,195 um, y = 180 to 187 um, where the band
rows meet the 12 um gap between the two context SRAMs, with a vertical capacity of 21 and a usage of
46. The nets in it were not read. So the top still has no saved global route, and hold at the fast
corner on global-route parasitics (-0.683 ns) was not repaired. Detailed routing has not run.

2.19 G3 to G5: The Setup Repair on Global Routes
------------------------------------------------

The resizer times its changes on global-route parasitics by routing them again incrementally, and
on the top that router stopped in every form tried. Run G3 set ``-allow_congestion`` on the
incremental route, so that the congested cell of run G2 could pass, and run G4 also took the clock
tree's non-default rules off its nets, which is the known cause of a similar fault. Both stopped at
the first update of the repair, with a usage that has wrapped below zero::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (59, 120) usage=65535 limit=3100
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (68, 68) usage=65535 limit=3500

Run G5 repairs on placement estimates for the nets that it changes, while every other net keeps its
global-route parasitics, and then routes the whole placement again. The global router routes the
top in 20 to 35 seconds, so the full route costs little. The repair reported -0.774 ns, and the new
route read -1.018 ns. Hold read +0.050 ns to the repair and -0.637 ns on the new routes: the
estimate of one wire from a bank's scan output to its port was 1.07 ns on placement and 0.36 ns on
the global route. Hold is therefore left to the routed stage, which repairs on extracted
parasitics. A level that sets ``full_reroute`` takes this path, and the bank keeps the incremental
one, with which it signs off.

A detailed route of run G5 (run R2) started from 25,439 violations, 10,727 of them shorts on Metal2,
and ended clean after seven passes in about 30 minutes on six threads. Its antenna repair then
stopped, because the filler left no room for the diodes::

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The route stage now takes the filler out for each antenna round and puts it back at the end, and
the top's Metal2 and Metal3 keep the bank's reserves (0.65 and 0.50 in place of 0.30 and 0.25).

2.20 P21 to S6: The Top Routed to GDS
-------------------------------------

Run C6 put its worst path through the write-data flops of the context SRAMs, which the floorplan
fixed beside the SRAM pins in the band. Their inputs need no such place: the SRAM clock leads the
flops by more than the floor of 0.8 ns (slow), which holds the pins, and the pins' negative setup
leaves over 5 ns for the wire. The floorplan now fixes only the capture flops at the top, and the 89
write-side flops start beside their pins and are placed freely. With the bank's Metal2 and Metal3
reserves as well, the placement (run P21) and the tree (run C8) meet setup with the flow's
estimates:

=======================================  ==============  ==============
Figure                                   P19 / C6        P21 / C8
=======================================  ==============  ==============
Placed WNS, ideal clocks (ns)            -0.205          +0.032
Cell area after placement (um²)          693,917         690,218
WNS after the tree and repair (ns)       -0.777          +0.021
Hold after the tree (ns)                 +0.049          +0.053
SRAM offset, slow / fast (ns)            1.60 / 0.80     1.62 / 0.82
=======================================  ==============  ==============

The global route (run G6) read -0.896 ns, and -1.063 ns after its repair and the full reroute, with
no overflow. The detailed route (run R3) took 22 minutes on eight threads, from 16,026 violations in
the first pass to none, with no antenna violation. Extracted, it read -1.778 ns at slow. Its worst
paths run from the append engine's round-robin register through single-drive gates that carry
long routed wires::

   1.429   10.524 ^ _36142_/Y (sg13g2_a22oi_1)
   1.603   12.127 v _36147_/Y (sg13g2_nand3_1)
   2.221   15.691 ^ _60816_/Y (sg13g2_a221oi_1)

The post-route repair (run F1) routed its touched nets from a full global route, since its
incremental route stopped in the repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It changed 570 instances and routed 1,072 nets again in 17 minutes, with no router or antenna fault:

======  ======  =====  ========  ========
Mode    Corner  Check  Before    After
======  ======  =====  ========  ========
func    slow    setup  -1.778    -0.669
func    slow    hold   -0.130    -0.124
func    fast    hold   -0.031    -0.030
shift   slow    setup  -0.689    +0.409
shift   slow    hold   -0.299    -0.124
shift   fast    hold   -0.170    -0.030
======  ======  =====  ========  ========

Those figures use the flow's extraction scaled beyond sign-off's (section 12.2 of the
specification). The shift SDC timed the register port's crossings as synchronous and read -5.5 ns
of hold on them, because the core tree reaches its registers about 6 ns after the register port's
tree. No chain crosses between the clocks and the scan enable keeps every flop on its scan input, so
the shift SDC now bounds those crossings as the functional one does. That change reaches only the
``checks`` and ``fix`` stages, which alone read the shift mode, and the ``checks`` stage gave the
same result with it.

Sign-off of the top (run S6, ``signoff run signoff/erb.toml`` on the GDS of run F1) ran out of
memory after 24 of its checks, beside the project's scan shift, and its DRC and LVS ran again on
their own. The structure and crossing checks first failed on the configuration: the request and
acknowledge of the register port reset high, so synthesis stores them inverted and the crossing
leaves their registers, not their nets, and write data bits 31 to 16 are never read. With the
configuration mended both pass. The misses that remain are these::

   fail setup/func/slow_1p08V_125C: -0.60593 ns (at least 0), u_append.rr_q[0]_reg/Q to ev_error_reg/D; 6 of 13623 endpoints miss, by 2.311 ns in all
   fail output_hold/func/slow_1p08V_125C: -0.088694 ns (at least 0), u_bank1/scan_out[1] to scan_out[3]; 1 of 204 endpoints miss, by 0.08869 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _35179_/B1 2.624 ns (at most 2.507), _35178_/Y 2.623 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst dr_cell[2]_reg/Q 721.9 fF (at most 600), dr_cell[3]_reg/Q 717.5 fF (at most 600)
   fail drop/VDD: 8.2313 % (at most 1.5), 98.8 mV at wire74672 (2011.16, 203.667)

Every cell below 1.17 V (571 of them) stands in one row, the top row of the band at y = 203.6 um,
from x = 792 to 3,083 um, so that row's rail is fed from its ends only. The capacitance misses are
the drop-port registers that drive all four banks. The design holds 1,577 delay cells from hold
repair, which the late kit bans. The project's scan shift passed on all twelve chains of the routed
top (6,278 cycles at 40 ns), and flat timing read -0.286 ns setup and -0.284 ns hold at slow.

LVS of the top passed 11 of its 12 items in 1,650 seconds; the twelfth asks for the bank's GDS to
be signed off in a recorded run, and the bank's run S5 was not recorded. The DRC of the top had not
finished after 90 minutes on two cores, so it is not judged yet. The other checks that the run
reached (design, size, bench, coverage, placement, grid, antenna, equivalence, parasitics, corners,
macros, clocks, constraints, exceptions, SDC, gate-level simulation, power and routing) passed.
