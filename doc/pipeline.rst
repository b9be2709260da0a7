Lookup pipeline
===============

The slice has one in-order lookup pipeline that takes one operation a cycle. Class-0 requests and class-1 fills
share it. An operation is issued at L0 only when every resource that it can need later is reserved, so nothing
stalls past L0. An operation can still be cancelled at L2, together with the younger operations at L1 and L0, and is
then issued again from its queue. Flits stay in their class queue until their operation passes L2, which is also
when their credits are returned.

Stages
------

========= ================ ======================================================================================
Stage     Unit             Work
========= ================ ======================================================================================
I         ``in_port``      Inbound port flops. Partition IDs at or above ``PARTITIONS`` are reduced.
L0        ``issue``        Class arbitration, hazard checks and reservations. Tag, rank and shadow read
                           addresses are driven to the macros.
L1        ``tag_compare``  Tag row from the macros, or from the corrected-row register. Sixteen syndromes and the
                           16-way compare in parallel, MSHR match, rank bypass into the L2 rank register. The
                           hit vector, the error flags and the match are registered.
L2        ``issue``        Pass or cancel from the registered results. MSHR allocate or join, queue pop and
                           credits, reservation returns, monitor commit. Rank update and victim choice. Data
                           array read of a hit. Configuration write. The new tag row is formed into the tag write
                           register.
L3        ``data_array``   Tag row write, rank row write, victim read. The 16 decoders take the read data into
                           the line register in the south band. The write data are copied into the write line
                           register beside the macros. Miss-queue entries are allocated, and the response is
                           formed into the push register of the response queue.
L4        ``data_array``   Line write from the write line register, merged with the line register. Responses
                           are pushed into the response queue, a hit's line from the line register.
L5        ``miss_queue``   Victim data from the line register, or forwarded write data from the write line
                           register, into the miss-queue entry.
R         ``rsp_queue``    Beat 0 in the response output flops, beat 1 in the next cycle.
========= ================ ======================================================================================

The flit that is in the port flops is issued directly when its class queue holds no unissued flit, and is
written into the queue in the same cycle. A read that hits therefore moves through the stages below.

=========== ==================================================================================
Rising edge State after the edge
=========== ==================================================================================
n           Flit in the inbound port flops; L0 drives the tag and rank read addresses
n+1         Tag and rank rows at the macro outputs (L1)
n+2         Hit way and rank row registered (L2); data address {set, way} at the data macros
n+3         Line at the data macro outputs (L3), decoded
n+4         Decoded line in the line register (L4), pushed into the response queue
n+5         Beat 0 in the response output flops, the line in a response queue entry
n+6         Beat 1 in the response output flops
=========== ==================================================================================

A push into an empty response queue sends its first beat in the same cycle, straight from the push, when the
channel holds the credits. The hit latency is therefore 5 cycles, and no retiming stage is used on the data address
broadcast. The response channel sends one line every two cycles, so a stream of hits is paced by the response slots
after the first six.

Operations
----------

The lookup results of L1 are registered, the outcome of an operation is decided from them at L2, and it is carried
in the L3 and L4 registers.

======================= ========================== ============= ============== ==============================
Operation               Outcome at L2              Tag row (L3)  Data array     Queues
======================= ========================== ============= ============== ==============================
``READ``                hit                        no            read at L2     line response at L4
``READ``                miss, MSHR joined          no            no             none; slot returned
``READ``                miss, MSHR allocated       no            no             ``MISS_READ`` at L3
``WRITEBACK``, full     hit                        dirty set     write at L4    acknowledgement at L4
``WRITEBACK``, partial  hit                        dirty set     read at L2,    acknowledgement at L4
                                                                 write at L4
``WRITEBACK``, full     miss                       victim way    victim read at acknowledgement at L4, dirty
                                                   replaced      L3, write at   victim at L3, its data at L5
                                                                 L4
