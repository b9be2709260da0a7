Specification of the Nitra-LLC slice
====================================

``llc_slice`` is one 128 KB, 16-way slice of the shared last-level cache of a 64-core server processor. The chip
holds 64 slices, 8 MB in all, one in each tile behind the private L2 caches. Replacement is partitioned. Utility
monitors count each partition's hits by recency position, a greedy allocator turns the counts into way quotas at
every epoch, and a partition's misses are inserted at its quota position in the recency order.

The slice is implemented flat in ASAP7 at 850 MHz (period 1.176 ns). It holds 22 SRAM macros at the chosen
``PARTITIONS`` of 4 (23 at 8) and about 95,000 cells at synthesis, against the 50,000 planned (section
"Partitions"). Data flows from north to south. Flits arrive from the ring stop at the north edge, and responses and
misses leave at the south edge, so every hit crosses the data array. The ports, header, opcodes, credits,
registers, replacement rules, errors, reset and ordering are specified in "Interface of the Nitra-LLC slice" and are
not repeated here.

Address and line
----------------

Physical addresses have 40 bits and lines 64 bytes. Set bits [12:6] select one of 128 sets, and the stored tag is
address bits [39:19] (21 bits), as given in "Interface of the Nitra-LLC slice", section "Address and line". Word k
of a line is held in data macro k, so one access of all 16 data macros reads or writes a whole line. The data macro
address is {set, way} (11 bits).

A tag entry is 32 bits: the tag, a valid bit, a dirty bit, three bits written 0 and 6 SEC-DED check bits over the
other 26. A tag row holds the 8 entries of one half of a set. Set bit 6 selects the tag pair, set bits [5:0] the
row, and the two macros of a pair hold ways 0 to 7 and 8 to 15. A data word is 32 bits with 7 check bits.

Memories
--------

========================== ===== ================== ============= ========== =====================================
Use                        Count Macro              Outline (um)  Area (um2) Organisation
========================== ===== ================== ============= ========== =====================================
Data                       16    fakeram7_2048x39   20.33 x 166.6 3,353.9    Macro k holds word k of every line
Tags, state and check bits 4     fakeram7_64x256    33.25 x 46.8  1,517.4    Two pairs, one per half of the sets
Recency ranks              1     fakeregfile_128x64 8.36 x 33.6   275.2      One row per set, 16 ranks of 4 bits
Shadow tags                2     fakeram7_64x256    33.25 x 46.8  1,517.4    One row per partition and sampled set
========================== ===== ================== ============= ========== =====================================

Areas are the kit's Liberty areas. The placed footprint (outline width times height) is slightly larger, 3,387.0,
1,556.1 and 280.9 um2, and it is the footprint that the floorplan and its utilization use.

Every macro has a single typical timing view. Its clock-to-output delay is 218 ps and its setup and hold times are
50 ps on every input, at every corner. Figures that rest on these views are estimates. Every pin is on the left
edge in M4. The register file has separate read and write clocks (``rclk`` and ``wclk``), which are driven by the
same net, so the slice has 24 macro clock pins. A same-row read and write of the register file in one cycle is
undefined, and the pipeline never issues one.

The tag and shadow macros have no write mask. A tag or shadow write therefore rewrites the whole row from the row
that the same operation read. The kit ships no usable simulation model for the 64x256 macro or the register file,
so the project provides its own. Every macro sits behind a wrapper module (``sram_2048x39``, ``sram_64x256`` and
``regfile_128x64``), as do the clock gate (``clock_gate``) and the reset synchronizer (``reset_sync``).

A lookup enables one tag pair and the rank register file and reads all 16 data macros at {set, way}. The shadow
macros are enabled only for accesses to sampled sets.

Pipeline
--------

The lookup pipeline is in order and takes one operation a cycle. The stages are listed below, and the chapter
"Pipeline" gives their registers, hazards, reservations and bypasses.

===== ================================================================================================
Stage Work
===== ================================================================================================
I     Inbound port registers at the north edge
L0    Class arbitration (fills first), hazard and resource checks, tag, rank and shadow read addresses
L1    Tag and rank read data, tag syndromes and the 16-way compare, MSHR match, rank bypass
L2    Rank update and write, victim choice, data array address {set, way}, tag row write
L3    Data read, 16 SEC-DED decoders, line register in the south band
R     Response beat 0 in the output registers at the south edge, beat 1 a cycle later
===== ================================================================================================

