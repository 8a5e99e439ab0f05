.. =================================================================================================
.. design_review.rst : review findings of the plan and their cover
.. =================================================================================================

======================================
Egress Reassembly Buffer Design Review
======================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by working concrete cases through
it for ordinary operation, for limits, errors and mode changes, and for budgets. Findings R1 to R12
come from that review, and S1 to S3 from a second reading of the plan. Each finding is given in the
following table with its failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs, and the models are the Murphi models of
:doc:`models`.

===  ==================================  ========  ==============================  ==============================
ID   Failing case                        Severity  Fix                             Cover
===  ==================================  ========  ==============================  ==============================
R1   When eg_tready falls, the six row   serious   An 8-entry egress FIFO, and     +test=random_ready checks
     reads started before the walker               the walker starts a row read    every byte at full load with
     sees the stall are still on their             only against a free entry.      random eg_tready, and
     way. A two-entry skid buffer loses                                            +test=workload measures one
     four beats, or the walker must                                                beat a cycle with eg_tready
     hold back and egress falls to                                                 high.
     about 0.3 beat a cycle.

R2   The scanner reads an idle context,  serious   The scanner keeps a fifth       model/erb_append.m with the
     an append of it is granted next,              context copy that takes the     scanner, +test=timeout with
     and the scanner then closes it                broadcast, and its updates and  contexts timed out while their
     from its stale copy, so the                   timeouts pass through the       cells still arrive, and the
     appended cell is owned by nothing.            append arbiter at the lowest    assertion in erb_append that
     A scanner read in the cycle that              priority, computed from that    no port request waits more
     the SRAM latches a write of the               copy.                           than three cycles.
     same context returns undefined
     pointers, and a false discard
     frees cells of other packets.

R3   A class ring has as many free       serious   A discard is queued only while  model/erb_messages.m with
     entries as cells promised or in               its ring has more free entries  discards, and +test=ring_full,
     flight, and a timeout discard                 than cells reserved, and it     which fills a class ring while
     takes one. The last promised                  counts as in flight until       timeouts fire.
     one-cell packet then meets a full             written.
     ring at E4, where neither the
     append nor the link can wait.

R4   The sop cell of a packet fails its  serious   A cell without sop on a closed  +test=errors with a CRC error
     CRC and is freed. The next cell               context is freed without an     in a sop cell, +test=timeout
     arrives without sop on the closed             append and counted, and a sop   with a cell after its timeout,
     context and is linked to the                  on a closed context opens it    +test=core_reset with traffic
     context's old tail, which now                 with its own seq as the         resumed in mid-packet, and the
     belongs to another packet, so                 expected sequence.              double-free assertion in
     cells end up freed twice. A                                                   erb_bank_free.
     timeout or a core reset gives the
     same case.

R5   A link partner holds 8 credits      serious   A header on a link without      +test=core_reset with the
     when rst_n is asserted and                    credit is dropped without       partner's credits left as they
     receives 8 more after it, so it               allocation and counted, and     were.
     sends 16 cells against 8 promised.            the integration notes require
     The promised count goes below zero            rst_n to restart the partners'
     and a header can meet an empty                credit counts.
     free list.

R6   Cells seq 5 on link 0 and seq 6 on  serious   The fabric carries each         model/erb_append.m with one
     link 1 of one context request in              context on one link, and the    context on two links,
     one cycle with the same copy.                 broadcast also updates the      +test=two_links, and the
     After link 0's grant, link 1's                registered requests, so a       double-free assertion in
     request still holds the old tail              split context can lose packets  erb_bank_free.
     and overwrites the link to seq 5's            to sequence errors but never a
     cell, which is then owned by                  cell.
     nothing.

R7   The SRAM input hold of 0.85 to      serious   Each SRAM clock pin is reached  Setup and hold slack at slow
     1.04 ns at slow was taken for                 at least 0.8 ns (slow) and      and fast on erb_bank and erb,
     setup, so a flip-flop beside a                0.35 ns (fast) ahead of the     before the ECO (runs S21 and
     macro is 0.7 ns short on about 50             registers that drive and        S22) and after it (runs S23
     pins of every macro. After the ECO            capture it, which also raises   and S24), with no delay cell
     each pin would need 7 to 8                    the read margin to about 1.6    at either level after it
     sg13g2_buf_2, since the late kit              ns.                             (make banned-cells) and no
     bans the delay cells.                                                         ECO hold buffer on an SRAM pin
                                                                                   (run E1).