``WRITEBACK``, partial  miss                       no            no             ``MISS_WRITE_PARTIAL`` at L3,
                                                                                its data at L5,
                                                                                acknowledgement at L4
``FILL``                MSHR waiting for the line  victim way    victim read at one line response per target
                                                   replaced      L3, write at   at L4, dirty victim at L3,
                                                                 L4             its data at L5
``FILL``                no such MSHR               no            no             none; ``STATUS`` bit 2
``CONFIG_WRITE``        always passes              no            no             acknowledgement at L4
``CONFIG_READ``         always passes              no            no             register value at L4
other class-0 opcode    always passes              no            no             ``RSP_ERROR`` at L4
======================= ========================== ============= ============== ==============================

A victim is read only when it is valid, dirty and correctable. The configuration register is written at L2, and a
configuration read samples the register file's read data at L2.

Issue conditions
----------------

A fill is the candidate whenever both of its flits are present, and class-0 operations wait behind it until it
issues. Otherwise the class-0 operation at the queue's issue position is the candidate. A writeback needs both of
its flits present. The tag and rank read addresses and enables follow the candidate, not the issue decision, so a
held candidate reads its rows again in every cycle and the read is used only in the cycle that it issues. The tag
read is left off in a cycle in which the tag write register writes the same pair.

Reservations
~~~~~~~~~~~~

Three counters track free resources net of the reservations of the operations in flight.

================= ========== =================================== ===================================================
Counter           Reset      Taken at L0                         Returned
================= ========== =================================== ===================================================
Response slots    6          1 by every class-0 operation, 4 by  1 by a read that joins or allocates an MSHR (L2);
                             a fill                              4 less the target count by a fill (L2), 4 by a
                                                                 dropped fill; the reservations of a cancelled
                                                                 operation and of the L1 operation dropped with it
                                                                 (L2); 1 in the cycle after a queue entry has
                                                                 been sent
Miss-queue        4          1 by a read, a writeback or a fill  by a read hit or join, a writeback hit and a
entries                                                          dropped fill (L2); by a fill or allocating
                                                                 writeback without a dirty victim (L3); by a
                                                                 cancelled operation and the L1 operation dropped
                                                                 with it (L2); 1 in the cycle after an entry has
                                                                 been sent
MSHRs             16         1 by a read                         by a read that hits or joins (L2), by a cancelled
                                                                 read and a read dropped with it (L2), 1 when a fill
                                                                 retires its MSHR (L3)
================= ========== =================================== ===================================================

A fill needs 4 free response slots and 1 miss-queue entry. Returns decided at L2 are added to the counters one
cycle later, which only delays them. The target count of a fill is read at L2, after every join ahead of it has
been written.

Hazards
~~~~~~~

The conditions below hold an operation at L0. The tag users are reads, writebacks and fills. Writers at L1 are
writebacks and fills. Because the outcome is only decided at L2, the writers at L2 are every writeback, every fill
and every operation with a correctable tag error. Writers at L3 are operations that will write the tag row or the
data array there or later: writeback hits, allocating writebacks, fills and tag corrections.

===================== ========================================================================================
Hazard                Condition for holding the L0 operation
===================== ========================================================================================
Same set              A tag user, and a writer at L1, L2 or L3 has the same set
Tag port              A tag user, and the tag write register writes the tag pair of the same set bit 6 in
                      this cycle
Data array            A read or writeback (data at L2) while the L1 operation is a writeback or fill (victim
                      read at L3) or the L2 operation is a writeback or fill (write at L4); a writeback or
                      fill (data at L3) while the L1 operation is a writeback or fill (write at L4)
Write data register   A writeback or fill while the L1 operation is a writeback or fill
Configuration         A read or writeback while a configuration write is at L1 or L2
MSHR wait             A class-0 operation while the queue head waits for the MSHR that it could not join
Clearing              Any operation during the clearing after reset
===================== ========================================================================================

