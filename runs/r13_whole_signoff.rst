r13: ``make signoff`` from a clean checkout, with r12's routing check finished beside it
=====================================================================================

A clean checkout of commit f73d696 in an empty build folder ran ``make signoff THREADS=14`` (started 03:03,
flow on 14 threads, the sign-off command on 12). The flow is that of r12 (r12 ran the same scripts at 15
threads), and nothing else shared the machine's memory during the detailed router or the sign-off command.

Layout
------

Every stage repeated r12's figures; only the times differ, since trial sessions of two to six threads shared
the machine during placement, global routing and the first hour of detailed routing:

.. code-block:: text

   stage                    elapsed   result
   synthesis                3.8 min   95,508 cells
   floorplan, macros, grid  9.5 min   macro placement 7.9 min
   global placement        35.5 min
   tree and its repair     19.9 min   SS setup -26.7 ps (TNS -0.11 ns), hold -6.7 ps; FF +164.4 ps, hold -1.4 ps
   global routing           124 min   pin access 7.5 min, router 49.3 min (21 extra iterations), hook 64.4 min;
                                      after its repair SS setup -364.7 ps (TNS -20.3 ns), hold -138.9 ps
   detailed routing         118 min   one iteration, 61,754 violations, peak 33.8 GB
   fill, final, GDS          18 min   design area 79,833 um2, 56%; the flow's own drop 12.10% on VDD

Sign-off run
------------

The sign-off command started at 08:49, 5 h 46 min after the make, and printed, as in r12:

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, bench, coverage, crossings (the first 805 s)

It was stopped with the session, about 35 minutes in. Its routing check had written its net file at 08:52, and
its first tile then waited for one of the twelve slots that the drc windows, the gate-level builds and the timing
sessions held; alone, the same check takes 108 minutes (below). A whole ``make signoff`` thus takes over eight
hours on this machine, more than a working session: the layout's 5 h 45 min and a sign-off run of at least two
hours. The command wrote no report.json, no verdict and no runs/signoff.csv.

Because every stage repeated r12's figures, r12's sign-off run and the routing check below together give a result
for every check on this layout (run record r12): open are slack, electrical, clocks, ir, drc, lvs and routing,
each under its pending row; the rest pass.

The layout stays in its build folder. Each stage's stamp holds the checksum of its inputs, so a ``make signoff``
in a fresh checkout whose flow files are unchanged, with the build folder linked back, goes straight to the
sign-off run. For that, the scan_out buffers of commit af33ebf were taken out of the stitching again until that run
has been made; the floorplan check keeps tracing through a buffer.

Project checks
--------------

The make ran its own checks beside the sign-off command, into build/checks; they repeated r12's figures:

.. code-block:: text

   XPROP PASS: in_credit, rsp_valid and miss_valid known in all 512 cycles after a 4-cycle reset
   clock budget, func slow: flops 546.7 to 751.7 ps, macro pins 572.8 to 684.5 ps
     FAIL insertion 751.7 ps (limit 350) at u_in_port.port_data_q[244]; FAIL skew 205.0 ps (limit 80)
   clock budget, func fast: flops 346.4 to 529.3 ps, macro pins 355.8 to 456.2 ps
     FAIL insertion 529.3 ps; FAIL skew 183.0 ps (shift: the same at both corners)
   hold buffers 7,905, 576.3 um2, 3.31% (limit under 10%); SLVT 7,789 cells, 6.64% (limit 32%): clean

The scan flush was still running when the session ended; on r12's identical netlist it passed (16 chains).

The routing check alone on r12's database
-----------------------------------------

Before r13 reached its sign-off, ``signoff run --only routing -j 1`` ran on r12's final database in r12's
checkout (commit ab103b6), alone, so that the one check that r12 did not finish had a result and a duration:

.. code-block:: text

   OPEN  routing      4 of 47 items passed, 6457 s
         inside: 0 signal nets have a wire or pin wholly outside the die
         opens: 0 of 118167 signal nets open
         fail shorts: 8136 shorts: net27569 to scan_lockup_6_151_q on M2 at 3.958 245.583 um, ...
         fail rules/Lef58EolKeepOut/M2: 13935; M3 2688; M4 2773; M5 1199
         fail rules/Metal_Spacing/M3: 2830; M2 1405; M4 643
         fail rules/Lef58SpacingEndOfLine/M2: 2711; rules/Lef58CutSpacingTable/V3: 891, V4: 765
         (and 35 more rule and layer items)
   figures: wire_length_um 1,907,651; vias 1,556,103; router_violations 42,439

The checker went over the die three times, with three tile sizes, each time in six strips of about 71 um and
each strip in a session of its own of five to seven minutes, one at a time: 108 minutes in all. That sets the
length of a whole sign-off run here.

Trials on r12's databases
-------------------------

Beside r13, stages were run again on copies of r12's databases, each in a session of two threads, to find the
causes of r12's misses. None of them changed r13.

