r14: the whole sign-off run on r13's layout, from a clean checkout
==================================================================

A clean checkout of commit 6be26ac, with its build folder linked to the one that r13's ``make signoff`` had
filled from a clean checkout of f73d696, ran ``make signoff THREADS=14`` (started 10:09, the sign-off command on
12 threads, the project's own checks beside it). Commit 6be26ac changes no stamped flow input against f73d696
(only the floorplan check, which is not a flow stage, and documents), and every stage's stamp holds the
checksum of its inputs, so make rebuilt nothing: the log shows the flow check in both modes, the floorplan check
and the early sign-off run on the placed database, then the sign-off run, and no flow stage. The layout judged is
therefore r13's, which repeated r12's figure for figure (run records r12 and r13).

Verdict
-------

The sign-off command ran from 10:14 to 11:51 (its routing check ended at 5,817 s) and wrote report.json and
runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN llc_slice (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock, size, design, structure, placement, grid, bench, coverage, crossings, equiv, macros, power,
         gatesim, parasitics, corners, mutants, rtl, exceptions, constrained, sdc, goals
   OPEN  lvs          6 of 7 items passed, 1523 s     3106 shorts, VDD to VSS among them
   OPEN  electrical   6 of 13 items passed, 2064 s    slew: 859 pins over at SS, 620 at TT, 560 at FF, both
                                                      modes (worst wire49190/A 0.789 ns, limit 0.32);
                                                      port_buffers: scan_out[15]
   OPEN  slack        33 of 42 items passed, 2077 s
   OPEN  ir           0 of 2 items passed, 2674 s     VDD 6.22% (43.5 mV at u_rank.u_ram.u_macro),
                                                      VSS 5.56% (38.9 mV), limit 3%
   OPEN  drc          3 of 25 items passed, 3545 s    M4 bends 715, M4 spacing 610 and 702, M5 spacing 118,
                                                      M6 bends 47 the most; 152,678 stock markers not judged
   OPEN  clocks       5 of 10 items passed, 3610 s    port skew 141.2 ps at SS (limit 58.8 ps),
                                                      clock pin slew 376.9 ps at TT (limit 60 ps)
   OPEN  routing      4 of 47 items passed, 5817 s    no open of 118,167 nets, none outside the die;
                                                      8,136 shorts; router_violations 42,439

Every open item is on the pending list, so the command exits with OPEN, not FAIL. The figures are r12's to the
last digit:

.. code-block:: text

   mode   corner   setup slack    endpoints missing   hold slack    endpoints missing
   func   SS       -468.9 ps      808 (-40.65 ns)     -126.7 ps     697 (-12.51 ns)
   func   TT       -163.0 ps       11 (-1.12 ns)      -121.6 ps     1,181 (-20.28 ns)
   func   FF        -12.4 ps        1 (-0.01 ns)      -132.7 ps     1,569 (-32.02 ns)
   shift  SS      +4,383.9 ps       0                 -126.7 ps     697
   shift  TT      +4,496.4 ps       0                 -121.6 ps     1,181
   shift  FF      +4,569.2 ps       0                 -132.7 ps     1,569

The worst setup path is u_issue.l1_header_q[36] to u_tags.l2_candidate[13] at SS and TT, and the tags macro's
read data to the same register at FF; the worst hold is u_in_port.port_data_q[252] to
u_in_port.port_data_q[244] (its scan input) at SS and TT, and in_data[244] to u_in_port.port_data_q[244] at FF.
Other figures of the report: 95,486 synthesized cells, 117,308 placed cells, 17,389 um2 of cells, die
463.97 x 314.28 um, 56.0% utilization, 1.908 m of wire and 1,556,103 vias, 199.6 mW (170.6 mW in the macros),
2,773 judged drc markers, 100% of lines and 99.0% of branches, 29 of 30 mutants caught (the survivor at
rank_unit.sv:235, described in the README), control group 20 of 20.

The routing check took 97 minutes inside the whole run against 108 alone (run record r13), since its tiles ran
one at a time on four threads while the other checks used the rest. The whole sign-off on an existing layout
thus takes 1 h 43 min of ``make signoff``.

Project checks
--------------

The make ran its own checks beside the sign-off command, into build/checks:

.. code-block:: text

   SCAN FLUSH PASS: 16 chains (1,235 and 1,236 flops, no mismatch, no unknown), ended 10:31
   XPROP PASS: in_credit, rsp_valid and miss_valid known in all 512 cycles after a 4-cycle reset
   clock budget, func and shift alike, parasitics from 6_final.spef:
     slow: flops 546.7 to 751.7 ps, latches 548.0 to 714.7 ps, macro pins 572.8 to 684.5 ps
           FAIL insertion 751.7 ps (limit 350) at u_in_port.port_data_q[244]; FAIL skew 205.0 ps (limit 80)
     fast: flops 346.4 to 529.3 ps, latches 358.1 to 476.4 ps, macro pins 355.8 to 456.2 ps
           FAIL insertion 529.3 ps; FAIL skew 183.0 ps
   hold buffers 7,905, 576.3 um2, 3.31% (limit under 10%); SLVT 7,789 cells, 6.64% (limit 32%): clean

The make ended with status 1, as it should with open checks and failing clock budgets; the floorplan check
(54.45%, core 459.65 x 309.96 um, 16 chains) and the flow checks before it were clean.

Placed timing of the present flow
---------------------------------

Beside the sign-off run, r13's placed database (3_place.odb with its SDC, the placement estimate of the wires,
ideal clocks, one thread) was timed again, since the placed-timing target was last measured in r09 with an older
flow after placement:

.. code-block:: text

   placed slow: setup -55.9 ps, TNS -278.6 ps, hold 10.8 ps
   placed fast: setup 172.6 ps, TNS 0.0 ps, hold -9.3 ps
   worst at SS: u_data.decoded[292] -55.95, scan_out[1] -24.70, u_data.decoded[314] -18.72,
                u_tags.l2_candidate[7] -16.83, u_tags.l2_candidate[15] -16.80

That is r09's -56.0 ps again, inside the stage's -59 ps, on the flow that r12 to r14 used.

The routed-database repair, tried
---------------------------------

The repair on the routed database (flow/eco.tcl, ``make eco``) had never run. Beside the sign-off run it was
tried up to, not including, its detailed routing, on a copy of r13's 5_2_route.odb in a folder of its own (eight
threads). The flow's own extraction of that database reads:

.. code-block:: text

   routed, before repair, slow: worst setup slack -400.0 ps, total -48107.8 ps, worst hold slack -113.7 ps
   routed, before repair, fast: worst setup slack -56.5 ps, total -75.5 ps, worst hold slack -148.2 ps

(the sign-off's extraction: -468.9 ps, -126.7 ps and -132.7 ps). No repair move got through, in five tries:

.. code-block:: text

   1. as written (SPEF read, global_route -start_incremental, the flow's setup repair):
      ERROR RSZ-0074 Failed to build tree from global routes for pin '_112859_/Y' and net '_050931_'
      at grid (233985, 232275): found route to 1 pins, expected 2 (after RSZ-0075 makeBufferedNet warnings)
   2. estimate_parasitics -placement with the SPEF read over it, no incremental global route:
      Signal 11 in grt::GlobalRouter::addDirtyNet, from odb::dbITerm::disconnect in a pin swap
   3. as 1, with estimate_parasitics -placement under the SPEF, once with the flow's setup repair and once
      without buffering and cloning: ERROR RSZ-0074, the same net, both times
   4. as 2, setup repair by VT swap and sizing alone:
      Signal 11 in grt::GlobalRouter::addDirtyNet, from odb::dbInst::swapMaster in a VT swap

So in this OpenROAD a database loaded after detailed routing cannot be changed by the resizer: without an
incremental global route the global router's database callback crashes at the first change, and with one the
resizer takes the changed nets' parasitics from global routes that the loaded database does not hold complete.
``make eco`` stays outside the layout's chain. Hold, which the global-route stage does not repair, needs a repair
in a session that holds the global routes (the global-route stage itself, whose hold repair took over an hour in
r10) or global routes rebuilt on the routed database first; neither has been tried.

Where the static drop lies
--------------------------

The flow's final report reads 12.10% on VDD, the sign-off 6.22%. OpenROAD's analyze_power_grid was run again on
r13's final database at SS (the flow's SPEF, the locked macro powers of 6, 3 and 2 mW set per macro, the other
cells' power from the flow's default activity, 235 mW in all against the sign-off's 200 mW from the workload;
three threads), writing every node's voltage, in three set-ups:

.. code-block:: text

   feeds                                 M8, M9 straps   VDD average / worst     VSS average / worst
   the flow's pins: every M9 strap       1.6 um          2.6 mV / 76.7 mV        2.3 mV / 73.5 mV
   the 27 + 27 bump sites of             1.6 um          32.4 mV / 97.3 mV       27.6 mV / 91.8 mV
     power.sources, 1.6 um squares
   the same bump sites                   4.0 um          13.8 mV / 81.7 mV       14.1 mV / 80.3 mV
   the same bump sites                   5.6 um          11.5 mV / 79.1 mV       not run

(the supply taken as 0.7 V with the bump sites, as in the sign-off; 0.63 V with the flow's pins). The flow's own
figure feeds the whole length of every M9 strap, since its VDD and VSS pins are the M9 straps, so it sees none of
the spreading from the bumps. With the bump sites every node is at least 18.7 mV down on VDD and the median is
33.0 mV; in the sign-off's own voltages (its run in r14) the VDD nodes lie 15.6 to 43.5 mV down, median 29.4 mV,
and VSS 7.8 to 38.9 mV, median 22.7 mV. The drop is thus spread over the whole die, not local. Widening the M8 and
M9 straps from 1.6 to 4.0 um (added on the final database beside each strap, away from its partner rail, with no
via added) took the VDD average from 32.4 to 13.8 mV and the nodes over 3% of 0.7 V from 346,237 of 348,968 to
42,409: the M8 and M9 straps carry more than half of the drop.

The worst node in this analysis, 76.7 to 97.3 mV on the rails at (155.14, 273.51) um beside the first tag macro
(the wire buffer wire48966), reads 25.1 mV in the sign-off's voltages, below its median: that peak comes from the
power that the flow's default activity gives the cells there, not from the grid.

Straps of 5.6 um gained little over 4.0 um, so the rest of the drop lies below M8. The widened shapes of the trial
break the kit's limit of 2.0 um for M8 and M9 (pdngen: "[ERROR PDN-0107] Width (4.0000 um) specified for layer M8
is greater than maximum width (2.0000 um)" on a first try), so the trial judges conductance only. After it, the
grid (flow/pdn.tcl) gives each rail two 2.0 um straps on M8 and on M9 every 21.6 um (pitch 10.8 um), 1.0 um from
the other rail's, the kit's spacing for wires over 1 um wide: the trial's 4.0 um of metal per rail, with twice the
crossings for vias. The bump sites of power.sources were written again from the new floorplan. No layout has been
built with this grid yet: the sign-off's ir, grid and drc checks judge it on the next one.
