r09: the south band held in global placement, with the tree and a global-route trial
=====================================================================================

Commit 3058ec8 with the south band of the next commit (flow/bands.tcl, flow/after_global_place.tcl), in the clone of
r08, from the macro placement on, on 4 threads. The RTL and the synthesized netlist are those of r08.

Cause
-----

The south band of the earlier runs was a region with the queues' registers as members but no group. The global
placer binds only a group's cells to a region, so the band held nothing: in r08, 156 entry registers of the response
queue and 87 of the miss queue stood at the north edge, with the entry multiplexer beside them, and the worst path
crossed the die twice (head pointer in the compare band, multiplexer at y = 303 um, output register at y = 15 um).

Change
------

The band is now a group in the region: the registers of the response and miss queues, and the logic walked back
from them that feeds only band cells (not through the push registers, which the issue logic loads across the die).
The hook after global placement removes group and region, since the detailed placer keeps every cell that is not a
member out of a region, and buffers, lockup latches and clock buffers are not members. A first try also held the
line register (``u_data.decoded``) in the band; its decoder paths then failed by up to 184 ps (270 endpoints, TNS
-22.2 ns), and the line register was left out again.

================================== ========================== ==========================
Figure                             r08 (3058ec8)              r09 (band held)
================================== ========================== ==========================
Band members                       6,778 registers, unbound   6,778 registers and 14,927 cells
Worst slack slow, unbuffered       not recorded               -912.3 ps (TNS -11.69 ns)
Worst slack slow, buffered         -239.6 ps                  -56.0 ps
TNS slow, buffered                 -7.86 ns                   -0.25 ns
Failing endpoints, buffered        130                        17
Starting utilization               54.29%                     54.45%
================================== ========================== ==========================

.. code-block:: text

   failing endpoints after buffering, by register family (count, worst slack in ps)
   u_data.decoded[*]$_DFF_P_/D                     2    -55.9
   u_tags.l2_candidate[*]$_DFF_P_/D               10    -16.8
   u_issue.l2_correctable_q$_DFFE_PP_/D            1    -14.2
   scan_out[*]                                     2     -8.4
   u_miss_queue.complete_q[*]$_SDFFE_PN0P_/D       2     -6.0

The global placer reported a divergence in both passes and went back to its best snapshot (overflow 0.160 in the
timing-driven pass, against the target of 0.10), which it did not do in r08. ``make check-place`` passed: both flow
checks and the floorplan check clean (utilization 54.45%, core 459.65 x 309.96 um, 16 chains of 1,235 and 1,236
flops), the early sign-off run PASS (5 of 5 checks).


Clock tree
----------

The clone went on through the clock tree on 4 threads (flow unchanged from r10): 267 gate copies, 2,037 delay
buffers to a balance target of 539.7 ps, 7,903 hold buffers.

.. code-block:: text

   slow: worst setup slack -8.5 ps, total -20.6 ps, worst hold slack -6.7 ps
   fast: worst setup slack 161.4 ps, total 0.0 ps, worst hold slack -1.4 ps

The hold repair ended at its 10 ps margin; the legalization after it moved cells up to 66.6 um, which took hold
below zero again. ``make check-clock`` with the placement estimate: flops 597.7 to 709.5 ps at SS and 382.5 to
494.2 ps at FF, macro clock pins among them (612.4 to 695.6 ps at SS), skew 111.8 ps at both corners and in both
modes. ``make check-cells``: hold buffers 3.38% of the standard-cell area, SLVT 6.19% of the cells.

A trial that balanced each macro clock pin as a group of its own (in r10 four data macros hung on a tap buffer
arrived 376 ps early) was run from the same placement and stopped in its repair: the repair started from 1,379
failing endpoints, worst -188.9 ps (275 without the change), mostly ``u_data.decoded`` behind the decoders and the
class queues' clock gate enables. The cause was not found, and the change was dropped.

Global-route trial
------------------

r10's first routing pass put most of its violations on M2 (eolKeepOut, shorts, spacing). On this tree, global
routing was run once by hand with less capacity on the lower layers (set_global_routing_layer_adjustment M2 0.60,
M3 0.45, M4-M7 0.15, against the stock 0.25 on all):

=========== ========================== ==========================
Layer       r10, stock 0.25 (demand)   r09, trial (demand)
=========== ========================== ==========================
M2          692,220                    359,282
M3          1,115,126                  857,055
M4          574,948                    706,484
M5          591,216                    899,245
M6          301,947                    405,241
M7          87,880                     238,784
Wire        2.17 m                     2.27 m
Time        19.4 min, 8 threads        106.6 min, 4 threads
=========== ========================== ==========================

The overflow cleared after 28 extra iterations (r10: 10). Timed with the global router's estimate it read
-602.9 ps of setup (TNS -493 ns) and -303.0 ps of hold at SS, against -261.9 and -34.8 ps for r10's stock global
route: in the worst hold path the spine wire west of the compare node took 274.5 ps and a delay buffer's wire
167.1 ps. Detailed routing was not run on it. The trial is not in the flow.

.. image:: r09_place.png

The picture is the globally placed database: the band below the data row holds the queues.
