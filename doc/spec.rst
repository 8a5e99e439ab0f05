.. =================================================================================================
.. spec.rst : egress reassembly buffer specification
.. =================================================================================================

======================================
Egress Reassembly Buffer Specification
======================================

1 Design
========

The egress reassembly buffer (ERB) receives 64-byte cells from four fabric links, stores them in a
24 KB shared buffer, chains the cells of each packet by context and streams complete packets to the
egress traffic manager over a 128-bit AXI4-Stream port. It is built on IHP SG13G2 with the core
clock ``clk`` at 120 MHz and an APB3 register port on ``pclk`` at 50 MHz, asynchronous to the core.

The design has two levels. The top level ``erb`` contains the receive ports, the allocator, the
row-write crossbar, the append engine, the completion queue, the walker, the egress stage and the
register port. The bank partition ``erb_bank`` is hardened once and placed four times as ``u_bank0``
to ``u_bank3``. Each bank holds 96 cells in four two-port 512x32 SRAMs, with a link memory of next
pointers in flip-flops and a free list of its cells.

1.1 Data Flow
-------------

Cells flow from west to east. A receive port frames each cell, checks its CRC-32, decodes its header
and fetches a copy of its context. The allocator gives the cell a free cell index in one of the
banks, and the crossbar writes the payload into that bank as four 128-bit rows while the cell
arrives. Once the CRC word has been checked, the append engine links the cell to its context. It
writes the old tail's link memory entry in the tail's bank, updates the context table and, at the
last cell of a packet, writes a completion entry into the ring of the packet's class.

The walker takes complete packets from the completion queue by class. It reads the rows of each
cell, follows the next pointers, frees each cell after its last row has been read and passes the
rows to the egress stage, which drives the AXI4-Stream port. Packets that are marked in error or
timed out are walked in the same way without output, and their cells are freed. The link format and
the ports are specified in :doc:`interface`.

1.2 Main Sizes
--------------

The main sizes follow from the cell format, the clock and the pipelines, as the following table
derives.

==================  ==========================================================  ====================
Quantity            Derivation                                                  Value
==================  ==========================================================  ====================
Buffer              4 banks x 96 cells x 64 bytes                               24 KB, 384 cells

Bank memory         4 SRAMs of 512 words x 32 bits, 512 rows of 128 bits, 4     96 cells, 6 KB of
                    rows a cell, 384 rows used                                  8 KB

Ingress payload     4 links x 16 payload words in each 18 words, in 128-bit     3.56 words, 0.89
                    beats                                                       beat a cycle

Egress need         the ingress payload rate against 1 beat a cycle at the      0.89 beat a cycle,
                    port                                                        12.5% spare

Row writes          4 links x 4 rows in 18 cycles, one row a bank a cycle       0.89 row a cycle

Append latency      last of four requests granted at E5, its link entry         7 cycles
                    written at E7 (section 4.1)

Walker loop         next-pointer request to the next cell's first row (section  4 cycles
                    4.3)

Full drain          384 cells x 4 beats                                         1,536 beats

Egress FIFO         credit round trip of the row read (section 4.3)             8 entries

SRAM read margin    slow corner, 250 ps uncertainty, 5% derate (section 4.4)    1.58 ns
==================  ==========================================================  ====================

1.3 Targets
-----------

The targets of the block are listed in the following table. The timing, utilization and IR-drop
targets hold at every level, before the ECO of section 13 and again after it against the late kit.

================  ==========================================================  ========================
Target            Limit                                                       Measure
================  ==========================================================  ========================
Setup timing      slow corner (1.08 V, 125 C) with 5% OCV derate, 250 ps      sign-off
                  uncertainty

Hold timing       slow and fast (1.32 V, -40 C) corners, 50 ps uncertainty    sign-off

Port budgets      as given in :doc:`interface`, section 2                     sign-off

Append latency    at most 7 cycles from E0 to the link entry and any          append_latency
                  completion entry

Ingress           1 word of 32 bits a cycle on every link                     ingress_words_per_cycle

Egress            1 beat of 128 bits a cycle                                  egress_words_per_cycle

Utilization       56% at the start of each level's placement                  floorplan check

Channels          at most 30 um between partitions                            floorplan check

Outline           3:2 rectangle, area fixed at RTL freeze                     floorplan check

Static IR drop    3% of the supply on each rail, shared as 1.5% a level       sign-off
                  (section 10)

Late kit          no banned cell at any level after the ECO                   banned-cell check
================  ==========================================================  ========================

The workload run of the testbench prints the three figures of the table. The figure
``ingress_words_per_cycle`` is the lowest, over the four links, of the valid words sent per cycle in
a window in which all four links send back-to-back cells whenever they hold credits. The figure
``egress_words_per_cycle`` is the count of beats per cycle in a window in which ``eg_tready`` is
high and the buffer holds complete packets throughout, including back-to-back one-beat packets. The
figure ``append_latency`` is the largest latency measured as :doc:`interface`, section 4.4
describes.

2 Cell Storage
==============

Only the payload of a cell is stored. Payload words 1 to 16 of the cell form rows 0 to 3, where row
r holds words 4r+1 to 4r+4 with word 4r+1 in bits 31:0. Bank SRAM k (``u_sram0`` to ``u_sram3``)
holds bits 32k+31:32k of each row, and the row address is {cell[6:0], row[1:0]}. A cell is named
across the buffer by a 9-bit pointer {bank[1:0], cell[6:0]}. The cell index runs from 0 to 95, so
rows 0 to 383 of each bank SRAM are used and rows 384 to 511 are not.

A cell carries bytes_m1 + 1 valid bytes in bytes_m1[5:4] + 1 rows, and its last row holds
bytes_m1[3:0] + 1 valid bytes from byte 0. Payload byte i of a cell lies in row i/16 at bits
8j+7:8j, where j is i modulo 16, and it leaves on the same bits of ``eg_tdata``. Because each cell
of a delivered packet but the last holds 64 bytes (section 6.4), only the packet's last beat can be
partial.

3 Units
=======

The units and their sizes are listed in the following table. All units are written at full size. The
cells columns give the synthesized logic cells of each unit at 96 cells a bank, without buffers and
ties. Each unit is synthesized alone, as its own top, with the script, libraries and mapping of the
flow, for release 1.0 (commit ``cd74ce1``) and release 1.1, which gates the top's clocks (section
11.3). The bank's units are the same in both releases.

================  ========  ==========================================================  =======  =======
Unit              Level     Function                                                    1.0      1.1
================  ========  ==========================================================  =======  =======
erb_rx (x4)       erb       framing, CRC-32 check, header decode, context prefetch,     10,668   6,924
                            32 to 128-bit row assembly

erb_alloc         erb       bank allocator and credit manager                           2,023    2,023

erb_xbar          erb       4x4 row-write crossbar with round-robin at each bank        3,359    3,092

erb_append        erb       context pipeline, context valid bits, link writes,          5,276    4,616
                            completion entries, sequence and length checks, timeout
                            scanner

erb_cq            erb       completion queue, four class rings in one SRAM              834      839

erb_walker        erb       class scheduler, completion prefetch, chain walk, cell      1,464    1,042
                            frees, discard walks

erb_egress        erb       AXI4-Stream output stage with an 8-beat FIFO                6,702    3,636

erb_apb           erb       APB3 slave, clock-domain handshake, registers and           4,581    3,899
                            counters

erb_bank_write    erb_bank  row writes on SRAM port A                                   139      139

erb_bank_read     erb_bank  row reads on SRAM port B, capture at the SRAM outputs       141      141

erb_bank_link     erb_bank  link memory in flip-flops, 96 entries of next pointer and   4,783    4,783
                            next byte count

erb_bank_free     erb_bank  free list, a FIFO of cell indices, reset full, two push     2,753    2,753
                            ports
================  ========  ==========================================================  =======  =======

In the flat synthesis of the level, the top has 32,857 logic cells in release 1.0 and 23,192 in
release 1.1, with 6,343 flip-flops in both and 121 clock gates in release 1.1. Flattening merges
logic across the units' ports, so the sums of the columns lie above the flat figures. The comparison
with the plan below is that of release 1.0, from the synthesis of commit ``5c274db``, whose
per-unit counts were taken with another script and differ slightly from the columns above.

SRAMs, clock gates and synchronizers are used only through the wrappers ``erb_sram_2p``,
``erb_clock_gate``, ``erb_sync`` and ``erb_reset_sync``. Ties, clock buffers and repair add about
1,000 placed cells at each level, because each SRAM has about 250 constant inputs that are driven
from shared tie cells at a fanout of 8 at most. The link memory and the free list scale with the
cells of a bank.

The planned sizes gave an estimate of about 69,000 placed cells at 96 cells a bank and 81,000 at
128. For the count of a unit, each level is synthesized with the script, libraries and mapping of
the flow, but with its hierarchy kept, and the cells of every unit are counted as the flow counts a
level. The planned and measured sizes are compared in the following table, in logic cells and
flip-flops, with the cause of every unit above 1.5 times its plan.

================  ========  =======  ======  ==========  =====  ====================================
Unit              Level     Planned  Logic   Flip-flops  Ratio  Cause of the excess
================  ========  =======  ======  ==========  =====  ====================================
erb_rx (one)      erb       1,500    2,842   538         1.89   two 128-bit row slots and three
                                                                32-bit staging words (352 bits) with
                                                                load enables, a 128-bit slot
                                                                multiplexer and the CRC-32 update

erb_rx (x4)       erb       6,000    11,349  2,152       1.89   as for one port

erb_alloc         erb       700      2,039   142         2.91   the credit and free-cell arithmetic
                                                                (a four-way sum of bank counts, two
                                                                10-bit accumulators and 15 compares
                                                                of 8 to 10 bits) and a bank choice
                                                                for each link over 48 writer-count
                                                                compares

erb_xbar          erb       1,800    2,812   560         1.56   four 137-bit 4-to-1 row selects into
                                                                548 bits of bank write registers

erb_append        erb       2,300    6,414   1,005       2.79   five 71-bit context copies (2,700
                                                                cells), 256 context valid bits with
                                                                a 256-to-1 read multiplexer, 58-bit
                                                                capture and write registers of the
                                                                context record and 104 bits of
                                                                append requests

erb_cq            erb       400      836     177         2.09   two 31-bit entry registers, eight
                                                                7-bit ring counts and eight 6-bit
                                                                ring pointers in flip-flops

erb_walker        erb       1,400    1,454   272         1.04

erb_egress        erb       2,000    6,709   1,484       3.35   the 8-beat FIFO of 141-bit entries
                                                                in flip-flops (1,128 bits) with its
                                                                8-to-1 read multiplexer, a 4-to-1
                                                                bank read select and 141-bit capture
                                                                and 154-bit output registers