R8   With banks of 2,840 x 570 um the    serious   The bank's aspect is derived    make check-floorplan reports
     die came to 8.5 mm² and the strips            so that the 3:2 die has its     the strips' utilization
     were 37% used (the east strip                 strips at the banks' starting   against the banks' on run F14
     20%), because the 3:2 outline was             utilization, and each top SRAM  (still under it, listed in
     reached by padding the strips and             keeps a routing corridor        signoff/pending), and the
     not from a tight utilization.                 beside it.                      locked die area goal passes in
                                                                                   runs S21 and S22.

R9   While a 150-cell class 1 packet is  moderate  None to the queue, whose        +test=ring_full shows that no
     walked for 600 cycles, the links              single 256x32 SRAM split by     entry is lost and that ingress
     offer 133 one-cell class 0                    class the requirements fix.     resumes.
     packets. Ring 0 fills with the                The specification states the
     buffer at 214 of 384 cells, and               ring capacity and the
     every link stops.                             reservation.

R10  With a cell's byte count read       moderate  The completion entry carries    +test=workload, whose egress
     beside the next pointer at t+3, a             the head cell's byte count and  measurement includes
     one-beat packet costs four cycles,            the cell count, and the link    back-to-back one-beat packets.
     and back-to-back short packets                write of the old tail carries
     drain at a quarter of the egress              the new cell's byte count.
     target.

R11  A discard of N cells walks for 4N   moderate  Discard walks use the           +test=errors streams good
     cycles without output, so clearing            next-pointer cycles that        packets while error packets
     a buffer of timed-out packets                 streaming leaves free and run   are walked and discarded.
     idles egress for up to 1,536                  beside it.
     cycles.

R12  The cell estimates left out about   moderate  Shared tie cells at a fanout    Cell counts at first synthesis
     250 constant inputs on each SRAM,             of 8 at most, allowances at     and first placement in the
     about 2,500 clock sinks in each               each level for ties, clock      README.
     bank at a fanout of 8, and the                buffers and repair, erb_append
     five read ports of the context                at about 2,300 cells, and
     valid bits.                                   CELLS_PER_BANK confirmed on
                                                   the first placed count.

S1   A good packet waits for its next    serious   The time base stops in stalled  +test=timeout.
     cell while the traffic manager                egress cycles, and the least
     holds eg_tready low, and it ages              timeout of 16 units (4,096
     during the stall until a short                cycles) exceeds the 1,536
     timeout discards it.                          beats of a full drain.

S2   A core reset alone leaves the link  serious   The specification and the       +test=core_reset, both with
     partners with their credits and               integration notes require       restarted partners and with
     the traffic manager inside a                  rst_n to restart them. A        stale partner credits.
     packet that ends without eg_tlast,            partner that keeps s credits
     so both are out of step with the              loses s cells, whose headers
     emptied buffer.                               are dropped and counted.

S3   With a wide credit limit, idle      moderate  CREDIT_LIMIT is 4 bits, at      +test=credit_limit.
     links can hold every credit, so               most 15 a link and 60 in all,
     busy links starve and the scanner             which leaves 4 of the 64
     finds no ring entry for a discard.            entries of a ring.
===  ==================================  ========  ==============================  ==============================

The ownership rules that R2, R4 and R6 rely on also need every row of a cell to be written before
its append makes it visible. The receive port asserts that all four rows are accepted by the
crossbar by the cycle after E0+4. They are then latched by the SRAM by E0+7, and neither the first
read of the cell nor a row of its next owner reaches the SRAM before E0+11.

The models of :doc:`models` found two more cases, each of which became a rule of the specification
and a bench case, as the following table shows.

