Protocol and pipeline models
============================

The ordering and replay rules of the slice were model-checked in Murphi before the protocol's RTL was written. Two
models are kept in ``model/``. The message model (``protocol.m``) follows the slice and its partners flit by flit
across the three credit loops. The pipeline model (``pipeline.m``) follows the lookup pipeline cycle by cycle, with the
tag, rank, data and MSHR tables and only the stalls, bypasses and cancels of the specification's section Pipeline. Both
are checked by rumur, which writes a C verifier that is compiled with ``cc -O2 -mcx16`` and run with four threads.

Each model checks data (a read returns the latest value written to its line before it), order, ownership of MSHRs and
deadlock. A message or table state that a rule does not expect is a Murphi ``error``. A field that is not in use is
undefined, so reading it is also an error, and states that differ only in stale fields are not counted twice.

Running the models
------------------

``make model`` checks both models one after the other and fails when rumur is missing, when a model reports an error,
an invariant, a liveness violation or a deadlock, or when it runs past 300 seconds. ``make model-bad`` runs the broken
copies kept in ``tests/cases/model_*.m``. Each copy names its expected error on a line ``-- expect:``, and the target
fails unless every copy is rejected with that error. Generated verifiers and logs are written to ``build/model/``.

.. list-table:: Results of ``make model`` (rumur 2025.02.02, four threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - result
   * - protocol
     - 2,742,135
     - 8,743,529
     - 140 s, liveness included
     - no error
   * - pipeline
     - 6,038,847
     - 14,443,847
     - 125 s, liveness included
     - no error

Compilation of the two verifiers adds about 25 s, and the whole target took 4 min 51 s.

Message model
-------------

Agents
~~~~~~

The ring stop sends class 0 requests and carries class 1 fills from the memory side. The slice holds the two inbound
class queues, the line state, the MSHRs, the response queue and the miss queue. The response receiver and the memory
side each hold a buffer behind a credit counter and return a credit for every flit they take, without waiting for any
inbound flit. The memory side serves miss-channel flits in order, answers each read miss with a two-beat fill on
class 1 and absorbs victim and partial writes.

The ring stop's inbound counters reset to zero, and the slice returns each class queue's depth once its clearing after
reset is done. The slice's response and miss counters reset to the receivers' depths.

Rules
~~~~~

The model carries these rules of the slice. Each class 0 operation issues from the head of its queue, so class 0 is
served in arrival order.

.. list-table::
   :header-rows: 1

   * - operation
     - flits
     - rule
   * - read
     - 1, class 0
     - A hit queues the line (two response beats). A miss takes a free MSHR and queues a one-flit miss. A read of a
       line with an open MSHR joins it while the MSHR has fewer than its target limit, and otherwise waits at the head
       of class 0 until that MSHR retires.
   * - full writeback
     - 2, class 0
     - A hit writes the line. A miss allocates it, with a dirty victim sent as a two-beat writeback. One
       acknowledgement flit.
   * - partial writeback
     - 2, class 0
     - A hit merges into the line. A miss is forwarded to memory as a two-beat partial write. One acknowledgement flit.
   * - configuration write or read
     - 1, class 0
     - One acknowledgement flit.
   * - fill
     - 2, class 1
     - Names its MSHR. Writes the line, sends a dirty victim first and queues the line once for every target. The
       MSHR is freed by its fill only.

A writeback to a line with an open MSHR, and in this model also a configuration packet whose address matches one,
waits at the head of class 0 until that MSHR retires.
The two flits of a line are sent back to back within their class.

Resources are taken when an operation issues:

* Every class 0 operation takes one response slot. A read that misses or joins gives its slot back.
* A fill issues only when as many response slots are free as an MSHR has targets. While a fill waits for slots, no
  class 0 operation issues. While it waits for miss-queue room, only operations that need none issue.
* A read needs a free MSHR and one miss-queue flit, a writeback two miss-queue flits and a fill two, since the victim
  is not known at issue.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - The ring stop records the line's latest value when it sends a read, and the receiver compares each beat with it.
       A configuration read is not checked for data.
   * - order
     - Beats of one line arrive back to back and beat 0 first, on the response channel, the miss channel and class 1.
       Victims and forwarded writes reach memory ahead of a later miss of the same line, which the data check sees.
   * - ownership
     - One MSHR per line, no line present while its MSHR is open, every target is an open read of the MSHR's line,
       every fill names an open MSHR.
   * - credits
     - Counter plus occupancy equals the depth on all four loops, and no flit arrives at a full buffer.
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
     - the specification's
   * - response queue, receiver buffer
     - 2 line slots, 1 flit
     - the specification's
   * - miss queue, memory buffer
     - 2 flits, 1 flit
     - the specification's
   * - line data
     - two words of one bit
     - sixteen 32-bit words

What is left out
~~~~~~~~~~~~~~~~

A full writeback writes the same value to both words and a partial writeback writes word 0 only. Configuration writes
and reads behave alike at this level and are modelled as one packet without register contents. Partitions, quotas,
ECC and poison are not modelled. Reset is modelled at the start only, followed by the clearing. An inbound credit is
returned as its flit leaves the queue, because a later return adds no behaviour when the ring stop may wait anyway.

Pipeline model
--------------

Stages
~~~~~~

One rule of the model is one clock cycle. The cores and the memory side act between cycles. The stages follow the
specification's section Pipeline.

.. list-table::
   :header-rows: 1

   * - stage
     - work in the model
   * - L0
     - Fills first. Holds every operation while a writeback, fill or corrected-row write of the same set is in L1 or
       L2. A read needs a free MSHR not yet reserved by the read in L1. A request that was cancelled on an MSHR waits
       until that MSHR retires.
   * - L1
     - Tag row from the macro, or from the corrected row register when it is valid. Rank row from the operation in L2
       (first bypass), else from the write register (second bypass), else from the macro. Tag compare and MSHR match.
       A read miss allocates an MSHR, seen by the next lookup's match. A read joins an MSHR with room. A correctable
       tag error, a writeback that matches an MSHR and a read that matches a full MSHR cancel the operation and the
       one in L0. The operation leaves its queue when it passes L1.
   * - L2
     - Rank update from the registered L1 row, written to the rank macro at the end of the cycle and kept one cycle in
       the write register. Victim choice and tag row write. A fill retires its MSHR here. A cancel for a tag error
       puts the corrected-row write in this slot.
   * - L3
     - Data read of a hit, data write of a writeback, and for an allocation the victim read followed by the write.
   * - R
     - Read data is checked. Misses, victim beats and forwarded partial writes enter the miss channel here, in
       operation order. A fill returns its data to every target.

Replacement follows the specification's section Replacement. Ranks start as way i at rank i. A hit, by read or
writeback, promotes one step. A fill or a full writeback that misses evicts the invalid way of lowest rank, or rank 0,
and inserts at the quota position q−1, with the ranks between the victim's and q−1 moving by one. Every rank row
written is asserted to be a permutation.

Tag errors
~~~~~~~~~~

A tag read can show a correctable error, once in a run, either transient (cleared by the next write of the row) or
stuck. The operation that sees it is cancelled with the younger one, the corrected row is written in the following
cycle, and the corrected row is kept in a register. The register is updated by every later tag write of its set and
is used in place of the macro output by every lookup of that set, so no operation is cancelled twice for a tag error.
The model asserts this for every request and fill.

Checks
~~~~~~

Data is checked for reads that hit at R and for every target of a fill. Ownership is checked as in the message model,
with the fill's MSHR required to be open and its line absent. A tag or rank read sampled at the edge where the same
row is written is an error unless a bypass or the corrected row register supplies the row. Every state must be able to
reach one where both class queues are empty (liveness), and rumur's deadlock detection is on. The cores stop after
their operations, and a flag then toggles in the idle state so that a finished run is not taken as a deadlock.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
   * - sets, ways, lines
     - 1 set of 3 ways, 4 lines
   * - quota
     - 1, 2 or 3, chosen at reset
   * - MSHRs, targets per MSHR
     - 2, 2
   * - class 0 queue
     - 2 operations
   * - class 0 operations per run
     - 5 (reads, full and partial writebacks)
   * - line data
     - one bit, inverted by every write
   * - tag faults
     - at most one per run, transient or stuck

What is left out
~~~~~~~~~~~~~~~~

The model was cut to fit in five minutes. A first version, with no limit on the operations per run and a free choice
of the written value, reached 53 million states in five minutes without finishing. Each run therefore sends at most five class 0 operations, which is enough for a miss,
a join, a cancelled third read and a writeback behind them, or for three allocations and an eviction of a dirty
victim. Longer sequences are not covered.

The model follows the stage list of the specification's section Pipeline, with the tag and rank rows written at the
end of L2. The chapter Lookup pipeline writes both rows at L3, adds a stage L4 for the line write and a third rank
row source, and retires an MSHR at L3. That timing is not modelled, so the bypass and hold results above apply to the
stage list only.

With one set, the same-set compare of the hold and of both bypasses is always true, so a lookup of another set is not
checked. Response slots and miss-queue room are taken as always free, since the message model covers them. A fill's
victim read and data write take one L3 step, standing for the two data array cycles that the issue stage reserves.
Configuration packets, partitions other than the quota, the utility monitors, data ECC and poison are not modelled.
Because every write inverts the line's value, a read that misses two writes of its line is not seen as stale.

Findings
--------

The models with the rules above report no error. Each rule below was switched to the simpler alternative in a broken
copy, and the counterexample found is the scenario of a bench test. The states explored before the error vary from
run to run with four threads. The traces quoted below are the shortest ones, from a run with one thread.

.. list-table::
   :header-rows: 1

   * - broken copy
     - rule replaced
     - error reported
     - states
   * - ``model_fill_one_slot.m``
     - a fill reserves one response slot
     - response queue overflow
     - 2,683
   * - ``model_miss_keeps_slot.m``
     - a read that misses keeps its response slot
     - deadlock
     - 247
   * - ``model_no_corrected_row.m``
     - no corrected row register
     - request cancelled twice for a tag error
     - 394
   * - ``model_no_second_bypass.m``
     - no rank bypass from the write register
     - rank read collided with a rank write
     - 12,705
   * - ``model_no_same_set_hold.m``
     - no hold at L0 behind a tag write
     - no line present while its MSHR is open
     - 1,005

Without the corrected row register the copy, with the cancel count check taken out, also fails the liveness property
(4,412,333 states, 241 s). A stuck bit then cancels the same read every third cycle for ever.

Bench scenarios
~~~~~~~~~~~~~~~

Cycles count from the first flit at the inbound port. Lines A and B map to one set. The slice has finished its
clearing and every credit is returned.

Fill with several targets and few free response slots
   Line A is absent and the response credits are held back by the bench. Cycles 0 to 3 carry four reads of A, which
   join one MSHR as its four targets. Hits to other lines then fill all but three response slots. The fill of A arrives. The fill must wait at the head of class 1, and class 0 must not issue,
   until four slots are free. When the bench returns the response credits, every read receives its line and no flit
   is lost. The model's counterexample reaches the overflow with two targets and one acknowledgement queued.

Misses do not hold response slots
   Send more reads that miss to distinct lines than the response queue has slots, one a cycle, then a read that hits.
   The hit must be answered before the fills arrive. When the fills arrive, every miss is answered. With slots held by
   misses, the fill waits for slots that only it can free and the slice stops.

Writeback followed by a read of the same line
   Line A is absent. Cycles 0 and 1 carry a full-line writeback of A, cycle 2 a read of A. The read must be held at L0
   until the writeback's tag write is done, must hit, and must return the written data. No miss for A may appear on
   the miss channel. Without the hold the read misses, opens an MSHR for a line that is present and later installs A
   a second time.

Hits on one set two cycles apart
   The set is full, with A below the two highest ranks. A read of A in cycle 0, no flit in cycle 1 and a read of A in
   cycle 2. The second lookup must take the rank row from the write register, so A ends two ranks higher. Repeat with one flit a cycle (first
   bypass) and with two idle cycles (macro read). Later misses into the set, with dirty lines, show the rank order
   through the victims on the miss channel, which must match the reference model.

Stuck tag bit
   Force one bit of a tag entry of the set to a fixed value in the macro model, so that every read of the row reports
   a correctable error. A read of a line in that set is cancelled once at L1, the corrected row is written, and the
   read issues again and must complete with the right data. Later reads and writebacks of the set must complete as
   well, each after at most one cancel. Without the register the read is cancelled every third cycle and its class 0
   credit never returns.

Decisions
---------

The models needed these rules, which the stage list of the specification's section Pipeline does not state.

* Misses, victim beats and forwarded partial writes enter the miss queue at one stage (R), in operation order, so a
  victim is always ahead of a later miss of the same line.
* A fill retires its MSHR at L2, with its tag write. Younger operations of the set are held at L0 until then, so the
  next lookup finds the line in the tags.
* The hold at L0 is decided from the operation kind (writeback, fill, corrected-row write), because a partial
  writeback's miss is known only at L1.
* The rank macro is written at the end of L2. A lookup one cycle behind takes the row from L2, two cycles behind from
  the write register, and later ones from the macro, so the macro is never read and written at one address in one
  cycle.
* The corrected row register is kept up to date by every tag write of its set and is used by every lookup of that
  set until a correction in another set replaces it.
* A read reserves a free MSHR at L0 even when it will hit or join, so a read of a line with an open MSHR waits while no
  MSHR is free.
* A fill reserves two miss-queue flits for its victim, since the victim is chosen at L2.
* While a fill waits for response slots no class 0 operation issues. While it waits for miss-queue room, class 0
  operations that need no room (configuration packets) may issue.
* A configuration packet is matched against the MSHRs by its address like any other class 0 operation. The
  slice does not hold configuration packets on MSHRs (Interface of the Nitra-LLC slice, "Ordering and
  collisions"), so the model is stricter there than the design, and the order of a configuration packet
  against an outstanding miss is not checked by it.