The data array is used by at most one operation in a cycle: hits and partial writebacks read at L2, victims are
read at L3, and lines are written at L4. The write data register is loaded when a writeback or fill passes L2 and
is copied into the write line register at L3, which is read at L4 and L5, so two such operations are kept at least
two cycles apart. The line register holds the
decoded data of a read in the cycle after the data leave the macros, which is the only cycle in which it is used.

Rank update and bypasses
------------------------

Ranks are read at L0 and registered at the end of L1 through a bypass, updated at L2 from that register, and
written at L3 from the rank write register. A hit swaps the way with the way one rank above. An insert takes the
candidate way of lowest rank as its victim and puts the new line at the quota position of its partition (quota
minus one), shifting the ranks between. The candidates are the invalid, correctable ways, else every correctable
way, else every way, computed at L1. The victim is found from the pairwise order of the ranks, as the candidate
with no candidate ranked below it.

======================================= ===============================================================
L1 row source, by priority              Covers
======================================= ===============================================================
L2 promoted row (same set)              The operation one ahead, still updating
Rank write register (same set)          The operation two ahead, writing in this cycle
Row last written (same set)             The operation three ahead, whose write met this row's read
Macro output                            No operation in flight on the set
======================================= ===============================================================

Only the promoted row feeds the first bypass. An insert is a writer, so the operation one behind it is never on
its set, and the insert's row reaches later operations through the write register. A rank read of the row being
written in the same cycle is suppressed, and the row last written stands in for it,
so the register file never reads and writes one row in a cycle. A row read from the macro that is not a permutation
of 0 to 15 is replaced by the reset order (way i, rank i). Inserts use the quota in force at L2.

Cancel and reissue
------------------

A cause is found at L1, registered, and acted on at L2.

=============================================== =============================================================
Cause                                           Action
=============================================== =============================================================
Correctable error in any entry of the tag row   The operation becomes a tag correction at L2, moves on alone,
                                                writes the corrected row at L3, and is issued again
A writeback matches an MSHR                     The class-0 head waits until the MSHR retires
A read matches an MSHR that holds four targets  The class-0 head waits until the MSHR retires
=============================================== =============================================================

On a cancel the operations at L1 and L0 are dropped and both issue positions return to their queue heads. The
corrected row is kept in a register with its set. An operation at L1 on that set uses it in place of the macro
output, and every later tag write of that set updates it. A correction of another set replaces it, which can cancel
an operation again, as given in "Interface of the Nitra-LLC slice", section "Errors".

MSHR lifecycle
--------------

An MSHR is allocated at L2 by a read that misses and matches no MSHR. The operation one behind it, at L1 in that
cycle, matches the new MSHR through a bypass that compares its line with the line of the allocating read, and is
given the index being allocated. Joins are written at L2 as well. The operation at L1 registers only whether and
which MSHR it matched, and whether that MSHR is full is read at L2, after a join one ahead has been written. It
records the line, the poison flag (the tag row held an uncorrectable entry) and up to four targets of
transaction ID and partition. A read that matches an MSHR with fewer than four targets joins it. The fill names the
MSHR in transaction ID bits [15:12] and is accepted only if that MSHR is busy for the fill's line. The fill reads
the targets and retires the MSHR at L3. Inserts by a fill use the partition of its first target.

Fills and victims
-----------------

A fill and an allocating writeback choose their victim at L2 and register its way, tag and dirty state. At L3 the
tag row is written with the new entry (dirty for a writeback, clean for a fill), the victim is read if it is dirty,
and a ``MISS_WRITEBACK`` entry is allocated with its address rebuilt from the tag, ``SLICE`` and the set. At L4
the new line is written and the victim is decoded into the line register, from which it completes the miss-queue
entry at L5. The fill's line is written into one response queue entry per target at L4.

Read-modify-write timing
------------------------

========= ===========================================================================
Stage     Partial writeback that hits
========= ===========================================================================
L2        Byte enables and data of both flits into the write data register; data array read of
          {set, way}; tag row with the dirty bit into the write register
L3        Old words decoded into the line register; write data into the write line register;
          kept bytes registered; tag row written