Nothing stalls past L0. The results of the L1 lookup are registered, and an operation that cannot proceed is
cancelled at L2 with every younger one and issued again from its queue. Reads that miss take one of 16 MSHRs, each of which holds up to four read targets.

Replacement
-----------

The rules are given in "Interface of the Nitra-LLC slice", section "Replacement". Ranks in a set are a permutation
of 0 to 15, rank 0 is evicted first, a hit promotes a way by one rank, and a miss of a partition with quota q
inserts its line at rank q-1. Only the ranks between the victim and the insertion point move, so every row written
stays a permutation.

Insertion at q-1 partitions the cache without way masks. A line moves down only when a line is inserted at or above
its rank, and it moves up only when it hits. A line of partition p that is never hit therefore stays in the lowest
q ranks and leaves the cache after at most q insertions at or above its rank. A streaming partition with quota 1 inserts at
rank 0 and replaces its own previous line, so it cannot hold more than one way of a set with lines that are never
used again. A partition holds ways above its quota only with lines that keep hitting. The partition is soft, so
ways that one partition does not use remain available to the others. The tag entry needs no partition field, and
the victim choice stays a search for the invalid way of lowest rank or else rank 0.

The monitors measure what each partition would gain from more ways. They keep a true-LRU shadow directory of 16
entries for each partition in the 16 sampled sets whose set bits [2:0] equal ``SAMPLE_OFFSET``, and count hits
by LRU position in saturating 16-bit counters. A hit at position k in a 16-way LRU directory is a hit that a
partition with more than k ways would also have had, so the counters give each partition's hit curve. Sampling one
set in eight scales every partition's counts alike and leaves their ratios unchanged.

At the end of an epoch in monitored mode the allocator gives every partition one way and hands out the remaining
16 - ``PARTITIONS`` ways one a cycle, each to the partition with the largest counter at its next position. This
greedy choice is optimal while the hit curves are concave, and it needs only one comparison tree across the
partitions. Halving the counters at every epoch lets the quotas follow a change of workload within a few epochs.

Shadow tags
~~~~~~~~~~~

A shadow row holds one sampled set of one partition: 16 entries of an 11-bit partial tag (address bits [29:19]), a
valid bit and a 4-bit LRU position, 256 bits in all. With 8 partitions and 16 sampled sets there are 128 rows. A
64x256 macro holds 64 rows, so two macros are needed. Partition bit 2 selects the macro, and the row address is
{partition bits [1:0], set bits [6:3]}. At 4 partitions the 64 rows fit in one macro.

A shadow access reads the row at L0, updates it and writes it back two cycles later. The macro is busy in between,
and a sampled access that finds it busy is neither counted nor inserted. Partial tags of 11 bits can alias, which
adds false hits to the counts in well under 1% of sampled lookups (16 entries against 2^11 values).

Reset
-----

``rst_n`` is asserted asynchronously and released on the clock. It passes a two-stage synchronizer
(``reset_sync``), whose flops are cleared at once when ``rst_n`` falls. The synchronized reset then reaches the
control registers through a registered distribution tree of two stages, which are ordinary flops without reset.
Control registers take the reset synchronously, and datapath registers have none.

The channel outputs ``in_credit``, ``rsp_valid`` and ``miss_valid`` are gated by the synchronizer's output, so
they drop as soon as ``rst_n`` falls. The control registers are reset from the second rising edge after the
fall, when the low level has passed the tree.

The minimum length of a reset is 4 cycles of ``clk`` with the clock running, as given in "Interface of the
Nitra-LLC slice", section "Reset". It is long enough for three reasons. The synchronizer asserts asynchronously, so the
outputs stop whatever the length. After ``rst_n`` rises, the two synchronizer stages and the two tree stages carry
the low level for at least four more cycles, so a reset of the minimum length holds every control register in
reset for at least six rising edges, where one edge would clear it. A flit or credit already on a channel when
``rst_n`` falls arrives within one cycle, while both ends of the channel are in reset, and is discarded.

