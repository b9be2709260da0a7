r09: the south band held in global placement
============================================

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

.. image:: r09_place.png

The picture is the globally placed database: the band below the data row holds the queues.