erb_apb           erb       1,500    4,479   613         2.99   fourteen 32-bit event counters (448
                                                                bits) with their incrementers and a
                                                                14-way 32-bit read select

erb_reset_sync    erb       none     6       2

erb, all          erb       16,100   36,098  6,407       2.24   the six units above 1.5 times plan

erb_bank_write    erb_bank  1,500    139     138         0.09

erb_bank_read     erb_bank  1,000    141     140         0.14

erb_bank_link     erb_bank  6,750    4,785   1,487       0.71

erb_bank_free     erb_bank  2,625    2,765   722         1.05

erb_reset_sync    erb_bank  none     6       2

erb_bank, all     erb_bank  11,875   7,836   2,489       0.66
================  ========  =======  ======  ==========  =====  ====================================

Most of the excess at the top is storage in flip-flops. Of the 6,407 flip-flops at the top, 4,780
have a load enable, and the library has no flip-flop with an enable, so each of them needs a
multiplexer in front. The bank gates the clock of every link memory and free list entry with a
``sg13g2_slgcp_1`` instead (196 clock gates in all), so its flip-flops need no such multiplexer.

The units of the top sum to 36,098 logic cells against 32,857 in the flat synthesis of the level,
and the units of the bank to 7,836 against 7,501. The sums lie 9.9% and 4.5% above the flat figures
because each unit is mapped alone, with its ports as fixed boundaries. The top flattened before
mapping gives 31,850. Flattening removes only 64 flip-flops, the time stamps in the four port copies
of the append engine, because only the stamp of the scanner copy is read. The bank keeps all 2,489
flip-flops. The flat figures remain the counts of the levels.

The parameter ``CELLS_PER_BANK`` in ``erb_pkg`` (96 to 128 accepted) is set to bring the total
nearest 74,000 placed cells, and it is 96. The placed counts at both settings are given in the
following table.

========================  ====================  ====================
Level                     128 cells a bank      96 cells a bank
========================  ====================  ====================
erb_bank, each            12,432                10,096
erb                       39,961                39,914
All                       89,689                80,298
========================  ====================  ====================

At 96 the bank places 7,501 logic cells, 2,161 buffers and 434 ties, and the top 31,596 logic
cells, 7,701 buffers and 617 ties (run P10). Both totals lie above 74,000, and 96 is the accepted setting nearest to it. The buffer then holds
24 KB, and the field widths of section 5 stay as they are. At 128 cells a bank they would bound a
packet at 511 cells (section 5.5).

4 Pipelines
===========

A register that is registered at edge X is loaded at that rising edge of ``clk``, and the next unit
sees its value in the cycle after X. Edge E0 is the rising edge of ``clk`` that samples a cell's CRC
word, its 18th word with ``fabN_valid`` high.

4.1 Append Pipeline
-------------------

Each receive port reads its context from the context table at the header word and keeps a copy. The
timeout scanner keeps a fifth copy. Every context write is broadcast to the five copies and to the
registered append requests, and each one with the same context index takes the written value. This
includes a write that the SRAM latches in the same cycle as a copy's read, because a two-port SRAM
gives undefined read data then. The broadcast is the only bypass in the pipeline. The steps of an
append are given in the following table.

======  ==========================================================================================
Edge    Action
======  ==========================================================================================
E1      CRC compared, append request registered with the port's context copy

E2      request granted, new context computed, context write, link write, free-list push and
        completion write registered

E3      link write in the bank's input register, completion write in the east strip's input
        register of the queue

E4      link memory entry written, completion entry latched by the queue SRAM
======  ==========================================================================================

One request is granted a cycle, by round-robin over the waiting port requests. The scanner is
granted only when no port request waits, and no other requester may take a grant ahead of a waiting
append. When all four ports request at E1, the grants fall as the following table shows.

==========  ==========  ====================
Request     Granted     Link entry written
==========  ==========  ====================
first       E2          E4
second      E3          E5
third       E4          E6
fourth      E5          E7
==========  ==========  ====================

A port request therefore waits at most three cycles, and the fourth append meets the latency limit
with no spare cycle. No stage may be added to this path. The link write of the old tail carries the
new cell's byte count with its pointer. The append-pipeline model and the message model of
:doc:`models` check these rules cycle by cycle, including the scanner and a context whose cells
arrive on two links.

The copies and the grant follow the rules of the following table, which the models settled.

====  ==============================================================================================
Rule  Statement
====  ==============================================================================================
A1    The read address register of a copy loads at edge A. The SRAM latches the read at A+1, the
      capture flop loads at A+2 and the copy at A+3. A context write registered at edge G is
      latched by the SRAM at G+1 and broadcast at G+1. The read returns every write with G at most
      A-1, and the write with G equal to A collides. The copy therefore takes every broadcast of its
      context from A+1 on, and a broadcast at A+3 wins over the capture.

A2    The valid bit of a context is read and broadcast with its context word, so one read port of
      the valid bits serves the five copies.

A3    A grant computes from the request's copy, replaced by the context write register when that
      register holds the same context. Without this, a second request granted in the cycle after
      a write of its context would use the state before that write.

A4    A port's copy also holds its waiting request, so the port's next prefetch waits until its
      request is granted. The wait is at most four cycles, and the copy is ready about seven
      cycles before the next E1.

A5    No credit is given in a cycle in which the scanner queues a timeout, so that a credit and a
      discard never both pass against the same reservation count.

A6    A timeout whose context was written after the scanner read it is dropped at its grant. It
      still leaves flight, since it was reserved.

A7    A cell that is on the link when ``rst_n`` asserts is lost with its credit. A partner that
      keeps its credits over a core reset has its extra headers dropped without credit and counted.
====  ==============================================================================================

4.2 Bank Ports
--------------

Every signal between the top and a bank is registered on both sides of the boundary. The edge at
which each bank request takes effect, counted from the top's register edge t, is given in the
following table.

==================  ================  ==============================================================
Ports               Request           Effect
==================  ================  ==============================================================
``wr_``             row write         input register t+1, SRAM port A latches the row t+2

``lk_``             link write        input register t+1, link memory entry written t+2

``al_``             pop               input register t+1, cell index registered t+2, and al_count is
                                      0 during reset and in the first cycle after it

``dr_``, ``fr_``    free-list push    input register t+1, pushed t+2, the ``dr_`` push first when
                                      both push in one cycle

``rd_``             row read          input register t+1, SRAM port B latches t+2, capture
                                      flip-flops t+3

``np_``             next pointer      input register t+1, next pointer and next byte count
                                      registered t+2
==================  ================  ==============================================================

A pop of an empty free list and a push into a full one are design errors, and so is a push of a cell
index that is already free.

4.3 Walker Loop and Read Path
-----------------------------

The walker reads a cell as its rows in successive cycles and needs the next pointer in time for the
next cell's first row. The loop is shown in the following table.

======  ================================================================================
Cycle   Action
======  ================================================================================
t       row 0 read and next-pointer request registered in the top
t+1     both in the bank's input registers
t+2     link memory read, next pointer and byte count in the bank's output register
t+3     next pointer in the walker's capture register
t+4     next cell's row 0 read registered
======  ================================================================================

The loop takes four cycles, which equals the four rows of each cell but a packet's last. The
completion entry gives the head cell's byte count and the packet's cell count, and each next pointer
brings the next cell's byte count. The walker therefore knows the row count of a cell at its first
row. A next-pointer request is made at row 0 of each cell that is not the packet's last. The
completion queue is read ahead into a small prefetch FIFO, so the walker streams one beat a cycle
across cells and across packets, including back-to-back one-beat packets.

A row read reaches the egress FIFO five cycles after the walker registers it, as the following table
shows.

======  ================================================================================
Cycle   Action
======  ================================================================================
t       row read registered by the walker, with the beat's sideband
t+1     bank input register
t+2     SRAM port B latches the read
t+3     capture flip-flops at the SRAM outputs
t+4     egress capture register, which selects the bank
t+5     egress FIFO write
t+6     output register at the earliest, and the FIFO entry is free again
======  ================================================================================

The walker holds one credit for each FIFO entry and starts a row read only while it holds one. A
credit leaves when the read is registered (t) and returns when the entry moves to the output
register (t+6). The walker sees it at t+7 and can register a new read against it at t+8, so the
round trip is 8 cycles and an 8-entry FIFO keeps one beat a cycle. With fewer entries the walker
runs out of credits and egress falls below one beat a cycle. Because the credits also bound the
reads in flight, no beat is lost when ``eg_tready`` falls.

Discard entries are walked with next-pointer requests in the cycles that streaming leaves free,
beside the stream. A cell is freed in or after the cycle of its last row read, and its free-list
push therefore lands no earlier than the edge at which the SRAM latches that read. The walker makes
at most one ``fr_`` push a bank a cycle.

4.4 SRAM Timing and Clock Offset
--------------------------------

The SRAM read path binds the clock. The kit's figures for the two-port macros are given in the
following table.

==============================  ======================  ================
Figure                          Slow (1.08 V, 125 C)    Fast (1.32 V)
==============================  ======================  ================
Clock to output                 6.56 to 6.86 ns         2.39 ns
Setup of data and address       -0.92 to -0.20 ns
Hold of data and address        0.85 to 1.04 ns         0.34 to 0.40 ns
Minimum clock pulse             0.4 ns
==============================  ======================  ================

Every SRAM output is captured by a flip-flop beside its pins, with no logic between. Each SRAM clock
pin is reached at least 0.8 ns (slow) and 0.35 ns (fast) ahead of the registers that drive and
capture it. The read margin and the input hold follow, where T is the period, t_off the clock
offset, U the uncertainty, t_co the SRAM clock to output, t_su and t_cq the setup and clock to
output of the flip-flop (sg13g2_dfrbpq_1 with a 10 fF load) and t_h the SRAM input hold:

::

   Read margin, slow   T + t_off - U - 1.05 t_co - t_su
                       8.333 + 0.80 - 0.25 - 1.05 x 6.86 - 0.10  =  1.58 ns
                       8.333 + 0.00 - 0.25 - 1.05 x 6.86 - 0.10  =  0.78 ns   without the offset
   Input hold, slow    t_off + t_cq - t_h - U_hold
                       0.80 + 0.28 - 1.04 - 0.05                  =  -0.01 ns  before wire delay
   Input hold, fast    0.35 + 0.13 - 0.40 - 0.05                  =   0.03 ns  before wire delay