In test mode (``scan_mode`` at 1) the last stage of the tree is bypassed and ``rst_n`` drives the control
registers directly. The bypass sits at the last stage so that no scan flop of the synchronizer or the tree drives a
reset during shift.

When the reset ends, the slice writes every tag, rank and shadow row to its cleared value, one row per cycle for
128 cycles. The register file has 128 rows and sets the length. The tag and shadow macros have 64 rows each and
are cleared within the same 128 cycles. Valid bits are cleared, and way i of every set gets rank i. No lookup is issued and no flit is
taken into the pipeline during the clearing. Then the slice returns each class queue's depth on ``in_credit``, one
credit per class per cycle.

A reset alone, with the tile otherwise running, loses every line held, dirty lines included, because nothing is
written back. It frees every MSHR, empties every queue, cuts off any line that was being sent on the response or
miss channel, and returns the configuration registers, quotas and monitor counters to their reset values.
``rst_n`` also resets the far ends of the three channels in the tile, so the credit counts on both sides start
again from their reset values. A fill for a miss sent before the reset finds no MSHR waiting for it, so it is
dropped and sets ``STATUS`` bit 2.

Errors
------

The rules are given in "Interface of the Nitra-LLC slice", section "Errors". Every data word carries a (39,32)
SEC-DED code and every tag entry a (32,26) code. The reasons behind the rules follow.

- A correctable data error is corrected in the response and in a victim, and the stored word is not rewritten.
  A rewrite would need a data array cycle that the issue stage has not reserved, and a single bad bit stays
  correctable until a second one fails in the same word.
- A correctable tag error cancels the operation, because the hit and the victim were decided on the wrong bits.
  The corrected row is written, and the reissued operation uses the corrected row held by the slice, so a stuck
  bit cannot block its class.
- Poison is kept in storage by writing a word with two check bits inverted, a pattern that every later read
  decodes as uncorrectable. This covers a merge into a bad word and a beat that arrives poisoned.
- An uncorrectable tag entry is never used as a hit or as a victim while another way can be, because its address
  is unknown. It may have held the line of a later read, possibly dirty, so a read that misses in that set is
  answered poisoned and its line is stored poisoned. The entry is written back as read, so the error stays visible.
- An uncorrectable tag entry, an uncorrectable data word and a dropped fill each set a sticky bit of ``STATUS``.
  Software can then find an error whose only trace left the slice on the miss channel.

Clocking
--------

One clock tree, driven from the ``clk`` pin in the middle of the north edge, serves every flop and all 24 macro
clock pins. The macro pins, the register file's ``rclk`` and ``wclk`` among them, are leaves of the register tree
and not of a separate macro tree. The insertion delay must be at most 350 ps and the skew at most 80 ps across
every flop and macro clock pin, in both modes and at both corners. The port registers sit near the mean arrival,
because the port budgets are counted from it.

The tree is planned and not left to the stock builder. Its upper part is built by the flow as fixed buffers, and
the stock builder adds the levels below it.

- A root buffer stands at the ``clk`` pin. Its feed runs through one repeater in the compare band to a branch
  point halfway between the two tap rows, in the channel of the fourth data pair, the channel with rows nearest
  the middle of the die.
- From the branch point one feed runs north to the hub of the north tap row, in the middle of the compare band,
  and one runs south to the hub of the south tap row, in the middle of the south band. Both are 133 um long, so
  north and south arrive together by construction, and the southern one crosses the data row in one segment.
- Each hub drives the half buffers of its tap row, a quarter of the core width to each side. Every half buffer is
  thus reached from the branch point through the same two stages and the same 133 + 115 um of wire. A half
  buffer drives at most 4 group buffers; a half that holds more groups gets further half buffers side by side.
- The clock gates and the plain flops of each half are cut into register groups of at most 64 registers within
  64 um. Every group of a gate's registers gets a copy of the gate (``ICGx5`` SLVT), and every group of plain flops
  a level buffer (``BUFx12f``), each at the centre of its group, so that plain and gated flops pass the same
  stages. A group under 8 registers joins the gate's nearest group if the two stay within the span.
