r16: the second pass in the routers, the routed-database repair, and a shallower tree
=====================================================================================

r16 takes r15's tag row, grid and tree (trial S, chains from west to east running north to south) through global
routing with its repairs and into detailed routing with no iteration limit. It ran on this machine on 8 threads from
the flow of commit c50737d, continuing from trial S's database after the tree stage: the stamped inputs of every
stage up to the tree are those of c50737d but for one comment in the synthesis settings, so synthesis, floorplan,
placement and the tree were not run again. Beside it, the routed-database repair was tried on r13's routed database
and a shallower tree (T6) at the tree stage and at global route; those trials ran on 3 and 4 threads beside r16.

Global route
------------

.. code-block:: text

   Took 538 seconds: pin_access
   Took 252 seconds: global_route ... (4 extra congestion iterations, no overflow, 1,888,641 um of wire)
   global route, before repair, slow: worst setup slack -50.0 ps, total -1203.1 ps, worst hold slack -19.6 ps, 91 slew
   global route, before repair, fast: worst setup slack 189.5 ps, total 0.0 ps, worst hold slack -41.8 ps
   Took 503 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   global route, after design repair, slow: worst setup slack -61.3 ps, total -1620.1 ps, 0 slew misses
   Took 77 seconds: repair_timing ... -setup
   global route, after setup repair, slow: worst setup slack 0.1 ps, total 0.0 ps, worst hold slack -19.3 ps
   global route, after setup repair, fast: worst setup slack 189.5 ps, total 0.0 ps, worst hold slack -41.8 ps
   repair_timing ... -hold -max_buffer_percent 2: 1498 endpoints, 2419 hold buffers
   Took 3321 seconds: repair_timing ... -hold
   global route, after hold repair, slow: worst setup slack 0.1 ps, total 0.0 ps, worst hold slack 31.2 ps
   global route, after hold repair, fast: worst setup slack 189.5 ps, total 0.0 ps, worst hold slack 3.6 ps
   Took 145 seconds: repair_design ... (70 nets over 80% of the slew limit, 72 buffers)
   global route, after the last design repair, slow: worst setup slack -34.9 ps, total -371.3 ps, worst hold slack -0.2 ps
   global route, after the last design repair, fast: worst setup slack 189.5 ps, total 0.0 ps, worst hold slack -21.8 ps
   Took 4491 seconds: source flow/after_global_route.tcl

Usage on the global routes: M2 25.7%, M3 34.1%, M4 22.9%, M5 18.4%, M6 11.1%, M7 1.9%, no overflow on any layer.
The stage took 90.9 minutes, 55.4 of them in the hold repair. That repair worked through 1,570 iterations at
about 2.1 s each; its worst endpoint, the scan input of an inbound class-queue register
(``u_in_port.g_class[1].g_entry[2].data_q[150]``), stood at -23.0 ps from the first iteration to the 1,490th and was
met by the 1,520th, so the repair ended with hold met at both corners (+3.6 ps at FF) and 2,419 buffers, short of
its bound.

The last design repair then undid part of it. It buffered 70 nets that stood over 80% of the slew limit (none over
the limit itself), and setup at SS fell from +0.1 to -34.9 ps (TNS -0.37 ns, the data words
``u_data.g_word[*].word_q``) and hold at FF from +3.6 to -21.8 ps. The stage now repairs setup and hold once more
after it (bounded by 1% of the instances); that order has run only in trial T6 below.

Against the gates set before detailed routing:

=================================== =================================== ===================================
Gate                                Bar                                 r16 (flow of c50737d)
=================================== =================================== ===================================
Overflow                            none, a few extra iterations        none, 4 extra iterations
Setup at SS on the global routes    no worse than -30 ps                -34.9 ps (missed)
Hold at SS and FF after the repair  at least 0                          -0.2 and -21.8 ps (missed)
Insertion and skew at SS            at most 320 and 70 ps               579.9 and 180.0 ps (missed)
Port-register skew                  at most 50 ps                       75.8 ps (missed)
=================================== =================================== ===================================

Detailed routing was started all the same, to learn what the router does on this floorplan and how long it takes.

The tree on the global routes
-----------------------------

