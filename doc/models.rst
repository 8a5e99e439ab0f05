.. =================================================================================================
.. models.rst : Murphi models of buffer management and append
.. =================================================================================================

================================================
Egress Reassembly Buffer Protocol Models
================================================

1 Models
========

Two Murphi models check the buffer-management protocol of the ERB at the smallest size at which its
requests collide. The message model ``model/erb_messages.m`` covers the credits, cells, frees,
completion entries and timeouts that pass between the units. The append model
``model/erb_append.m`` covers the append pipeline cycle by cycle, with the context table, its copies
and the timeout scanner. Both are checked with Rumur, and ``make -C model`` builds and runs them
outside CI. Each model holds a constant ``FAULT`` that breaks one rule on purpose, and
``make -C model faults`` shows that every such break ends in an error.

Fields that carry no value are undefined in both models: the fields of a closed context, the link
entry of a free cell, the data of an empty register and the ring slots beyond the fill. Rumur stops
with an error at any read of an undefined value, so a rule that uses a stale pointer is caught even
where no invariant names it.

1.1 Message Model
-----------------

Each rule of the message model is one message or one decision of a unit, taken whole. A link
partner holds credits and sends a header only with one. The allocator gives a credit under the
credit rule of :doc:`spec`, section 6.2, pops a free cell for a header on a link with outstanding
credits and drops a header on a link without one. A cell then ends with its CRC good or bad and
becomes an append request. The append engine applies the decisions of :doc:`spec`, section 6.4,
writes the link entry of the old tail and sends a free-list push or a completion entry. Pushes and
entries are messages that arrive later, an entry at its class ring and a push at the free list. The
scanner may time out any open context at any time, its reservation is checked against the rings,
and its request is granted only while no port request waits. The walker takes the entry at the head
of a ring, streams it or discards it in one of two walks that run side by side, reads each next
pointer and then frees the cell. A core reset, taken once, empties everything inside the core while
the partner keeps its credits and its place in a packet.

1.2 Append Model
----------------

Each firing of the clock rule of the append model is one rising edge of ``clk``, and the inputs of
that cycle are its parameters: for each port an idle cycle, a header of either context, or the end
of a cell (CRC error, or sop and eop in any combination), and for the scanner an idle cycle, a read
of either context, or the decision to time out the context that it holds. The model contains the
context SRAM word with its valid bit, the write register, a copy for each port and one for the
scanner, the registered append requests, the round-robin arbiter with the scanner below the ports,
the link write, free-list push, completion entry and ``inflight_done`` stages, the reserved count R
and the class ring. The read port serves the prefetches first, in link order, and the scanner only
in a cycle with no prefetch. The walker takes an entry once the queue SRAM has latched it and frees
its chain at once. The edges of one cell are given in the following table.

=====  ===========================================================================================
Edge   Action in the model
=====  ===========================================================================================
H      header: a free cell is allocated, its reservation taken and the port's context read asked

H+1    earliest read latch. A write of the same context latched by the SRAM at this edge leaves
       the read data undefined, and the model lets that data take any value

H+2    copy captured and usable

E1     append request registered from the port's copy

E2     grant registered: context write register, link write, free-list push, completion entry

E3     SRAM latches the context write, link write and entry in their input registers, entry
       counted in Q_k, ``inflight_done`` registered

E4     link memory entry written, entry latched by the queue SRAM, cell pushed, R lowered
=====  ===========================================================================================

1.3 Sizes
---------

The sizes of both models are given in the following table beside the design's.

========================  ==================  ========================  ========================
Quantity                  Message model       Append model              Design
========================  ==================  ========================  ========================
Links                     2                   2                         4

Contexts                  2, one a link       2, either on either link  256

Cells                     4                   3                         512

Classes, ring entries     1, 2                1, 2                      4, 64

Credit limit of a link    2                   credit taken at header    0 to 15

Longest packet            3 cells             2 cells                   ``MAX_CELLS``

Sequence number           free gap flag       1 bit                     8 bits

Core resets               1                   none                      any
========================  ==================  ========================  ========================

With a limit of 2 on each link and a ring of 2 entries, the links of the message model can promise
twice what a ring holds, so only the ring rule keeps a ring from overflowing. Both contexts share
one class, so they meet in one ring. In the append model a context may arrive on both links, which
the fabric does not do, so that the broadcast is checked where two requests of one context meet.

