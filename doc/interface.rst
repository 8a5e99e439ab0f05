.. =================================================================================================
.. interface.rst : ports and registers of the reassembly buffer
.. =================================================================================================

==================================
Egress Reassembly Buffer Interface
==================================

1 Ports
=======

The block has four fabric links on the west edge, the egress stream on the east edge, and the
register port, clocks, resets and scan on the south edge. Every top-level port is listed in the
following table, where N is the link number, 0 to 3.

==============  ====  =====  ==========  ======  ====================================================
Port            Dir   Width  Clock       Edge    Function
==============  ====  =====  ==========  ======  ====================================================
clk             in    1                  south   core clock

rst_n           in    1      async       south   core reset, active low

pclk            in    1                  south   register port clock, asynchronous to clk

presetn         in    1      async       south   register port reset, active low

fabN_valid      in    1      clk         west    word valid

fabN_first      in    1      clk         west    header word of a cell

fabN_data       in    32     clk         west    cell word

fabN_credit     out   1      clk         west    one credit in every cycle that it is high

eg_tvalid       out   1      clk         east    beat valid

eg_tready       in    1      clk         east    beat accepted by the traffic manager

eg_tdata        out   128    clk         east    payload bytes

eg_tkeep        out   16     clk         east    valid bytes of the beat

eg_tlast        out   1      clk         east    last beat of a packet

eg_tuser        out   8      clk         east    {class[1:0], source[5:0]} of the packet

apb_psel        in    1      pclk        south   APB select

apb_penable     in    1      pclk        south   APB enable

apb_pwrite      in    1      pclk        south   APB write

apb_paddr       in    12     pclk        south   byte address

apb_pwdata      in    32     pclk        south   write data

apb_prdata      out   32     pclk        south   read data

apb_pready      out   1      pclk        south   access complete

apb_pslverr     out   1      pclk        south   access failed, with no effect

scan_en         in    1                  south   scan shift enable, 0 in functional mode

test_mode       in    1                  south   1 in scan shift, passes both resets around their
                                                 synchronizers

scan_in         in    12     clk, pclk   south   scan chain inputs, as the specification's section 11
                                                 gives

scan_out        out   12     clk, pclk   south   scan chain outputs
==============  ====  =====  ==========  ======  ====================================================

2 Port Timing
=============

The ports are timed in functional mode against the delays outside the block in the following table.
The time left inside the block is the period less the outside delay and the setup uncertainty of the
specification's section 1.3. Every minimum delay outside is 0.

================  ======  ================  ========  ================================================
Ports             Clock   Outside           Inside    Rule
================  ======  ================  ========  ================================================
link inputs       clk     input 3.75 ns     4.33 ns   ``fabN_valid``, ``fabN_first`` and ``fabN_data``

credit outputs    clk     output 3.3 ns     4.78 ns   ``fabN_credit`` is driven from a register

ready input       clk     input 4.2 ns      3.88 ns   ``eg_tready`` enables only the egress output
                                                      register and the FIFO read

egress outputs    clk     output 4.2 ns     3.88 ns   every ``eg_`` output is driven from a register

APB inputs        pclk    input 8 ns        11.75 ns

APB outputs       pclk    output 8 ns       11.75 ns
================  ======  ================  ========  ================================================

The resets are asynchronous inputs, released through synchronizers inside the block. The scan ports
are timed in scan shift mode only.

3 Fabric Links
==============

3.1 Cell Format
---------------

A cell on a link is 18 words of 32 bits: one header word, 16 payload words (64 bytes) and one CRC
word. The header fields are given in the following table.

======  =========  ======================================================================
Bits    Field      Meaning
======  =========  ======================================================================
31:26   source     fabric source, 0 to 63
25:24   class      traffic class, 0 to 3
23      sop        first cell of a packet
22      eop        last cell of a packet
21:16   bytes_m1   valid payload bytes minus one, 63 unless eop is set
15:8    seq        cell sequence number of the context, modulo 256
7:0     reserved   zero when sent, ignored when received
======  =========  ======================================================================

The context of a cell is {class, source}, which gives 256 contexts. The fabric must carry every cell
of one context on one link, so that the cells of a context arrive in order. Payload word w holds
payload bytes 4w-4 to 4w-1, with the lowest in bits 7:0.

3.2 CRC
-------

