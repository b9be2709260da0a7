r15: tag row, power grid and clock tree planned again, judged at placement, tree and global route
==================================================================================================

The first full pass (r12 to r14) left the tag row's channels overflowing, a grid that no analysis had sized, and a
clock tree of 547 to 752 ps with 205 ps of skew. This record gives the trials that chose the new tag row, grid and
tree. Every trial ran on this machine from the flow of commit 164bfa1 or the change named in its row, on 4 to 6
threads, and stops at the stage named; no trial reached detailed routing.

Tag row
-------

Each 64x256 macro and the register file now face a logic region of their own, 47.0 um wide, and no pin edge faces
another macro's pins (specification, section "Floorplan"). The floorplan check passes on the placed database, and
its new bad input (tag bank 2 turned so that its pins face the register file's) is caught.

The first global route of the new floorplan ran with every clock net held to M6 and M7. After 5 of its extra
congestion iterations it reported 1,683 overflowing tiles, of which 1,665 were on clock nets (the leaves of the
gated branches, many copies of a gate meeting in one tile) and 18 on signal nets, all near the register file and
the east tags (x 250 to 350 um, y 200 to 300 um). In r13 the tag pairs' channels overflowed over x 160 to 280 um,
y 200 to 310 um, with 21 extra iterations. The clock layers went back to the platform's M4 to M7, and both global
routes were stopped after 8 and 6 extra iterations.

============================ ================== =============== =============================
Placement density            Setup at the tree   Signal tiles    Clock tiles overflowing
                             stage, SS (ps)      overflowing     (5 extra iterations)
============================ ================== =============== =============================
0.55 (kept)                  -440.9 (scan_out)   18              1,665
0.40                         -281.5 (scan_out)   383             2,461
============================ ================== =============== =============================

A lower density spread the cells into the regions and channels and gave more signal overflow, not less, and its
worst register paths at the tree stage were worse (-39.6 against -6.9 ps, ``u_data.decoded``). The density stays
at 0.55. The scan_out paths of both came from the chains' port buffers standing at the chains' last flops, far
from the south edge, so that the long wire to the port was the port's own net and was not repaired; the buffers
now stand at their ports.

Power grid
----------

The drop was analysed with the project's own script (OpenROAD's analyze_power_grid) on r13's placed database,
its grid rebuilt for each variant, fed at the 27 bump sites of each rail as the sign-off is, with the macros at the
specification's powers and the cells at the default activity (181 mW in all, supply 0.70 V). On r13's own grid
the script read 58.1 mV (VDD) and 49.6 mV (VSS) worst, where the sign-off read 43.5 and 38.9 mV on the final
database (r14), so the script reads about 1.33 times the sign-off, and the 21.0 mV that 3% allows at sign-off
stands for about 28 mV here.

=============================================== ============ ============== ==============
M5 / M6 / M7 pitch (um), M8 and M9              VDD average  VDD worst      VSS worst
=============================================== ============ ============== ==============
5.4 / 5.4 / 10.8, one 1.6 um strap every 10.8   36.8         58.1           49.6
5.4 / 5.4 / 10.8, 2.0 um pairs every 10.8       15.6         35.9           29.9
10.8 / 10.8 / 21.6, 2.0 um pairs every 10.8     19.5         58.2           48.0
5.4 / 5.4 / 10.8, 2.0 um every 3.0 (kept)       7.0          24.5           25.9
5.4 / 10.8 / 10.8, 2.0 um every 3.0             7.8          29.0
10.8 / 5.4 / 10.8, 2.0 um every 3.0             7.4          39.9
10.8 / 10.8 / 21.6, 2.0 um every 3.0            9.6          44.6           45.4
21.6 / 21.6 / 21.6, 2.0 um every 3.0            16.8         94.7           96.8
=============================================== ============ ============== ==============

Filling M8 and M9, which carry no signals, halved the average. The worst node is set by M5 to M7: halving any of
them breaks the 28 mV that the limit allows here, M5 most. The kept grid reads 24.5 mV worst (about 18.4 mV, 2.6%,
at sign-off by the ratio above). The worst nodes lie in the north band's centre, above the east end of r13's first
tag macro, where the cells are densest; the per-tile averages there are about twice the die's. No built layout has
this grid yet, so the sign-off's ir has not judged it.

Clock tree
----------