2 Checks
========

The properties that each model checks are given in the following table. The owners of a cell are
the free list, a push in flight, a receive port, an append request, a context chain, a completion
entry in flight or in a ring, and the walker.

==================================================  ==================  ==================
Property                                            Message model       Append model
==================================================  ==================  ==================
Every cell has exactly one owner                    invariant           invariant

Each chain holds the cells appended to it, in       invariant           invariant
order, and an open chain ends at its tail

A walked cell is the one appended at its place      assertion           assertion

A delivered packet holds its cells in the order                         assertion
that the fabric sent them

No tail is linked twice, no link entry is written   assertion           assertion
twice, no cell is pushed onto a list that holds it

No header meets an empty free list                  assertion           by construction

P never below zero, F covers P, the partner holds   invariant
at least its outstanding credits

R equals the cells and timeouts in flight           invariant           invariant

No ring is claimed beyond its size                  invariant           invariant

No completion entry meets a full ring               assertion           assertion

A port request waits at most one cycle with two                         assertion
ports

Some rule can always fire                           deadlock check

From every state, a state with every cell free is   liveness            liveness
reachable
==================================================  ==================  ==================

The last property is the deadlock check of both models. It fails when cells can be held forever,
for example by partial packets that no timeout frees or by a request that is never granted.

3 Results
=========

Both models pass. The runs are given in the following table, each on three threads, where the time
is split between the search and the liveness check.

==============  ========  ===========  ======  ======  ========
Model           States    Rules fired  Search  Total   Result
==============  ========  ===========  ======  ======  ========
erb_messages    649,467   3,048,342    14 s    36 s    pass

erb_append      669,440   1,871,328    36 s    162 s   pass
==============  ========  ===========  ======  ======  ========

Every fault run of section 5 ends in an error within a few seconds. A fault run that ends without
one is reported as missed and fails ``make -C model faults``, as a run with an unused ``FAULT``
value showed. The liveness check runs on one thread after the search, so it takes most of the time. The append
model was cut to 3 cells and a 1-bit sequence number to stay within five minutes, because an
earlier version with 4 cells and a 2-bit sequence number had explored 5.6 million states in 15
minutes without finishing.

4 Rules Fixed by the Models
===========================

Writing the models required the following choices, each of which the specification must state. The
models check the design under exactly these rules.

1. A grant computes from its request's copy, replaced by the value in the context write register
   when both hold the same context. A context written in the cycle before the grant is otherwise
   missed, because the copy takes that write only at the grant's own edge.
2. A copy takes every broadcast of its context from the edge at which its read is latched until it
   is released, and a broadcast at the edge of the capture wins over the captured data. An append
   request takes the broadcast of the edge at which it is registered.
3. The valid bit is read, captured and broadcast with the context word, at the same edges.
4. A credit given in a cycle counts a timeout that the scanner queues in the same cycle. The
   simplest form gives no credit in that cycle.
5. A completion entry is counted in Q_k no later than the cycle in which its cell or timeout leaves
   R. Counting it in both for a cycle is safe.
6. A ring entry is released when the walker reads it. The walker reads a cell's next pointer no later
   than it frees the cell, because a freed cell can be allocated and linked again at once.
7. A timeout whose context was written after the scanner read it is dropped at its grant and leaves
   R there. The least timeout of 16 units makes a context written since the read young at the grant.
8. A cell on a link when the core reset starts is lost together with the partner's credit for it.
   The credits that the partner keeps are spent on headers dropped for want of a credit, so the
   partner never holds fewer credits than the link's outstanding count.
9. The credit limit does not protect a ring that already holds entries, so the ring rule is needed at
   every limit.
10. A discard entry at the head of a ring waits for the discard walk, and the entries behind it wait
    too, so that each ring is read in order.

5 Counterexamples
=================

5.1 Rules Found Missing
-----------------------

Two counterexamples came from the rules as first written, and rules 1 and 4 of section 4 were added
to fix them. Each is given as a testbench case.

**Grant from a copy one write behind** (``erb_append.m``, ``FAULT`` 1). Context X is closed, and a
sop cell of X arrives on link 1 with its CRC word one cycle ahead of a sop cell of X on link 0.

* Cycle E1: link 1's request is registered with X closed.
* Edge E1+1: link 1 is granted, and the write register holds X open with head A. Link 0's request is
  registered at the same edge, also with X closed, since a broadcast reaches the copies one edge
  after the write register loads.