Without the offset a flip-flop beside the macro misses the input hold by about 0.7 ns at slow on
about 50 pins of each macro, and the late kit bans the delay cells that would pad those paths. The
offsets are therefore floors, and the clock tree must exceed them by enough to meet hold on every
SRAM input without delay cells. A larger offset adds to the read margin and costs only the setup of
the SRAM inputs, which keeps about 7 ns at the floor.

5 Memories
==========

5.1 SRAMs
---------

The 19 SRAMs are listed in the following table. Port A writes and port B reads in each macro. The
BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1.

==================  =================================  =====  ================  ========
Use                 Macro                              Count  Size (um)         Level
==================  =================================  =====  ================  ========
Cell rows           RM_IHPSG13_2P_512x32_c2_bm_bist    16     685.49 x 219.77   erb_bank
Context table       RM_IHPSG13_2P_256x32_c2_bm_bist    2      702.83 x 136.97   erb
Completion queue    RM_IHPSG13_2P_256x32_c2_bm_bist    1      702.83 x 136.97   erb
==================  =================================  =====  ================  ========

The context table is a 64-bit word for each of the 256 contexts, with bits 31:0 in ``u_ctx_lo`` and
bits 63:32 in ``u_ctx_hi``, addressed by the context index {class, source}. The completion queue
``u_cq_ram`` holds four rings of 64 entries, one for each class, at address {class, pointer[5:0]}.

5.2 Context Record
------------------

The context record ``ctx_t`` takes the low 58 bits of a context word, and bits 63:58 are written as
zero. Its fields are given in the following table.

======  ===========  ======================================================================
Bits    Field        Content
======  ===========  ======================================================================
57:49   head         pointer of the packet's first cell
48:43   head_bytes   bytes_m1 of the first cell
42:34   tail         pointer of the last cell appended
33:25   count_m1     cells in the packet minus one
24:17   exp_seq      sequence number expected of the next cell
16      error        packet marked in error, to be discarded
15:0    stamp        time base in units of 256 unstalled cycles at the last append
======  ===========  ======================================================================

Whether a context is open is held in 256 valid bits in flip-flops, outside the SRAMs, so that a
reset closes all contexts at once.

5.3 Completion Entry
--------------------

The completion entry ``cq_entry_t`` takes the low 31 bits of a queue word, and bit 31 is written as
zero. Its fields are given in the following table. The class is given by the ring.

======  ===========  ======================================================================
Bits    Field        Content
======  ===========  ======================================================================
30:22   head         pointer of the packet's first cell
21:16   head_bytes   bytes_m1 of the first cell
15:7    count_m1     cells in the packet minus one
6:1     source       fabric source of the packet
0       discard      free the chain without output
======  ===========  ======================================================================

5.4 Flip-Flop Memories
----------------------

The memories in flip-flops are listed in the following table. They are reset where a reset must
empty them at once.

==================  ==============  ==============================================  ==================
Memory              Unit            Content                                         Reset
==================  ==============  ==============================================  ==================
Link memory         erb_bank_link   96 entries of next pointer (9 bits) and next    none
                                    byte count (6 bits)

Free list           erb_bank_free   FIFO of 96 cell indices of 7 bits               full, 0 to 95 in
                                                                                    order

Context valid       erb_append      256 bits, one a context                         all closed

Ring pointers       erb_cq          read and write pointers and counts of four      empty
                                    rings

Egress FIFO         erb_egress      8 beats with sideband                           empty

Row queue           erb_rx          two 128-bit rows that wait for the crossbar,    held flags only
                                    in fixed slots with a head-slot register
==================  ==============  ==============================================  ==================

A waiting row stays in the slot that it was written to. The slot written follows the held flags
alone, and the head-slot register selects the row offered to the crossbar, so the crossbar's grant
reaches one register of the port and none of the 256 data enables. With the rows moved from a spare
entry to the head entry instead, that grant path ended the top's worst setup paths in every routed
run up to F7.

5.5 Field Widths
----------------

The widths of the pointer, count and stamp fields follow from the buffer and the timeout, as the
following table derives.

============  ======  ============================================================================
Field         Width   Derivation
============  ======  ============================================================================
pointer       9       4 banks x 96 cells = 384 cells, held as {bank[1:0], cell[6:0]}, where the
                      cell index 0 to 95 needs 7 bits

count_m1      9       a packet holds 1 to 384 cells, the whole buffer at most, and the count minus
                      one, 0 to 383, needs 9 bits

stamp         16      the TIMEOUT register counts 16 bits of units of 256 unstalled cycles, and
                      the age (now - stamp) modulo 2^16 compares with it directly

bytes         6       bytes_m1 of a cell, 0 to 63
============  ======  ============================================================================

Because ``MAX_CELLS`` is 9 bits, it can be set above the 384 cells of the buffer, and the buffer then
bounds the longest packet that can be delivered. A packet that fills the whole buffer is delivered
when ``MAX_CELLS`` is at least 384 and no other packet holds a cell. At 128 cells a bank the longest packet is
511 cells, the largest ``MAX_CELLS``.

6 Buffer Management
===================

6.1 Allocation
--------------

A free cell is popped from a bank's free list for each header that holds a credit and is not
refused. The allocator prefers a bank that no other link is writing, where a link counts as writing
the bank of its last allocation for 18 cycles, and then the bank with the most free cells. It never
chooses a bank with no known free cell. Up to four headers can arrive in one cycle, each bank pops at
most once a cycle, and each link receives its cells in the order of its headers. Rows are written as
they fill, with round-robin over the links at each bank.

Every earlier cell of a link has ended when its next header arrives. The receive port therefore
gives the first cell index that arrives with or after a header to that header's cell, and frees the
indices that arrive once the cell holds one. A cell cut at its header passes its index on, so the
next cell's index never waits behind the cut cell's pop, even when all four links cut cells at once
into one bank.

A receive port holds at most four cells that it has not yet passed to the append engine, and it
passes a cut cell on at most once every four cycles. A header is refused when the port holds four
such cells and passes none on in that cycle. A cut cell waits behind up to three earlier ones, behind
the live cell's CRC request and behind rows of ended cells that the crossbar has not yet taken, so a
header can be refused only when its link has cut at least four cells in the 18 cycles before it,
counting a cell that the header itself cuts. The bound holds in cycles and in valid words, while
every allocator answer returns within 6 cycles of its header and the crossbar takes a row within 3
cycles. The crossbar's figure follows from its round-robin, and the allocator's is not proven. The refused header spends its credit like any other, no cell is popped for it,
and its cell is dropped and counted in ``CRC_ERRORS``, or in ``NO_CREDIT`` when the link held no
credit.

6.2 Credits
-----------

A link partner may start a cell only with a credit, and the allocator gives credits so that every
accepted header finds a free cell and every completion finds a ring entry. The quantities of the
credit rule are defined in the following table.

=======  ========================================================================================
Symbol   Quantity
=======  ========================================================================================
F        free cells known to the allocator, the sum of the banks' al_count less the pops not yet
         reflected in it

P        promised cells, the sum over the links of their outstanding credits

R        reserved, P plus the cells in flight plus the timeout discards queued

Q_k      free entries of ring k, counting an entry from its load into the queue's input register
         at E3
=======  ========================================================================================

The credit rules are as follows:

* At most one credit is given a cycle, by round-robin over the links whose outstanding count is below
  their ``CREDIT_LIMIT``.
* A credit is given only while F > P, and while Q_k > R for each class k.
* A header on a link with outstanding credits moves one cell from promised to in flight and pops a
  cell. A header that the receive port refuses leaves P and R at once and pops nothing, so the
  outstanding count stays equal to the partner's. A header on a link with none is dropped without
  allocation and counted, which keeps P from going below zero.
* A cell leaves flight at E3 of its grant, whatever the append decides. A timeout discard joins R when
  the scanner queues it and leaves at E3 of its grant.
* A core reset leaves no outstanding credit and nothing in flight.

Since credits and discards are given only while Q_k > R, each ring keeps its entries plus R at 64 or
below, so no completion write meets a full ring. With a limit of 4 bits, 0 to 15, four links promise
at most 60 of the 64 entries of a ring. Idle links that hold all their credits then leave an empty
ring 4 entries beyond R, and the scanner can still queue the discards that free a buffer filled by
partial packets. A wider limit would let idle links hold every credit.

6.3 Ring Capacity
-----------------

A class ring holds 64 entries, and complete packets of one class can fill it to 64 - R before
credits stop. A cell is in flight for about 20 cycles, from its header to E3, and a link starts at
most one cell every 18 cycles. Each busy link therefore has at most 2 cells in flight. With four
busy links at a credit limit of 8, R reaches 4 x 8 + 4 x 2 = 40, and a ring holds about 24 complete
packets before credits stop. The capacity is 64 packets at most, when no credit is outstanding.

Because the check runs against all four rings, one full ring stops all links. A long packet of one
class that is being walked can hold up one-cell packets of another class until their ring fills.
Credits resume once the walker takes entries from that ring, and no entry is lost.

6.4 Append Decisions
--------------------

The outcome of every cell that a receive port takes, and of every packet, is given in the following
table. Open means that the context's valid bit is set, and seq, bytes_m1, sop and eop are the cell's
header fields. From the CRC row on, the append engine decides at the grant, from the request's
context copy K.

===============================  ====================================================  ================
Case                             Action                                                Counter
===============================  ====================================================  ================
Header without credit            cell ignored, no allocation, no prefetch, no append   NO_CREDIT

Header inside a cell             the cut cell is freed like a CRC error, the header    CRC_ERRORS
                                 starts a new cell

Header refused (section 6.1)     credit spent, cell ignored, no allocation, no         CRC_ERRORS
                                 prefetch, no append

CRC mismatch                     cell pushed back to its free list, context unchanged  CRC_ERRORS

Closed, no sop                   cell freed without an append, context stays closed    CLOSED_DROPS

Closed, sop                      context opened: head = tail = cell, head_bytes =      CELLS_IN
                                 bytes_m1, count_m1 = 0, exp_seq = seq + 1, stamp =
                                 now, error if bytes_m1 is not 63 and eop is clear

Open, sop                        context marked in error, cell appended as below       CELLS_IN, ERRORS

Open, no sop                     link entry of K.tail set to the cell with its         CELLS_IN
                                 bytes_m1, tail = cell, count_m1 + 1, exp_seq = seq +
                                 1, stamp = now, error if seq differs from exp_seq,
                                 the count exceeds MAX_CELLS, or bytes_m1 is not 63
                                 and eop is clear

eop, after opening or appending  completion entry {head, head_bytes, count_m1,
                                 source, discard = error} written to the ring of the
                                 class, context closed