- The gates and level buffers of a half are gathered into groups of at most 32, each driven by a group buffer
  (``BUFx24``) at its centre: the one planned level above the gates.
- Below each gate and level buffer the stock builder places the leaves, at most 30 flops within 30 um (about
  30 fF at the slow corner), without its repair of long clock wires. Each buffer of the builder that drives only
  other buffers is taken out, so that the gate drives its leaf buffers itself. A gate that drives 6 or more
  leaves becomes ``ICGx8DC``. No delay buffers are added to balance one group against another.
- The macro clock pins leave the net before the tree is built. Pins within 60 um, at most 4, share a level buffer
  driven by the nearest group buffer, and each pin has a leaf buffer of its own just outside the macro edge, so
  that a macro pin passes the same stages as a register.

The upper tree's buffers are firm, so that legalizing moves other cells and not them. Its nets have double width
and double spacing on M6 and above, where they run; on the layers below, where they drop to their buffers' pins,
they have those layers' own width and spacing (the tree stage creates the rule on every layer, and the third
routing stage narrows it below M6 before it routes those nets again, run record r20). Every clock net is
routed on M4 to M7.

Clock budget
~~~~~~~~~~~~

The estimate is built at the slow corner from the kit's SS tables for the SLVT buffers, with double-width M6 and
M7 at about 6 ohm and 0.18 fF per um. It is replaced by the measured insertion of the first tree run.

============================================ ========= ================
Segment                                      Wire (um) Estimate (ps)
============================================ ========= ================
Root buffer at the ``clk`` pin               0         20
Feed, repeater and branch buffer             217       65
Feed to a hub and the hub buffer             133       35
Hub to a half buffer and the half buffer     115       35
Reaching the half buffers' outputs           465       155
Group buffer above the gates                 60        35
Clock gate or level buffer                   30        40
Leaf buffer and leaf wire                    30        40
Total to the latest flop                     585       270
Limit                                                  350
============================================ ========= ================

The half buffers are reached within about 170 ps, the group buffer, the clock gate and the leaf take at most
about 115 ps, and about 65 ps is left as margin against the limit. Skew comes from the spread of the levels below
the half buffers, since the half buffers themselves arrive together.

Measured (run record r16, func, SS), the budget is missed. The placement estimate of ``make check-clock`` reads every
clock wire with the platform's clock figures (about 51 ohm and 0.14 fF per um); a second estimate reads them as
single-width M6. The global routes lie between the two, nearer the M6 estimate.

==================================== ============== ============== ============== ==============
Point (ps)                           Tree stage,    Tree stage,    Global routes  Global routes,
                                     M6 estimate    platform                      earlier tree
==================================== ============== ============== ============== ==============
Root buffer's output                 38             36             not read       not read
Branch buffer's output               118            152            not read       not read
Hubs' outputs                        173            238            not read       not read
Half buffers' outputs                220 to 222     302 to 308     not read       not read
Group buffers' outputs               264 to 293     346 to 423     not read       none
Gates' and level buffers' outputs    304 to 359     388 to 530     not read       not read
Flops                                322 to 393     410 to 571     356 to 480     400 to 579
Flops, 5% to 95%                     not read       not read       373 to 438     not read
Macro clock pins                     342 to 376     455 to 550     382 to 446     458 to 580
Skew                                 71             160            125            180
Limit                                350, skew 80   350, skew 80   350, skew 80   350, skew 80
==================================== ============== ============== ============== ==============

The first three columns are the tree described above; the last is the tree before it, whose stock builder put its
own root buffer and up to two binary levels ahead of each clock gate and two to four below it. The upper stages
take 38 to 55 ps each on the M6 estimate against the table's 20 to 35, so the half buffers' outputs stand about
50 ps after the table's 170 ps. On the global routes nine flops of ten arrive within 65 ps; the latest are three
MSHR partition registers (473 to 480 ps) and the data words of macros 1 and 2 (464 to 467 ps), the earliest the
response queue's push registers (355 to 361 ps).

Hold budget
~~~~~~~~~~~