===  ==================================  ========  ==============================  ==============================
ID   Failing case                        Severity  Fix                             Cover
===  ==================================  ========  ==============================  ==============================
M1   Link 1's sop cell of a closed       serious   A grant computes from the       model/erb_append.m, and
     context is granted, and link 0's              context write register when it  +test=two_links, which sweeps
     sop cell of the same context                  holds the same context (rule    the second header over 1 to
     registers in the next cycle with              A3 of the specification).       24 cycles after the first.
     the context still closed. It
     reopens the context, and link 1's
     cell is owned by nothing.

M2   The scanner queues a timeout and a  serious   No credit is given in a cycle   model/erb_append.m, and
     credit is given in the same cycle,            in which the scanner queues a   +test=ring_full, whose
     both against the same reservation             timeout (rule A5).              timeouts fall due while a ring
     count, so a ring can be claimed                                               is full.
     once more than it holds.
===  ==================================  ========  ==============================  ==============================

Two more cases in the receive port were found after the first bench runs, as the following table
gives.

===  ==================================  ========  ==============================  ==============================
ID   Failing case                        Severity  Fix                             Cover
===  ==================================  ========  ==============================  ==============================
B1   All four links cut a cell at its    serious   A port gives the first cell     +test=credit_limit with all
     header in one cycle while one bank            index that arrives with or      four links cutting a cell at
     holds the free cells. The cut                 after a header to that          its header into one bank, and
     cells' pops are served first, the             header's cell and frees the     the assertion a_rows_by_e4 in
     next cells' indices return up to 9            rest, so a cut cell passes its  erb_rx.
     cycles after their headers, and               index on.
     the last row of a link reaches the
     crossbar a cycle after E0+4.

B2   A header that a port refuses,       moderate  The refused header spends its   +test=errors, whose last phase
     because it already holds four                 credit, the allocator releases  sends six headers one cycle
     cells not yet passed on for                   its promised cell and its       apart on link 3, so that one is
     append, was hidden from the                   reservation at once, and the    refused, and checks that the
     allocator. The link's credit then             cell counts in CRC_ERRORS.      link gets all 8 credits back
     stayed outstanding until the next                                             and the counters.
     core reset.
===  ==================================  ========  ==============================  ==============================

Release 1.1 gates the top's clocks and derives the outline again. That change was reviewed in the
same way, through ordinary traffic, each reset alone and in mid-access, the register port's
crossing, the change to shift mode and back, the four-state check, equivalence and the timing at the
gates, with no failing case in the clock gating. Two findings concern the outline, as the following
table gives.

===  ==================================  ========  ==============================  ==============================
ID   Failing case                        Severity  Fix                             Cover
===  ==================================  ========  ==============================  ==============================
R13  The floorplan's quadratic cannot    serious   The stack and the band set the  The release's floorplan
     shrink the die while the band                 outline, and the band is        records in runs/runs.rst
     holds the context SRAMs. The                  derived again from the rows     (band rows, die and strips
     stack (2,173.5 um) and the band               its flops need after gating,    before and after), and the
     (211.9 um) set a floor of 2,385.4             each row 3.78 um of die         strip row in signoff/pending
     um, above the quadratic's root                height.                         with its new figure.
     for 560,000 um2 of cells (2,196.7
     um), so the die stays 3,595.2 x
     2,396.5 um and the strips start
     near 33%.

R14  A 3:2 die of 7.8 mm2 leaves about   moderate  The estimate and the assumed    None beyond R13's record.
     99 um under the stack, less than              routing gain were taken out of
     a context SRAM, so that figure                the plan. A floorplan with the
     needs the context SRAMs in the                context SRAMs in a strip would
     west strip, whose SRAM column                 be an attempt of its own,
     blocked Metal2 and Metal4 for                 aimed at that cause.
     about 1,100 north-south nets in
     runs P10 and P13.
===  ==================================  ========  ==============================  ==============================

2 Open Items
============

R7 is covered by runs of both levels with slack at both corners before the ECO (runs S21 and S22,
one clean make signoff) and after it (runs S23 and S24). The runs after the ECO were made from the
working tree, and the release run repeats them from a clean checkout.
No requirement was eased, and the queue size of R9 stands as the requirements give it.
