Testbench of the Nitra-LLC slice
================================

The testbench ``llc_tb`` drives the slice ``llc_slice`` through its three channels only, as the tile would, and
checks every flit that leaves it against a reference model written from the interface specification. It never reads
signals inside the design. Error injection is the only place where the bench knows a storage format: it goes through
the macro simulation models, which apply the flips and stuck bits that the package ``llc_fault_pkg`` holds.

The bench is built with Verilator (``--binary --timing``) from the files listed under ``bench`` in ``design.json``.
Each run is selected by a plusarg and ends with ``BENCH PASS`` only when every check passed. On the first mismatch it
prints ``BENCH FAIL`` with the cycle and the reason, a ``SUMMARY`` line, and stops.

Components
----------

============== ===========================================================================================
Component      Behaviour
============== ===========================================================================================
Ring stop      Holds one queue of flits per class. Its two credit counters reset to zero and count
               ``in_credit`` pulses. It sends one flit a cycle, only with a credit in hand, and uses a credit
               from the cycle after its pulse, as a registered sender would. The two flits of a line are sent back to back within
               their class. When both classes are ready, the run chooses fills first or a random mix.
Response       Takes every response flit and returns one credit a cycle on ``rsp_credit``, at a rate the
receiver       run chooses, and can withhold credits for a while. It never waits for an inbound flit.
Memory side    Takes miss-channel flits in order and returns one credit a cycle on ``miss_credit``. It
               answers each ``MISS_READ`` with a two-beat ``FILL`` on class 1 naming the MSHR in header bits
               [15:12], after a latency that the run chooses (fills stay in order), and absorbs writebacks
               and partial writes into its memory image. Unwritten lines hold a fixed pattern of the address.
Scoreboard     Matches every response to its operation and compares it with the reference model.
Reset trigger  Asserts ``rst_n`` between clock edges, at a random cycle or right after a first beat, for
               exactly four rising edges.
Watchdog       Fails a run that is not finished after ``+max_cycles`` (default 700,000) or that makes no
               progress for 20,000 cycles while work is outstanding.
============== ===========================================================================================

The bench drives inputs at the falling edge and samples outputs at the falling edge, so every flit is counted in the
cycle that the rising edge before it launched.

Scoreboard
----------

Every class-0 operation is recorded when its last flit is sent, which is its arrival order. The response that
carries its transaction ID must come exactly once and must return its opcode, partition (reduced by ``PARTITIONS``),
transaction ID and address. Line responses must carry a line address with bits [5:0] zero. Responses of one line
must come in arrival order.

The reference model ``llc_model`` (package ``llc_model_pkg``) is used in two ways.

Exact mode
  The model holds every tag entry, rank, line, MSHR and shadow directory and applies each operation in arrival
  order and each fill when its second beat is sent. It predicts each response (data, poison of each beat,
  register values), every miss-channel flit in order (read misses, dirty victims with their rebuilt address and
  data, forwarded partial writes), the victim and rank order, the held operations behind an MSHR, ``STATUS``, the
  monitor counters and the allocation at the end of an epoch. A response that comes before the model could give it
  (an operation the slice should have held) fails. Directed tests use this mode and keep the pipeline idle
  wherever the order of a fill against class-0 operations of the same set would be free.

Loose mode
  Under random traffic only what the specification fixes is checked. Each line keeps the list of its values in
  arrival order. A read must return the value at its arrival. A victim must carry one of the line's values no
  older than the last victim of that line. A forwarded partial write must equal a partial writeback of that line
  that is still unmatched. Registers are predicted except monitor counters, and quotas in monitored mode. At the
  end every touched line is read back and must hold its latest value, which also checks what memory received.

Protocol checks in both modes: response and miss flits only with a credit in hand, the second beat of a line in the
next cycle with a matching header, reserved and zero header fields, ``MISS_READ`` without data or enables, victims
with all enables, partition 0 and transaction 0, no MSHR named twice while its fill is outstanding, no second
``MISS_READ`` of a line whose fill is outstanding, no unknown value on ``in_credit``, ``rsp_valid`` or
``miss_valid``. At the end of every run the ring stop must hold eight credits of each class, the receivers must have
returned all of theirs, and, in exact mode, the memory image must equal the model's.

Runs
----

