r08: response slot returned a cycle later
=========================================

Commit 3058ec8 was cloned afresh and carried through placement and ``make check-place`` on 8 threads. Against
r07 it registers the response queue's freed slot before it reaches the issue logic's counter, and places each
lockup latch beside the flop that launches into it. ``make check-place`` passed: both flow checks and the
floorplan check clean (utilization 54.29%, chains of 1,235 and 1,236 flops), the early sign-off run PASS. The
function group (lock, design, bench, coverage, mutants) passed on the same RTL: 100% of lines, 99.0% of
branches, 29 of 30 mutants and 20 of 20 control mutants caught, 500.0 lines per 1000 cycles, 5 cycles of latency.

================================== ========================== ==========================
Figure                             r07 (02de64a)              r08 (3058ec8)
================================== ========================== ==========================
Scan flops, lockup latches         19,766, 392                19,767, 445
Worst slack slow, buffered         -213.0 ps                  -239.6 ps
TNS slow, buffered                 -3.27 ns                   -7.86 ns
Failing endpoints, buffered        35                         130
================================== ========================== ==========================

.. code-block:: text

   failing endpoints after buffering, by register family (count, worst slack in ps)
   u_rsp_queue.header[*]$_DFF_P_/D                31   -239.6
   u_rsp_queue.data[*]$_DFF_P_/D                  37   -193.6
   u_data.g_word[*].word_q[*]$_DFF_P_/D           32    -87.9
   u_rsp_queue.empty_q$_SDFF_PN1_/D                1    -69.5
   u_miss_queue.header[*]$_DFF_P_/D               20    -58.9

The issue counter and the queue's credit and count registers left the failing list, so the combinational slot
return was one cause. What remains is the queue's output selection itself. In the worst path the head index
register stands in the compare band (y = 227 um), the entry multiplexer's gates at the north edge (y = 303 to
311 um), among the entry registers, which the placer keeps near the issue logic that fills them, and the output
register to the south again. The entries are loaded from a push register that is meant to sit in the south band,
but nothing holds the entries there. The next change is to place the queue's entries and push register in the
south band (a region for the response and miss queues) or to select the head entry a cycle ahead into a register
at the south edge. The word registers beside the data macros (-87.9 ps) now take the decoded line late in L3,
which the same placement of the south band affects.

This run was not carried past placement.