Idle too long                    timeout discard as section 7 gives, context closed    TIMEOUTS
===============================  ====================================================  ================

``ERRORS`` counts a context once, at the cell that first marks it in error, including a context
opened in error. The walker streams an entry without discard and counts it in ``PKTS_OUT``, and it
frees the chain of an entry with discard without output and counts it in ``PKTS_DISCARDED``. Note
that a lost eop cell also costs the next packet of its context, whose sop then arrives on an open
context. The counters are specified in :doc:`interface`, section 5.3.

6.5 Ordering and Ownership
--------------------------

Every cell index has one owner at a time: the free list, a receive port, a context chain, a
completion entry or the walker. The following rules keep it so.

* A cell's rows are all written before its append can make it visible. A receive port must have all
  four rows accepted by the crossbar by the cycle after E4, which leaves room for four links writing
  one bank. The last row is then latched by the SRAM at E7, and neither the first read of the cell
  nor a row of its next owner reaches the SRAM before E11.
* The walker reads no row of a packet before the packet's completion entry.
* A cell is freed only after the SRAM has latched its last row read.
* A cell without sop never links into a closed context, whose old tail may belong to another packet.
* The walker takes one packet at a time and frees its cells in chain order. The order in which
  packets leave is given in :doc:`interface`, section 4.3.

The message model of :doc:`models` checks the ownership of each cell, the order within a context and
freedom from deadlock under these rules.

7 Timeout
=========

A 24-bit time base counts the core cycles in which egress is not stalled, where a stalled cycle has
``eg_tvalid`` high and ``eg_tready`` low. Its low 8 bits make the unit of 256 unstalled cycles, and
its high 16 bits (now) are stored as the stamp of a context at each append and opening. The
``TIMEOUT`` register gives the timeout in these units, and 0 turns timeouts off. A core reset clears
the time base.

The scanner visits the contexts by round-robin and reads one context every five cycles, only in
cycles when no prefetch needs the read port. A pass over the 256 contexts takes 1,280 cycles on an
idle block, and the prefetches take at most 4 of every 18 read cycles, so a pass takes at most 1,280
x 18 / 14 = 1,646 cycles under full load. The scanner queues a timeout for a context when it is open, (now -
stamp) modulo 2^16 exceeds ``TIMEOUT``, and Q_k > R for its class k. At its grant, computed from the
scanner's copy, it writes a completion entry with discard set and closes the context. A scanner
request whose copy was changed by the broadcast before its grant is checked again at the grant and
dropped if the context is no longer idle.

With I the unstalled cycles since the grant that last stamped a context, the outcome is as follows.
A context with I below 256 x TIMEOUT is never timed out. A context with I of at least 256 x
(TIMEOUT+1) is timed out within 1,700 further core cycles, provided that its ring has Q_k > R. Because the age is
taken modulo 2^16 units, a ``TIMEOUT`` of 0xFFFF never fires.

The least effective timeout is 16 units, or 4,096 unstalled cycles. A full buffer drains in 1,536
beats (384 cells of 4 beats), and in an unstalled cycle the walker sends a beat whenever the buffer
holds a complete packet. A packet that waits for its next cell only because egress is stalled does
not age during the stall, and once egress moves its link receives credits as cells are freed. Its
next cell therefore arrives within about 1,600 unstalled cycles (the drain, one cell time and the
pipeline), which is about 2,500 cycles short of the least timeout, so back-pressure alone never
times out a packet.

The age is taken modulo 2^16 units (about 140 ms). A context that a full ring keeps from timing out
for that long appears young again and is timed out one wrap later.

8 Clocks, Resets and Modes
==========================

8.1 Clocks
----------

The clocks are listed in the following table.

======  ======  ==============================  ====================  ================================
Clock   Port    Functional (func)               Scan shift (shift)    Contains
======  ======  ==============================  ====================  ================================
clk     clk     8.333 ns, core                  40 ns                 all units but the APB slave,
                                                                      both levels

pclk    pclk    20 ns, asynchronous to clk      40 ns                 APB slave and its half of the
                                                                      handshake
======  ======  ==============================  ====================  ================================

Every crossing between the clocks passes through ``erb_sync`` (two stages) in a four-phase request
and acknowledge handshake. Both clocks must run while either reset is asserted.

8.2 Resets
----------

The reset ``rst_n`` resets the core domain and ``presetn`` the register port. Both are asserted
asynchronously and released through ``erb_reset_sync`` (two stages). The effect of each reset alone
is given in the following table.

==============  ====================================================  ==============================
Reset           Clears                                                Keeps
==============  ====================================================  ==============================
rst_n alone     the whole buffer: contexts closed, free lists full,   the pclk side of the register
                rings empty, walker and egress FIFO empty, no credit  port
                outstanding, nothing in flight, time base 0,
                ``CREDIT_LIMIT``, ``TIMEOUT`` and ``MAX_CELLS`` at
                their reset values, counters 0

presetn alone   the APB slave, the pclk half of the handshake and     core registers, counters and
                the pclk synchronizers                                all traffic
==============  ====================================================  ==============================

A core reset alone drops all partial packets and all complete packets not yet streamed, and it cuts
a packet being streamed without ``eg_tlast``. It restarts the credits from zero. The link partners'
credit counts and the traffic manager's packet state must therefore be restarted with ``rst_n``
(:doc:`integration`, section 3). A partner that keeps s credits across the reset loses s cells after
it. Each lost header is ignored if it arrives while the receive port is still in reset, and it is
otherwise dropped and counted in ``NO_CREDIT`` of its link. A partner that resumes in mid-packet
loses the rest of that packet as closed-context drops.

An APB reset alone abandons an access in flight, and the core side finishes its half of the
handshake on its own. The outcome of accesses near either reset, and of the first transfers after
it, is specified in :doc:`interface`, section 7.

8.3 Reset Release
-----------------

After ``rst_n`` rises, the domains leave reset in the order of the following table, counting rising
edges of ``clk``. In ``test_mode`` both synchronizers pass the reset straight through.

========  ================================================================================
Edge      Event
========  ================================================================================
2 or 3    top-level core logic leaves reset, the third edge when the first sample resolves
          late

4 or 5    banks leave reset through their own synchronizer, two edges after the top

next      bank free counts reported, al_count having been 0 in the first cycle after the
          release

then      first credits, one a cycle
========  ================================================================================

No credit is given before the banks report free cells, so no cell reaches a bank in reset. The
register port's logic leaves reset 2 or 3 rising edges of ``pclk`` after ``presetn`` rises.

The top's constraints bound the path from the top's reset synchronizer to the bank pins to one core
cycle and declare its hold check false. Without that check a bank can take the release at the edge
that launched it, and so leave reset one edge early, and a late first sample in its synchronizer
costs one edge more. Counted from the top's release, a bank's last edge in reset is then the third
at the latest. The assertion ``a_bank_quiet_after_reset`` in ``rtl/erb.sv`` requires every bank
request (``wr_valid``, ``lk_valid``, ``al_pop``, ``dr_valid``, ``rd_valid``, ``np_valid`` and
``fr_valid``) to stay low in the first four edges after the top's release, one edge beyond that
bound, and it is checked in every testbench run that resets the core. The first credit cannot come
before the seventh edge after ``rst_n`` rises, which the testbench also checks, and no request
reaches a bank before a cell has arrived on a link. In shift mode both synchronizers are bypassed,
and ``rst_n`` changes only at a falling edge of ``clk``, 20 ns from either rising edge, so its hold
check into the bank pins is false there too. The scan shift sequence drives it so.

8.4 Minimum Reset Lengths
-------------------------

Pipelines and memories in flip-flops are cleared asynchronously at the assertion, so the handshake
between the clocks sets the length of each reset. The request and the acknowledge of the register
port cross inverted, so a synchronizer that restarts at zero reads as "still raised" on both sides.

After ``rst_n`` the core side of the register port starts in an arming state and serves no request
until it has seen the request low. For this to hold, the register port must not raise a request from
its stale view of the core after the arming state has sampled the request. The port can raise one
while its synchronized view of the core is still high. With a late first sample in that two-stage
synchronizer, the view stays high through the third pclk edge, so a request can be raised up to
three pclk periods (60 ns) after ``rst_n`` falls. The arming sample is taken at the first clk edge
after the core reset is released, at least the reset length plus two clk periods (16.7 ns) after the
fall. The reset must therefore last at least 43.3 ns. The specified minimum is 80 ns (10
clk cycles, 4 pclk cycles), which also lets the register port see the core reset, since its view of
the core stays low for at least the reset length plus 41.7 ns.

For ``presetn`` the handshake sets no minimum. A request cut by the reset can still be served by the
core within three clk cycles (25 ns), and the port's first real sample of the acknowledge comes at
least three pclk cycles (60 ns) after the release, so the port always sees that acknowledge fall
before it raises a new request. The specified minimum is 60 ns (3 pclk cycles), which holds the port
in reset over both stages of its reset synchronizer.

The following table gives the minimum lengths.

========  ==========  ======================================================================
Reset     Minimum     Reason
========  ==========  ======================================================================
rst_n     80 ns       the arming sample of the register port (43.3 ns), with margin

presetn   60 ns       the register port's two-stage reset synchronizer and one sample
========  ==========  ======================================================================

When both resets are asserted, each must meet its own minimum, and they may be released in either
order. After ``rst_n`` rises, an access may complete with pslverr for up to 6 pclk cycles (2 clk, 3
clk and 3 pclk cycles of synchronizers, and one more pclk cycle for a late sample, 122 ns).

8.5 Modes
---------

The modes are listed in the following table.

=======  ========  =========  ============================  ========================================
Mode     scan_en   test_mode  Clocks                        Use
=======  ========  =========  ============================  ========================================
func     0         0          clk 8.333 ns, pclk 20 ns      normal operation
shift    1         1          clk and pclk 40 ns (25 MHz)   scan shift through the twelve chains
=======  ========  =========  ============================  ========================================

9 Floorplan
===========

The die is a 3:2 rectangle. The four banks are stacked from north to south between the west and the
east strip, and each bank faces the west strip with its write side and the east strip with its read
side. Both levels compute their outlines from the cell areas of the synthesized netlist, in
``flow/erb_bank/floorplan.tcl`` and ``flow/erb/floorplan.tcl``. The figures below are those of the
implementation at 96 cells a bank, from runs B1 and P10 of ``runs/runs.rst``.

9.1 Bank
--------

The four bank SRAMs stand in a row along the north edge in orientation R0, with every pin facing the
logic band below. The bank keeps the width of that row, and its height follows from its cells and
SRAMs at the starting utilization, which counts both over the core as the sign-off figure does:

