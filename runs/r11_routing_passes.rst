r11: detailed routing of r10's global route, with the router's iterations capped
================================================================================

The ``make signoff`` of r10 was resumed in the same clean checkout (commit 9b8701e with the bench of a5ed91c), from
its global-routed database, with the router's iteration limit and the antenna rounds after routing given on the
command line (``DETAILED_ROUTE_END_ITERATION``, ``SKIP_ANTENNA_REPAIR_POST_DRT=1``); flow/route.mk holds the last
attempt's settings from commit 88beb63. Placement, tree and global route are r10's.

Three attempts
--------------

``DETAILED_ROUTE_END_ITERATION=3``, 14 threads: stopped at 90% of the first iteration (73 min). By the
router's schedule its first three iterations each rip up and reroute every net of their windows, with only the
window offset changed, so that three of them would not have ended, nor the sign-off run behind them, within the working day.

``DETAILED_ROUTE_END_ITERATION=1``, 15 threads: the first iteration ended after 79.3 min (peak 32.9 GB) with the
same 53,630 violations as r10 on 8 threads, so the router repeats across thread counts. The limit counts from zero:
the router then began a second iteration, which reached its first tenth in 8.7 min against 3.6 min for the first,
and it was stopped.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53630.
   [INFO DRT-0267] cpu time = 17:45:33, elapsed time = 01:19:18, memory = 28393.21 (MB), peak = 32854.61 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 53630 violations.
       elapsed time = 00:08:43, memory = 31729.06 (MB).

``DETAILED_ROUTE_END_ITERATION=0``, 15 threads: one iteration, 77.1 min for the whole step (peak 33.0 GB), the
same 53,630 violations, and the check after it found no antenna violation (``ANT-0002 Found 0 net violations``).
Fill cells, the final database, extraction and the GDS followed in 14 min, 11.7 of them in the final report.

.. code-block:: text

   Elapsed time: 1:17:07[h:]min:sec. CPU time: user 59793.16 sys 1296.63 (1320%). Peak memory: 32988384KB.
   Design area 79848 um^2 56% utilization.

The make was then stopped before its sign-off run, which could not have ended within the working day; groups of
the sign-off were run on their own (below). No whole sign-off run exists, and runs/signoff.csv is not written.

Where the router's violations lie
---------------------------------