The hold budget counts one delay buffer (``HB1xp67``, 0.058 um2, about 15 to 20 ps at the fast corner) for every
macro input, and an allowance for the scan shift paths. The macro inputs are counted from the pins of the macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Per macro
     - Macros
     - Inputs
     - Area (um2)
   * - Data macro (11 address, 39 write data, ``ce_in``, ``we_in``)
     - 52
     - 16
     - 832
     -
   * - Tag and shadow macro (6 address, 256 write data, ``ce_in``, ``we_in``)
     - 264
     - 6
     - 1,584
     -
   * - Register file (7 + 7 address, 64 write data, 64 write mask, ``ren_in``, ``wen_in``)
     - 144
     - 1
     - 144
     -
   * - One buffer per macro input
     -
     -
     - 2,560
     - 149
   * - Second buffer on a quarter of them (allowance)
     -
     -
     - 640
     - 37
   * - Scan shift paths, one per 8 scan flops (allowance)
     -
     -
     - 1,625
     - 95
   * - Total
     -
     -
     -
     - 281
   * - Limit, 10% of 7,500 um2 of standard cells
     -
     -
     -
     - 750

The total is about 3.7% of the standard-cell area. The hold-buffer share is measured after the tree's repair and
on the final layout, against the limit of 10% of the standard-cell area.

Clock gating
~~~~~~~~~~~~

Wide registers with an enable (port registers, queue entries, MSHRs, the tag and rank row registers and the line
register) are clocked through the ``clock_gate`` wrapper, an integrated clock gate whose test enable is
``scan_en``. In shift every gate is open. A gate drives one leaf group and sits at the branch level of the tree,
and its delay is part of the budget above.

Test
----

The slice has full scan with 16 chains. Each chain starts at its ``scan_in`` pin on the north edge and ends at its
``scan_out`` pin on the south edge. After global placement the scan flops are sorted from west to east and cut
into 16 strips of equal count, one chain a strip, so that every chain runs from the north edge to the south edge and
ends beside its ``scan_out`` pin. With 19,766 scan flops a chain holds 1,235 or 1,236 flops, and one load takes
12.4 us at 100 MHz. Inside a strip the flops of one clock branch (the free clock or one clock gate's
output) follow each other, swept from north to south and back, which keeps the changes of branch few. Where a chain
does pass from one branch to another, a lockup latch (``DLLx1``, transparent while the clock is low) clocked by the
launching branch holds the shifted bit through the high phase; the placement of run r07 needed 392 of them. The scan
flop ``SDFH`` drives only its inverted output, so each flop inverts the chain data. The two flops of the reset
synchronizer have an asynchronous reset and no scan twin, and are not in the chains, so no chain ends on a
synchronizer stage. Macros are not in the chains.

========= ========= =========== ============= ==============================================
Mode      Period    ``scan_en`` ``scan_mode`` Use
========= ========= =========== ============= ==============================================
``func``  1.176 ns  0           0             Functional operation at 850 MHz
``shift`` 10 ns     1           1             Scan shift at 100 MHz, every clock gate open
========= ========= =========== ============= ==============================================

Floorplan
---------

The outline is a rectangle as wide as the row of 16 data macros needs, and its height gives 54% starting
utilization. Bands run from north to south in the order of the data flow.

============= ============ ============================================================================
Band          Height (um)  Contents
============= ============ ============================================================================
North edge                 Inbound, clock, reset and scan-in pins
North band    19.4         Port registers, class queues, issue logic
Tag row       46.8         Tag and shadow macros, each beside its logic region, the rank register file
Compare band  15.1 or more Tag compare, rank update, MSHRs, data address drivers, the upper clock spine
Data row      166.6        16 data macros in 8 facing pairs, the central gap for the clock trunk
South band    38.9         ECC decode overflow, line register, response and miss queues, output registers
South edge                 Response, miss and scan-out pins, in the middle 300 um
============= ============ ============================================================================

The south band holds the response and miss queues by a placement group: their registers and the logic that feeds
only them are kept in the band during global placement, and every later step places cells without regions. The
line register is left to the placer: held in the band as well, its paths from the decoders failed. Without the group the global placer put
part of the queue entries at the north edge (run records r08 and r09).