**Global routing with other layer settings** (r12's tree database, the stage's own ``global_route`` with
30 extra congestion iterations, judged on overflowed tiles at every fifth iteration and on timing with the
global routes' parasitics):

.. code-block:: text

   trial  layer adjustment          clock layers  overflowed tiles at 5/10/15/20/25    SS setup / TNS / hold
   base   0.25 on M2 to M7          M4 to M7      554 / 175 / 107 / 8 / 0 (21 iter.)   -314.0 / -90.8 ns / -118.8
   A      M2 0.5, M3 0.4, rest 0.25 M4 to M7      3431 / 1109 / 801 / 568 / 163        overflow after 30, stopped
   B      as A                      M5 to M7      8164 / 3180 / 2244 / 1687 / 222      stopped at iteration 26

The base trial repeated r12's stage figure for figure, so r12's global route ran with the platform's 0.25 on
every layer. Its final usage was 28.0% on M2 and 37.9% on M3 against 12.7% on M6 and 5.6% on M7, and the
router's violations lie on M2 (21,584 of the 44,321 in the route report) and M3 (10,201). Moving demand up
does not help: A and B overflowed six to fifteen times as many tiles and did not converge. The overflow lies
in one patch at the centre of the north half (x 160 to 280 um, y 200 to 310 um, nearly all horizontal), where
the placed cells fill only 17 to 43% of the rows (runs of 40 by 20 um on r12's placement); the patch is short of
horizontal tracks between and above the tag macros, not of room for cells.

The worst setup path at global route (u_issue.l1_header_q[36] to u_tags.l2_candidate[13], -291.0 ps in the
base trial) launches at a clock arrival of 650.6 ps and captures at 515.1 ps: 135 ps of the miss is skew
between two leaves of the tree, and about 250 ps of its delay is one net of the compare band
(place28922 to _112153_, 47 fF).

**The clock tree**, traced on r12's routed database with the sign-off's SS parasitics:

- the tap buffers are reached at 245 to 336 ps, before any local tree. The feeds of the compare spine
  (clock_spine_compare_west and _east) run single width on M4 and M5 for 390 and 400 um of wire, with
  77 ps of wire delay and 234 and 253 ps of slew at their ends; the trunk runs on M5 at double width, not M7.
  With the tree balanced to the latest group's mean (539.7 ps at the tree stage), about 2,000 delay buffers
  lift every other group to it, which sets the insertion delay of 550 to 750 ps.
- the late leaf of the inbound port registers: the port gate's copy at tap 9 (ICGx1, 155 ps of output slew)
  feeds a tree of two levels whose second-level buffer drives 12 port registers spread over 122 by 82 um
  (83.7 fF), 129 ps of wire delay and 387 ps of slew at u_in_port.port_data_q[244]. That leaf is the hold miss
  of -132.7 ps at FF, the port register skew of 141.2 ps and the clock pin slew of 376.9 ps. The tree builder
  clusters small nets by the buffer's load alone ("Sinks will be clustered based on buffer max cap"): 34 leaves
  of r12's tree span over 80 um, nearly all in the inbound port.
- ``-sink_clustering_size 20 -sink_clustering_max_diameter 30`` did not change that leaf (a tree-stage trial:
  still one leaf of 100.4 um average sink wire).

**The tree with long leaves split and the spines at double width** (r12's placement, the tree stage again with
two changes, then global routing as in the base trial): after the tree builder, every leaf whose registers
spanned over 60 um was cut into squares of 30 um, each square's registers behind a BUFx4f of their own (58
leaves, 171 buffers), and the trunk's double width and spacing rule was given to the spine nodes and their feeds
as well. At the tree stage no leaf spanned over 60 um (r12: 34 over 80 um) and timing matched r12's (SS setup
-27.9 ps, hold -10.1 ps; FF hold -1.6 ps). At global route it read worse than the base trial:

.. code-block:: text

   trial  SS setup / TNS           SS hold    FF hold    l2_candidate[13]: launch / capture clock, slack
   base   -314.0 ps / -90.8 ns     -118.8     -114.8     650.6 / 515.1 ps, -291.0 ps
   leaves -372.8 ps / -103.0 ns    -163.1     -153.8     610.9 / 498.0 ps, -365.5 ps

The skew on the worst setup path fell from 135 to 113 ps, but its data path took 95 ps more on other global
routes; the trial's report of the hold endpoints was lost to an error in its script, and a second try was stopped
to give r13's detailed router the machine. The change is not in the flow: it waits for a trial that shows where
the hold misses went.

**Detailed routing continued in steps**: a session that read r12's routed database and ran the router's
single steps (a pass that routes only what is unrouted, then passes that rip up only around markers) was
stopped by the kernel's out-of-memory killer at 22.6 GB in its first pass, beside the other trials, and gave no
figure. Without markers from a pass of its own the router's marker-only passes do nothing (seen in a first try:
six passes of 0 s).