::

   W_bank  =  4 x 685.49 um + 3 g + 2 e                            =  2,769.1 um
   H_core  =  (A_cells + A_sram) / (0.56 x (W_bank - 2 m_x))
   H_bank  =  H_core + 2 m_y                                        =    529.2 um

Here g is the 5 um gap between SRAMs, e the 6 um end margin, m_x the core margin of four sites
(1.92 um) and m_y that of one row (3.78 um). A_cells is the 206,401 um² of cells at the floorplan
and A_sram the 602,601 um² of the four SRAMs. W_bank is rounded up to the site and H_core to whole
rows, and the bank starts at 56.1%.

Every SRAM keeps a 12 um halo free of cells, and the rows are cut 12 um around it. The flops that
drive the SRAM inputs and capture its outputs are fixed on the rows next to their pins, because the
read path leaves no margin for wire (section 4.4). The link memory, its read mux and the
next-pointer output registers are held in a fence at the east end of the logic band, beside the
``np_`` pins, so that the walker loop spends its wire inside one cycle. The fence takes the share of
the free area that its cells take of the cell area.

9.2 Top
-------

The bank stack stands between the strips with ``u_bank0`` at the north edge of the core. The
channels between the banks are 18.9 um, five rows. They keep no rows and carry wires only, and the
placer is kept out of the bank column above the band. The two context SRAMs stand side by side in a
band under ``u_bank3``, from the west end of the bank column, in MX with their pins facing north onto
fourteen rows of capture flops. Those rows run on into the west strip, where the append logic lies,
and east across the band to the east strip. At the top only the capture flops stay fixed. The flops
that drive the three SRAMs' data inputs start beside their pins and are left to the placer, since
the SRAM clock leads them by more than the floor of section 4.4, which holds the inputs, and the
inputs' setup leaves over 5 ns for the wire. Fixed at the pins, they put the wire from the append
logic into its worst path (-0.777 ns after the tree in run C6, +0.021 ns in run C8). The
strips hold the other cells and the queue SRAM. Because the bank keeps the width of its SRAM row,
the 3:2 condition is solved for the core height H:

::

   N_west  =  A_west / 0.56
   N_east  =  (A_east + A_sram) / 0.56
   W_die   =  2 m_x + W_bank + (N_west + N_east) / H
   W_die   =  1.5 (H + 2 m_y)

The two conditions give 1.5 H² + (3 m_y - 2 m_x - W_bank) H - (N_west + N_east) = 0. Its root is
rounded up to whole rows, and the core is never lower than the bank stack and the band. The strips
share the width that the bank column leaves in the ratio of N_west to N_east. Here A_sram is the
96,267 um² of one 256x32 macro, and A_west and A_east are the cell areas of the strips, 454,906 and
175,951 um² in run P19. Each cell is counted to the strip whose ports it reaches first in the
netlist, walking from the fabric and register ports, the bank write side and the context SRAMs to
the west, and from the egress ports, the bank read side and the queue SRAM to the east.

The band must hold one SRAM (137.0 um), its 12 um halo, the fourteen flop rows and the row halo of
``u_bank3``, 211.7 um in all. The root leaves much less, so the stack and the band set the core
height, and the strips start at 37% instead of the banks' 56%. About 300 nets with a pin in the band
cross it at the west end of the SRAMs, most of them between the SRAM flops and the append logic, and
over an SRAM the global router gives Metal5 only 6 tracks in a 7.2 um cell, so the rows above the
SRAMs carry most of them. Five rows overflowed there (runs P14 to P16) and held too few sites for the
clock tree, and with fourteen the band rows are 38% full (run P19). East of the SRAMs the band's rows
are kept under a soft blockage, which the placer obeys and which is lifted after global placement,
so that only clock and repair buffers stand there. They carry the wires to the south pins of
``u_bank3`` and the crossings between the south ends of the strips. With the context SRAMs in the west strip instead, the die was 3,487.2 x 2,324.7 um
(8.11 mm²) with the strips at 55.5%, but the global route overflowed by 9,601 (run P10) and, with
TopMetal1 opened over the banks, still by 3,715 (run P13), because the SRAMs took Metal2 and Metal4
over 137 um of the strip's 503 um where about 1,100 nets cross each horizontal cut. The band costs
6.3% of die area against that outline.

With the clock gates of release 1.1 the rows over the SRAMs are 31% full (run P28), and the band was
derived again from twelve, ten, eight and six rows (runs P29 to G16). The cells fit in fewer rows,
but the band's wires do not change with the gates. Twelve rows routed globally only after about 430
passes, with 0.74 ns less slack, ten rows could not legalize a tree buffer among the fixed SRAM
flops, and eight and six rows overflowed in the band. The band therefore keeps fourteen rows, and
with 569,703 um² of cells at the floorplan the strips start at 33.9%. The sizes of release 1.0 are
given in the following table.

============  ==========================  ==========================================================
Item          Size                        Holds
============  ==========================  ==========================================================
Bank          2,769.1 x 529.2 um, 56.1%   four SRAMs in a row, logic band, link memory at the east
              (run B1)                    end

West strip    514.6 um wide, 37.0%        receive ports beside their links, allocator, crossbar,
                                          append engine, register port in the south-west corner

East strip    307.7 um wide, 37.0%        completion queue SRAM, walker, egress stage

Channels      18.9 um                     completion writes, register signals and clock branches
                                          from west to east

Band          211.7 um                    context SRAMs and their capture flops, south pins of
                                          ``u_bank3``, crossings between the strips

Die           3,595.2 x 2,396.5 um        8.62 mm², ratio 1.500 (run P19)
============  ==========================  ==========================================================

The queue SRAM stands at the south end of the east edge in R270, with its pins facing west towards
the walker and the banks' read side. Every top SRAM keeps a 12 um halo free of cells. The
completion write crosses the die through a channel in one cycle, from its register in the append
engine (E2) to the queue's input register in the east strip (E3).

The placer cannot hold a fence on this die, since it counts every blocked area against a region.
Each cell therefore starts at a repeatable spread place in its own strip, and timing-driven global
placement begins from there. Its timing passes weight nets only, and the buffering that they would
keep is left to the repair after placement, because a start below the placer's second timing level
once left the netlist at 2.5 times its area (runs P17 and P18). The routability mode is off at the
top, since its estimate reads about eight times the capacity over the bank stack. The placement
density is 0.55.

The floorplan check holds the bank within one point of 56%, the strips at most three points below
the bank, the channels at 30 um or less and the die at an aspect of 1.5 within 0.005. It allows no
cell centre within 10 um of a macro. The strips of this floorplan fail it, as ``signoff/pending``
records.

9.3 Pins
--------

The bank's pins are placed by group, as the following table gives.

==============  ================================================================================
Edge            Pins
==============  ================================================================================
west            write, link, allocation and drop ports (``wr_``, ``lk_``, ``al_``, ``dr_``)
east            read, next-pointer and free ports (``rd_``, ``np_``, ``fr_``)
south, middle   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==============  ================================================================================

The west and east pins face the logic band only, so that no wire has to cross an SRAM. They
alternate between Metal3 and Metal5 to fit the band's height, and the south pins are on Metal2.

The top's ports stand on the edges that :doc:`interface`, section 1 gives, on the same layers. Each
fabric link takes its own quarter of the west edge, link 0 at the north. The egress ports stand on
the east edge above the queue SRAM. The south ports run along the south edge of the west strip, the
register port from the south-west corner and then the clocks, resets and test ports.

9.4 Routing
-----------

The bank routes its signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1, and Metal1
carries the cell rails at both levels. The bank's abstract obstructs Metal1 to Metal5 over its whole
outline. On TopMetal1 it holds the bank's supply straps (4 um wide at a 50.4 um pitch), which
stand in it as pins, and the bank's fill lanes of section 12.5, which it obstructs. The top can
route north and south across the banks on TopMetal1 between them, and otherwise routes around them
through the channels, the band and the strips. The lanes leave the top about 10 of the 16 tracks
that each pair of straps had. The global router keeps part of each layer back for the detailed router, as the following
table gives. The top's Metal3 keeps less, because the band under the stack is its only east-west
channel south of the banks.

==========  ========  ========
Layer       erb_bank  erb
==========  ========  ========
Metal2      0.65      0.65
Metal3      0.50      0.45
Metal4      0.15      0.15
Metal5      0.15      0.15
TopMetal1             0.15
==========  ========  ========

The installed global router closes its top layer over a block wherever the layer below is
obstructed, so the top names TopMetal2 to it as well, with an adjustment of 1.0, which leaves
TopMetal2 no capacity and TopMetal1 open. The detailed router stops at TopMetal1, and TopMetal2
carries no signal.

The bank routes with no overflow and no router marker (runs R1 to S4). The placed top shows no
overflow in the global-route estimate (run P19), and the grt stage routed every net of the top with
its tree with none (run G2). The setup repair after that global route stopped in its incremental
reroute on one crowded cell where the band rows meet the gap between the context SRAMs, so the top
has no saved global route, and detailed routing has not run.

10 Power Grid
=============

The bank routes on Metal1 to Metal5. Its grid uses Metal5 straps across the SRAMs' Metal4 supply
pins and TopMetal1 straps, which are the bank's supply pins. The top also routes on TopMetal1, and
its TopMetal2 straps run east to west over the whole die as chip power and join the banks' TopMetal1
pins. The TopMetal2 straps are 6 um wide and 26.1 um apart (a pitch of 52.2 um for each net), and
their offset is taken from the lowest bank, so that they cross every bank on the rows that it keeps
free of fill (section 12.5). This needs the banks to stand a whole number of strap spacings apart,
which holds for 548.1 um (21 spacings), and the grid stage stops otherwise. The context SRAMs stand upright in the band and take Metal5 straps, like the bank's, at a 40 um
pitch for each net, since every strap takes most of Metal5 over the SRAM from the global router. The
queue SRAM is turned, so its Metal4 supply bars lie flat and TopMetal1 straps above it take the
vias. TopMetal1 is kept out of the bank column while the top's grid is built, because the chip grid
would leave short stubs in the channels that it cannot join to anything. Over the band it stays,
since the band's rows and the context SRAMs' straps reach the grid only through it. The
obstruction starts halfway up the row halo under the stack, so that the TopMetal1 straps of the band
run 5 um past its top rail and drop a via stack onto it. The obstruction is removed afterwards, so
that signals can use TopMetal1 over the banks. Because the
drops of the two levels add, the static IR-drop limit of 3% is shared as 1.5% at each level, the bank's
measured from its TopMetal1 pins and the top's from TopMetal2 to those pins and to its own cells.

11 Clock Tree and Scan
======================

