Design review
=============

The architecture was reviewed against its requirements before design work began. Each row below gives a case that
broke the architecture as first drawn, its severity, the change that fixed it, and the test or run that covers it.
Rows R1 to R12 come from the first review and rows R13 to R16 from a second reading of the same architecture. Bench
runs are named by their test argument. The models are those of the chapter "Protocol and pipeline models".

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - With every credit counter reset to full, the ring stop sends in the first cycle after reset while the slice's
       queues are still held by the synchronizer and the reset tree. The flits are lost and the ring stop is left
       short of credits. A reset during traffic also left half-sent lines and receiver counts out of step.
     - serious
     - The ring stop's inbound counters reset to zero and the slice returns its queue depths only after the
       clearing. ``rst_n`` resets the far ends of every channel. Outbound counters reset to the receivers' depths.
     - ``test=reset``, the protocol model
   * - R2
     - Shifting ranks 1 to q-1 down when the victim is an invalid way above rank 0 leaves two ways at rank 0 and
       none at another rank. Quota 2 fails on the third miss into a cleared set, quota 9 on the tenth.
     - serious
     - Only the ranks between the victim's rank and q-1 move. The clearing gives way i rank i.
     - ``test=replacement`` (quotas 2, 9 and 16, permutation assertion on every rank write), the pipeline model
   * - R3
     - A second read of a missing line, one cycle behind the first, finds no MSHR at L0. A full MSHR file is
       noticed only at L1, where nothing may wait. The line is installed in two ways, and a partial writeback
       behind the read miss is lost.
     - serious
     - MSHRs are reserved at issue and allocated from the registered L1 result at L2, where a bypass lets the
       next lookup match them. A flit leaves its queue only when its operation passes L2, and an operation that
       cannot proceed there is cancelled with every younger one and issued again.
     - ``test=mshr``, the protocol model, the pipeline model
   * - R4
     - An uncorrectable data word loses its poison when a partial writeback merges into it, when its line is
       evicted, and a rewrite of a tag row re-encodes an uncorrectable entry as valid.
     - serious
     - A merged word whose old value was uncorrectable is written with two check bits inverted, the miss header
       carries poison, and an uncorrectable tag entry is written back as read.
     - ``test=errors``
   * - R5
     - At 5 to 7 partitions, taking the low bits of the partition ID is undefined, and IDs 6 and 7 index past the
       quota and counter arrays, which drives an unknown value onto ``miss_valid``.
     - serious
     - An ID at or above ``PARTITIONS`` is reduced by ``PARTITIONS`` at the inbound port.
     - ``test=partitions`` with IDs 0 to 7, and bench builds at 6 and 4 partitions outside sign-off
   * - R6
     - With the ``scan_mode`` bypass inside the synchronizer, scan flops of the reset tree drive resets in shift.
     - minor
     - The bypass is at the last stage of the distribution tree.
     - Scan shift simulation through every chain with ``rst_n`` low and high
   * - R7
     - Two sampled accesses to one shadow row in consecutive cycles lose the first LRU update.
     - minor
     - A shadow macro is busy from read to write, and an access that finds it busy is not counted.
     - ``test=monitor`` (back-to-back sampled accesses)
   * - R8
     - A read that matches an outstanding miss blocks all of class 0 for a memory latency.
     - minor
     - An MSHR holds up to four read targets.
     - ``test=mshr`` (several readers of one missing line while hits continue)
   * - R9
     - A 16-bit monitor counter wraps in a long epoch, and the most useful partition gets a single way.
     - minor
     - Counters saturate.
     - ``test=monitor`` (long epoch with one hot position)
   * - R10
     - A stock clock tree from the north pin to the gated flops in the south-west corner has 365 to 440 ps of
       insertion at the slow corner, over the 350 ps limit.
     - serious
     - A planned M7 trunk runs down a central gap of the data row to a south spine, and the south pins stay in the
       middle 300 um.
     - Insertion and skew script (``make check-clock``), every flop and macro clock pin, both corners and modes,
       final layout. Not met yet: the planned trunk gave 468 to 530 ps at the flops on M5 wiring, and 547 to
       692 ps with the lockup latches under the platform's wire estimate (run record r07), and 598 to 710 ps
       with 111.8 ps of skew once the latches were placed beside their launching flop (run record r09). With the
       global router's wires the tree's balance is lost: -261.9 ps of setup at SS (run record r10). Routed and
       extracted, r10's tree gives 504.9 to 628.9 ps at the flops and 346.8 ps of skew at SS (run record r11);
       the tree of r12 gives 546.7 to 751.7 ps with the macro clock pins among the flops, 205.0 ps of skew at
       SS, its latest leaf the inbound port registers' (run record r12).
   * - R11
     - An early macro clock offset halves at the fast corner, so about 2,600 macro inputs still need a hold
       buffer each.
     - minor
     - The offset is sized at the fast corner, the hold budget counts one buffer per macro input, and the tag
       channels are sized for them.
     - Hold-buffer share script, after clock repair and on the final layout
   * - R12
     - An outline of 470 by 275 um starts at 55 to 56% utilization, not 54%.
     - minor
     - The height is derived for 54% and recomputed from the trial synthesis.
     - Floorplan check in CI, utilization of the placed database
   * - R13
     - Four reads wait on one MSHR, the response receiver withholds credits, and one response slot is free. The
       fill reserves one slot at L0 and issues, but must return four lines, and nothing may stall past L0. Letting
       missed reads keep their slots instead lets misses hold every slot, and the fill never issues.
     - serious
     - A read gives its slot back when it misses. A fill issues only with room for four lines, and while a fill
       waits no class-0 operation takes a slot.
     - ``test=mshr`` (fill with four targets under response back-pressure), the protocol model
   * - R14
     - A stuck tag bit makes the macro return the same error after the corrected row is written, so the operation
       is cancelled again and again and its class is blocked.
     - serious
     - The slice holds the corrected row and the reissued operation uses it in place of the macro output. An
       operation is cancelled at most once for a tag error.
     - ``test=errors`` (stuck bit), the pipeline model
   * - R15
     - A fill or writeback beat that arrives poisoned is stored with valid check bits, so the poison is gone.
     - serious
     - Every word of a poisoned beat is written with two check bits inverted.
     - ``test=errors``
   * - R16
     - A dirty line whose tag entry is uncorrectable is written back to a wrong address, and a read of that line
       returns stale memory data without poison.
     - serious
     - An uncorrectable entry never hits and is not taken as a victim while another way can be. It sets
       ``STATUS`` bit 0 with its set. A read that misses in such a set is answered poisoned and its line is
       stored poisoned.
     - ``test=errors``

Further rows will be added for the findings of the protocol and pipeline models, described in the chapter
"Protocol and pipeline models", with the test that each counterexample becomes.
