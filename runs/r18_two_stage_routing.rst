r18: detailed routing in two stages, the second resumed on the first one's routes
=================================================================================

The detailed router keeps nothing between runs: a second ``detailed_route`` on a routed database routes every
window again from its first iteration (run record r17). On this design its whole run is estimated at about six
hours on 14 threads, more than a working session holds once the stages before it have run, and a session's end
stops every run, so no routed database of the second pass could be made. r18 splits detailed routing into two
stages of the flow, each redone only when its own inputs change (flow/flow.mk):

- ``make route-first``: the stock stage with the router's first two iterations, 0 and 1
  (``DETAILED_ROUTE_END_ITERATION = 1``, flow/route.mk); the first routes every net, the second every window again.
  Its database is kept as ``5_2_route_first.odb``.
- ``make route``: the router resumed on those routes (flow/route_resume.tcl, flow/route_steps.tcl), with
  ``detailed_route -single_step_dr`` and one ``drt::detailed_route_step_drt`` per step: a first step in ripup mode 3,
  which keeps the routes and finds the violations, then steps in ripup mode 0, which route again only the nets of
  the windows that hold violations, until none is left or 40 steps have run; then the fill cells.

The step interface is OpenROAD's own (``-single_step_dr`` is not in the command's help; the command's own Tcl says
that it is meant for algorithm development). The stock router's arguments for its later iterations are not printed by
the tool, so those of the resumed steps are the project's: a check step in windows of 28 global-routing cells, then
windows of 7 cells moved by one cell each step, 8 maze passes, violation and marker costs 8 and 32, doubled every
seventh step.

Resuming, measured
------------------

On the kit's small example (gcd, 2 threads), a database left with violations by one iteration was resumed: the first
step found 13 violations in 17 CPU seconds and the next step ended at 0, with the wire as before (763 um). The
router's own check (``drt::check_drc``) found the same two corner-spacing markers on it as on the stock router's
result from the same start.

On window n40 of r17 (x 180 to 220 um, y 260 to 300 um, 4,910 instances; M2 0.65, M3 0.5, 0.15 above, as the flow),
the stock router was run for three iterations (-droute_end_iter 2) on 2 threads and resumed on 1 thread:

.. code-block:: text

   stock, 2 threads:    iteration 0            1,242 violations  21.4 CPU min
                        iteration 1              206             27.9
                        iteration 2              145             19.3
   resumed, 1 thread:   pin access                                3.4 CPU min
                        check step (mode 3, windows of 7)   198  22.1
                        step 1 (offset 0)                    15  18.2
                        step 2 (offset -1)                    0   1.8
                        in all 2,731 s

The stock router went on from 145 to 8 and then 0 in two more iterations, at about 13 CPU minutes (run record r17).
The resumed router thus ends clean, but costs about one iteration more than the stock one would: its check step
builds every window again to find the violations. It leaves the routes as they were (28,449 um of wire and 50,524
vias before and after it). Its cost follows the window size, not the maze passes, and the violations found do
not change with either:

========================================== ============ ==============
Check step (1 thread, the same database)   Violations   Time
========================================== ============ ==============
windows of 7 cells, 8 maze passes          198          1,324 s
windows of 7 cells, 1 maze pass            not ended    stopped at 80% after 16.6 min, as fast as the first
windows of 14 cells, 1 maze pass           198          769 s
windows of 28 cells, 1 maze pass           198          471 s
========================================== ============ ==============

The flow's check step uses windows of 28 cells.

The same from the stage's own starting point, the stock router's iterations 0 and 1 (-droute_end_iter 1, 1
thread: 1,242 and 206 violations, 19.3 and 26.3 CPU minutes), resumed with the flow's script on 1 thread:

.. code-block:: text

   pin access                                  about 200 s
   check step (mode 3, windows of 28)   254    548 s
   step 1 (offset 0)                     18    1,288 s
   step 2 (offset -1)                     5    88 s
   step 3 (offset -2)                     5    6 s
   step 4 (offset -3)                     0    596 s
   in all 2,707 s (2,648 s of CPU)

The stock router's own iterations 2 to 4 from the same routes took about 35 CPU minutes on this window (run record
r17: 21.9, 12.5 and the last), so the second stage costs about 1.2 times what the rest of the stock run would;
both end clean. Read against the whole design, whose stock iterations 2 onwards are estimated at about 2.4 hours
on 14 threads from the window's ratios, the second stage would take about 3 hours, with its pin access; that
is an estimate, not a run.

Other measurements on the windows
---------------------------------

Own schedule without the second all-window iteration (window n40, M2 0.9, 3 threads beside the stock run): a
first step with the project's guess of the stock arguments left 2,670 violations in 26.8 CPU minutes (the stock
first iteration 1,070 in 25.1), and a step in ripup mode 0 from there took 39.4 CPU minutes to reach 709 (the stock
second iteration 139 in 33.0). The stock schedule's first two iterations are kept as they are.

Lower cell density (window n40's 4,910 instances moved apart about the window's centre by 1.25 and 1.5 into windows
of 50 and 60 um cut from the same place, legalized, then global and detailed routing with M2 0.9, M3 0.5, 0.15
above, 3 threads each, side by side):

============================ ============== ============== ================== ===============
Spread                       Global wire    Violations     First iteration    Cell density
============================ ============== ============== ================== ===============
as placed (40 um)            37,104 um      1,070          25.1 CPU min       as placed
1.25 (50 um)                 44,627 um      995            20.7               0.64 of it
1.5 (60 um)                  51,883 um      790            23.9               0.44 of it
============================ ============== ============== ================== ===============

