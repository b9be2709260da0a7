Protocol and pipeline models
============================

The ordering and replay rules of the slice are model-checked in Murphi. Two models are kept in ``model/``. The
message model (``protocol.m``) follows the slice and its partners message by message, with the issue rules, queue
entries and credit loops of the RTL. The pipeline model (``pipeline.m``) follows the lookup pipeline of the RTL
cycle by cycle and register by register, with its stalls, bypasses and cancels as the chapter "Lookup pipeline"
gives them. Both are checked by rumur, which writes a C verifier that is compiled with ``cc -O2 -mcx16``.

Each model checks data (a read returns the latest value written to its line before it), order, ownership of MSHRs
and deadlock. A message or table state that a rule does not expect is a Murphi ``error``. A field or register that
is not in use is undefined, so reading it is also an error, and states that differ only in stale values are not
counted twice.

Running the models
------------------

``make model`` checks both models one after the other and fails when rumur is missing, when a model reports an
error, an invariant, a liveness violation or a deadlock, when it runs past its time limit, or when its verifier
runs out of its memory. ``make model-bad`` runs the broken copies kept in ``tests/cases/model_*.m``. Each copy names
its expected error on a line ``-- expect:``, and the target fails unless every copy is rejected with that error.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``MODEL_BUILD``
     - ``build/model``
     - generated verifiers and their logs
   * - ``MODEL_THREADS``
     - 3
     - threads of each verifier
   * - ``MODEL_TIME_LIMIT``
     - 300
     - seconds allowed to each verifier
   * - ``MODEL_MEMORY_KB``
     - 8,000,000
     - address space allowed to each verifier