The CRC word is the IEEE 802.3 CRC-32 (reflected, initial value and final XOR 0xFFFFFFFF) over the
68 bytes of words 0 to 16, taken in order, each word as the bytes ``fabN_data[7:0]``, ``[15:8]``,
``[23:16]`` and ``[31:24]``. Word 17 equals the value that zlib's ``crc32()`` returns over those
bytes, with bit 0 of that value on ``fabN_data[0]``. The following table gives an example cell,
whose payload byte i holds the value i.

======  ============  ======================================================================
Word    Value         Content
======  ============  ======================================================================
0       0x16CF0000    header: source 5, class 2, sop, eop, bytes_m1 15, seq 0
1       0x03020100    payload bytes 0 to 3
2       0x07060504    payload bytes 4 to 7
16      0x3F3E3D3C    payload bytes 60 to 63
17      0x2B973B21    CRC
======  ============  ======================================================================

3.3 Framing
-----------

The receive port frames the words of a link by the following rules:

* A word counts only in a cycle in which ``fabN_valid`` is high, and ``fabN_valid`` may drop between
  the words of a cell.
* A word with ``fabN_first`` high is a header. The cell is the header and the next 17 valid words.
* A valid word without ``fabN_first`` outside a cell is ignored.
* A header inside a cell ends that cell, which is dropped as if its CRC had failed, and starts a new
  cell.
* A port holds at most four cells that it has not yet passed on for append, and it passes a cut cell
  on at most once every four cycles. A header that arrives while four are held is refused. It spends
  the link's credit, and its cell is dropped and counted in ``CRC_ERRORS`` as a cut cell would be, or
  in ``NO_CREDIT`` when the link held no credit. A header can be refused only when its link has cut
  at least four cells in the 18 cycles before it, counting a cell that the header itself cuts.

3.4 Credits
-----------

A link sends cells against credits by the following rules:

* Each rising edge of ``clk`` at which ``fabN_credit`` is high gives link N one credit. At most one of
  the four credit outputs is high in any cycle.
* The link partner spends one credit on every header, and it may send a header only while it holds a
  credit. It holds no credit after a core reset.
* A credit is given to a link only while its outstanding count is below its ``CREDIT_LIMIT``, and only
  as the specification's section 6.2 allows.
* A header that arrives while the block counts no credit outstanding on the link is dropped with its
  cell and counted in ``NO_CREDIT`` of that link.

4 Egress Stream
===============

4.1 Transfers
-------------

The egress port is an AXI4-Stream master without ``tstrb``, ``tid`` or ``tdest``, and it follows
these rules:

* A beat is transferred at a rising edge of ``clk`` at which ``eg_tvalid`` and ``eg_tready`` are both
  high. While ``eg_tvalid`` is high and ``eg_tready`` low, every ``eg_`` output holds its value.
* ``eg_tready`` may be low in any cycle, and ``eg_tvalid`` may be low between the beats of a packet.
* Packets are never interleaved. Every beat of a packet leaves before the first beat of the next.
* With ``eg_tready`` high and complete packets in the buffer, one beat leaves every cycle.

4.2 Beat Format
---------------

The fields of a beat are given in the following table. Beat b of a packet carries payload bytes 16b
to 16b+15 of the packet, which are the bytes of its cells in order.

==========  ======================================================================================
Port        Content
==========  ======================================================================================
eg_tdata    byte j of the beat on bits 8j+7:8j, and payload byte 0 of a packet leaves on
            ``eg_tdata[7:0]``

eg_tkeep    all 16 bits set, except on the packet's last beat, where bits 0 to bytes_m1[3:0] of
            the last cell are set and the rest clear

eg_tlast    set on the packet's last beat

eg_tuser    {class, source} of the packet, the same on every beat
==========  ======================================================================================

A byte whose ``eg_tkeep`` bit is clear carries no defined value. The example cell of section 3.2
leaves as one beat with ``eg_tdata`` = 0x0F0E0D0C_0B0A0908_07060504_03020100, ``eg_tkeep`` = 0xFFFF,
``eg_tlast`` = 1 and ``eg_tuser`` = 0x85.

4.3 Packet Order
----------------

Packets of one class leave in the order of their completion entries, which keeps the packets of one
context in the order of their cells. The walker takes one packet at a time by round-robin over the
classes that hold complete packets, and the order between classes is free. Packets that are
discarded never appear on the port.

4.4 Latency
-----------

The walker and egress idle latency WALK_IDLE_LATENCY is 11 cycles. It is the count
of edges from E4, at which the queue SRAM latches a completion entry, to the edge that loads
``eg_tvalid`` high with the packet's first beat, when the walker is idle and ``eg_tready`` is high.