r15's SPEF of the global routes had left 79 clock nets without parasitics. The cause is a name clash: the tree's
own buffers and their output nets had the same names (``clock_branch``, ``clock_hub_north``, ``clock_macro_5``),
so the SPEF reader took a node such as ``clock_branch:1`` of the net for a pin of the instance and dropped it
(STA-1652). The final stage already renames such instances before extraction, but the global-route stage does
not. For this measurement the 40 nets of r16's global-route database were renamed in a copy and the same renaming
applied to the node names of its SPEF; the planned tree now names its nets apart from its buffers
(``clock_branch_out``).

``make check-clock`` on r16's global routes (func):

========= ================ ================ ============ ========== ===========================
Corner    Flops (ps)       Macro pins (ps)  Insertion    Skew       Port registers about mean
========= ================ ================ ============ ========== ===========================
SS        400.0 - 578.7    457.9 - 579.9    579.9        180.0      75.8 (mean 463.1)
FF        282.0 - 435.4    329.0 - 445.3    445.3        163.4      66.2 (mean 329.1)
========= ================ ================ ============ ========== ===========================

The placement estimate of ``make check-clock`` reads every clock wire with the platform's clock figures (about
51 ohm and 0.14 fF per um). On the same tree it read 464.1 to 733.2 ps (skew 269.2 ps), and an estimate with the
clock wires at single-width M6 read 362.6 to 503.3 ps (skew 154.0 ps): the global routes lie between the two,
nearer the M6 estimate.

The shallower tree, T6
----------------------

The tree stage of r16 was analysed stage by stage on the M6 estimate. The half buffers are reached at 215 ps; the
stock builder then puts its own root buffer and one or two binary levels between each half buffer and the gates
(the gates reached at 288 to 336 ps); a gate copy drives a group spread over a quadrant, so the builder puts 2 to
4 levels below it (4,900 flops at depth 2, 12,500 at depth 3, 600 at depth 4, about 60 ps of spread from depth
alone); one level buffer carries 1,062 plain flops; and each macro clock pin hung beside a leaf buffer up to 84 um
away, with 148 to 165 ps of slew at the pin (728 clock pins over 60 ps). Six trees were built on r16's placed
database, each change from a measured cause; T6 is kept (specification, section "Clocking"):

- register groups of at most 64 registers within 64 um in each half, one gate copy (``ICGx5`` SLVT) or level
  buffer at the centre of each, so that the builder needs only the leaves below it;
- one planned level of group buffers (``BUFx24``, at most 32 loads) above the gates, and a half buffer for every 4
  groups (a single northern half buffer driving 8 groups had 60 ps of output slew against 23 to 36 ps south);
- the builder's buffers that drive only buffers are taken out, so every gate drives its leaves itself, and a
  gate with 6 or more leaves is ``ICGx8DC``;
- macro clock pins get a level buffer driven by the nearest group buffer and a leaf buffer at the pin.

``make check-clock`` at the tree stage (func, SS), both estimates:

===== ================================ ================================ ======================= ==============
Tree  M6 estimate: flops, macros,      Platform estimate: flops,        Setup / hold at SS      Hold buffers
      skew, port spread (ps)           macros, skew, port spread (ps)   after the stage (ps)    at the tree
===== ================================ ================================ ======================= ==============
r16   362.6-503.3, 418.1-516.6,        464.1-733.2, 532.6-701.3,        -52.1 / 27.9            9,101
      154.0, 47.6                      269.2, 112.9
T1    322.9-468.1, 337.2-441.0,        402.8-579.1, 421.6-569.9,        not run                 not run
      145.2, 81.6                      176.3, 106.4
T2    323.9-415.8, 368.1-405.5,        409.6-579.8, 465.8-579.7,        -30.0 / 20.1            6,875
      91.9, 44.1                       170.2, 82.6
T3    330.8-419.4, 375.8-411.5,        420.7-578.6, 473.0-584.1,        -38.6 / 26.8            6,931
      88.6, 36.6                       163.4, 88.6
T4    314.2-407.1, 352.3-398.3,        404.6-558.7, 457.6-563.5,        -44.5 / 20.3            6,580
      93.0, 31.2                       158.9, 63.7
T5    319.4-414.8, 348.3-423.3,        408.9-586.3, 464.0-596.5,        -44.7 / 26.0            7,463
      103.9, 30.6                      187.6, 62.5
T6    322.3-393.3, 342.4-376.3,        410.4-570.7, 455.1-549.5,        -42.7 / 24.4            6,416
      71.0, 28.9                       160.3, 66.2
