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
     - ``test=partitions`` with IDs 0 to 7, and bench builds at 6 and 8 partitions outside sign-off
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
     - The slice holds the corrected row and the reissued operation uses it in place of the macro output.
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

Review of the changed physical plan
-----------------------------------

After the first full pass (runs r12 to r14) the tag row, the power grid and the clock tree were planned again,
and the changed specification sections ("Clocking", "Floorplan", "Power") were read against the requirements and
the budgets before the first run. Rows P1 to P16 give what that reading found. Figures marked as estimates are
arithmetic from the kit's tables; the others name the run that measured them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The RTL muxes tag bank 0 with bank 2 and bank 1 with bank 3 after the read, and one half of the write row
       register feeds both banks of a way half. With both banks of a half facing west, about 520 wires of each
       half cross the macro between the two regions on M6, whose tracks over a 46.8 um macro (about 470 after
       the straps and the router's adjustment) may not suffice.
     - serious
     - Kept: the plan forbids a pin edge facing another macro's pins, and the RTL is frozen. The specification
       now says that this logic sits between the two regions of a half. Judged at global route: on the first
       global route of the new floorplan (r15) 18 of 1,683 overflowing tiles were on signal nets, near the
       register file and the east tags, and the rest on clock nets.
     - r15, global route
   * - P2
     - Insertion at SS. Estimated from the kit's tables, the tree as first coded reached its taps at about
       235 ps and its latest flops at 365 to 400 ps, over the 350 ps limit.
     - serious
     - Measured: 436 to 771 ps at the tree stage on the placement estimate (r15). The tree was redone (the
       stock builder below the half buffers, one stage less, a repeater on the root feed, firm upper buffers),
       and read 400 to 580 ps on the global routes (r16). Redone again with one planned group level above the
       gates and the builder's upper levels taken out (T6): 356 to 480 ps on the global routes, still over.
     - r15, r16, ``make check-clock``
   * - P3
     - Skew at SS. Nothing balances the subtrees, and plain and gated flops pass different numbers of stages
       with different loads, so the spread below the taps is estimated at about 70 ps before wire differences.
     - serious
     - Level buffers stand for clock gates ahead of plain flops; the builder builds every level below the half
       buffers. Measured at the tree stage (r15), and 180.0 ps on the global routes (r16). With register groups
       of at most 64 within 64 um, every gate driving its leaves itself (T6): 124.9 ps on the global routes,
       nine flops of ten within 65 ps.
     - r15, r16, ``make check-clock``
   * - P4
     - Leaves, clock-pin slew, port skew and port hold. The builder's clustering limits are ignored for small
       nets, no 60 ps target reaches any tool, and an ICG that drives its registers directly breaks 60 ps.
     - serious
     - The builder builds the leaves below every gate copy; on the earlier tree 728 clock pins stood over
       60 ps on the estimate (r16), on T6 two (64.7 ps), and the port registers spread 45.9 ps about their mean
       on T6's global routes. The sign-off's clocks check judges the routed tree.
     - r16, ``make check-clock``; open at sign-off
   * - P5
     - The supply is 0.70 V, so 3% is 21.0 mV. The specification compared the project's own analysis (24.5 mV
       worst for the chosen grid) with about 27 mV.
     - serious
     - The project's analysis reads 1.33 times the sign-off on r13's layout (58.1 against 43.5 mV on VDD), so
       24.5 mV there stands for about 18.4 mV (2.6%) at sign-off; the specification now says so, and run record
       r15 gives the study. The sign-off's ir on a built layout decides.
     - r15, sign-off ``ir``
   * - P6
     - signoff/power_sources.toml was written for the old M9 pitch; on the new one its points fall on the other
       rail's straps.
     - moderate
     - Written again from the new floorplan; ``make check-power-sources`` (part of ``make check-place`` and CI)
       fails when the committed file is not the floorplan's, and a stale copy in tests/cases is caught.
     - ``make check-place``, ``make check-place-cases``
   * - P7
     - Port-register skew (58.8 ps): the north inbound registers' gate copies sit far above the north tap row,
       the south output registers close to theirs.
     - moderate
     - ``make check-clock`` now reports the port registers' spread about their mean (a figure; the sign-off's
       clocks check judges it).
     - r15, ``make check-clock``
   * - P8
     - A gate's small register group could join a copy on the other side of the data row, which then spans
       about 280 um.
     - moderate
     - Small groups join only a copy on the same side.
     - flow/clock_tree.tcl
   * - P9
     - The global-route stage now repairs hold; r10 measured about 10 endpoints a minute there. The hold
       budget counts a buffer the flow may not use.
     - moderate
     - Measured: 55 minutes and 2,419 buffers on r16, 32 minutes and 1,416 buffers on T6, both ending with
       hold met; the design repair after it broke hold again on r16 (-21.8 ps at FF), so setup and hold are
       repaired once more after it.
     - r16
   * - P10
     - Clocks held to M6 and M7 need a via stack from M1 at every sink and crowd two layers.
     - moderate
     - Confirmed and changed: on r15's first global route 1,665 of 1,683 overflowing tiles were on clock nets,
       so clocks keep M4 to M7, and the upper nets keep double width and spacing.
     - r15, global route
   * - P11
     - The half buffers carried up to 8 gate taps at group centres, 0 to 100 um off the tap row, against the
       specification's two taps.
     - moderate
     - Gate taps removed; the builder builds below the half buffers.
     - flow/clock_tree.tcl
   * - P12
     - The south band (25.9 against 38.88 um), the tag regions (46.7 against 46.98 um) and the macro clock pin
       count (24 against 23) differ between the specification and the scripts.
     - minor
     - Band and region figures taken from the scripts; 24 clock pins is the 8-partition count.
     - doc/specification.rst
   * - P13
     - A macro's clock buffer stood on its clock pin, inside the macro's halo, and the register file's two
       buffers overlapped.
     - minor
     - The buffer stood beside its leaf buffer and drove the wire to the pin, up to 84 um with 148 to 165 ps
       of slew (r16); each pin now has a leaf buffer just outside the macro edge, fed by a level buffer.
     - flow/macro_clocks.tcl, r16
   * - P14
     - The root feed was 217 um unrepeated against the plan's 150 um.
     - minor
     - A repeater in the compare band splits it into 124 and 93 um.
     - flow/clock_tree.tcl
   * - P15
     - Tag compare setup: about 650 ps of the 1,141 ps available by estimate, so not a fault, with P1's
       crossing as the remaining risk.
     - minor
     - None; the key net is watched at global route.
     - r15
   * - P16
     - A comment in the synthesis settings says the clock buffers are LVT, while the tree uses SLVT.
     - minor
     - Comment corrected.
     - flow/synth.mk

