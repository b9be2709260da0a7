r17: the low layers reserved at global route, the detailed router's cost measured
===============================================================================

r17 takes the committed tree's database after the tree stage (T6 of run record r16, made by the flow of commit
4847671 on r16's placed database) through the global-route stage of commit 4c1ad2d, which reserves more of M2 and
M3 for the detailed router, and then into detailed routing on 14 threads. The stamped inputs of every stage up to
the tree differ from 4847671 only by commit 91a1cac (firm clock buffers step past taps; no cell of T6 moves by it,
run record r16) and by the new global-route hook in flow/layout.mk, so the tree stage was not run again. The
detailed router was stopped in its second iteration, when it was clear that it could not end within the working
time; windows cut out of the same database then measured what the router's time depends on.

Global route
------------

The global router's capacity per layer is set ahead of it (flow/before_global_route.tcl): M2 0.65, M3 0.5, M4 to
M7 0.15, in place of the flat 0.25 that the floorplan sets for the placer and that r16 used. On the same
tree-stage database (8 threads):

.. code-block:: text

   Took 668 seconds: pin_access
   Took 327 seconds: global_route ... (6 extra congestion iterations, no overflow, 1,880,896 um, 1,210,013 vias)
   global route, before repair, slow: worst setup slack -90.3 ps, total -740.7 ps, worst hold slack -76.7 ps, 49 slew
   global route, before repair, fast: worst setup slack 164.1 ps, total 0.0 ps, worst hold slack -129.6 ps
   Took 243 seconds: repair_design ... (240 buffers in 186 nets)
   global route, after design repair, slow: worst setup slack -79.2 ps, total -1388.8 ps, worst hold slack -3.9 ps
   Took 86 seconds: repair_timing ... -setup
   global route, after setup repair, slow: worst setup slack 0.5 ps, total 0.0 ps
   Took 2397 seconds: repair_timing ... -hold -max_buffer_percent 2 (1,737 endpoints; RSZ-0064)
   global route, after hold repair, slow: worst hold slack 23.6 ps; fast: worst hold slack -4.6 ps
   Took 72 seconds: repair_design ... (26 buffers in 24 nets)
   global route, after the last design repair, slow: worst setup slack -24.7 ps, total -94.4 ps
   Took 55 seconds: repair_timing ... -setup
   Took 43 seconds: repair_timing ... -hold -max_buffer_percent 1 (16 endpoints, 17 buffers)
   global route, after the second setup and hold repair, slow: worst setup slack -0.2 ps, total -0.2 ps, worst hold slack 23.6 ps
   global route, after the second setup and hold repair, fast: worst setup slack 209.7 ps, total 0.0 ps, worst hold slack 10.0 ps
   Elapsed time: 1:13:58 (the whole stage)

=========================== ============================== ==============================
Global routes               r16 T6 (flat 0.25, 3 threads)  r17 (M2 0.65, M3 0.5, 0.15)
=========================== ============================== ==============================
Extra iterations, overflow  8, none                        6, none
Demand M2 / M3              585,413 / 1,005,174            298,383 / 762,290
Demand M4 / M5              504,485 / 507,200              695,261 / 726,259
Demand M6 / M7              249,874 / 39,271               337,480 / 73,749
Wire, vias                  1,873,285 um, 1,060,996        1,880,896 um, 1,210,013
Setup at SS after stage     +0.1 ps                        -0.2 ps (TNS -0.2 ps)
Hold SS / FF after stage    +24.6 / +10.0 ps               +23.6 / +10.0 ps
Hold repair                 32 min, 1,416 buffers          40 min, about 2,000 buffers
=========================== ============================== ==============================

The hold repair's worst endpoint, the scan input of ``u_data.decoded[293]``, stood at -14.8 ps from its 50th
iteration to its 1,730th while the repair added one buffer an iteration elsewhere; the total fell from -2,406 ps
to -50 ps, then the worst endpoint was met within 20 iterations. ``make check-cells`` on the stage's database:
114,107 cells, 8,431 hold buffers (3.56% of the cell area; the tree stage had placed 6,416 of them), SLVT 8.80%
of the cells; clean.

``make check-clock`` on these global routes (func):