===== ================================ ================================ ======================= ==============

On the M6 estimate T6 reaches the half buffers at 220 to 222 ps, the group buffers' outputs at 264 to 293 ps, the
gates' outputs at 304 to 359 ps; 2 clock pins are over 60 ps of slew (64.7 ps). It has 579 gates (558 ``ICGx5``,
21 ``ICGx8DC``) against 181, all SLVT. Removing the feed repeater was measured in an analysis run only: 12.5 ps
earlier everywhere on the M6 estimate, but 82 ps of slew at the branch input (231 ps on the platform estimate)
over 217 um, so the repeater stays.

T6 went through the global-route stage (3 threads, beside r16's router), with the stage as now committed: a
second setup and hold repair after the last design repair.

.. code-block:: text

   Took 1659 seconds: pin_access
   Took 337 seconds: global_route ... (8 extra congestion iterations, no overflow)
   global route, before repair, slow: worst setup slack -58.3 ps, total -952.9 ps, worst hold slack -14.7 ps, 124 slew
   global route, before repair, fast: worst setup slack 186.2 ps, total 0.0 ps, worst hold slack -40.2 ps
   Took 481 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   global route, after design repair, slow: worst setup slack -77.6 ps, total -933.5 ps, worst hold slack 4.3 ps
   Took 91 seconds: repair_timing ... -setup
   global route, after setup repair, slow: worst setup slack 1.1 ps, total 0.0 ps, worst hold slack 4.3 ps
   global route, after setup repair, fast: worst setup slack 173.3 ps, total 0.0 ps, worst hold slack -33.8 ps
   repair_timing ... -hold -max_buffer_percent 2: 1351 endpoints, 1416 hold buffers
   Took 1904 seconds: repair_timing ... -hold
   global route, after the last design repair, slow: worst setup slack -28.4 ps, total -226.5 ps, worst hold slack 24.6 ps
   global route, after the last design repair, fast: worst setup slack 162.0 ps, total 0.0 ps, worst hold slack 8.3 ps
   Took 39 seconds: repair_timing ... -setup
   Took 34 seconds: repair_timing ... -hold -max_buffer_percent 1
   global route, after the second setup and hold repair, slow: worst setup slack 0.1 ps, total 0.0 ps, worst hold slack 24.6 ps, 2 slew
   global route, after the second setup and hold repair, fast: worst setup slack 162.0 ps, total 0.0 ps, worst hold slack 10.0 ps
   Took 3174 seconds: source flow/after_global_route.tcl

The hold repair took 32 minutes and 1,416 buffers against r16's 55 minutes and 2,419; from its 330th iteration to
its 1,350th its total stood at -7.5 ps with the worst endpoint an MSHR partition register's scan input
(``u_mshr.g_entry[8].entry_partition_q[8]``, -6.8 ps), whose clock pin is the latest of the die, while it went on
adding one buffer an iteration; it then ended met. Two pins stand over the slew limit at the end (the last
design repair left one).

``make check-clock`` on T6's global routes (func); the global-route stage names the tree's nets apart from its
buffers now, so the SPEF reads whole:

========= ================ ================ ============ ========== ===========================
Corner    Flops (ps)       Macro pins (ps)  Insertion    Skew       Port registers about mean
========= ================ ================ ============ ========== ===========================
SS        355.5 - 480.4    382.3 - 445.5    480.4        124.9      45.9 (mean 398.5)
FF        253.1 - 370.5    278.7 - 339.4    370.5        117.4      42.3 (mean 287.6)
========= ================ ================ ============ ========== ===========================

At SS the flops' quantiles are 368.9 ps (1%), 373.0 (5%), 404.8 (median), 437.8 (95%) and 451.7 ps (99%). The
latest are three partition registers of MSHR entry 8 (473 to 480 ps) and the data words of macros 1 and 2 (464 to
467 ps), the earliest the response queue's push registers (355 to 361 ps).

Mode ``shift`` reads the same figures at both corners. The latest register's clock path at SS on the global routes:

.. code-block:: text

   Fanout  Cap(fF) Slew  Delay  Time
        1    25.0  21.3   27.4   37.7  clock_root/Y (BUFx24)
        1    18.8  21.1   48.9   86.6  clock_feed/Y (BUFx24)
        2    45.1  37.0   43.3  129.9  clock_branch/Y (BUFx24)
        4    55.7  42.4   60.8  190.7  clock_hub_north/Y (BUFx24)
        4    41.3  29.1   60.0  250.7  clock_north_west/Y (BUFx24)
       31   121.5  81.9   84.4  335.0  clock_north_west_group_0/Y (BUFx24)
        2    10.2  34.5   94.3  429.3  u_mshr.g_entry[8].u_gate.u_icg_copy_2/GCLK (ICGx5)
        6    21.9  19.7   26.4  455.7  clkbuf_1_1__f_u_mshr.g_entry[8].entry_clk_copy_2/Y (BUFx16f)
                   76.2   24.7  480.4  u_mshr.g_entry[8].entry_partition_q[8]$_DFFE_PP_/CLK

The group buffers gather their 32 loads by count alone, with no bound on their span, so this one drives 121.5 fF:
82 ps of slew at the gate's clock pin, which then takes 94 ps. Each upper stage takes 43 to 61 ps on the global
routes. Bounding each group's span and load, and fewer or stronger upper stages, are the next steps.

A trial after it (T7) bounded each group buffer to 16 loads within 60 um (50 group buffers against 24). Its first
run stopped at the tree stage's legality check: the fifth side-by-side half buffer of the north-west half, a firm
cell, stood on a tap cell (DPL-0033). Firm clock buffers now step along their row past taps and other firm cells
(no cell of T6 moved by it). At the tree stage T7 read 307.9 to 388.4 ps, skew 80.5 ps on the M6 estimate and 402.9
to 559.0 ps, skew 156.2 ps on the platform's, with setup -38.6 ps and 7,154 hold buffers, against T6's 322.3 to
393.3 ps (71.0), 410.4 to 570.7 ps (160.3), -42.7 ps and 6,416: 5 to 12 ps less insertion for more skew on the M6
estimate and more hold buffers, so the group bound was not kept and T7 was not routed.

Against the gates set before detailed routing:

=================================== =================================== ================== ==================
Gate                                Bar                                 r16 (c50737d)      T6
=================================== =================================== ================== ==================
Overflow                            none, a few extra iterations        none, 4            none, 8
Setup at SS on the global routes    no worse than -30 ps                -34.9 ps           +0.1 ps
Hold at SS and FF after the repair  at least 0                          -0.2, -21.8 ps     +24.6, +10.0 ps
Insertion and skew at SS            at most 320 and 70 ps               579.9, 180.0 ps    480.4, 124.9 ps
Port-register skew                  at most 50 ps                       75.8 ps            45.9 ps
Stage time (after pin access)       part of 6 hours                     75 min (8 thr.)    53 min (3 thr.)
=================================== =================================== ================== ==================

``make check-cells`` on T6's global-route database: 113,717 standard cells, hold buffers 3.31% of their area (7,852
from the tree stage and this stage together), SLVT 8.81% of the cells (10.23% of the area), against 10% and 32%.