The first iteration costs about the same at every spread, as it routes every net, while the wire grows by 20 and
40%; the violations left fall by 7 and 26%. The later iterations were not run. A lower placement density would
lower the later iterations' work somewhat, not the first two's, and costs wire; it is not taken.

M2 at 0.9 through the global-route stage
----------------------------------------

The global-route stage with M2 reserved at 0.9 (M3 0.5, M4 to M7 0.15; r17's setting has M2 at 0.65) was run in a
clone on T6's tree-stage database, as r17 was, on 8 threads; from 11:00 it ran at the lowest priority or stopped
beside the detailed router, so its times after that are not comparable:

.. code-block:: text

   Took 869 seconds: pin_access
   Took 733 seconds: global_route ... (10 extra congestion iterations, no overflow, 1,912,168 um)
   global route, before repair, slow: worst setup slack -65.6 ps, total -2058.8 ps, worst hold slack -89.8 ps, 86 slew
   global route, before repair, fast: worst setup slack 156.5 ps, total 0.0 ps, worst hold slack -147.0 ps
   Took 339 seconds: repair_design ... (272 buffers in 177 nets)
   global route, after design repair, slow: worst setup slack -59.4 ps, worst hold slack -20.9 ps
   global route, after design repair, fast: worst hold slack -58.0 ps
   Took 112 seconds: repair_timing ... -setup
   global route, after setup repair, slow: worst setup slack 1.0 ps, total 0.0 ps
   repair_timing ... -hold: 2,973 endpoints (r17: 1,737), TNS -11,710.8 ps at the 10 ps margin;
       the worst endpoint, the scan input of u_tags.corrected_row_q[72], stood at -31.9 ps from iteration 40 on,
       2,374 hold buffers, RSZ-0064 (not every check repaired within the margin)
   global route, after hold repair, slow: worst setup slack 0.2 ps, worst hold slack 4.1 ps
   global route, after hold repair, fast: worst hold slack -32.5 ps
   global route, after the last design repair, slow: worst setup slack -24.3 ps, total -71.3 ps, worst hold 4.1 ps
   repair_timing ... -setup (32 s), then repair_timing ... -hold -max_buffer_percent 1: 948 endpoints (r17: 16);
       stopped there at 14:43

Usage of the global routes: M2 40.2%, M3 38.0%, M4 33.0%, M5 24.5%, M6 15.0%, M7 3.9%. Setup before repair is 25 ps
better than r17's, but the hold repair had 1.7 times the endpoints to treat, left -32.5 ps at FF where r17's left
+10.0 ps, and its second round had 948 endpoints against r17's 16. The setting is not taken into the flow; its
whole stage was not measured, and the cause of the larger hold misses (more vias and wire on the short scan
paths, by the figures above) is not traced.

Detailed routing of r17's global routes, first stage
----------------------------------------------------

``make route-first FLOW_THREADS=14`` in the working checkout on r17's global-route database (its stamped inputs
are those of r17 but for flow/route.mk and flow/flow.mk), 11:06 to 14:40:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41164.            (iteration 0)
   [INFO DRT-0267] cpu time = 17:51:35, elapsed time = 01:24:10, memory = 31183.11 (MB), peak = 35476.64 (MB)
   [INFO DRT-0199]   Number of violations = 5562.             (iteration 1)
   [INFO DRT-0267] cpu time = 25:45:37, elapsed time = 01:58:54, memory = 32265.14 (MB), peak = 37598.10 (MB)
   Took 12798 seconds: detailed_route ... -droute_end_iter 1 -verbose 1 -drc_report_iter_step 5
   5_2_route                      12862          37598      (elapsed s, peak MB)

Iteration 0 repeated r17's count exactly (41,164) in 84.2 minutes. Iteration 1 took 118.9 minutes, 1.41 times
iteration 0, as the windows had foretold (1.1 to 1.5), and left 5,562 violations: by layer M2 2,396, M3 1,389,
M4 1,033, V3 223, M5 219, V4 99, M6 94, M1 64, V5 29, V6 8, M7 6, V2 2; by kind end-of-line keep-outs 2,029,
metal spacing 1,238, marks to check again 849, end-of-line spacing 407, shorts 384, cut spacing 357, rectangle-only
294, cut shorts 4 (the router's report 5_route_drc.rpt). Wire 1,652,373 um (M2 170,717, M3 439,826, M4 386,500, M5
416,048, M6 195,368, M7 43,912) and 1,327,988 vias. The stage took 3 h 34 min with its pin access and the
database's writing, 43.6 CPU hours in the router, and 37.6 GB at its peak.

runs/r18_route_first.png is that database (cells, macros and wires, no power grid): the tag row at the top, the
data row's facing pairs, the south band.

Its database, 5_2_route_first.odb, stays in the build folder; ``make route`` on it is the next run. From window
n40's ratios the second stage would take about 3 hours on 14 threads; it has not run.

What stands
-----------

- Detailed routing in two stages (commit 5af7c03): each stage fits a working session; the first has run on r17's
  global routes (3 h 34 min, 5,562 violations after iteration 1); the second ended clean on window n40 of r17,
  from the stock router's iterations 0 and 1 at about 1.2 times the cost of the stock router's own later iterations, with a check step that costs about half
  of the first iteration (548 s against 1,158 s on window n40).
- No routed database of the second pass exists yet, so no sign-off run was made; the whole ``make signoff`` from
  an empty build folder is not measured and, with the router at about 3 h 34 min plus about 3 hours, cannot end
  within 6 hours.
- Not taken: an own schedule without the stock second iteration (worse), a lower cell density (first iteration as
  costly, more wire), M2 at 0.9 (more hold misses at global route).