Review of the first full pass
-----------------------------

The routed layout of the first full pass (runs r12 to r14) was read against the requirements. Rows C1 to C11 give
each finding, what was changed, and the run that measured the change. A row is closed only where a run shows the
target met; the others say what stands.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - Each tag pair stood as mirrored macros across a 30.24 um keep-out, so 2 x 521 signal pins faced each other
       in one channel whose wires could only leave upwards; the global router overflowed there (x 160 to 280, y
       200 to 310 um) and needed 21 extra congestion iterations (r13).
     - serious
     - The tag row was planned again: every tag macro's pin edge faces a logic region of its own with that
       macro's decode, compare and row merge (specification, "Floorplan"). Global route: no overflow after 4 extra
       iterations on the earlier tree (r16), 8 on the committed tree, 6 with M2 and M3 reserved (r17).
     - r15 to r17, global route
   * - C2
     - The grid's M5 and M6 straps every 5.4 um and M7 straps every 10.8 um take signal tracks, and were not sized
       against a drop analysis; the sign-off read 6.22% on VDD and 5.56% on VSS against 3% (r14).
     - serious
     - M8 and M9 carry the current with wide straps; the specification gives power's share of tracks on each
       layer. The project's analysis on r16's placement reads 22.1 mV on VDD and 24.6 mV on VSS, about 16.6 and
       18.5 mV at sign-off by the ratio measured on r13. Open: the sign-off's ``ir`` has not judged a layout
       with this grid.
     - r15, r16; sign-off ``ir`` not yet run
   * - C3
     - The tree reached its taps at 245 to 336 ps before any local tree, over single-width M4 and M5 feeds, and
       about 2,000 delay buffers lifted every group to the latest: 547 to 752 ps of insertion and 205 ps of skew
       at SS (r12, r13).
     - serious
     - Tree planned from a budget (specification, "Clock budget"): equal feeds from one branch point, upper nets
       at double width and spacing, no balancing by delay buffers. The committed tree reads 355.9 to 481.3 ps and
       125.3 ps of skew at SS on r17's global routes; its upper stages reach the half buffers at about 220 ps
       against the budget's 170. Open: insertion and skew are over 350 and 80 ps.
     - r15, r16 (T6), r17, ``make check-clock``
   * - C4
     - One buffer drove 12 inbound port registers over 122 by 82 um: hold -132.7 ps at FF, port-register skew
       141.2 ps against 58.8 ps, clock-pin slew 376.9 ps (r14).
     - serious
     - Register groups of at most 64 registers within 64 um, and leaves of at most 30 flops within 30 um below
       each gate copy and level buffer (specification, "Clocking"), so the port registers along each edge get
       leaves of their own. Port-register skew 45.0 ps about the mean on r17's global routes. Open: not yet
       judged by the sign-off's ``clocks`` on a routed layout.
     - r16, r17, ``make check-clock``
   * - C5
     - The compare path u_issue.l1_header_q[36] to u_tags.l2_candidate[13] read +20 ps on the placement
       estimate, -365 ps at global route and -469 ps signed off (r12, r14).
     - serious
     - Timed again after C1 to C3, on the flow's extraction of the second routing stage's routes: -26.1 ps at
       SS (u_issue.l1_header_q[36] to u_tags.l2_candidate[12]; 218 ps in three buffers of the key's broadcast,
       35 ps of skew between the leaves), no longer the worst path. The key register was not duplicated. Open:
       not yet signed off.
     - r17 (global route), r19
   * - C6
     - Hold was repaired nowhere after the tree, and the routed-database repair (``make eco``) crashed or stopped
       at RSZ-0074 (r14, r16).
     - serious
     - The global-route stage repairs hold (+23.6 and +10.0 ps at SS and FF on r17's global routes). The
       routed-database repair now repairs setup and hold: its extraction runs in sessions of its own and the
       signal wires are detached while the resizer works (both causes cut down on the kit's gcd); it runs as
       the first half of the last routing stage. On the second stage's routes hold read -74.4 and -93.0 ps
       before it and +23.4 and +10.0 ps on its estimate after it. Open: the repaired database is not yet routed
       and signed off.
     - r17, r19
   * - C7
     - DETAILED_ROUTE_END_ITERATION = 0 left every layout dirty (61,754 violations, 3,106 shorts, r12).
     - serious
     - The limit is removed; the router runs in four stages of the flow, each meant to fit a session: the stock
       router's iterations 0 and 1 (5,562 violations, r18), the router resumed for seven steps (130, r19), a
       third that repairs timing and then routes step 8, and the last. The third's routing stopped after step 8 when the router cut four
       upper-tree nets from their pins (DRT-0206, r20); the stage now keeps its routes then and leaves those
       nets to the next stage, the last stage restarts the router, and the upper tree's rule is held to
       double width on M6 and above before those nets are routed again (each tried on gcd only). Open: no clean routed database of the second pass yet.
     - r17 to r20
   * - C8
     - ``make signoff`` took about 7.5 h from an empty build folder (r12, r13).
     - serious
     - Open: detailed routing alone takes 3 h 34 min and about 4 h for its first two stages on 14 threads, so a
       whole ``make signoff`` does not fit 6 hours on this machine. Stage times are in run records r16 to r19.
     - r16 to r19
   * - C9
     - 859 pins over the slew limit at SS on the routed database (r14).
     - serious
     - Slew and capacitance are repaired to 80% of their limits after the tree and after global routing. Open:
       not yet judged by the sign-off's ``electrical`` on a routed layout.
     - r15
   * - C10
     - The design's RTL assertions fired from an all-ones or random start, since their guard's registers start
       unknown.
     - moderate
     - They open only once their module has been in reset (a simulation-only flag); the synthesized netlist is
       unchanged but for source line attributes. ``make random-start`` (in CI) is clean and ``make
       random-start-cases`` fails with the old guard.
     - ``make random-start``, ``make random-start-cases``
   * - C11
     - The specification's clocking section described an M7 trunk that no layout had.
     - minor
     - The section describes the committed tree, and its budget table carries the measured figures (r16).
     - doc/specification.rst