* Edge E1+2: link 0 is granted from its copy, opens X again with head B, and A is owned by nothing.

With rule 1, link 0's grant sees X open with tail A, links B after A and marks X in error, so the
packet is later discarded and no cell is lost. The same case arises when the scanner is granted in
the cycle after an append of its context. The cover is ``+test=two_links`` with the two CRC words 0
to 3 cycles apart, checking that the free count returns to 512 and that no cell index is held twice.

**Credit and timeout admitted against one count** (``erb_append.m``, ``FAULT`` 5). Ring k has 2 free
entries and R = 1, and the scanner holds an idle open context of class k.

* Cycle n: the scanner queues the timeout because 2 > 1, and the allocator gives a credit because
  2 > 1.
* Edge n+1: R = 3 against 2 free entries.
* Later: the discard entry and two one-cell packets reach ring k, and the third entry meets a full
  ring at E3.

With rule 4 the credit waits a cycle. The cover is ``+test=ring_full`` with timeouts firing while
the ring fills, and the assertion in ``erb_cq`` that no completion write meets a full ring.

5.2 Broken Rules
----------------

The other faults break a rule of the specification on purpose. Each run and the check that caught it
are given in the following table, and every one is a testbench case.

=======  =====  ========================================  ==========================
Model    FAULT  Broken rule and scenario                  Check that failed
=======  =====  ========================================  ==========================
message  1      A header without credit is allocated.     P never below zero
                The partner holds a credit across a core
                reset and spends it after release.
                Cover: ``+test=core_reset``.

message  2      A cell without sop links to a closed      one owner each
                context. Packet {A} of X completes, then
                cell B of X without sop links after A,
                which the ring entry owns. Cover:
                ``+test=errors``.

message  3      A timeout is queued without the ring      ring claims
                check. Ring of 2, 2 cells promised, and
                the timeout needs a third entry. Cover:
                ``+test=ring_full``.

message  4      The scanner closes from its stale copy.   one owner each
                X holds one cell, the scanner picks X,
                a cell of X is appended, and the
                discard frees one cell and loses the
                second. Cover: ``+test=timeout``.

message  5      Credits follow the link limit alone.      ring claims
                Two links at limit 2 promise four
                entries of a 2-entry ring. Cover:
                ``+test=credit_limit``.

message  6      No timeouts. Two contexts each hold two   deadlock
                cells of a partial packet, every cell is
                taken, and no credit can be given.
                Cover: ``+test=timeout``.

append   2      No broadcast at the read's latch edge.    one owner each
                On one link, cell B of X follows cell A,
                and B's read is latched at the edge
                where the SRAM latches A's write. B's
                copy takes any value and B reopens X.
                Cover: ``+test=workload`` with 0 to 3
                idle cycles between cells.

append   3      No broadcast into a request at its load   one owner each
                edge. Link 0's cell of X is granted at
                E2, and link 1's request of X is
                registered at the E3 of that grant.
                Cover: ``+test=two_links``.

append   4      The scanner's copy misses the broadcast.  one owner each
                The scanner decides to time out X in the
                cycle an append of X is granted, and its
                grant a cycle later discards one cell of
                two. Cover: ``+test=timeout``.
=======  =====  ========================================  ==========================

6 Left Out
==========

The message model takes each message whole, so it leaves out all cycle timing, the link write in
flight (written with the append), the walker's prefetch and row reads, and a credit's travel to the
partner. The four free lists are one set of free cells, because the allocator may take any bank
with a free cell and a push returns a cell to its own bank. The bank choice, byte counts and
sequence numbers are left out, and a sequence error is a flag that the partner chooses freely.
There is one class, and each context stays on its link.

The append model leaves out the banks, the crossbar and the row writes, the credits (a cell takes
its reservation at its header), the walker's timing, the time base and stamps (the scanner may time
out any open context), byte counts, core resets and the register port. Its copy is usable one edge
after the read latch, where the design has a capture flop ahead of the copy. With two ports a
request waits at most one cycle, so the three-cycle wait of four ports is not exercised. A 1-bit
sequence number detects every reordering of a packet of at most 3 cells from two links, but not a
gap of two cells, as 8 bits miss a gap of 256.

Neither model covers the register port, the APB reset, scan or power-on values, and neither checks
throughput or latency beyond the wait of a request.
