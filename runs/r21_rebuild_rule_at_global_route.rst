r21: the layout rebuilt to global routing, the upper tree's rule narrowed at global route
=========================================================================================

The build folder that held r17 to r20 was not on this machine, so the second pass was rebuilt from the committed
files up to the global-route stage, on 14 threads. Two runs: r21 (flow of 7ff0540) narrowed the upper clock
tree's routing rule below M6 where the tree stage creates it, and r21b (flow of 933db7a) narrows it at the start
of the global-route stage instead and builds the tree as before. The first routing stage was started on r21's
global routes and stopped after ten minutes, early in its iteration 0, once the tree's figures below were read. It was not
started on r21b's, since it alone (3 h 34 min on r17's routes) could not end within the working time left.

The rule at the tree stage
--------------------------

Run record r20 narrowed the rule (double width and spacing on M6 and above, the layers' own below) in the third
routing stage and left the tree stage creating it at double width on every layer. r21 narrowed it in the tree
stage, as that record proposed, so that every routing stage would draw the rule's nets to the same widths. The
placement and the tree's plan came out exactly as T6's (24 group buffers, 59 level buffers, 58 gates and 521
copies), but the tree stage's timing did not:

.. code-block:: text

   r21, tree stage:  Inserted 9050 hold buffers.
                     slow: worst setup slack -50.8 ps, total -57.1 ps, worst hold slack 25.9 ps
   r21b, tree stage: Inserted 6416 hold buffers.
                     slow: worst setup slack -42.7 ps, total -42.7 ps, worst hold slack 24.4 ps

``make check-clock`` on r21's tree database (placement estimate) read the latest flop at 768.3 ps, skew 224.9 ps
at SS, against T6's 570.7 ps and 160.3 ps on the same estimate (run record r16). The cause is the estimate, not
the tree: the placement estimate takes a clock wire at the rule's width on its estimate layer (M5, set by the
tree stage). On r21's tree database, with nothing changed but the rule's widths, the latest flop
(``u_data.g_word[1].word_q[17]``) read 768.3 ps with the rule narrowed and 570.7 ps with it widened again on
every layer. The tree stage's hold repair then worked against about 200 ps of extra latency, more than the global
routes show with the same narrowed rule (572.3 ps at the latest flop, below), and r21's global-route stage ended with 12,100 hold buffers (5.03% of the cell area) against 8,431 in
r17. r21b keeps the tree stage as before and narrows the rule ahead of the global router
(flow/before_global_route.tcl), whose estimate takes each wire on the layer that it routes it on; its tree stage
repeats T6's figures exactly.

Global route
------------

r21b's global-route stage (14 threads) on its tree database, with the rule narrowed ahead of the global router:

.. code-block:: text

   Took 407 seconds: pin_access
   Took 314 seconds: global_route ... (6 extra congestion iterations, no overflow, 1,877,061 um)
   global route, before repair, slow: worst setup slack -116.4 ps, total -1320.0 ps, worst hold slack -71.6 ps, 60 slew
   global route, before repair, fast: worst setup slack 138.7 ps, total 0.0 ps, worst hold slack -128.8 ps
   repair_timing ... -hold -max_buffer_percent 2: Inserted 2373 hold buffers (RSZ-0064)
   global route, after hold repair, slow: worst hold slack 4.7 ps; fast: worst hold slack -33.5 ps
   repair_timing ... -hold -max_buffer_percent 1: Inserted 1211 hold buffers (RSZ-0064)
   global route, after the second setup and hold repair, slow: worst setup slack 0.3 ps, total 0.0 ps, worst hold slack 21.1 ps
   global route, after the second setup and hold repair, fast: worst setup slack 173.3 ps, total 0.0 ps, worst hold slack -10.7 ps
   Took 5164 seconds: source after_global_route.tcl (whole stage 6011 s)

``make check-clock`` with the stage's SPEF of the global routes (func), and ``make check-cells``, on each run's
database:

============================= ========================= ========================= =========================
Global-route stage            r17 (T6, rule double on   r21 (rule narrowed at     r21b (rule narrowed at
                              every layer)              the tree)                 global route)
============================= ========================= ========================= =========================
Extra iterations, overflow    6, none                   5, none                   6, none
Setup at SS after the stage   -0.2 ps                   +0.4 ps                   +0.3 ps
Hold SS / FF after the stage  +23.6 / +10.0 ps          +28.9 / +7.8 ps           +21.1 / -10.7 ps
Flops at SS                   355.9 - 481.3 ps          414.0 - 572.3 ps          413.7 - 560.6 ps
Skew SS / FF                  125.3 / 118.4 ps          158.3 / 154.0 ps          146.8 / 139.3 ps
Port registers about mean     45.0 ps                   78.5 ps                   67.6 ps
Hold buffers (cell share)     8,431 (3.56%)             12,100 (5.03%)            10,000 (4.19%)
Stage time                    74 min (8 threads)        93 min (14 threads)       100 min (14 threads)
============================= ========================= ========================= =========================

The narrowed rule costs the tree about 80 ps at its latest flop and 20 ps of skew on the global routes. Clock nets
are routed on M4 to M7 (flow/config.mk), and the global router puts most of the upper tree on M4 and M5, where
the rule now gives single width: the guides of its 11 nets in r21b hold 1,113 um on M4, 820 um on M5, 164 um on
M6 and none on M7. The budget's count of double width on M6 and M7 alone assumed those nets stay
on M6 and M7, which nothing in the flow holds them to. Until r20 the rule was double on every layer up to the
third routing stage, which narrows it and routes the nets again, so the routed tree would have carried the same
cost. It is now seen by every repair from global routing on. The global-route stage's hold repair reached its
buffer limit twice and left -10.7 ps at FF, on scan inputs (``u_tags.corrected_row_q[72]``), which the routed
repair of the third routing stage takes up again.

Hold-buffer count
-----------------

``make check-cells`` counts the buffers that flow/eco.tcl puts ahead of the endpoints left by the routed repair
(``eco_hold_<n>``) besides the resizer's (``hold<n>``). Its bad input of such buffers over the limit
(tests/cases/cell_share_eco_hold_buffers.tcl) was run with ``make check-cells-cases`` on r21's placed database:
with the old name pattern it was not caught (0 hold buffers counted, the target failed), with the new one it was
(13.04% of the area). No final database exists on this machine, so the count was taken on r21b's global-route
database, the latest of the layout's chain (check of 99a9d3e): 10,000 hold buffers, 729.0 um2, 4.19% of the
standard-cell area (limit under 10%), SLVT 8.65% of the cells; clean. That database has no ``eco_hold_`` buffer
yet; the third routing stage adds up to 100.

Open
----

- No routed database of the second pass on this machine: the four routing stages (about 11 hours on 14 threads in
  r18 to r20) and the sign-off are still to run, from r21b's global routes.
- The narrowed rule's cost to the tree (about 80 ps of insertion, 20 ps of skew) against its gain in routing
  (r20) is not settled. Holding the upper tree's nets on M6 and M7 alone would keep both, and is not tried.
- Hold at FF after the global-route stage is -10.7 ps, against +10.0 ps in r17.