L4        Write line merged byte by byte with the line register, encoded and written; poisoned
          words with check bits [1:0] inverted
========= ===========================================================================

Response queue
--------------

The response queue has 6 entries of one line each, with the header fields of one response. The response is formed
at L3 and registered, and entries are written at L4 in operation order, up to four at once for a fill. The head
entry is sent when the channel holds enough credits, two for a line, so that its beats go out in consecutive cycles.
When the queue is empty, the first entry of a push is sent in the cycle of the push. The push register and the
decision to send sit in the south band, and the send decision reads its own copy of the head pointer. A line's poison bit is per beat, from
the decoders' uncorrectable flags, or for a fill from the beat's poison bit and the MSHR's poison flag.

Miss queue
----------

The miss queue has 4 entries of one line with byte enables. Entries are allocated at L3 in operation order, so a
victim written back ahead of a later miss of its line reaches memory first. The entry of a victim or of a forwarded
write is completed at L5, from the line register or the write line register, and the head waits for it. ``MISS_READ`` is one flit with data and byte enables zero. Writes need two credits before
their first beat is sent.

Clearing and reset
------------------

``rst_n`` passes the two-stage synchronizer and two distribution registers. ``scan_mode`` selects ``rst_n`` in
place of the second register. After reset the slice writes zero entries with their check bits to every tag row,
the reset order to every rank row and zero to every shadow row, one row a cycle for 128 cycles. The slice then
returns 8 credits per class, one per cycle, and takes flits from the cycle after the first credit pulse.
``in_credit`` is gated by the synchronizer output, and ``rsp_valid`` and ``miss_valid`` by a second synchronizer
of ``rst_n`` beside the south outputs, so all three fall as soon as ``rst_n`` falls.

Clock gating
------------

Every wide register bank with a common enable sits behind a ``clock_gate``, with its test enable on ``scan_en``.

========================== ==================================
Bank                       Enable
========================== ==================================
Inbound port flops         ``in_valid``
Class queue entry          Write of that entry
Write data register        Writeback or fill passing L2
Write line register        Writeback or fill at L3
Line register              Read data at the data macro outputs
L2 tag row register        Operation moving to L2
Tag write register         Tag row write at L2
Corrected-row register     Correction or write of its set
Victim register            Insert at L2
L2 rank register           Operation with ranks moving to L2
MSHR entry                 Allocation or join of that entry
Response queue entry       Write of that entry
Miss queue entry           Header write, and data write
Output flops of a channel  A beat sent
========================== ==================================

Errors
------

========================================= ===================================================================
Case                                      Handling
========================================= ===================================================================
Correctable tag error                     Cancel, corrected row written at L3, reissue with the held row
Uncorrectable tag entry                   Never hits, not a victim while another way can be, written back as
                                          read; ``STATUS`` bit 0 and its set. A read that misses in the set
                                          allocates a poisoned MSHR; a partial writeback that misses is
                                          forwarded with both beats poisoned
Correctable data error                    Corrected in the response, the merge and the victim; not rewritten
Uncorrectable data word                   Poison on its beat in a response or victim; ``STATUS`` bit 1
Merge into an uncorrectable word          Written with check bits [1:0] inverted if any of its old bytes is
                                          kept
Poisoned beat of a fill or writeback      Every word of the beat written with check bits [1:0] inverted
========================================= ===================================================================

Invariants
----------

The RTL carries immediate assertions for the following, checked in every simulation.

* Every rank row written is a permutation of 0 to 15.
* No rank row is read and written in one cycle, and no tag bank is read and written in one cycle.
* At most one busy MSHR holds a line, no MSHR is allocated for a line that has one, and none is joined beyond four
  targets or while it retires.
* The reservation counters stay within their ranges and never underflow at L0.
* No operation on the set of an insert is one stage behind it, so only promoted rows feed the first bypass.
* The data array is accessed at most once a cycle, and the class, response and miss queues never overflow.