========= ================ ================ ============ ========== ===========================
Corner    Flops (ps)       Macro pins (ps)  Insertion    Skew       Port registers about mean
========= ================ ================ ============ ========== ===========================
SS        355.9 - 481.3    378.9 - 452.3    481.3        125.3      45.0 (mean 396.8)
FF        253.9 - 372.3    274.8 - 346.7    372.3        118.4      41.8 (mean 286.1)
========= ================ ================ ============ ========== ===========================

These are T6's figures within 1 ps (run record r16): the tree's wires take the same layers.

Detailed routing
----------------

``make layout FLOW_THREADS=14``, started 04:58 on the global-route stage's database:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:34:29, elapsed time = 00:09:32 (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 41164.
   [INFO DRT-0267] cpu time = 18:27:31, elapsed time = 01:26:09, memory = 31054.80 (MB), peak = 35148.30 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 41164 violations.
       elapsed time = 00:16:21, memory = 34038.00 (MB).

Violations after the first iteration, by layer (r16, flat 0.25 on the earlier tree, in brackets): M2 17,922
(29,225), M3 7,982, M4 9,220, M5 2,642, M6 713, M7 50, the via layers 2,523, M1 112; 41,164 in all (50,162). On
M2 the end-of-line keep-outs fell from 13,515 to 8,424 and the shorts from 5,400 to 1,627; on M4, where the
reserved capacity sent the wires, the violations rose. The iteration took 86.2 minutes on 14 threads against
123.5 on 8 (18.5 CPU hours against 15.7). Wire after it: M2 171,735 um (r16 297,189), M3 440,135, M4 386,653, M5
416,552, M6 195,218, M7 43,825.

Its second iteration, like r16's, reroutes every window and had reached 10% after 16.3 minutes. The run was
stopped there (06:56): at that rate the second iteration alone would have taken over two hours, beyond the working
time, and the router keeps nothing between runs (a second detailed_route on a partly routed database routes every
window again, measured on the kit's small example design).

Where the router's time goes
----------------------------

A 30-second ``perf`` sample of the router in its second iteration put 15.3% of the time in
``drt::frLayer::getMinSpacingValue``, 3.2% in ``FlexDRWorker::modMinSpacingCostViaHelper``, 1.4% in
``modMinSpacingCostPlanarHelper`` and 2.6% in ``FlexGridGraph::initEdges``: the spacing-cost updates of the maze
router, which grow with the shapes and wires in each window.

To compare settings in minutes rather than hours, windows were cut out of r17's global-route database: the cells
and macros wholly inside a window stay, the die becomes the window, rows and power shapes are clipped to it and the
ports removed; each window is then routed globally and detailed on 3 threads. The windows (die coordinates in um):

- n40: x 180 to 220, y 260 to 300, in the tag row's logic: 4,910 instances;
- d23: x 56 to 118, y 35 to 210, two data macros with the channel between their pin edges: 1,181 instances;
- t2: x 104 to 166, y 240 to 294, tag macro 2 with the logic region that its pins face.

Window n40, first iteration (the remaining rows ran beside each other, 3 threads each):

=============================================== =============== ================== ===============
Setting                                         Violations      CPU time           Elapsed
=============================================== =============== ================== ===============
Flat 0.25 (as r16)                              2,089           26.6 min           9.2 min
M2 0.65, M3 0.5, above 0.15 (as r17)            1,242           22.7 min           7.8 min
as r17, cells padded 1 site each side           1,314           23.0 min           7.9 min
as r17, cells padded 2 sites each side          1,451           23.4 min           8.0 min
as r17, power vias between M2 and M5 removed    1,330           21.3 min           7.3 min
M2 0.8, M3 0.6, above 0.2                       1,176           24.1 min           8.3 min
as r17, signals held to M2 to M6                1,251           24.5 min           8.4 min
=============================================== =============== ================== ===============

Padding (legal on the whole design: 1 site moved cells 0.1 um on average, at most 3.8 um, 2 sites 0.3 and 7.5 um)
did not lower the violations, and the power grid's vias (2,930 in the window) account for about 6% of the time.
The setting of r17 saved 15% of the CPU time and 40% of the violations against the flat one; in this first
iteration, reserving still more of the low layers or dropping M7 gained no time (the CPU times of runs side by side
differ by a few percent from the load alone); what more reserve gains shows in the later iterations (below).

Window n40 with r17's setting, for four iterations: 1,242, 206, 145 and 8 violations after iterations 0 to 3,
taking 22.7, 33.3, 21.9 and 12.5 CPU minutes (33 minutes on 3 threads; a rerun below ended at 0 after a fifth). Window d23 to its end: 222, 12, 1 and 0 violations,
taking 24.7, 26.7, 0.5 and 0.2 CPU minutes; its first iteration cost as much as n40's with a quarter of the
instances. Window t2 (6,479 instances), for four iterations: 1,715, 220, 124 and 15 violations, taking 34.8, 51.3, 30.1 and
12.9 CPU minutes. In all three windows the second iteration reroutes every window again and costs more than the
first (1.1 to 1.5 times), though it starts from a sixth of the violations or fewer; the iterations after it cost what the violations left call for,
and in the dense logic of n40 that is still about the first iteration's cost.

Read against the whole design, whose first iteration took 18.5 CPU hours: the logic area (about 84,000 um2 outside
the macros) at n40's rate of 0.014 CPU minutes per um2 gives about 20 CPU hours, and the macro area (about 62,000
um2) at d23's rate of 0.0023 about 2.4 more. The router's time thus follows the logic area and its density; the
layer setting and the grid's vias change it by a few to 15 percent. If the whole design's iterations follow n40's
ratios, its detailed routing takes about 6 hours on 14 threads (86, 127, 83 and 47 minutes for the first four
iterations, and the remainder), which does not fit a six-hour ``make signoff`` with the stages before it and the
sign-off's 1 h 43 min.

