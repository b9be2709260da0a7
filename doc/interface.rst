Interface of the Nitra-LLC slice
================================

The slice ``llc_slice`` is one 128 KB, 16-way slice of the shared last-level cache. It has one clock, ``clk``, and one
reset, ``rst_n``. Requests, core writebacks, memory fills and configuration packets arrive as flits on the inbound
channel at the north edge. Read data and acknowledgements leave on the response channel, and misses, victims and
forwarded writes leave on the miss channel, both at the south edge. All three channels are credit based. Every port
is sampled or driven by a register on the rising edge of ``clk``.

Parameters
----------

================ ======= ===============================================================
Parameter        Default Meaning
================ ======= ===============================================================
``PARTITIONS``   4       Partitions tracked by the replacement (4 to 8)
``RSP_CREDITS``  8       Depth of the response receiver, in flits
``MISS_CREDITS`` 8       Depth of the memory-side receiver of the miss channel, in flits
================ ======= ===============================================================

Ports
-----

=============== ===== ========= ===================================================================
Port            Width Direction Function
=============== ===== ========= ===================================================================
``clk``         1     in        Clock, 850 MHz
``rst_n``       1     in        Reset, low active, asserted asynchronously
``in_valid``    1     in        An inbound flit is present
``in_vc``       1     in        Message class of the flit (0 requests, 1 fills)
``in_header``   64    in        Flit header
``in_data``     256   in        Flit data, words 0 to 7 of its beat
``in_be``       32    in        Byte enables of a writeback beat
``in_credit``   2     out       One credit returned for class 0 (bit 0) or class 1 (bit 1)
``rsp_valid``   1     out       A response flit is present
``rsp_header``  64    out       Response header
``rsp_data``    256   out       Response data
``rsp_credit``  1     in        One response credit returned by the receiver
``miss_valid``  1     out       A miss-channel flit is present
``miss_header`` 64    out       Miss-channel header
``miss_data``   256   out       Miss-channel data
``miss_be``     32    out       Byte enables of a miss-channel write beat
``miss_credit`` 1     in        One miss-channel credit returned by the memory side
``scan_en``     1     in        Scan shift enable, 0 in functional operation
``scan_mode``   1     in        Test mode, 0 in functional operation
``scan_in``     16    in        Scan chain inputs
``scan_out``    16    out       Scan chain outputs
=============== ===== ========= ===================================================================

A flit is transferred in every cycle in which its ``valid`` is high. There is no ready signal: a sender holds a
credit for each flit that it sends, and the receiver can always accept it.

Address and line
----------------

Physical addresses have 40 bits and lines have 64 bytes. Address bits [12:6] select one of 128 sets. Bits [18:13]
select the slice and are not used inside it, so the slice stores bits [39:19] as a 21-bit tag. Bits [5:0] of a line
address are ignored on input and zero on output. Word k of a line holds bytes 4k to 4k+3, and a line travels as two
beats: beat 0 carries words 0 to 7 and beat 1 words 8 to 15. Within a beat, word j is ``data[32j+31:32j]`` and its
byte enables are ``be[4j+3:4j]``.

Header
------

The three channels share one header format.

======= ============== ==============================================================================
Bits    Field          Meaning
======= ============== ==============================================================================
[3:0]   opcode         Message type, by channel (below)
[6:4]   partition      Partition ID of the requester
[7]     beat           0 for the first flit of a line, 1 for the second; 0 for one-flit messages
[8]     poison         The beat holds data from an uncorrectable error
[11:9]  reserved       Written 0, ignored
[23:12] transaction ID Chosen by the requester and returned in its responses. In ``MISS_READ`` and fills,
                       bits [15:12] give the MSHR and bits [23:16] are 0. ``MISS_WRITE_PARTIAL`` carries
                       transaction ID 0.
[63:24] address        Byte address [39:0]
======= ============== ==============================================================================

A partition ID at or above ``PARTITIONS`` is reduced by ``PARTITIONS`` when the flit is taken into the inbound port,
and the reduced value is returned in responses and sent on the miss channel.

Inbound channel
---------------

Opcodes
~~~~~~~

===== ================ ===== ===== ==========================================================================
Code  Name             Class Flits Effect
===== ================ ===== ===== ==========================================================================
0x1   ``READ``         0     1     Read a line. Answered by two ``RSP_DATA`` beats.
0x2   ``WRITEBACK``    0     2     Write the bytes whose enables are set. Answered by ``RSP_WRITEBACK_ACK``.
0x3   ``CONFIG_WRITE`` 0     1     Write a configuration register. Answered by ``RSP_CONFIG_ACK``.
0x4   ``CONFIG_READ``  0     1     Read a configuration register. Answered by ``RSP_CONFIG_DATA``.
0x8   ``FILL``         1     2     Line data from memory for an MSHR. Not answered.
===== ================ ===== ===== ==========================================================================