11.1 Bank Tree
--------------

Each bank's tree starts at its clock pin on the south edge. The SRAM clock pins are taken off the
clock net before the tree is built, so that the tree balances the registers alone. The tree builder
counts each clock gate's subtree as insertion delay, so the registers behind the wide write and
capture gates take the edge with the rest. No clock net drives more than eight pins. The SRAM clock
pins then hang on an early branch, a trunk buffer at the clock pin and one buffer beside each SRAM,
which reaches them well ahead of the floors of section 4.4. If an offset fell short of its floor
plus 0.1 ns at either corner, buffers would be added at the register tree's root until it held.
Clock gates are ``sg13g2_slgcp_1`` behind ``erb_clock_gate``, with the test enable on ``scan_en``.
The tree's figures are given in the following table.

=======================================  ====================  ==============  ==========
Figure                                   Slow                  Fast            Run
=======================================  ====================  ==============  ==========
Register arrival                         3.25 to 3.75 ns                       C1

Mean register arrival                    3.26 to 3.34 ns                       C1, C2

SRAM clock pins ahead of their flops     2.03 ns               0.93 ns         C1

Floor of that offset                     0.8 ns                0.35 ns         section 4.4
=======================================  ====================  ==============  ==========

The bank's clock stage records its mean register arrival at each corner for the top's tree. Its
timing views are written from the final database with propagated clocks, so every arc carries the
bank's own insertion delay.

11.2 Top Tree
-------------

The top's tree starts at ``clk`` on the south edge. The SRAM and bank clock pins are taken off the
net first. The bank stack parts the remaining sinks into the west strip, the east strip and the band
under the stack, and each part gets a root buffer at the centre of its sinks. A tree over the whole
die put its branch points over the banks, and legalizing them sent the trunk back and forth across
the die. The tree builder balances the three subtrees from the clock pin. The SRAM clock pins and
the bank clock pins then hang on early branches of their own, built as in the bank, and the clock
nets are repaired to at most 400 um of wire.

The bank's registers take the edge 3.34 ns (slow) after its clock pin, later than the top's own
registers. Buffers are therefore put in front of the register tree's root pins only, so that the
early bank branch stays ahead of them. They stand beside the clock port, where the south end of the
west strip has room. They are added until the SRAM offsets hold their floors plus 0.1 ns at both
corners and the banks' registers, taken as the latest bank clock pin plus the bank's recorded mean,
lie within 0.15 ns of the top's mean register arrival at slow. At most 40 are added.

The bank branch has no balance of its own. Its trunk stands at the clock port, next to ``u_bank3``,
and its repeaters reach ``u_bank0`` at the north edge about 2.6 ns (slow) later than ``u_bank3``
(3.92 against 1.33 ns after the tree of run C9). The pads above follow the latest bank only, so the
other three banks' registers took the edge up to 2.5 ns before the top's, and hold repair then put
about 4,000 buffers on their read data in the east strip. Each bank's own part of the branch,
below its last shared repeater, therefore gets ``sg13g2_buf_4`` pads until its registers lie
within 0.075 ns under the top's mean arrival at slow, a pad taken as 0.13 ns.

Ahead of the pads the SRAMs would take the edge about 4.3 ns (slow) and 1.9 ns (fast) before their
flops, and a read would then reach its capture flop inside that flop's hold window at the fast
corner. The SRAM branch is therefore moved down the pad chain, as near the register roots as the
offset floors allow. The results are given in the following table.

=======================================  ==========  ==========  ==========
Figure                                   Slow        Fast        Run
=======================================  ==========  ==========  ==========
Root pads                                16                      C6
Banks' registers behind the top          0.09 ns     0.16 ns     C6
SRAM clock pins ahead, branch at root    4.29 ns     1.93 ns     C6
SRAM clock pins ahead, after the pads    1.60 ns     0.80 ns     C6
Floor of that offset                     0.8 ns      0.35 ns     section 4.4
=======================================  ==========  ==========  ==========

11.3 Clock Gates at the Top
---------------------------

Every register group of eight or more flip-flops at the top that loads under one enable takes its
clock from ``erb_clock_gate``, as the bank's registers do. The gate's enable is the group's load
condition and its test enable is ``scan_en``, so every gate passes the clock in shift mode and every
flip-flop stays on its chain. Narrower groups keep an ordinary load enable, which synthesis builds
as a multiplexer in front of the flip-flop. Registers on ``pclk`` are gated by ``pclk`` gates in the
register port. The gates and flip-flops of each unit are given in the following table, counted on
the RTL as Yosys reads it, flattened, after ``proc`` and ``opt_dff`` and before mapping (so
synthesis later merges a few equal flip-flops).

================  =====  ==========  ===============  ===========  ===================================
Unit              Gates  Flip-flops  With             Every cycle  Gated groups
                         gated       multiplexer
================  =====  ==========  ===============  ===========  ===================================
erb_rx (x4)       56     1,884       80               188          row slots, staging words, CRC
                                                                   value, header fields, cell and
                                                                   row pointers, drop queue entries

erb_alloc         0      0           54               133

erb_xbar          4      548         8                4            bank write registers

erb_append        22     601         288              61           five context copies, context
                                                                   capture, context and completion
                                                                   write registers, append requests,
                                                                   prefetch contexts, time base

erb_cq            2      70          50               32           entry write and read registers

erb_walker        8      211         23               36           prefetch entries, stream state,
                                                                   discard position, next-pointer
                                                                   request, link capture

erb_egress        10     1,437       7                55           FIFO entries, capture and output
                                                                   registers

erb_apb           19     567         6                30           request fields and read data
                                                                   (pclk), response, TIMEOUT,
                                                                   MAX_CELLS, event counters

erb_reset_sync    0      0           0                2

erb, all          121    5,318       516              541
================  =====  ==========  ===============  ===========  ===================================

In release 1.0, 4,780 of the top's flip-flops loaded through a multiplexer and all were clocked in
every cycle. Nine of the walker's gated flip-flops keep a multiplexer for a second source. Each
receive port's input word (32 bits) loads in every cycle, because its only enable would be the
fabric input ``fabN_valid``. Four register groups that loaded in every cycle now load only beside
their valid, since nothing reads them otherwise: the crossbar's bank write registers
(``wr_valid``), the append engine's context capture and write registers, the completion queue's
entry registers and the egress capture register.

The gate's latch closes at the rising edge at its own clock pin, which the tree reaches ahead of the
gate's flip-flops by the delay of the gated subtree. An enable path therefore has the period, less
the setup uncertainty (0.25 ns), the gate's setup and that lead, where a data path to one of its
flip-flops has the period less the uncertainty and the flip-flop's setup. Every enable starts at a
register, apart from the egress output gate, whose enable follows ``eg_tready`` by four cells, and the
register port's request and read-data gates, whose enables follow ``apb_psel`` and ``apb_penable``
by two to four cells. The deepest enables are those of the receive ports' head and spare pointers
(19 to 22 cells through the crossbar's round-robin) and of the timeout scanner's next context (23
cells through the idle compare). Sign-off times every gate's enable as a clock gating check at both
corners, in both modes.

Asynchronous resets act on the flip-flops directly, so a closed gate never holds a flip-flop out of
reset. A gated register without reset keeps its value through a reset, and its enable comes from
registers that the reset clears, so it stays closed until they load again. Nothing reads such a
register before its valid rises, and that valid rises only with a load. The register port's read
data gate opens for every completion, so an access refused while the core is in reset still returns
zero with ``pslverr``. Its request fields still load in the up to two ``pclk`` cycles before the
core's reset reaches the port, and the core's response registers still load for up to two ``clk``
cycles after ``presetn`` asserts, both as in release 1.0.

11.4 Scan
---------

Full scan gives each bank two chains and the top three on ``clk`` and one on ``pclk``. Chains are
stitched after global placement through the flops of one clock, in the order of a snake over the
placed cells. The twelve chains are given in the following table. No chain mixes clocks or ends on
the first stage of a synchronizer.

====================  ====================================  ======
Chains                Level                                 Clock
====================  ====================================  ======
scan_in[2b+1:2b]      bank b (``u_bank0`` to ``u_bank3``)   clk
scan_in[10:8]         erb                                   clk
scan_in[11]           erb                                   pclk
====================  ====================================  ======

Each ``scan_out`` bit ends the chain of the same index.

12 Flow
=======

12.1 Stages
-----------

The flow is the project's own Tcl library on Yosys and OpenROAD in ``flow/lib``. Each level has its
settings in ``flow/<level>/setup.tcl`` and its own floorplan and clock plan beside them. make runs
each stage in a session of its own, writes a database for it, and runs a stage again only when the
content of its inputs changes. The stages are given in the following table, and
``make <stage>-<level>`` stops after one.

=========  ==================  ==============================================================
Stage      Script              Work
=========  ==================  ==============================================================
synth      synth.tcl           flat synthesis at the slow corner with bus ports kept whole,
                               the bank a black box at the top

floorplan  floorplan.tcl       synthesis buffers removed, scan flops swapped in, outline,
                               macros, halos, rows, SRAM-side flops, pins, and the link fence
                               (bank) or the starting places (top)

grid       pdn.tcl             power grid of section 10 and its check

gplace     gplace.tcl          global placement (timing-driven at the top), tie cells shared
                               at a fanout of 8, scan chains stitched

checks     checks.tcl          constraints of both modes matched and complete, macros legal,
                               every supply pin connected

place      place.tcl           port buffers, electrical and setup repair, legalization,
                               overflow estimate

cts        cts.tcl, clock.tcl  clock tree of section 11, setup and hold repair with the tree

grt        grt.tcl             fences removed, edge diodes, global route, repair on the
                               global routes, antenna repair, filler

route      route.tcl           detailed route and antenna rounds, with the filler taken out
                               for the diodes

fix        fix.tcl             post-route repair (section 12.4)

final      finish.tcl          metal fill, final database, DEF, netlists, SPEF and timing
                               report

gds        gds.sh              the final DEF streamed by KLayout with the cell and SRAM
                               layouts, and the bank's layout at the top

views      views.tcl           Liberty at the slow, typical and fast corners, one corner a
                               session, each from its own corner's extraction (the typical
                               from the nominal one), and the abstract LEF with antenna
                               figures (section 12.3)
=========  ==================  ==============================================================

The top reads the bank through the abstract and the timing views of the bank's final database.
Both levels have run every stage to GDS (runs S5 and F3). CI runs the bank up to the
``checks`` stage, and places it for the floorplan check.

12.2 Parasitics
---------------