The compare band takes whatever height the utilization leaves over the other bands. The north edge carries 376
pins. The south edge carries 692 (322 response, 354 miss and 16 scan-out) in its middle 300 um, about 0.43 um per
pin on the vertical layers. Every macro pin is on the left
edge in M4, with address and clock at the top, write data in the middle and read data at the bottom. Macros are
placed in R0 or MY only, which keeps that order, and none is flipped in X or rotated. In a data pair the left macro
is MY and the right one R0, so both face the channel between them. In the data row the backs of neighbouring pairs
abut and form no standard-cell rows.

The tag row is arranged so that no pin edge faces another macro's pins. From west to east it holds the tag macros
of way half 0 (banks 0 and 2) in R0, the rank register file in R0, then the tag macros of way half 1 (banks 3 and 1)
and the shadow macros in MY. Each macro's pin edge faces a logic region of its own, bounded by the back of the next
macro or by the core edge. The region holds the logic nearest that macro's pins: its address and enable drivers,
the hold buffers of its inputs and the first gates on its read data. The two banks of a way half (0 and 2, 3 and 1)
share one row multiplexer and one half of the write row register, because the RTL selects the bank by set bit 6
after the read and writes the same row data to either bank. That logic sits between the two regions of the half,
and its 256 read and 256 write wires cross the macro between them on M6 and M7. The 8 hit and state
signals of each way half meet at the way choice in the rank register file's region. The row uses the whole core
width, which its macros and regions share equally. At 4 partitions 5 macros of 33.25 um, the register file of
8.36 um, 6 regions of 47.0 um and a gap of 2.16 um behind the register file fill the 459.65 um.

The channels and regions hold macro pin access, hold buffers and the logic that serves their macros, and each is
wide enough for a tap cell in every row (tap spacing 25 um, macro halo 1.08 um).

============ =========== ==========================================================================
Channel      Width (um)  Sizing
============ =========== ==========================================================================
Data pair    16.2        104 macro pins, about 100 hold buffers, two encoders and decoders
Tag region   47.0        521 macro pins on one edge, about 265 hold buffers, the macro's read and
                         write logic
Rank region  47.0        210 macro pins, the rank update, its bypass and the way choice
Central gap  4.32        The south feed of the clock tree, no rows
============ =========== ==========================================================================

A tag region is set by its pins. The 521 pins of a 64x256 macro lie on consecutive M4 tracks along its 46.8 um
edge. Facing a region of their own, their wires continue west or east on M4 and turn onto M3 and M5 over the whole
width of the region, about 1/0.036 + 1/0.048 = 48.6 vertical tracks per um, so 521 wires need about 11 um of it. In
r13 the two macros of a tag pair faced one 30.24 um channel, whose 1,042 wires could leave it only vertically, and
the global router overflowed there after 21 extra congestion iterations.

Power
-----

Signals use M1 to M7, and M8 and M9 carry power only. Standard-cell rails on M1 and M2 are strapped on M5, M6, M7,
M8 and M9, and supply is fed at bump sites on M9. M8 and M9 are filled with straps, since no signal uses them. The
M5 to M7 straps are as dense as the static drop requires and no denser: in the project's own analysis at the bump
sites (run record r15) halving the M5 straps raised the worst drop from 24.5 to 39.9 mV, halving the M6 straps to
29.0 mV, and halving all three to 44.6 mV, against about 27 mV that the 3% limit allows there. The M5 straps cross
every macro, so each macro's M4 supply pins, the register file's 8.36 um rails among them, are met by at least
one strap of each supply.

============ ========== ========== ============================================= =========================
Layer        Width (um) Pitch (um) Use                                           Power's share of tracks
============ ========== ========== ============================================= =========================
M1, M2       0.018      0.54       Rails along every row                         1 of 7.5 M2 tracks, 13%
M5           0.12       5.4        Straps over cells and macros, to macro pins   8 of 112, 7%
M6           0.288      5.4        Straps                                        12 of 84, 14%
M7           0.544      10.8       Straps                                        20 of 169, 12%
M8, M9       2.0        6.0        Straps, M9 taking the bumps                   67% of the area
============ ========== ========== ============================================= =========================

A strap takes the tracks that it covers and one of spacing on each side: 4 on M5 (0.048 um pitch), 6 on M6 and
10 on M7 (0.064 um pitch), and each pitch holds one strap of each supply. The M5 straps also bring a via stack
from M2 at every rail they cross, every 0.54 um along each strap, which takes M3 and M4 tracks beside them.