A writeback with all 64 byte enables set is a full writeback. Any other writeback is partial. Configuration packets
name their register by word offset in address bits [11:2] and carry the written value in ``in_data[31:0]``.

A class-0 flit with any other opcode, or with ``FILL``, is answered by one ``RSP_ERROR`` flit and has no other
effect. A class-1 pair of flits that is not a fill for an MSHR waiting for one is dropped, and ``STATUS`` bit 2 is
set.

The two flits of a line are sent back to back within their class, beat 0 first. Flits of the other class may
come between them.

Credits
~~~~~~~

Each class has its own queue in the slice (``CLASS0_DEPTH`` = 8 and ``CLASS1_DEPTH`` = 8 flits) and its own credit
return bit. The sender's credit counters reset to zero. After a reset the slice clears its tag, rank and shadow
rows and then returns each queue's depth as credits, one per class per cycle, so ``in_credit[0]`` and
``in_credit[1]`` are both high for the eight cycles that follow the clearing. A flit sent without a credit is lost
and leaves the slice in an undefined state.

A flit leaves its queue, and its credit is returned, when its operation passes the third lookup stage. The slice
returns at most one credit per class in a cycle, and credits that are owed are returned in the following cycles.
The sender must count ``in_credit`` pulses and never assume the depth.

Response channel
----------------

========== ===================== ===== ======================================================================
Code       Name                  Flits Contents
========== ===================== ===== ======================================================================
0x1        ``RSP_DATA``          2     The line, beat 0 then beat 1 in consecutive cycles
0x2        ``RSP_WRITEBACK_ACK`` 1     Data zero
0x3        ``RSP_CONFIG_ACK``    1     Data zero
0x4        ``RSP_CONFIG_DATA``   1     The register value in ``rsp_data[31:0]``, other bits zero
0xf        ``RSP_ERROR``         1     Data zero
========== ===================== ===== ======================================================================

Every class-0 operation is answered by exactly one response, which returns the request's partition, transaction ID and
address. Configuration and error responses return the request's address as sent, bits [5:0] included. The two beats of
``RSP_DATA`` are always sent in consecutive cycles. The poison bit of a beat is set when any word of that beat was
uncorrectable, or when the line came from memory poisoned.

The slice holds a counter of ``RSP_CREDITS`` credits, reset to that value, and sends a flit only with a credit in
hand. The receiver returns one credit on ``rsp_credit`` for each flit that it frees, without waiting for any
inbound flit, at most one in a cycle.

Miss channel
------------

========== ====================== ===== =================================================================
Code       Name                   Flits Contents
========== ====================== ===== =================================================================
0x1        ``MISS_READ``          1     A read miss; transaction ID bits [15:12] name the MSHR
0x2        ``MISS_WRITEBACK``     2     A dirty victim, all 32 byte enables of each beat set
0x3        ``MISS_WRITE_PARTIAL`` 2     A partial core writeback that missed, with the core's byte enables
========== ====================== ===== =================================================================

Misses carry the requester's partition. Victims carry partition 0 and transaction ID 0, and their address is
rebuilt from the stored tag, the set and the slice number in ``SLICE``. The poison bit of each beat follows its
data. The two beats of a line are sent in consecutive cycles. ``miss_data`` and ``miss_be`` are zero in
``MISS_READ``.

The memory side serves miss-channel flits in the order they are sent, answers every ``MISS_READ`` with exactly one
``FILL`` of the same MSHR and address on class 1, and does not answer writes. Fills may return in any order. It
returns one credit on ``miss_credit`` for each flit that it frees, at most one in a cycle, without waiting for any
inbound flit. The slice's counter resets to ``MISS_CREDITS``.

Configuration registers
-----------------------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes. A write to a read-only or unused offset
is acknowledged and has no effect, and a read of an unused offset returns zero.

============== ================= ===== ===================================================================
Word offset    Register          Reset Fields
============== ================= ===== ===================================================================
0x000          ``CONTROL``       0     [0] quota mode: 0 fixed quotas, 1 monitored quotas
0x001          ``SLICE``         0     [5:0] slice number, address bits [18:13] of the lines held here
0x002          ``EPOCH_LENGTH``  65536 [23:0] cycles in one monitor epoch; a value under 64 is stored as 64
0x003          ``SAMPLE_OFFSET`` 0     [2:0] sampled sets are those whose set bits [2:0] equal this value
0x004          ``STATUS``        0     [0] uncorrectable tag entry found, [1] uncorrectable data word read,
                                       [2] unexpected fill dropped, [14:8] set of the last uncorrectable
                                       tag entry; bits [2:0] are sticky and cleared by writing 1