The kit's layer RC is nominal, and sign-off times the slow corner with its capacitance times 1.12
and the fast corner times 0.88. Every stage from global placement on sets the kit's layer and wire
RC for each corner with the capacitance scaled by those factors. The kit's RC file gives TopMetal1
no figures, so the top's TopMetal1 wires take the sheet resistance and the area and edge capacitance
of the technology LEF, scaled in the same way. With nominal capacitance the flow saw -0.010 ns on
the bank's link read path, where sign-off measured -0.554 ns (run R1).

The ``fix`` stage extracts the routed wires with the kit's nominal rules and scales the result for
each corner as sign-off does, with the resistance kept and the ground and coupling capacitance
scaled by the corner's factor. Both levels take the factors of the following table. The ``final``
stage writes the same scaled extraction for each corner (``final_slow.spef``, ``final_fast.spef``),
from which flat timing and the slow and fast timing views of the abstract are read, and the nominal
extraction (``final.spef``), from which the typical view is written. The bank's views and SPEFs
therefore carry sign-off's wire parasitics at each corner.

======  ==========================  ==========  ====================  ======================
Corner  Estimates, capacitance      Resistance  Ground capacitance    Coupling capacitance
======  ==========================  ==========  ====================  ======================
slow    1.12                        1.00        1.12                  1.12
fast    0.88                        1.00        0.88                  0.88
======  ==========================  ==========  ====================  ======================

12.3 Edge Diodes and Antennas
-----------------------------

The bank's abstract carries an antenna figure on every signal pin, written by the ``views`` stage
from the bank's database. An input has the gate area of the cell pins on its net
(``ANTENNAGATEAREA``), and an output the diffusion area of the cells that drive it
(``ANTENNADIFFAREA``). Both are sums of the kit's figures for each cell pin, taking the largest
where a cell pin gives several, and the bank's own diodes are not counted. These are the two
figures of a block pin that OpenROAD's antenna check and repair read. They are counted on every
layer from the pin's layer up, and a block pin's partial metal areas and ratios
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAMAXAREACAR``) are not read. The top's check therefore holds
its own wire on a bank input against the gate area behind the pin, and the bank's wire from the pin
to its first gate is not counted at the top. ``abstract_antenna.rpt`` lists each pin with its
figure and the cell pins that it sums.

The ``grt`` stage also puts antenna diodes (``sg13g2_antennanp``) on both sides of the boundary
before the global route, as given in the following table.

======  ==============================================================  ==============
Level   Diode beside                                                    Setting
======  ==============================================================  ==============
bank    the first gate of each signal input other than ``clk``,         ``inputs``
        ``rst_n``, ``scan_en`` and ``test_mode``
top     every gate that a bank or SRAM output drives                    ``block_loads``
top     every signal input of a bank (``clk`` excepted)                 ``block_inputs``
======  ==============================================================  ==============

The diodes at the bank inputs are placed ahead of the global route because the repair alone could
not take them. With the figures in the abstract, its first round on the top placed 196 diodes in
place of 48, and the incremental route after them stopped on congestion (run A2). The diodes at
the gates that a bank drives stay because a driver inside the bank may join its pin only on a
higher metal than the pin's, while the top's check counts the driver's diffusion from the pin's
layer up.

Antennas are repaired after the global route (five iterations, 20% ratio margin), and again on the
detailed wires. After detailed routing, and after the post-route repair, up to five rounds of diode
repair and detailed routing run until the check is clean, because detailed routing left five nets
over the ratio in run R1.

12.4 Post-route Repair
----------------------

The ``fix`` stage mends the last misses on the routed database before fill and GDS. It is the flow's
own repair and is separate from the late-kit ECO of section 13. It measures the routed database in a
session of its own for each mode, on the scaled extraction of section 12.2. It then repairs
capacitance and slew with a 10% margin, setup with a 0.30 ns margin and hold with 0.05 ns in the
functional mode, and hold in the shift mode, which adds the removal checks of the reset
synchronizers. Cells that the repair left alone are locked while new and resized cells are
legalized, and the nets whose pins changed or moved are routed again, followed by antenna rounds and
filler. A router marker that outlasts the antenna rounds costs the signal nets that it names their
wires, and those nets are routed again from their guides, up to three times, with the router's report
of each attempt kept as ``fix_drc_cleanupN.rpt``. The ``eco`` stage of section 13 clears its markers
in the same way. An antenna or router fault left after that, like a slack that stays negative, is
written to ``fix_summary.txt`` with a warning (FLW-131 for a fault, FLW-132 for a slack), and the
level goes on to GDS, so that sign-off judges its layout and fails on the fault or the slack with its
figure. A level that takes more than one round routes again in the next round, and a later round is
kept only when it leaves no more faults than the round before, and with as many only when its summed
slack miss is no larger.

The top's long wires detour round the SRAMs and the bank stack. On the routed top (run F1) nets
above 150 fF extracted 29% above their placement estimate, against 2% for nets below 20 fF. The
repairs with the tree built (``cts`` and ``grt`` stages), which work on placement estimates,
therefore keep a setup margin of 0.3 ns at the top, against 0.05 ns in the bank, and four steps of
the ``fix`` stage serve the top alone. The registers that drive all four banks (drop, link and free
ports) get an ``sg13g2_buf_8`` beside them when their extracted load or slew comes within 15% of the Liberty
limit, and the buffer takes the whole routed wire. Chains of three or more single-load buffers that
a setup repair strung on one wire are removed before the repair and again after it, when setup is
repaired by sizing, pin swaps and cloning alone, since such a chain of eleven drive-1 buffers held
1.1 ns of the top's worst path in run F1. In the ``fix`` stage a chain whose cells stand 50 um or
more apart on average is kept, because it repeats a long wire: with every chain removed, an
``sg13g2_o21ai_1``, which has no larger size, drove 350 um of wire alone on the worst path of run
F6. The ``cts`` and ``grt`` stages mend their own repairs the same way, without that exception. An output port that the
extraction finds short of hold gets ``sg13g2_buf_2`` cells ahead of it, one for each 0.05 ns
missing, because the resizer leaves a hold miss behind a port buffer alone. The top's input ports
get the same cells up to a hold margin that is set by port pattern, the first match binding. Timed
flat, the port budgets of the core clock's inputs count from the register nearest the mean clock
arrival of all registers, the banks' included, and that register is clocked 0.17 ns earlier at fast
than the one that the top alone picks (run F9). The fabric, ready and scan inputs therefore get a
margin of 0.22 ns, and the rest 0.12 ns, because every buffer on ``rst_n`` also delays its bounded
path into the banks in shift mode. An input whose setup slack, less the 0.30 ns margin, is under
0.15 ns for each buffer it needs gets its buffers in front of each endpoint that misses the margin
instead, as many as that endpoint's own setup slack allows. The ready input needs this, because it
also feeds the egress output gate, which takes the clock 2.0 ns before its flops, and four buffers at
the port cost that gate's setup path 0.44 ns (runs T3 and F16). The top also runs the stage in up to
three rounds while a slack is missed, each on the extraction of the last, so that the wires of the
last round's new cells are measured rather than estimated. A pin over its capacitance, slew or
fanout limit at slow also starts another round. A later round repairs setup only where the last
extraction missed it, or where its own capacitance, slew and fanout repairs leave a negative slack on
the estimates, since a fanout repair can lengthen a path that met timing (run E2). A round is dropped, and the round before it stands, when it leaves a router or antenna
fault or a larger summed miss, which adds up the negative worst slacks of the eight groups of mode,
corner and check. Each group is a miss that sign-off fails on its own, so a round that gains in one
group and loses a few picoseconds in another must stand. With the worst slack of all groups as the
rule, round 2 of run F10 was dropped although it took func setup at slow from -0.134 to +0.232 ns
and lost only 0.001 ns of shift setup (-0.261 to -0.262 ns). Its summed miss went from -0.395 to
-0.262 ns, and the rule now keeps it.

The top sets ``full_reroute``. Its global router stops in the incremental reroute that the resizer
drives (GRT-0228 and GRT-0229, an edge usage of 65535) and in the one that the repair starts on the
routed database (GRT-0703). At the ``grt`` stage the top therefore repairs setup on placement
estimates for the nets that it changes, keeps the global-route parasitics of every other net, and
routes the whole placement again, which takes under a minute. Hold is left to the ``fix`` stage
there, because the estimate of a changed net can be 0.7 ns off its route. In the ``fix`` stage the
touched nets get their guides from a full global route, and the detailed router keeps the wires of
every other net. Its result on the bank is given
in the following table.

========================================  ==========  ======
Figure                                    Value       Run
========================================  ==========  ======
Cells changed by the stage                101         S4
Setup, slow, sign-off                     +0.376 ns   S4
Hold, worst of modes, sign-off            +0.039 ns   S4
Delay cells from hold repair in the bank  231         S4
========================================  ==========  ======

The delay cells are ``sg13g2_dlygate4sd3_1``, which the late kit bans.

12.5 Metal Fill
---------------

The block carries its own metal fill and the chip fills nothing inside its outline, so the GDS of
each level must meet the kit's density rules by itself on every layer that the level owns. The
rules of the kit's density deck are given in the following table. A window is 800 x 800 um, clipped
to the outline, and steps by 400 um, so the bank is judged in six windows of its full height.

==========================  ==========  ==========  ==============  ==============
Layer                       Global min  Global max  Window min      Window max
==========================  ==========  ==========  ==============  ==============
Activ                       35%         55%         25%             65%
GatPoly                     15%
Metal1 to Metal5            35%         60%         25%             75%
TopMetal1, TopMetal2        25%         70%
==========================  ==========  ==========  ==============  ==============

The deck makes no exception for an empty layer, whose density of 0 fails the global minimum. The
bank must therefore fill TopMetal2, although it routes nothing there and the top's straps cross
it, and TopMetal1, where its own straps cover only 15.9%. The front-end layers come from the cells,
the SRAMs and the filler cells. They are not filled in the bank, which reaches 35.3% Activ.

The top's strips hold mostly filler cells (about 37% Activ in ``sg13g2_fill_8``, 30% in the narrow
ones), and without fill the top stands at 34.08% Activ. The top's GDS therefore gets Activ fill
(``flow/lib/activ_fill.py``) in the area that no cell covers: the channels between the banks, the
halos of the SRAMs and the margin along the outline. Every cell and block keeps the fill 1.2 um
beyond its outline, which covers the kit's 1.0 um to NWell and 1.1 um to GatPoly and Cont, and the
outline keeps 1.0 um. The fill is laid as stripes 4.6 um tall on a 5.6 um pitch (at most 5 um wide
and 1 um apart), and an opening of 1 um drops every part under the minimum width. The stripes are
shapes of the top cell on Activ:filler, so the GDS still holds the database's cells, and no
database or timing figure changes. On the top of release 1.1 they add 197,577 um2, and Activ rises
to 36.37% (run D3).