.. list-table:: Results of ``make model`` (rumur 2025.02.02, three threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - result
   * - protocol
     - 3,152,752
     - 9,936,989
     - 128 s, of which about 90 s for the liveness property
     - no error
   * - pipeline
     - 7,689,429
     - 14,929,425
     - 95 s
     - no error

Compilation of the two verifiers adds about 35 s, and the whole target took 4 min 21 s. The verifiers peaked at
250 MB and 670 MB. ``make model-bad`` took 2 min 29 s.

Message model
-------------

Agents
~~~~~~

The ring stop sends class 0 requests and carries class 1 fills from the memory side. The slice holds the two inbound
class queues, the line state, the MSHRs, the response queue and the miss queue. The response receiver takes every
flit. The memory side takes miss-channel flits in order, answers each read miss with a two-beat fill on class 1 and
absorbs victim and partial writes.

The ring stop's inbound counters reset to zero, and the slice returns each class queue's depth once its clearing
after reset is done. An inbound credit is returned as its flit leaves the queue, which is when its operation
issues.

Rules
~~~~~

Class 0 issues from the head of its queue, so it is served in arrival order. An operation takes effect when it
issues. The cycles between issue and response, and the reservations that cover them, are the pipeline model's.

.. list-table::
   :header-rows: 1

   * - operation
     - flits
     - rule
   * - read
     - 1, class 0
     - A hit queues the line. A miss takes a free MSHR and queues a read miss. A read of a line with an open MSHR
       joins it while the MSHR has fewer than its target limit, and otherwise waits at the head of class 0 until
       that MSHR retires.
   * - full writeback
     - 2, class 0
     - A hit writes the line. A miss allocates it, with a dirty victim queued as a writeback. One acknowledgement.
       A writeback of a line with an open MSHR waits at the head of class 0 until that MSHR retires.
   * - partial writeback
     - 2, class 0
     - A hit merges into the line. A miss is forwarded to memory as a partial write. One acknowledgement. Waits
       behind an open MSHR of its line like a full writeback.
   * - configuration write or read
     - 1, class 0
     - One acknowledgement. Never held by an MSHR.
   * - fill
     - 2, class 1
     - Names its MSHR. Writes the line, queues a dirty victim and queues the line once for every target. The MSHR is
       freed by its fill only.

A queue entry holds one response or one miss-channel message, a line with both of its beats or a one-flit message.
Resources are checked when an operation issues, as the issue stage of the RTL reserves them:

* Every class 0 operation needs a free response slot. A read needs a free MSHR and a free miss-queue entry even when
  it hits or joins, and a writeback a free miss-queue entry even when it hits.
* A configuration packet needs only a response slot.
* A fill issues only when as many response slots are free as an MSHR has targets, and a miss-queue entry for its
  possible victim.
* While a fill has both flits in its queue, no class 0 operation issues, whatever the fill waits for.

The two beats of a line leave back to back on the response channel, on the miss channel and on class 1.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - The ring stop records the line's latest value when it sends a read, and the receiver compares each beat
       with it.
   * - order
     - Beats of one line arrive back to back and beat 0 first on every channel. Victims and forwarded writes reach
       memory ahead of a later read miss of the same line, which the data check sees.
   * - ownership
     - One MSHR per line, no line present while its MSHR is open, every target is an open read of the MSHR's line,
       every fill names an open MSHR.
   * - credits
     - Counter plus occupancy equals the depth on both inbound loops, and no flit arrives at a full class queue.
   * - deadlock
     - rumur's deadlock detection, and a liveness property that every state can reach one with no open transaction.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - RTL
   * - lines, sets and ways
     - 2 lines in one set of 1 way
     - 128 sets of 16 ways
   * - MSHRs, targets per MSHR
     - 2, 2
     - 16, 4
   * - open transactions at the ring stop
     - 3
     - not limited by the slice
   * - class queues
     - 2 flits each
     - 8 flits each
   * - response queue
     - 2 entries
     - 6 entries
   * - miss queue
     - 2 entries
     - 4 entries
   * - line data
     - two words of one bit
     - sixteen 32-bit words

What is left out
~~~~~~~~~~~~~~~~

The response receiver and the memory side return each outbound credit at once, so the outbound credit counters and
the rule that a line waits for two credits are not in the model. Because a receiver returns every credit without
waiting for an inbound flit, a credit only delays a send, and the model can already delay any send, so the slice
reaches no state with the credits that it does not reach without them. The rule itself is checked by the bench.

A full writeback writes the same value to both words and a partial writeback writes word 0 only. Configuration
writes and reads behave alike at this level and are modelled as one packet without register contents. Partitions,
quotas, ECC and poison are not modelled. Reset is modelled at the start only, followed by the clearing.

Pipeline model
--------------

State
~~~~~

The model keeps the registers of the RTL that decide what an operation does, under the names below.

.. list-table::
   :header-rows: 1

   * - model
     - RTL
   * - ``l1``, ``l2``, ``l3``, ``l4``, ``l5``
     - the stage registers of ``issue``, with the L2 tag row register and the victim candidates of ``tag_array``
       and the L2 rank register of ``rank_unit`` in ``l2``, and the corrected-row choice made at L0 in ``l1``
   * - ``tag_write``, ``corrected``, ``victim``
     - the tag write register, the corrected-row register and the victim register of ``tag_array``
   * - ``rank_write``, ``rank_last``
     - the rank write register and the row last written of ``rank_unit``
   * - ``macro_out``, ``line_load``, ``line_register``
     - the data macro outputs, the line register's load enable and the line register of ``data_array``
   * - ``write_data``, ``write_line``, ``write_word``
     - the write data register, the write line register and the write word registers of ``data_array``
   * - ``requests``, ``fills`` and their issue positions
     - the class queues with their head and issue pointers
   * - ``mshr``
     - the MSHR entries
   * - ``wait_valid``, ``wait_index``
     - the MSHR wait register of ``issue``
   * - ``rsp_available``, ``miss_available``, ``mshr_available`` and the delayed returns
     - the reservation counters of ``issue``
   * - ``push``, ``rsp_line``, ``rsp_second``, ``rsp_freed``
     - the push register, the entries, the second-beat flag and the freed flag of ``rsp_queue``
   * - ``misses``, ``miss_second``, ``miss_freed``
     - the entries with their completion flags, the second-beat flag and the freed flag of ``miss_queue``

The rule ``clock`` is one clock cycle. It computes the next value of every register from the present ones as the
RTL does between two edges: first the L2 decision (pass, cancel or tag correction, and the outcome), then the L1
lookup (tag row from the macro or the corrected-row register, rank row from the L2 promoted row, the write register,
the row last written or the macro, tag compare, MSHR match with the entry that the L2 read allocates), then the L0
issue (fills first, hazards, reservations), and last the writes at the edge. The issue conditions, reservations,
bypasses, cancels and MSHR lifecycle are those of the chapter "Lookup pipeline". A register that the RTL keeps
holding after its last use is undefined in the model, so a use in any other cycle is an error.

The cores send reads, full and partial writebacks and configuration writes between cycles. A configuration write
moves the quota on by one, which is all that the pipeline can see of it. The memory side returns each fill after a
delay of its choosing, in order. The response and miss receivers take every flit, so a line leaves in two cycles
and its slot is freed a cycle later.

Start state
~~~~~~~~~~~

The model starts after the clearing, with the set already holding two lines: the line at rank 0 is dirty and the
way at the top rank is free. The first allocation therefore takes the free way, the second evicts a valid line (the
dirty one when the quota is above 1), and reads of the two lines hit, so short runs reach the cases that would
otherwise need several operations each. The quota (1, 2 or 3) and the tag fault (none, transient or stuck) are
chosen at the start. A transient fault shows a correctable error on every read of the row from the macro until the
row is next written, a stuck fault on every such read.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - A read that hits returns, from the line register at L4, the value its line had when it was sent. A fill
       returns to each target the value its line had when that read was sent. When the slice is idle, every line
       held in the set holds its latest value, and every other line holds it in memory.
   * - rows
     - A tag row written at L3 equals the row held in the macro or in the pending write when the operation reaches
       L2 (no tag update is lost). A rank row updated at L2 equals the row that the macro will hold after the pending
       write (no rank update is lost). Every rank row written is a permutation.
   * - ports
     - No tag read of an issued operation meets a tag write, no rank read that a bypass does not replace meets a
       rank write, and the data array is accessed at most once a cycle.
   * - order
     - The operation at L2 is the head of its class queue. No operation on the set of an insert is one stage behind
       it. An allocating writeback inserts at the quota in force when it was sent.
   * - ownership
     - One line per way, one MSHR per line, no line present while its MSHR is open, no hit on a line with an open
       MSHR, and the MSHR rules of the RTL: no allocation without a free entry or for a line that has one, no join
       beyond the target limit or into an entry that retires.
   * - reservations
     - The counters stay within their ranges and never underflow at L0, the response and miss queues never
       overflow, and when the slice is idle every counter is back at its reset value.
   * - cancels
     - An operation is cancelled at most once for a tag error and at most once on an MSHR.
   * - deadlock
     - rumur's deadlock detection. The cores stop after their operations, and a flag then toggles in the idle state
       so that a finished run is not taken as a deadlock.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - RTL
   * - sets, ways, lines
     - 1 set of 3 ways, 4 lines
     - 128 sets of 16 ways
   * - quota
     - 1, 2 or 3, chosen at the start, then moved on by configuration writes
     - 1 to 16 per partition
   * - MSHRs, targets per MSHR
     - 2, 2
     - 16, 4
   * - class 0 queue
     - 3 operations
     - 8 flits
   * - response queue, slots taken by a fill
     - 3 entries, 2
     - 6 entries, 4
   * - miss queue
     - 2 entries
     - 4 entries
   * - class 0 operations per run
     - 4
     - not limited
   * - line data
     - two words of one bit, both written by a full writeback and word 0 by a partial one
     - sixteen 32-bit words

What is left out
~~~~~~~~~~~~~~~~

The model was cut to fit in five minutes. A first version, with five operations per run, faults in any cycle and
receivers that could hold their credits, passed 13 million states in five minutes without finishing, and rumur's
liveness pass, which takes several passes over every state, took 86 of 116 seconds with three operations. The model
therefore sends four operations per run, starts from the loaded set above, chooses the tag fault at the start and
not in any cycle, has receivers that never hold a credit, and has no liveness property. Livelock by cancels is
excluded instead by the bound of one cancel of each kind per operation, and a state from which nothing can move is
caught by the deadlock detection. Longer sequences, faults that appear between operations, stalls on outbound
credits and the liveness property are not covered by ``make model``. The additional runs below cover them once, at
the sizes given there.

With one set, every same-set comparison of the hold, the bypasses and the corrected-row register is true, and the
tag pair of a read always matches that of a pending tag write, so operations on different sets are not checked.
For the same reason a second correction in another set, which replaces the corrected row, is not modelled.

Uncorrectable tag entries, data ECC and poison, dropped fills, partitions other than one quota, the monitors and the
shadow macros, the allocator, configuration reads and register contents, reset in mid-run and the clearing are not
modelled. An operation arrives whole in its class queue, without port flops or inbound credits. A configuration
packet does not read the tag row, and the RTL registers the stale macro output for it, which can only add a stall.
The model takes the set's row instead. The model carries the index of a victim's or a forwarded write's miss-queue
entry with the operation, where the RTL keeps it in two registers beside the queue that give the same entry.

Additional runs
~~~~~~~~~~~~~~~

The pipeline model was also run outside ``make model``, with three threads and the same memory limit, in the
variants below. The variants send five operations per run, let both receivers hold their credits in any cycle, let
the tag fault appear in any cycle from an empty or a loaded set, or add the liveness property that every state can
reach one where both class queues are empty.

.. list-table::
   :header-rows: 1

   * - variant
     - states
     - time
     - peak memory
     - result
   * - five operations
     - 78,313,959
     - 17 min 28 s
     - 6.5 GB
     - no error
   * - receivers holding credits
     - 22,042,755
     - 13 min 37 s
     - 1.8 GB
     - no error
   * - fault in any cycle, empty or loaded set
     - 20,630,468
     - 4 min 51 s
     - 1.7 GB
     - no error
   * - liveness, three operations
     - 564,324
     - 16 s
     - 0.1 GB
     - no error
   * - liveness, four operations
     - 7,689,429
     - 4 min 47 s, of which 195 s for the liveness property
     - not measured
     - no error

The last run passes, but too close to the time limit to be part of ``make model`` on a shared machine.

Findings
--------

The models with the rules of the RTL report no error, and no counterexample showed a difference between a model and
the RTL. Each rule below was switched to the simpler alternative in a broken copy, and the counterexample found is
the scenario of a bench test. The states explored before the error vary from run to run with three threads.

.. list-table::
   :header-rows: 1

   * - broken copy
     - rule replaced
     - error reported
     - states
   * - ``model_fill_one_slot.m``
     - a fill reserves one response slot
     - response queue overflow
     - 1,458
   * - ``model_miss_keeps_slot.m``
     - a read that misses keeps its response slot
     - deadlock
     - 91
   * - ``model_no_corrected_row.m``
     - no corrected row register
     - request cancelled twice for a tag error
     - 124,577
   * - ``model_no_second_bypass.m``
     - no rank bypass from the write register
     - rank row updated from a stale read
     - 64,048
   * - ``model_no_same_set_hold.m``
     - no hold at L0 behind a tag write
     - tag row written from a stale read
     - 3,261,125

Bench scenarios
~~~~~~~~~~~~~~~

Fill with several targets and few free response slots (run ``mshr``)
   Two reads join one MSHR and a configuration packet queues its acknowledgement. A fill that reserves one slot
   then pushes two lines into a queue with one free slot. In the bench four reads of a missing line join one MSHR,
   hits to other lines fill the response queue while the receiver withholds its credits, and the fill must wait
   until four slots are free, with every read answered once the credits return.

Misses do not hold response slots (run ``mshr``)
   Two reads that join one MSHR hold both slots, and the fill waits for slots that only it can free. In the bench
   twenty distinct misses, more than the response queue has slots, keep every MSHR busy, and every one of them
   must be served.

Stuck tag bit (run ``errors``)
   A stuck bit cancels a read, and without the corrected row the reissued read finds the same error. In the bench
   tag bits are stuck at a wrong value in a set that is read, written and filled, and every operation must complete
   with the right data. Without the register the reissued read would be cancelled again every few cycles and its
   credit would never return.

Hits on one set two cycles apart (run ``replacement``)
   A hit reads its rank row while the hit two cycles ahead writes the same row, and without the write register's
   bypass it updates the old row. In the bench the hits of two sets alternate through the bypasses while every way
   sinks and rises through every rank, and the victims give the rank order.

Fill behind a writeback hit on its set (run ``mshr``)
   A full writeback hits line B, and the fill of line A in the same set reaches L0 while the writeback is at L2.
   Without the hold the fill reads the row before the writeback's dirty bit is written, writes the row back
   without it, and B later leaves the set without its victim. In the bench the fill is placed 0 to 7 cycles behind
   the writeback in eight fresh sets, and then 16 more lines are read into each set at quota 16, so B sinks to
   rank 0 and must leave as a victim with the written data. On a copy of the RTL without the fill's same-set hold
   the run fails at the fourth of these offsets, with B's victim missing.

Decisions
---------

The models needed these choices, which the RTL does not make for them.

* The message model applies an operation when it issues. The pipeline model covers the cycles in between and the
  reservations that make this safe.
* Outbound credits are returned at once in the message model, because they only delay sends.
* The pipeline model's idle registers are undefined wherever the RTL no longer reads them, which turns every stale
  read into an error and keeps the state count down.
* The lost-update checks on the tag and rank rows compare the row that an operation read with the row that the
  macro holds, or will hold after the pending write, when the operation updates it. They catch a missing hold or
  bypass directly, where the data check would see it only after an eviction.
* A configuration write is taken as a quota change, since that is the only state of the registers that the lookup
  pipeline reads.