================================ ===============================================================================
Plusargs                         What it checks
================================ ===============================================================================
``+test=workload``               64 lines warmed, then 12,000 reads that hit at full rate with credits returned at
                                 once. Prints ``FIGURE hit_lines_per_kcycle``, measured between the 1,000th and
                                 the 11,000th line. No miss is allowed in the stream.
``+test=latency``                Reads that hit with the pipeline idle. Response beat 0 must leave from edge
                                 n+5 when the request was captured at edge n. Prints ``FIGURE hit_latency_cycles``.
``+test=reset``                  Four resets of exactly four cycles in random traffic: at a random cycle, right
                                 after an ``RSP_DATA`` beat 0, right after a victim's beat 0, and again at random.
                                 Junk flits are driven while ``rst_n`` is low and until the first credit and must
                                 be ignored. Outputs must fall at once. The first credit may come no earlier than
                                 128 cycles after ``rst_n`` rises, then both credit bits must be high for exactly
                                 eight cycles. A read is sent in the first cycle that holds a credit. Registers
                                 must be at their reset values, and every line must read back what memory holds.
``+test=replacement``            Misses into cleared sets at quotas 2, 9 and 16: dirty lines from full writebacks,
                                 reads and writebacks that hit between them, clean fills and probes, with every
                                 victim predicted. Then all eight partitions with different quotas share one
                                 set. Last, two sets that differ in set bit 2 are filled with dirty lines, and
                                 each way in turn sinks to rank 0 (the way below it is hit, once a rank), rises
                                 to rank 15 and sinks again, with the hits of the two sets alternating through
                                 the bypasses. Every way is thus hit at every rank and is the partner of a hit
                                 at every rank. After every two ways, inserts at rank 15 evict all 32 lines,
                                 and the victims' addresses give the rank order of both sets.
``+test=mshr``                   Two reads of one line in consecutive cycles; a read, then a partial writeback of
                                 the line; a read with a full writeback behind it; twenty distinct misses (all 16
                                 MSHRs busy) with a hit behind them that must wait; four reads of a missing line
                                 while hits go on, then a fifth with a hit behind it; a fill with four waiting
                                 reads while the receiver withholds credits; a configuration packet behind a
                                 fifth read; a fill 0 to 7 cycles behind a writeback hit in the same set, then
                                 16 more lines into each set, with one victim a set.
``+test=errors``                 Merge into an uncorrectable word, then a read; eviction of a line with an
                                 uncorrectable and a correctable word; poison on either beat of a fill kept
                                 while stored, and on a core writeback kept through eviction; two clean fills
                                 right after four poisoned writebacks, which must stay clean; a fill into a row
                                 with an uncorrectable tag entry; a dirty line whose tag entry gets two flipped
                                 bits (never written back, ``STATUS`` bit 0 and its set, a read returns poison);
                                 tag bits stuck at the wrong value in a set that is read, written and filled; an
                                 unexpected fill (``STATUS`` bit 2). ``STATUS`` bits are cleared by writing 1.
                                 Last, a line with one flipped bit in every word is read, merged twice by partial
                                 writebacks whose enables keep every byte once, flipped again at other bits and
                                 read, so every word written must carry valid check bits and the kept bytes.
                                 Then a line of zeros, whose check bits are all clear, is read with one flipped
                                 data bit in every word and must come back corrected.
``+test=partitions``             Reset quotas, every register and unused offset, read-only registers, quota limits
                                 (0 and values above 16), every unused opcode and ``FILL`` on class 0
                                 (``RSP_ERROR``), partition IDs 0 to 7 with their own quotas in one set, and
                                 forwarded partial writes with the requester's partition.
``+test=monitor``                Sampled reads of one partition 1, 2, 3 and 4 cycles apart against the busy shadow
                                 macro, counters read and compared. After a reset, epochs of length 10 must last
                                 64 cycles. Then an epoch of 5,000 cycles in which partitions 0, 1, 2, 3 and 5
                                 hit at positions 1 to 3, partitions 1 and 5 in the same sampled set, with
                                 accesses 3 cycles apart. At the default four partitions, where partition 5 is
                                 taken as 1, the allocation gives quotas of 6, 4, 4 and 2, and in one step
                                 partition 0 comes second to partition 2. Once the counters have halved to zero,
                                 the allocation must give partition 0 every spare way. Then an epoch of 4,000
                                 cycles in which partitions 0 to 3 hit at positions 1 to 3, with counts under
                                 which every partition wins a step with each lower partition as the runner-up,
                                 so a runner-up that also took a way would show. The quotas must be 5, 4, 3 and
                                 4. Counters are compared before and after each allocation, and every quota is
                                 read back. Then a long epoch in which partition 0 hits 65,586 times at position 1
                                 (the counter must saturate) while partition 1 hits at positions 1 to 8, then
                                 the allocation, the halved counters and the quotas. Last, after a reset,
                                 partition 0 reads its two lines twice, and the counters must show that the
                                 reset cleared its shadow row.