Three settings were then routed to the end side by side on window n40 (3 threads each, the same load):

=============================================== ======================== ============== ===============
Setting                                         Violations by iteration  CPU time       Elapsed
=============================================== ======================== ============== ===============
M2 0.65, M3 0.5, above 0.15 (as r17)            1,242, 206, 145, 8, 0    79.3 min       30.0 min
M2 0.8, M3 0.6, above 0.2                       1,176, 144, 112, 0       75.4 min       28.7 min
M2 0.9, M3 0.5, above 0.15                      1,070, 139, 98, 0        67.4 min       25.5 min
=============================================== ======================== ============== ===============

The first two iterations cost the same in all three (24 to 25 and 28 to 29 CPU minutes); the stronger reserve on
M2 leaves fewer violations after them, mostly end-of-line keep-outs on M2 (72 of r17's 206 after the second
iteration), and the router then ends an iteration sooner, 15% faster in all. The window's global route needed one
extra iteration with M2 at 0.8 or 0.9 and none at 0.65, and ended without overflow.

On the whole design the global router alone (pin access and global route on 6 threads, no repair) with M2 at 0.9,
M3 0.5 and 0.15 above ended without overflow after 10 extra iterations (r17's setting: 6), with 1,915,528 um of
wire (+1.8%) and 1,440,759 vias (+19%); M2 demand 100,530 (r17 298,383), M3 709,576, M4 821,782, M7 107,501. That
setting is the next one to take through the global-route stage's repairs and the detailed router; it is not in the
flow yet, since its slack and hold after the repairs are not measured. With M2 at 0.8, M3 0.6 and 0.2 above, beside
it: no overflow after 12 extra iterations, 1,932,657 um, 1,402,092 vias.

The wire is long rather than dense in cells: the half-perimeter of every net on the global-route database sums to
1.51 m (the global routes 1.88 m), the median net spans 2.0 um, and the 8,698 nets longer than 50 um (7.6% of
them) carry 0.83 m of it, 2,793 nets longer than 100 um 0.40 m: the buses between the macro rows and the logic
bands that read and write them.

What stands
-----------

- The global-route setting is kept (commit 4c1ad2d): fewer extra iterations, half the M2 demand, 18% fewer
  violations after the router's first iteration, 15% less router time in the window, the same slack and clock.
- No routed database of the second pass exists; no sign-off run was made.
- The detailed router's time is the blocker of the six-hour ``make signoff``; the measurements above point at the
  amount of dense, wire-heavy logic (1.88 m of global-route wire for 114,107 cells), which the router routes twice
  in full and then again where violations remain, not at a setting of the flow.