The ``final`` stage fills after the post-route repair with the project's rules in
``flow/lib/fill.json``, as the following table gives. Shapes are tried from the largest, with the
longer side along the layer's routing direction. The spacings meet the kit's filler rules (shapes
of at most 5 um on Metal1 to Metal5 and of 5 to 10 um on the top metals, 0.42 um from other metal
and 0.42 um apart, and 3 um for the top metals).

==========  ====================================  ===========  ==============
Layer       Shapes (um)                           Fill apart   From other
                                                               metal
==========  ====================================  ===========  ==============
Metal1      5 x 2.2, 2.4 x 2.2, 1.2 x 1.2         0.6 um       0.5 um
Metal2      5 x 5, 5 x 4, 5 x 3, 5 x 2, 3 x 1.5,  0.6 um       1.2 um (bank),
            2 x 1                                              0.6 um (top)
Metal3      the same                              0.6 um       0.8 um
Metal4      the same                              0.6 um       2.0 um
Metal5      the same                              0.6 um       1.5 um
TopMetal1   10 x 10, 8 x 10, 5 x 10               3.0 um       3.0 um
TopMetal2   10 x 10, 10 x 5                       3.0 um       3.0 um
==========  ====================================  ===========  ==============

On Metal1 the 0.5 um leaves a 2.2 um row of fill between the rails of filler cells, where the
kit's stock rules (1 um) left none and the bank reached only 29%. Neither the flow's extraction nor
sign-off's reads the fill, so the bank's final parasitics are the same with and without it and no
repair sees its coupling. The distance from wires on Metal2 to Metal5 is therefore the largest that
leaves each layer at least 2.5 points above its minimum, before and after the ECO. The coupling is
bounded by an extraction that counts every fill shape as grounded metal. With 0.6 um on every layer
that bound took 0.347 ns off the bank's worst setup slack (link memory read to ``np_next``), and
with the spacings of the table it takes 0.194 ns. Metal4 and Metal5, which carry the long wires,
cost the most per shape. Hold gains slightly.

The top takes the same rules but keeps its Metal2 fill 0.6 um from other metal
(``flow/erb/fill.tcl``). The strips' cells leave Metal2 crowded with short jogs and via pads, where
fill 1.2 um away covered only 3 to 8% of the area. The two windows over the west strip and the
banks' west ends, at (0, 400) and (0, 800), then read 25.26% and 25.36% before the ECO and 24.60%
and 24.37% after it, because the bank's ECO lays about 16,300 um2 less Metal2 fill than its build.
On the top after the ECO, the grounded-fill bound takes 0.107 ns off the worst setup slack with the
shared rules and 0.126 ns with 0.6 um on Metal2 (a reset recovery path into ``eg_tdata``), and
0.009 and 0.014 ns off the fast hold slack.

The installed fill tool keeps its distance from wires, vias and cell shapes, but passes over fill
obstructions and the level's own pins. Each keep-out is therefore drawn as a special wire of a
scratch net while the fill is laid. The keep-outs are listed in the following table.

==============  =================================================================================
Keep-out        Reason
==============  =================================================================================
Pins            every pin shape of the level

TopMetal1,      all but a 14 um lane east of each VDD strap, which holds one 8 um column of fill 3 um
bank            from the strap. The top routes north and south across the bank on TopMetal1, so the
                abstract obstructs the lanes and the top's wires keep clear of the fill. The bank
                reaches 27.3%, and the top keeps 7.2 um beside each lane.

TopMetal2,      rows 10 um wide, centred 13.05 um above the south edge and every 26.1 um, where the
bank            top's straps (6 um) cross every bank. The fill keeps 3 um more, so it stands at least
                5 um from each strap.

Every metal,    the banks' outlines, since each bank carries its own fill
top
==============  =================================================================================

The bank fills TopMetal2 in the rows between the top's straps, because it cannot see them. With the
straps 25.2 um apart and the banks 548.1 um apart (21.75 spacings), the four copies would see the
straps at four offsets 6.3 um apart, and over all four the 6 um straps would leave 0.3 um of every
25.2 um free. The top's straps are therefore 26.1 um apart, which divides 548.1 um, and the top takes
their offset from the lowest bank (section 10). The top routes no signal on TopMetal2, so its straps
are the only wires there. On TopMetal1 the top's routes are not known to the bank, so the lanes are
obstructed in the abstract instead.

The late-kit ECO removes the fill before it routes again, and its ``final`` stage lays the fill
again with the same rules and keep-outs.

13 Late Kit and ECO
===================

13.1 Derived Kit
----------------

Once the block signs off, the late kit is derived by ``flow/lib/late_kit.py`` from the installed
one into ``build/late_kit``, and nothing of it is committed. It bans ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_inv_1`` and ``sg13g2_buf_1``, which
are found by query in the slow Liberty view, and it raises the capacitance of Metal1 to Metal5 by
10%. The script writes a flow home whose IHP platform links every installed file except three. The
layer RC (``setRC.tcl``) scales the capacitance of Metal1 to Metal5 and both wire averages by 1.1.
The OpenRCX rules scale the coupling and fringe columns of every Metal1 to Metal5 capacitance table
by 1.1 and keep the resistance tables, and they are derived from ``IHP_rcx_patterns.rules``, which
sign-off extracts with. The standard-cell Liberty copies mark the banned cells ``dont_use``, so that
no repair of the flow can choose them. TopMetal1, TopMetal2 and every resistance stay as installed.
The script fails when a layer, a table or a banned cell is missing, and the case
``tests/cases/late_kit_missing_layer.sh`` shows it refusing a kit without Metal3 in its layer RC
and one without the Metal4 UNDER table in its rules.

A few figures before and after the derivation are given in the following table. The extracted net
is the longest signal net of the bank's signed-off database (``net191``, 2,129 um, mostly on
Metal5), extracted with each set of rules.

========================================  ============  ============  =====
Figure                                    Installed     Late          Ratio
========================================  ============  ============  =====
Metal2 capacitance, layer RC (pF/um)      1.69121e-04   1.86033e-04   1.100
Metal5 capacitance, layer RC (pF/um)      8.57431e-05   9.43174e-05   1.100
Signal wire average, layer RC (pF/um)     1.73072e-04   1.90379e-04   1.100
Metal2 over Metal1 fringe at 0.42 um      8.77992e-05   9.65791e-05   1.100
``net191`` wire capacitance (fF)          268.59        295.45        1.100
``net191`` with its pins (fF)             271.22        298.08        1.099
All bank nets, wire capacitance (fF)      212,025.6     233,228.4     1.100
========================================  ============  ============  =====

13.2 ECO Stages
---------------

The ECO is a scripted stage on each level's signed-off final database, so the RTL, constraints and
scripts of the signed-off design stay as they are and make still rebuilds that database. Each level
builds in ``build/eco/<level>`` with the flow home of the late kit, the bank first, since the top is
repaired against the bank's views after its ECO. The stages are these:

* ``eco`` (``flow/lib/eco.tcl`` with the level's ``flow/<level>/eco.tcl``) removes the metal fill
  and the filler, replaces every banned cell in place on the same pins, legalizes the replaced cells
  with every other cell locked, routes their nets again, repairs antennas and clears router
  markers as the ``fix`` stage does,
* ``fix``, the flow's post-route repair of section 12.4, measures on the late extraction and repairs
  capacitance, slew, setup and hold with allowed cells only,
* ``finish``, ``gds`` and the views, as before the ECO, with the late rules.

An inverter or buffer is replaced by the next size (``sg13g2_inv_2``, ``sg13g2_buf_2``). A delay
gate is replaced by ``sg13g2_buf_2``, and the hold that it gave is restored by the repair with
allowed buffers, as much as the late extraction asks for. The SRAM inputs need no delay cell after
the ECO either, because their hold is met by the early SRAM clock of section 4.4. The top leaves the
five cells out of its synthesis and of every repair, so its ``eco`` stage replaces nothing and
keeps its wires. The bank was signed off before that choice and holds 231 delay gates, 886
``sg13g2_inv_1`` and 1,644 ``sg13g2_buf_1``.

13.3 Margin Before the ECO
--------------------------

Before the ECO, both signed-off databases were timed once with the late kit's RC and extraction
(run M1), the top with the bank's views from before the ECO. The worst slacks are given in the
following table, against the same measurement with the installed kit.

=========  ======  ======  ==============  ==============  ====================================
Level      Mode    Check   Installed kit   Late kit        Worst path with the late kit
=========  ======  ======  ==============  ==============  ====================================
erb_bank   func    setup   +0.330 ns       -0.125 ns       link memory read, ``read_cell`` to
                                                           ``np_next``

erb_bank   func    hold    +0.038 ns       +0.043 ns       fast corner

erb_bank   shift   hold    +0.038 ns       +0.043 ns       fast corner

erb        func    setup   +0.200 ns       -0.124 ns       append arbiter ``rr_q`` to the
                                                           completion write ``cq_wr_entry``

erb        shift   setup   +0.884 ns       +0.435 ns       slow corner

erb        func    hold    +0.051 ns       +0.041 ns       fast corner

erb        shift   hold    +0.051 ns       +0.041 ns       fast corner
=========  ======  ======  ==============  ==============  ====================================

The late RC costs about 0.45 ns of setup at slow in both levels, on paths with long Metal2 to
Metal5 wires and drive-1 cells, and leaves hold nearly unchanged. Three endpoints of the bank and
one of the top miss, so the repair work of the ECO is small. The top's installed-kit figures are
those of its post-route repair (run F13).

13.4 Results
------------

The ECO of both levels is given in the following table, from the runs named in each column. The
bank replaced its 2,761 banned cells, and both levels met timing again on the late extraction
with at most a few hundred cells changed by the repair. The bank's abstract is unchanged, so the top's floorplan and pins
stay as they are.

==============================  ============  ============  ============  ============
Figure                          Bank before   Bank after    Top before    Top after
==============================  ============  ============  ============  ============
Run                             S21           E1, S23       F14, S22      E3, S24
Banned cells                    2,761         0             0             0
Setup, func, slow (ns)          +0.376        +0.264        +0.269        +0.260
Hold, fast (ns)                 +0.039        +0.046        +0.051        +0.041
Cells added by the ECO                        37                          102
Cells resized by the ECO                      2,762                       49
Nets rerouted by the ECO                      5,293                       804
Power (mW)                      11.18         11.47         126.9         129.3
==============================  ============  ============  ============  ============