The tile's bump array is taken as a 50 um grid over the slice with VDD and VSS alternating as a checkerboard, so
each rail has a bump every 100 um along a row or a column, 27 bumps per rail on the slice's outline. Each bump
feeds its rail at the nearest point of an M9 strap of that rail; the points are written into the sign-off
configuration from the floorplan database (``make power-sources``).

Static IR drop must stay at or under 3% of the supply on each rail (VDD drop and VSS rise counted separately). The
analysis takes 6 mW per data macro, 3 mW per 64x256 macro and 2 mW for the register file, 113 mW in all at 4
partitions, and the standard cells at the activity of the sustained workload run.

Timing budgets
--------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at both the slow and the fast corner (FF, 0.77 V,
0 C), in both modes, with extracted parasitics. Clock uncertainty is 35 ps for setup and 8 ps for hold. On-chip
variation is a derate of 5% on cells and nets (0.95 early, 1.05 late). The macros have only a typical view, which is
used unchanged at both corners, so they are derated by 10%.

Port budgets are the time taken outside the slice, counted from the mean clock arrival at the registers, and apply
to both directions of each channel. The inside share is what remains of the period after the budget and the setup
uncertainty.

=========================== ======================================================= ============ ============
Channel                     Ports                                                   Budget (ps)  Inside (ps)
=========================== ======================================================= ============ ============
Inbound, north              ``in_valid``, ``in_vc``, ``in_header``, ``in_data``,    470          671
                            ``in_be``, ``in_credit``
Response, south             ``rsp_valid``, ``rsp_header``, ``rsp_data``,            530          611
                            ``rsp_credit``
Miss, south                 ``miss_valid``, ``miss_header``, ``miss_data``,         590          551
                            ``miss_be``, ``miss_credit``
Shift mode                  Every scan and channel port                             3,000        6,965
=========================== ======================================================= ============ ============

The miss channel has the largest budget, because its memory-side agent sits farther away. ``rst_n`` is
asynchronous. Its assertion must reach the synchronizer within one period, and it has no hold requirement.

Main sizes and margins
----------------------

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The response channel carries one 256-bit flit a cycle, so a stream of hits returns one line every two cycles:
64 B x 850 MHz / 2 = 27.2 GB/s, or 500 lines per 1000 cycles. The sustained workload run of the testbench
must report at least 497 (figure ``hit_lines_per_kcycle``). The lookup pipeline takes one operation a cycle, twice
the response rate, so the response channel sets the throughput of hits.

A hit is answered 5 cycles after its flit is in the inbound port registers (I, L0, L1, L2, L3, R), against a limit
of 7. One of the two spare cycles is kept for a retiming stage on the data address broadcast across the data row.
The idle-pipeline run reports the figure ``hit_latency_cycles``.

Credits and queues
~~~~~~~~~~~~~~~~~~

A channel runs at full rate when its credits cover the round trip of one credit. On the response and miss
channels the round trip is about 5 cycles when the receiver frees each flit in the cycle after it arrives. The
receiver captures the flit and registers the credit, and the slice captures the credit, updates its counter and
sends the next flit. The default depths of 8 therefore keep one flit a cycle and leave 3 cycles for a slower
receiver. On the inbound channel a credit is returned when the operation passes L2. The round trip from capture to
the capture of the flit that reuses the credit is about 7 cycles, and the queue depth of 8 leaves 1 cycle of
margin.

============================= ========= ====================================================================
Queue                         Depth     Reason
============================= ========= ====================================================================
Class 0 and class 1           8 flits   Above the inbound round trip of about 6 cycles
Response queue                8 entries One response each. A slot is held about 7 cycles from L0 to beat 1,
                                        so a line every two cycles needs 4, and a fill needs 4 at once.
Miss queue                    4 entries One miss, victim or forwarded write each, drained in order
Response and miss credits     8 flits   Above the outbound round trip of about 5 cycles
============================= ========= ====================================================================

MSHRs
~~~~~