The route report lists 43,031 markers (the router's own count after its last check is 53,630). In bands of 25 um from the die's
bottom edge, against the standard-cell density of each band (cell area over row area outside the macros, from
5_2_route.odb), they lie as follows:

.. code-block:: text

   y (um)     markers   cell density
   300-325      2,842      11.3%
   275-300      5,138      22.5%
   250-275      4,093      21.3%
   225-250     13,012      40.1%     compare band
   200-225      7,630      31.8%
    50-200         26       -        data row (channels only)
    25-50       3,733      22.6%
     0-25       6,557      30.6%     south band

Along the compare band they spread evenly in x (1,000 to 2,150 per 50 um). The densest band carries the most
markers, but no band is dense by the usual measure, so the cell count (112,617 standard cells, 95,508 before the
tree) and the pin density of the logic, more than local crowding, set the router's work. Most markers are M2
end-of-line keep-outs, shorts and spacing in the compare and tag bands. The power grid's M2 rails, joined to the
M5 straps every 5.4 um, put a via stack through M3 and M4 at each crossing, which takes tracks from the same
layers; its share of the markers was not measured.

Timing on the routed database
-----------------------------

Timed in sessions of its own, one mode and one corner a session, with the flow's extracted 6_final.spef and the
sign-off SDC of each mode with the tree built (propagated clocks):

.. code-block:: text

   ROUTED func slow: setup -319.8 ps, TNS -97293.1 ps, hold -23.8 ps, hold TNS -638.0 ps
   ROUTED func slow: 1685 setup endpoints and 95 hold endpoints below zero
   ROUTED func fast: setup 143.0 ps, TNS 0.0 ps, hold -83.5 ps, hold TNS -2992.5 ps
   ROUTED func fast: 0 setup endpoints and 401 hold endpoints below zero
   ROUTED shift slow: setup 4616.1 ps, TNS 0.0 ps, hold 7.5 ps, hold TNS 0.0 ps
   ROUTED shift fast: setup 4758.4 ps, TNS 0.0 ps, hold -10.4 ps, hold TNS -35.0 ps

The worst setup path runs from ``u_issue.l2_writeback_q`` to the enable of a tag row clock gate copy
(``u_tags.u_row_gate.u_icg_tap_8``). Its data take 1,165 ps, with single gates driving long routed wires (an AND3x1
238 ps, an AND3x2 195 ps, 205 ps of wire into the gate's enable), and the clock reaches the launching flop at
541 ps, through six delay buffers after its tap, but the capturing gate at 372 ps, which costs 169 ps:

.. code-block:: text

    49.0  270.8 ^ clock_tap_5_cell/Y (BUFx12f_ASAP7_75t_L)
    24.7  295.5 ^ clock_delay35829_cell/Y (BUFx2_ASAP7_75t_R)
   ...
     2.0  541.4 ^ u_issue.l2_writeback_q$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   238.3  962.5 ^ _088450_/Y (AND3x1_ASAP7_75t_R)
   194.6 1501.2 ^ _159693_/Y (AND3x2_ASAP7_75t_SL)
   204.9 1706.1 ^ u_tags.u_row_gate.u_icg_tap_8/ENA (ICGx1_ASAP7_75t_R)
     0.1 1548.4 ^ u_tags.u_row_gate.u_icg_tap_8/CLK (ICGx1_ASAP7_75t_R)
  -133.3 1386.4   library setup time
          -319.8   slack (VIOLATED)

The worst holds at FF are inbound data ports into ``u_in_port.port_data_q`` (-83.5, -70.3, -67.7 ps), whose
budgets follow the clock's mean arrival. At SS, after the clock gate paths, the worst are the data macros' outputs
into ``u_data.decoded`` (-23.8 ps) and an inbound data port (-23.1 ps). Global routing ran without the flow's
repair rounds and no repair has run on the routed database (``make eco`` is unrun), so these are the figures
before any repair after the tree.

Static drop from the flow's final report (its own power grid analysis, with its default sources and activity; not
the sign-off's bump sites): VDD 4.12%, VSS 4.29% worst case at 0.63 V, against the limit of 3% per rail.

The project's own checks on it
------------------------------

Cell shares (``make check-cells`` on 6_final.odb): 112,617 standard cells of 17,404.8 um2; hold buffers 4,722,
1.98% of the area (limit under 10%); SLVT 7,282 cells, 6.47% (limit 32%); clean.

The clock budget (``make check-clock``) at first stopped on its own parasitics check: six tap buffers' output nets
(``clock_tap_12`` and ``clock_tap_15`` to ``clock_tap_18`` among them) drive nothing, since no register chose their
tap, and have no wire to extract. The check now notes clock nets without any load and fails only on a loaded one
without parasitics; a new bad input removes the trunk's parasitics from the SPEF.

The clock budget on the routed database (``make check-clock`` with the final database and SPEF, with the check of
4f608ea):

.. code-block:: text

   func slow: flops 504.9 to 628.9 ps, macro pins 282.1 to 560.8 ps; insertion 628.9 ps, skew 346.8 ps
   func fast: flops 323.6 to 440.6 ps, macro pins 202.7 to 363.7 ps; insertion 440.6 ps, skew 238.0 ps
   shift slow: the same figures as func slow
   shift fast: the same figures as func fast

The latest sink is the inbound port register ``u_in_port.port_data_q[97]``, the earliest the clock pin of the data
macro of word 12: the balancing of r10's tree (run record r10) still hangs words 12 to 15 on a tap that arrives
early. The limits are 350 ps of insertion and 80 ps of skew.

Sign-off groups on their own
----------------------------

With the whole run out of reach, three parts of the sign-off were run on the final database and GDS, each with its
own ``--out``, side by side (run r10's checkout, whose pending list is older than this record):

.. code-block:: text

   signoff run signoff/llc_slice.toml --only corners,parasitics,slack,clocks,electrical -j 6
   PASS  parasitics   3 of 3 items passed, 697 s
   FAIL  electrical   0 of 13 items passed, 697 s
         fail slew/func/SS: 2611 pins over; worst u_rsp_queue.g_entry[1].u_gate.u_icg_tap_19/SE 3.744 ns (at most 0.32)
         fail capacitance/func/SS: 20 pins over; worst _152690_/Y 87.01 fF (at most 46.08)
   OPEN  slack        34 of 42 items passed, 702 s
         fail setup/func/SS: -0.31976 ns, u_issue.l2_writeback_q$_DFFE_PP_/QN to u_tags.u_row_gate.u_icg_tap_8/ENA; 1684 of 42562 endpoints miss, by 97.29 ns in all
         fail hold/func/SS: -0.03557 ns, in_data[109] to u_in_port.port_data_q[109]$_DFF_P_/D; 98 of 42561 endpoints miss
         fail setup/func/TT: -0.013382 ns; 2 of 42562 endpoints miss
         fail hold/func/TT: -0.046398 ns; 41 of 42561 endpoints miss
         fail hold/func/FF: -0.068428 ns, in_data[97] to u_in_port.port_data_q[97]$_DFF_P_/D; 167 of 42561 endpoints miss, by 1.07 ns in all
         fail hold/shift/SS, TT, FF: -0.03557, -0.046398, -0.067362 ns (98, 41 and 160 endpoints)
   PASS  corners      11 of 11 items passed, 702 s
   FAIL  clocks       5 of 10 items passed, 1624 s
         fail port_skew/func/SS/clk: 0.08342 ns (at most 0.0588), u_in_port.port_data_q[97]$_DFF_P_/CLK at 0.5855, mean 0.5021; 4 of 1033 port registers over
         fail slew/func/TT: 300.44 ps (at most 60), u_in_port.port_data_q[97]$_DFF_P_/CLK; 164 of 20214 pins over
         fail port_skew/func/TT/clk and func/FF/clk: 0.081655 and 0.080878 ns; slew/shift/TT as func
   SIGNOFF FAIL llc_slice (not signed off): 2 passed; failed: clocks, electrical; open: slack

   signoff run signoff/llc_slice.toml --only placement,macros,grid,routing,antenna -j 3
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  macros       15 of 15 items passed, 1065 s
   (routing had not ended after 30 min, checking the layout tile by tile, and was stopped)

   signoff run signoff/llc_slice.toml --only drc,lvs -j 3
   OPEN  lvs          6 of 7 items passed, 479 s
         fail shorts: 2901 shorts: ..., VDD to VSS to _000029_ to _000033_, ...
   (drc stopped after 26 of its 301 windows, 14 min at 3 in parallel, about three hours short of its end)

The sign-off's setup figure at SS equals the project's own timing session above (-319.8 ps). The slew misses lie
on the scan enable pins of the clock gates' copies, which the tree's plan wires to the original gate's enable nets
across the die, and on long data nets: no design repair ran after global routing (its repair rounds are skipped in
the flow) or on the routed database.

The 26 finished DRC windows hold 22,471 markers. The largest classes are via rules on the power grid's layers,
where no signal is routed above M7: V5.M6.AUX.2 4,805, V4.M5.AUX.2 4,222, V7.M8.AUX.2 3,570, then M4.S.5 2,588,
V2.M3.AUX.2 2,164, LIG.S.4-5 1,259 and V6.M7.AUX.2 595. The grid's vias between M7 and M8, and between M4 and M6,
are the first thing to read in the deck's rules before the next full pass.