T6 meets the timing, hold and port-register gates and still misses insertion by 160 ps and skew by 55 ps: the
upper tree takes about 220 ps to the half buffers where the budget allows 170, and the last 10% of the flops
spread the skew from 65 to 125 ps.

Routed-database repair
----------------------

``make eco`` (flow/eco.tcl) was taken apart on r13's routed database (``5_2_route.odb``, the only routed one; its
router had been held to one iteration, so it is dirty), with OpenROAD 26Q2 on 4 threads.

- Instances that share a net's name made the SPEF reader drop those nets' nodes (over 1,000 STA-1652 warnings;
  -400.0 ps setup at SS). With the final stage's renaming first, the stage reads -468.9 ps setup and -126.7 ps hold
  at SS, the sign-off's figures.
- Without the incremental global router the resizer's first change crashes OpenROAD. The smallest sequence found
  is four commands on that database: ``load_design 5_2_route.odb 5_1_grt.sdc``, ``set_propagated_clock
  [all_clocks]``, ``read_spef`` of its extraction, ``repair_timing -setup``: Signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbITerm::disconnect`` (a pin swap) or from
  ``odb::dbInst::swapMaster`` (a size-up, with pin swaps skipped). Hold repair alone did not crash (248 buffers).
- With the incremental router started, its routes are the guides stored in the database, and 29,908 of 118,167
  nets have a pin centre outside them, one routing cell beyond the net's last guide. The setup repair stops
  at the first move on such a net (RSZ-0074, after nine pin swaps on r13); a full global route first routes no net
  (every net has wires), and reading the global router's own guide file stops the same way.