``+test=random +seed=N``         Random reads, full and partial writebacks, configuration packets and bad opcodes
                                 over hot sets, with random memory latency, credit rates and holds, random class
                                 mixing, partitions 0 to 7. Odd seeds run monitored mode with epochs of 64 to 160
                                 cycles, even seeds switch the mode during the run, and seed 3 has a memory
                                 latency of 300 to 600 cycles, so reads wait for MSHRs. Loose mode.
================================ ===============================================================================

The review rows map onto the runs as follows: R1 ``reset``, R2 ``replacement``, R3 and R8 ``mshr``, R4 ``errors``,
R5 ``partitions`` (and the extra build below), R7 and R9 ``monitor``.

Figures
-------

========================= ============== ==================================================================
Figure                    Run            Meaning
========================= ============== ==================================================================
``hit_lines_per_kcycle``  ``workload``   Lines returned per 1,000 cycles in the steady hit stream
``hit_latency_cycles``    ``latency``    Largest number of edges from capture in the inbound port register
                                         to the launch of response beat 0
========================= ============== ==================================================================

Other partition counts
----------------------

The sign-off bench builds the design with its default parameters. ``make bench-partitions`` builds
``tests/partitions_tb.sv``, which wraps the same bench with ``PARTITIONS`` set to 6 and to 8 and passes it to the
design through the macro ``LLC_TB_DUT_PARAMETERS``, and runs ``partitions``, ``replacement``, ``mshr`` and a random
seed. ``make bench-cases`` applies each deliberate RTL bug in ``tests/cases/bench_*.patch`` to a copy of the RTL
and requires the run named in the file name to fail. ``make bench`` builds the bench with Verilator directly and runs every sign-off run with a log of its own in
``build/tb``. ``+trace`` prints every operation, response, miss flit, fill and credit.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the model takes these readings.

- A flit captured on the edge that launches the first ``in_credit`` pulse after reset was sent before the first
  credit, so it must be ignored.
- A writeback that hits promotes its way one rank, like a read.
- ``QUOTA`` reads back the quota in force (1 to 16).
- A fill carries the partition of its ``MISS_READ``.

What is not checked
-------------------

- Victim choice and ranks under random traffic, where the order of fills against class-0 operations is free.
  Only data consistency is checked there.
- Monitor counters and quotas in monitored mode under random traffic, and the exact cycle at which an epoch ends.
  ``EPOCH_COUNT`` is only read for changes.
- The mapping of partitions to the shadow macros (specification, section "Shadow tags"). Busy-macro tests use
  one partition at a time, and partitions that share a sampled set are kept 3 cycles apart, so only the
  independence of their shadow directories is checked.
- ``STATUS`` bit 1 after a fill that stores poisoned words, and after a partial writeback into a line that holds an
  uncorrectable word. The model accepts either value where the writeback enables a byte of that word, and expects
  the bit unchanged where it enables none, although the interface sets it there. No run sends such a writeback.
- Address bits [5:0] of configuration and error responses, where zero is accepted as well as the bits sent.
- The value that ``EPOCH_LENGTH`` reads back after a write under 64, and the epoch from which a written length
  applies.
- Poison on a partial writeback beat. Poison is only sent on full writebacks and fills. The model would leave
  the words of such a beat without an enabled byte unpoisoned, although the interface poisons them.
- Fills out of ``MISS_READ`` order. The memory side of the bench returns fills in the order of their requests.
- The exact cycle of the first ``in_credit`` pulse after reset. The ``reset`` run only requires it at least 128
  cycles after ``rst_n`` rises.
- The data of an uncorrectable word, which is only required to be flagged.
- Scan chains (``scan_en`` and ``scan_mode`` are held at 0).