0x005          ``EPOCH_COUNT``   0     [15:0] epochs completed, read only, wraps
0x010 + p      ``QUOTA`` p       16/P  [4:0] way quota of partition p (1 to 16), for p below ``PARTITIONS``
0x100 + 16p+k  ``COUNTER`` p, k  0     [15:0] hits of partition p at shadow LRU position k, read only
============== ================= ===== ===================================================================

In fixed mode the quotas are those written. A written quota of 0 is taken as 1 and one above 16 as 16. In monitored
mode the allocator overwrites every quota at the end of each epoch, and a written quota lasts until then. The reset
quota of every partition is 16 divided by ``PARTITIONS``, rounded down. The slice number must be written while no
line is held, because victims' addresses are rebuilt from it.

Replacement
-----------

Each set keeps a rank from 0 to 15 for every way, and the ranks of a set are always a permutation of 0 to 15. The
clearing after reset gives way i rank i. Rank 0 is evicted first.

- A hit at rank r, by a read or a writeback, swaps the way with the way at rank r+1 (a hit at rank 15 changes
  nothing).
- A fill or an allocating full writeback of partition p, with quota q, takes as its victim the invalid way of lowest
  rank, or else the way of rank 0, and inserts the new line at rank q-1. With the victim at rank v, the ranks v+1 to
  q-1 drop by one when v < q-1, and the ranks q-1 to v-1 rise by one when v > q-1.
- A way whose tag entry is uncorrectable never hits and is never taken as a victim while another way can be.
- A rank row that is found not to be a permutation, after a bit error in the rank memory, is replaced by the
  cleared row, way i at rank i, before it is updated.

The monitors sample the 16 sets whose set bits [2:0] equal ``SAMPLE_OFFSET``. For each partition and sampled set
they keep a 16-entry shadow directory of 11-bit partial tags (address bits [29:19]) in true LRU order, position 0
being the most recent. A read or writeback of partition p to a sampled set looks up p's shadow directory. A hit at
position k adds one to ``COUNTER`` p, k, which saturates at 65535, and moves the entry to position 0. A miss inserts
the tag at position 0 and drops the entry at position 15. A change of ``SAMPLE_OFFSET`` keeps the shadow rows, so
entries of the old sampled sets can count as hits for the new ones.

A sampled access reads its shadow macro in the cycle that it is issued, if the macro is free, and the macro is then
busy for the next two cycles. A sampled access that finds its macro busy is neither counted nor inserted and leaves
the macro free. An access is issued in the cycle after its capture unless it is held. A read or writeback is issued
at the earliest three cycles after a configuration write ahead of it.

At the end of each epoch in monitored mode the allocator gives every partition one way and then hands out the
remaining ways one at a time, one a cycle, to the partition whose counter at its next position (the number of ways
it holds so far) is largest, ties going to the lower partition ID. The allocation runs in the last cycles of the
epoch, so an epoch lasts exactly ``EPOCH_LENGTH`` cycles. It starts four cycles before its first step if the slice
is in monitored mode in that cycle, and the monitors take no sampled access from the next cycle to the end of the
epoch. The quotas change together at the end only if the slice is still in monitored mode, so a mode write between
the start of the allocation and the end leaves the quotas as they are for that epoch.

At the end of every epoch, in either mode, every counter is halved and ``EPOCH_COUNT`` rises by one. In an epoch
without an allocation, as in fixed mode, sampled accesses are counted to the end, and only an increment in flight
when the counters halve is dropped. The first epoch after a reset starts when the clearing ends, and a written
``EPOCH_LENGTH`` applies from the next epoch.

Errors
------

Every data word is stored with 7 SEC-DED check bits, and every tag entry with 6.

- A correctable data error is corrected in the response and in a victim. The stored word is not rewritten.
- An uncorrectable data word sets the poison bit of its beat in the response or victim, and ``STATUS`` bit 1.
- A partial writeback that merges into an uncorrectable word, keeping some of its old bytes, writes the merged word
  with two check bits inverted, so that it still reads as uncorrectable. A word whose four bytes are all written
  is stored with valid check bits, unless its beat arrives poisoned. A partial writeback sets ``STATUS`` bit 1 when
  any word of its line was uncorrectable before the merge, even one that it overwrites whole.