The tree was built three ways on the same placed database and timed at the tree stage on the placement estimate
(``make check-clock``, func, SS), which reads every clock wire with the platform's clock figures (about 51 ohm and
0.14 fF per um, run record r16) and so overstates the double-width upper nets.

========================================================= ============== ============ ==============
Tree                                                       Flops (ps)     Macro pins   Skew (ps)
========================================================= ============== ============ ==============
A: half buffers feed a flop tap with a level buffer and    436.3 - 770.9  567.0-768.8  334.6
   up to four gate taps at the centres of gate groups
Y: a tap per quarter drives the quarter's gates and a      466.3 - 854.3  632.5-837.0  388.0
   level buffer directly
Z: the stock builder below the half buffers, level         462.0 - 686.0  544.5-692.6  230.6
   buffers for the plain flops (commit 164bfa1)
W: no stock builder; taps feed ribs of up to 10 leaf       415.8 - 828.6  434.2-735.4  412.7
   drivers, each gate copied for every leaf of 30 flops
========================================================= ============== ============ ==============

None meets the budget. On Z the upper tree is balanced: both hubs are reached at 194.6 ps and all four half buffers
at 264 to 265 ps (A and Y had the branch buffer legalized 85 um into the south band, which made the north 55 ps
late, so the upper buffers are now firm on the site grid). Its stages take 23 to 76 ps each at SS on the
estimate, so the half buffers' outputs stand at about 300 ps, against the 155 ps that the budget allows. Below them
the stock builder puts three binary levels ahead of each gate and up to four below it (about 30 ps each), so that
flops pass up to 14 stages. W removes the builder, but a tap then drives 32 to 64 ribs over about 115 x 100 um
(200.9 fF), and the far ribs are reached 288 ps after the tap; the spread of the ribs' arrivals, 376 to 736 ps, is
its skew. The next tree needs fewer upper stages, whose wires the estimate reads at the platform's figures, and no star net
larger than about 10 loads.

The port registers (about 1,000 clock pins on a path from a channel input or to a channel output) spread 117.6 ps
about their mean on Z and 247.3 ps on W, against the sign-off's 58.8 ps. These two figures still counted the clock
pins of gates whose enable comes from a port (Z's farthest was the inbound port gate's copy); the check now counts
flops alone.

A fifth trial (Z2) kept W's leaves, one gate copy or buffer for every leaf of at most 30 flops within 30 um, and
let the stock builder balance all leaf drivers of a half on one net (153 to 801 each). It read 452.5 to 723.6 ps,
skew 271.1 ps: the builder balances inside a net but not between the four halves, whose nets differ fivefold in
size, so the north's deeper trees arrive late.

Global route
------------

Tree Z on the first placement went through global routing with clocks on M4 to M7 (the setting of commit 164bfa1
onward) on 5 threads:

.. code-block:: text

   Took 1179 seconds: pin_access
   Took 454 seconds: global_route ... (6 extra congestion iterations, no overflow, 1,898,501 um of wire)
   global route, before repair, slow: worst setup slack -373.6 ps, total -5732.7 ps, worst hold slack -120.3 ps, 261 slew
   global route, before repair, fast: worst setup slack -312.2 ps, total -1057.9 ps, worst hold slack -129.5 ps
   Took 795 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   global route, after design repair, slow: worst setup slack -373.6 ps, total -3934.2 ps, 24 slew misses
   Took 234 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -verbose
   global route, after setup repair, slow: worst setup slack -373.6 ps, total -1423.3 ps, 28 slew misses

The worst setup endpoints are the scan_out ports in mode ``func`` (the chains' port buffers still stood at their
last flops in this placement). The hold repair then treated the inbound port registers, which arrive about 120 ps
after the flop that the port budgets count from: after 5 minutes it had placed 289 buffers, the worst endpoint was
still -111.6 ps and the total -34.5 ns, and the run was stopped. Hold at global route therefore waits for a tree
that holds the port registers near the mean.

The committed flow's own run
----------------------------

A clean checkout of 164bfa1 ran synthesis, floorplan and placement (global placement 21 minutes on 6 threads) and
the tree stage (12 minutes). The flow and floorplan checks are clean on its placed database, the committed bump
sites are the floorplan's, and the early sign-off run passes placement, exceptions, constrained and sdc. With the
scan_out buffers at their ports the tree stage reads -91.0 ps at SS (scan_out[9]; TNS -0.46 ns), +10.1 ps at FF,
and hold +27.5 and +3.8 ps after the stage's repair (placement estimate), against -426.2 ps for the same tree on
the first placement. The scan_out paths still lead, because a chain that is a strip of the north half ends about
300 um from its port.