The append latency is measured from the ports on one-beat packets, from the edge E0 that samples the
cell's CRC word (the specification's section 4). For a one-cell packet of at most 16 bytes that
finds the walker idle, the first beat's ``eg_tvalid`` is loaded at edge E0 + 4 + WALK_IDLE_LATENCY.
The append latency of such a packet is the count of edges from E0 to that load, less
WALK_IDLE_LATENCY, and it is held to the specification's limit (section 1.3). The walker counts as
idle when no complete packet or discard waits or is being walked, and ``eg_tready`` has been high
since E0.

5 Register Port
===============

5.1 Access
----------

The register port is an APB3 slave on ``pclk`` with 32-bit registers at word addresses. Every access
has wait states while its request crosses to ``clk`` and the answer crosses back, and it completes
within 16 ``pclk`` cycles of its setup phase, counted from the edge that samples the setup phase
to the edge that samples ``apb_pready`` high. A write takes effect in the core before the access
completes, and a read returns the value that the core samples during the access. Bits outside a
register's fields are ignored on a write and read as 0. The error cases are given in the following
table.

============================================================  ========  ==========  ========
Case                                                          pslverr   Effect      prdata
============================================================  ========  ==========  ========
address outside the map, including one not a multiple of 4    1         none        0
write to a read-only register                                 1         none        0
access while the port sees the core in reset (section 7)      1         none        0
any other access                                              0         as mapped   value
============================================================  ========  ==========  ========

5.2 Register Map
----------------

The registers are listed in the following table, where L is the link number, 0 to 3. The reset
values of ``FREE_CELLS`` and ``CQ_FREE`` are their values on an idle buffer after a core reset, at
96 cells a bank.

==========  ===============  ======  =====  ===========  ================================================
Offset      Register         Access  Bits   Reset        Function
==========  ===============  ======  =====  ===========  ================================================
0x000       ID               RO      31:0   0x45524201   block identifier

0x010+4L    CREDIT_LIMITL    RW      3:0    8            most credits outstanding on link L, 0 to stop
                                                         its credits

0x020       TIMEOUT          RW      15:0   0x0100       timeout in units of 256 unstalled cycles, 0 for
                                                         none, and a write of 1 to 15 stores 16 (the
                                                         reset value is about 546 µs)

0x024       MAX_CELLS        RW      8:0    192          longest packet in cells, and a write of 0 stores
                                                         1

0x030       FREE_CELLS       RO      31:0   0x60606060   free cells of bank b in bits 8b+7:8b

0x034       CQ_FREE          RO      31:0   0x40404040   free entries of ring k in bits 8k+6:8k

0x040+4L    CRC_ERRORSL      RO      31:0   0            counter, section 5.3

0x050+4L    NO_CREDITL       RO      31:0   0            counter

0x060       CELLS_IN         RO      31:0   0            counter

0x064       CLOSED_DROPS     RO      31:0   0            counter

0x068       ERRORS           RO      31:0   0            counter

0x06C       TIMEOUTS         RO      31:0   0            counter

0x070       PKTS_OUT         RO      31:0   0            counter

0x074       PKTS_DISCARDED   RO      31:0   0            counter
==========  ===============  ======  =====  ===========  ================================================

Every register is in the core domain. ``rst_n`` alone sets the reset values, and ``presetn`` leaves
them as they are. A new ``CREDIT_LIMIT`` applies to the credits given after it and withdraws none. A
new ``TIMEOUT`` applies to the scanner's later comparisons, and a new ``MAX_CELLS`` to the cells
granted after it.

5.3 Counters
------------

The counters are 32 bits wide and wrap. Each counts the events of the following table.

================  ================================================================================
Counter           Counts
================  ================================================================================
CRC_ERRORSL       cells of link L that held a credit and were dropped for a CRC mismatch, cut
                  short by a header or refused at their header (section 3.3)

NO_CREDITL        headers of link L that arrived while the link held no credit

CELLS_IN          cells with a good CRC that opened a context or were appended to one

CLOSED_DROPS      cells with a good CRC and no sop that arrived on a closed context

ERRORS            contexts marked in error, once each, at the cell that first marks them

TIMEOUTS          contexts closed by the timeout scanner

PKTS_OUT          packets streamed to the egress port

PKTS_DISCARDED    packets freed without output, after an error or a timeout
================  ================================================================================