- Every word of a beat that arrives poisoned, in a fill or in a writeback, is written with two check bits inverted,
  whether or not its bytes are enabled, so the poison is kept while the line is stored.
- The poisoned words that a fill stores do not set ``STATUS`` bit 1. A later read of them does.
- A correctable tag error cancels the operation that found it, writes the corrected row, and issues the operation
  again. The slice holds the corrected row of one set, and a reissued operation on that set uses it in place of the
  macro's output. An operation is therefore cancelled again only when a fill corrects another set between its
  cancel and its reissue.
- An uncorrectable tag entry sets ``STATUS`` bit 0 and records its set. It never hits, it is never taken as a victim
  while another way can be, and it is written back exactly as read when its row is rewritten. A read that misses in
  a set holding such an entry is answered with the poison bit set on both beats, and its line is stored poisoned,
  because the lost entry may have held that line. A partial writeback that misses there is forwarded with poison set.
  When every way of a set holds an uncorrectable entry, the victim's address is unknown, so the victim is
  replaced without a writeback and its data is lost.

A write that clears a ``STATUS`` bit may leave it set for an error found by an operation issued up to three cycles
before the write.

Reset
-----

``rst_n`` resets the slice and, in the tile, the far ends of all three channels. It must stay low for at least 4
cycles of ``clk``, with the clock running. Its assertion takes effect at once: ``in_credit``, ``rsp_valid`` and
``miss_valid`` are low while ``rst_n`` is low and until the slice has cleared its rows. Flits that arrive while
``rst_n`` is low, or before the first credit has been returned, are ignored. Lines held before the reset are lost;
a partial response or miss-channel line that was being sent is cut off, and the far ends discard it.

After ``rst_n`` rises the slice clears every tag, rank and shadow row, which takes 128 cycles, and then returns its
credits. The first ``in_credit`` pulse is driven from the 132nd rising edge of ``clk`` after the first edge that
samples ``rst_n`` high. The first flit may be sent in the cycle after that pulse. Configuration registers and monitor
counters return to their reset values.

Timing of a hit
---------------

With the pipeline idle and a credit in hand, a read that hits is answered 5 cycles after it is captured: if the
request is sampled by the inbound port register at rising edge n, response beat 0 is driven from the output register
after edge n+5 and beat 1 after edge n+6. The slice takes one lookup per cycle, and returns one line every two cycles
while the response receiver keeps up.

Ordering and collisions
-----------------------

Class-0 operations are taken in order, and class-1 fills are taken ahead of class-0 operations in the same cycle.
The outcomes below hold wherever requests meet.

====================================== ======================================================================
Case                                   Outcome
====================================== ======================================================================
Two class-0 operations on one line     They take effect in arrival order. A read after a writeback returns the
                                       written bytes, and the responses of one line return in arrival order.
Operations on different lines          Responses may return in any order. A hit can overtake an earlier miss.
Operations on one set                  An operation that writes tags or data holds younger operations on the
                                       same set until its write is done. The outcome is that of arrival order.
Read of a line with a miss outstanding It joins the MSHR, up to four reads in all, and is answered by the fill
                                       in arrival order after the earlier reads.
Fifth read, writeback or configuration A read beyond four, or a writeback, of a line with a miss outstanding
packet behind an outstanding miss      waits at the head of class 0, holding later class-0 flits, until the fill
                                       retires the MSHR. Configuration packets are not held by MSHRs.
All 16 MSHRs busy                      A read waits at the head of class 0 until an MSHR is free; hits behind it
                                       also wait. Fills continue.
Response queue without room            A class-0 operation waits at the head of its queue. A fill waits until the
                                       queue has room for four lines, and while it waits no class-0 operation
                                       takes a response slot. A read that misses gives its slot back.
Miss queue without room                A read miss, a fill with a possible victim, an allocating writeback or a
                                       partial writeback waits until the queue has room for its flits.
Fill against a writeback of its line   The writeback waits for the fill and then merges into the filled line.
Fill against a writeback of its victim Either order may occur. Memory receives the victim's latest data,
                                       because the miss channel is served in order.
Read of a victim still being written   The read's miss is sent after the victim's writeback and so returns the
back                                   victim's data.
Quota change in flight                 A quota takes effect for operations that update ranks in the cycle after it
                                       changes. Whether an operation already in the pipeline sees the old or the
                                       new quota is free.
Configuration write                    Takes effect for every class-0 operation behind it. Fills already in the
                                       pipeline may see either value.
Sampled access, then ``COUNTER`` read  A ``COUNTER`` read directly behind a sampled access (issued in the next
                                       cycle) may return the count before that access's increment.
====================================== ======================================================================