Its global-route stage, on 6 threads:

.. code-block:: text

   Took 698 seconds: pin_access
   Took 208 seconds: global_route ... (5 extra congestion iterations, no overflow, 1,884,245 um of wire)
   global route, before repair, slow: worst setup slack -123.6 ps, total -1914.4 ps, worst hold slack -46.8 ps, 144 slew
   global route, before repair, fast: worst setup slack 87.0 ps, total 0.0 ps, worst hold slack -66.5 ps
   Took 758 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   global route, after design repair, slow: worst setup slack -100.1 ps, total -1559.2 ps, 2 slew misses
   Took 236 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -verbose
   global route, after setup repair, slow: worst setup slack -73.7 ps, total -73.7 ps, worst hold slack -46.8 ps
   global route, after setup repair, fast: worst setup slack 85.3 ps, total 0.0 ps, worst hold slack -66.5 ps

Setup at SS thus ends at one endpoint, a scan_out port (-73.7 ps). The hold repair (with ``-max_iterations 300``,
which turned out not to bound it) ran 27 minutes: by its 540th iteration it had placed 1,192 buffers and taken the
total from -4.80 to -0.45 ns, but its worst endpoint, the scan input of an inbound class-queue register
(``u_in_port.g_class[1].g_entry[7].data_q[150]``, -52.3 ps), had not moved, and the run was stopped, so the stage
wrote no database. The repair is now bounded by the buffers it may add (2% of the instances), untried.

Chains from north to south (trial S)
------------------------------------

From r15's floorplan and pins, global placement was run again with the chains cut into strips from west to east,
each running from the north edge to the south edge (commit 59525e5). The floorplan check is clean; the chains need
619 lockup latches against 401. At the tree stage it reads -52.1 ps at SS (TNS -0.22 ns), on data decoder and word
registers (``u_data.decoded[190]``, ``u_data.g_word[5].word_q[30]``), with no scan_out port among the misses,
against -91.0 ps on r15; hold +27.9 and +8.1 ps.

Its global-route stage ran with the flow of commit f066c04 (the hold repair bounded by added buffers) on 4
threads, beside other runs:

.. code-block:: text

   Took 1125 seconds: pin_access
   Took 310 seconds: global_route ... (4 extra congestion iterations, no overflow)
   global route, before repair, slow: worst setup slack -50.0 ps, total -1203.1 ps, worst hold slack -19.6 ps, 91 slew
   global route, before repair, fast: worst setup slack 189.5 ps, total 0.0 ps, worst hold slack -41.8 ps
   Took 449 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
   global route, after design repair, slow: worst setup slack -61.3 ps, total -1620.1 ps, 0 slew misses
   Took 108 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -verbose
   global route, after setup repair, slow: worst setup slack 0.1 ps, total 0.0 ps, worst hold slack -19.3 ps
   global route, after setup repair, fast: worst setup slack 189.5 ps, total 0.0 ps, worst hold slack -41.8 ps

So setup at SS is met on the global routes, with no slew or capacitance miss, and hold misses by 19.3 ps at SS and
41.8 ps at FF ahead of the stage's hold repair. That repair ran for 53 minutes here: by its 490th iteration it had
placed 1,260 buffers and taken the total from about -5.2 to -0.60 ns, and its worst endpoint stood at -23.0 ps,
the scan input of an inbound class-queue register (``u_in_port.g_class[1].g_entry[2].data_q[150]``), with its
bound of 2% of the instances not yet reached. The run ended with the working session, before the stage wrote its
database.

The tree on the global routes
-----------------------------

To judge the tree on the global routes' parasitics, r15's tree database was routed globally again in a session of
its own and its estimate written as SPEF (one file a corner). ``make check-clock`` on it failed, as it must:
79 clock nets, the upper tree's ``clock_branch`` and hubs among them, had no parasitics in the SPEF, so the
insertion and skew on the global routes are not measured.

Not run
-------

No trial reached detailed routing, so the router's convergence without its iteration limit, the routed timing,
the sign-off's ir on the new grid, and the whole ``make signoff`` time are not measured. The tree budget's figures
are on the placement estimate, which reads the upper nets with the platform's clock figures.