Every header that a receive port takes is counted once, in ``NO_CREDIT``, ``CRC_ERRORS``,
``CLOSED_DROPS`` or ``CELLS_IN``. The counters may run ahead of or behind the ports by the depth of
the pipeline while cells move, and they are exact when the block is idle. An idle block with no open
context reads the reset values of ``FREE_CELLS`` and ``CQ_FREE``.

6 Requests That Meet
====================

Where requests meet on one address or resource, the outcome, or the freedom of their order, is given
in the following table.

==============================  ====================================================================
Case                            Outcome
==============================  ====================================================================
One context on two links        The fabric must not split a context over links. When it does and
                                both cells end in one cycle, they are appended in the free order of
                                their grants. A grant order against the sequence marks the packet in
                                error, and it is discarded at eop. No cell is lost or held twice.

Four links, one bank            The bank takes one row a cycle, by round-robin over the links. Every
                                row of a cell is written before the cell can be read, so the order
                                is not visible at the ports and no word is lost.

Cells cut at their header       When a link cuts a cell at its header and starts the next cell at
                                once, the next cell is received normally, also when all four links
                                do so in one cycle into one bank. The cut cell counts once in
                                CRC_ERRORS. Section 3.3 gives the limit for cells cut in quick
                                succession.

Four headers at once            Cells are allocated as the specification's section 6.1 gives, and
                                the choice of bank is not visible at the ports.

Credits due to several links    Credits follow the round-robin of the specification's section 6.2,
                                and which link is served first is free.

Walker and drop frees           Both push into one free list in the same cycle, in a fixed order
                                that only decides which cell is used next and is not visible at the
                                ports.

Two packets of one class        When packets of one class complete in the same cycle on two links,
                                they are queued in the free order of their grants and leave in that
                                order.

Two classes complete            Only one completion entry is written a cycle, and two classes cannot
                                complete together. Packets of classes that wait together leave as
                                section 4.3 gives.

Scanner against append          When a cell arrives as its context times out, either the append is
                                granted first, the context stays open and the timeout is dropped, or
                                the timeout is granted first and the cell finds the context closed.
                                A cell without sop is then dropped and counted in CLOSED_DROPS, and
                                a sop opens a new packet. No cell is lost.

Register write and traffic      The write applies to the events after it, as section 5.2 gives.

APB access and core reset       As section 7 gives.

First access after a reset      As section 7 gives.
==============================  ====================================================================

7 Resets at the Ports
=====================

No port accepts a transfer while the logic behind it is in reset. The register port sees the core
reset through a synchronizer, so near the edges of ``rst_n`` an access may take either of two
outcomes. What each port does during and after each reset is given in the following table.

========================  ==========  ==============================================================
Condition                 Port        Outcome
========================  ==========  ==============================================================
rst_n low                 links       Words are ignored and every ``fabN_credit`` is low.

rst_n low                 egress      ``eg_tvalid`` is low from the assertion, and a packet being
                                      streamed ends without ``eg_tlast``.

rst_n low                 APB         An access that starts at least 3 pclk cycles after rst_n falls
                                      and ends while rst_n is still low has pslverr, prdata 0 and no
                                      effect. An access that overlaps the first 3 pclk cycles after
                                      the fall completes either normally or with pslverr, and a
                                      write that completes normally is undone by the reset.

after rst_n rises         links       A word sampled at the first three clk edges after rst_n rises
                                      may be ignored, and from the fourth every word is taken. Every
                                      fabN_credit stays low for at least the first four cycles, and
                                      the first credits come within 32 cycles. A header taken before
                                      its link's first credit is dropped and counted in NO_CREDIT.

after rst_n rises         egress      ``eg_tvalid`` stays low until a packet is complete.

after rst_n rises         APB         An access in progress when rst_n rises, or starting within 6
                                      pclk cycles after it, completes either with pslverr and no
                                      effect or normally. Later accesses complete normally, and the
                                      registers read their reset values until written.

presetn low               APB         ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata``
                                      is 0, and no transfer completes. An access in progress is
                                      abandoned, and its write may or may not have taken effect.

presetn low               others      No effect. Traffic continues and the counters keep counting.

after presetn rises       APB         An access that starts in the first pclk cycle after presetn
                                      rises completes normally when rst_n has stayed high, with wait
                                      states within the bound of section 5.1.
========================  ==========  ==============================================================

When both resets are asserted, each row applies to its own reset, and an access near both edges may
take either outcome that the two rows allow. The minimum lengths of the resets are given in the
specification, section 8.4.