- Hold repair under the incremental router works: capped at 0.1% of the instances it added 125 buffers, and 100
  more ahead of leftover endpoints, taking hold at SS from -126.7 to -37.2 ps on the changed nets' estimate;
  legalizing with unchanged cells locked moved 250 cells by at most 4.3 um, in 7.5 minutes in all.
- The detailed router on the changed database did not finish: its pin access took about 20 minutes and its track
  assignment covered the whole block, and with one iteration allowed it stopped at DRT-1231 (a pin without access
  point) on a register whose net had not been touched; r13's dirty routing may be the cause, which is not shown.

The stage keeps these steps (setup under ``catch``, so that RSZ-0074 ends the setup repair and not the stage), but
it has not run to a routed result, and it cannot repair setup on a routed database in this OpenROAD.

Static drop on the new floorplan
--------------------------------

The project's own analysis (OpenROAD's analyze_power_grid at the 27 bump sites of each rail, the macros at the
specification's powers, 177 mW in all, as in run record r15) on r16's placed database, the first with the new tag
row and the new grid together: VDD 22.1 mV worst, 6.9 mV average; VSS 24.6 mV worst, 8.6 mV average. r15 read
24.5 and 25.9 mV worst for the new grid on r13's placement. By the ratio of this analysis to the sign-off's on r13's
layout (1.33) that stands for about 16.6 and 18.5 mV (2.4% and 2.6% of 0.70 V) at sign-off, against 3%; the
sign-off's ir has not read it.

Detailed routing
----------------

The router started on r16's global routes (earlier tree, with the 2,419 hold buffers of its global-route stage) on 8
threads, with no iteration limit. Pin access took 9.9 minutes. Its first iteration (iteration 0) took 2 h 3.5 min,
peaked at 34.0 GB and left 50,162 violations (r12's one iteration on the old floorplan: 61,754 on 15 threads in 86.7
minutes), with 1,676,041 um of wire and 1,427,196 vias:

============== ====== ====== ====== ====== ====== ====== ====== ====== ======
Violation      M1     M2     M3     V3     M4     V4     M5     M6     others
============== ====== ====== ====== ====== ====== ====== ====== ====== ======
eolKeepOut     0      13,515 2,205  0      1,839  0      129    24     0
Recheck        39     6,382  4,527  0      1,481  0      344    74     5
Short          0      5,400  1,491  43     1,010  61     309    267    293
Metal spacing  69     1,221  2,854  0      1,114  0      306    74     26
EOL            0      2,703  640    0      379    0      32     7      0
Cut spacing    0      0      0      655    0      461    0      0      120
Rect only      0      3      8      0      33     0      18     0      0
============== ====== ====== ====== ====== ====== ====== ====== ====== ======

One corner spacing marker on M2 completes the count. Most of them lie on M2 (29,225), the layer of the cells' pins,
as on the first floorplan, though the global routes used only 25.7% of M2 and nowhere overflowed.

The second iteration (iteration 1) reroutes every window again. It reached 10% at 14 minutes and 40% at 63
minutes, with 44,568 violations at 20%, 37,405 at 30% and 32,358 at 40%, so it would take about 2 h 40 min. The
run was stopped there, at the end of the working time, with about 5 hours spent in the routers and no routed
database written. On this floorplan and 8 threads the router alone would thus take longer than the six hours that
the whole ``make signoff`` may take; its first iteration's markers lie mostly on M2 (end-of-line keep-outs, shorts
and rechecks), where the global routes used a quarter of the capacity. What to change first (cell padding at
detailed placement, M2 capacity at global route, or all 15 cores for the router) is to be judged on the router's
first iteration, which has not been done.

Not run
-------

No routed database of the second pass exists, so the sign-off (routing, drc, lvs, ir, power, slack, clocks,
electrical), ``make check-clock`` on extracted wires, the hand-off views and their check, the insertion table and
the whole ``make signoff`` time are not measured on it. T6 has not been detail-routed; the new gate cell
``ICGx8DC`` has not been through LVS or the equivalence check. The routed-database repair has not run to a routed
result.