The slice has 16 MSHRs with up to four read targets each, and the MSHR number travels in transaction ID bits
[15:12]. By Little's law 16 outstanding misses sustain one miss every 8 cycles for a memory round trip of up to 128
cycles, or one every 16 cycles at 256. Four targets let several cores read one missing line without holding class
0 for a memory latency. A 17th distinct miss, or a fifth read of one line, waits at the head of class 0.

Outline
~~~~~~~

The width is set by the data row.

=============================================== ===============
Item                                            Width (um)
=============================================== ===============
16 data macros of 20.33 um                      325.3
8 pair channels of 16.2 um                      129.6
Central gap                                     4.3
Macro positions on the 0.054 um site grid       0.4
Core width                                      459.6
Two edge margins of 2.16 um                     4.3
Outline width                                   464.0
=============================================== ===============

The height gives 54% utilization, counted as (standard-cell area + macro area) / core area. Tap and end cells take
about 0.3% of the core, and flops are counted at the size of the scan flops that replace them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro area, Liberty (16 x 3,353.9 + 6 x 1,517.4 + 275.2)
     - 63,042 um2
   * - Macro area, placed footprint (16 x 3,387.0 + 6 x 1,556.1 + 280.9)
     - 63,809 um2
   * - **Standard-cell area at trial synthesis (estimate)**
     - **7,000 to 8,000 um2, about 13,000 scan flops**
   * - Core height, (63,809 + 7,500) / ((0.54 - 0.003) x 459.6)
     - 288.9 um, 289.17 um on the 0.27 um row grid
   * - Core height at 7,000 and at 8,000 um2
     - 287.0 and 291.1 um
   * - Least height of the bands (25.9 + 166.6 + 15.1 + 46.8 + 19.4)
     - 273.9 um
   * - Outline, core plus two margins of 2.16 um
     - 464.0 x 293.5 um

The row in bold is an estimate and is replaced by the measured figure of the trial synthesis run, from which the
floorplan recomputes the height. The queues alone hold about 12,500 flops (5,376 in the class queues, 4,592 in the
response queue and 2,556 in the miss queue) and the monitor counters another 2,048, so the measured area is
expected above the estimate and the outline taller.

Partitions
~~~~~~~~~~

``PARTITIONS`` may be set from 4 to 8, with 8 planned. It sets the number of quota registers, the monitor counters
(16 of 16 bits per partition), the width of the allocator's comparison and the shadow rows (16 per partition).
From 5 to 8 partitions two shadow macros are needed, and at 4 one. Going from 8 to 4 removes one 64x256 macro
(1,556 um2, 264 macro inputs and 3 mW) and 1,024 counter flops.

The setting was chosen by trial synthesis to come nearest the planned 50,000 cells. Every setting that was tried
is listed below, counted by the flow's synthesis (cells include the macros, buffers and the clock gates).

======================================= =========== ======== ======== =========
RTL                                     PARTITIONS  Cells    Flops    Macros
======================================= =========== ======== ======== =========
First synthesis of the complete RTL     8           110,857  20,856   23
Pipeline with registered decisions      8           101,495  19,925   23
Pipeline with registered decisions      6           95,457   19,363   23
Pipeline with registered decisions      4           92,154   18,796   22
======================================= =========== ======== ======== =========

``PARTITIONS`` is therefore 4, and the slice holds 22 macros. The count stays far above the plan's estimate at
every setting, because the queues and the line registers alone hold about 12,000 flops (two class queues of 8
flits of 352 bits, the response queue of 6 lines and the miss queue of 4 lines) against the plan's 13,000 flops
for the whole slice. The outline follows the measured area, so the die is taller than the plan's 283 um.

RTL freeze
----------

The RTL is frozen at commit 3058ec8, the last change being the registered response slot. The placed timing that
remained after it was a floorplan matter, closed in the flow by holding the queues in the south band (run record
r09). From here an RTL change needs a reason from a timing or sign-off report, a review row or a failing test, and
is listed below with that reason.

One change has been made since, for a failing test: the design's assertions wait until their module has been in
reset, in simulation alone, so that a run from an all-ones or random start is clean (``make random-start``). The
data array's access check moved into the issue logic, which has the reset. Synthesis reads neither change and
gives the same netlist, apart from source line attributes.
