r20: the layout's last routing stage, stopped by four broken upper-tree nets
============================================================================

Run record r19 left the second pass after the second routing stage (130 violations on r17's routes) with the
routed-database repair working, and started the last stage, which repairs timing on those routes and resumes
the router on the repaired database. r20 ran that stage (flow of b547b31) on the same build folder from its
start. It did not end: after step 8 the router's connectivity check stopped the session. This record gives what
it measured and three changes to the flow, each tried on the kit's gcd only: a stage keeps its routes when this
happens, the upper tree's routing rule is held to double width on M6 and above, and the last stage starts the
router again where a step breaks nets.

The last stage on the second stage's routes
-------------------------------------------

``make route FLOW_THREADS=14`` of commit b547b31, started at 22:16 on ``5_2_route_second.odb`` (log
``5_2_route_last.log``):

.. code-block:: text

   extraction of the second stage's routes (own session)       22:16 to 22:21
   repair session: read back   setup -188.2 ps SS (TNS -11.65 ns), hold -74.4 ps SS, -93.0 ps FF
     setup repair              247 cells resized (93 up, 154 Vt), as r19
     hold repair               782 hold buffers, as r19
     after repair (estimate)   setup +0.2 ps SS, hold +23.4 ps SS, +10.0 ps FF
     cells added 2,418; nets changed 5,090; wires attached again 112,314; nets to route 5,090
   pin access                  about 9 min
   check step (mode 3)         7,610 violations   58 min 14 s   11.3 CPU h, peak 38.1 GB
   step 8 (offset 0, costs x2)  2,658 violations  111 min 27 s  peak 39.3 GB
   post-processing             DRT-0206 checkConnectivity error at 01:29, session ended, nothing written

The extraction and the repair repeated r19's figures exactly (the same database, threads and scripts). The
check step's count is r19's (7,610). Step 8 fell from 7,610 to 2,658, where the second stage's step 1 had
fallen from 7,550 to 1,296 in 102 min: the repair's violations (cells legalized under routed wires, and the
5,090 changed nets routed into the full layout by the check step) clear more slowly than the first stage's.

The connectivity check after step 8 named four nets, each with pieces of wire cut off from its pins:

.. code-block:: text

   Error: clock_north_east_out 1 pin not visited #guides = 90
   Error: clock_north_west_1_out 3 pin not visited #guides = 203
   Error: clock_hub_north_out 2 pin not visited #guides = 264
   Error: clock_root_out 2 pin not visited #guides = 27
   [ERROR DRT-0206] checkConnectivity error.

All four are nets of the upper clock tree under its double width and spacing rule (``clock_upper``, flow/clock_tree.tcl),
and all four carried violations after the second stage (clock_north_east_out 19, clock_hub_north_out 9,
clock_root_out 4, clock_north_west_1_out 4, of its 130), so step 8 routed them again in its windows. On
clock_north_east_out the piece left behind is the drop to clock_north_east_group_9's input: a via stack from
M1 to M3 and a short M2 and M3 stub, whose connection to the rest of the net was routed elsewhere. The check
step, which keeps the routes, ended without this error, and the second stage's seven steps routed the same nets
again without breaking them, so the break comes from step 8's rerouting. Why the router left the pieces is not
known: the router's source is not on this machine, and the state before step 8 was not written, so the case
has not been cut down. The stage's 3 h 13 min were lost, since the router writes its routes only when the
stepping ends.

Since the stage's scripts, inputs and threads are those of the run, a repeat would stop in the same place.

The stage kept when a step breaks nets
--------------------------------------

Two changes, in this record's commits:

- flow/route_guard.tcl runs the resumed router and catches DRT-0206. It then ends the stepping, which writes
  the routes into the database as they stand, and removes every wire of each net under a non-default rule, so
  that the next stage's check step routes those nets whole again from their guides. Nets outside such a rule
  are not touched: a broken one stops the next stage's check step in the same way, and the stage fails.
- The layout's routing after the second stage is two stages: ``make route-third`` (extraction and repair as
  before, then the router's check step and step 8, into ``5_2_route_third.odb``, through the guard) and ``make
  route`` (the router resumed on that database, steps 9 to 40, then the fill cells; below). By r20's times the
  third stage takes about 3 h 15 min on 14 threads, and so fits a session; the last is not measured.

The guard was tried on the kit's gcd (routed with the flow's scripts in an own work folder, one thread), since
the real error cannot be produced at will:

.. code-block:: text

   two nets with three or more pins put under a rule of double width and spacing:  _018_, _024_
   the router's step replaced by one that runs the real step, then raises "DRT-0206"
   guarded_resume 0 3:   routing step stopped by the connectivity check: DRT-0206
                         wires removed from 4 nets under a non-default rule: _018_, _024_, clk, clknet_0_clk
                         returned -1; 3 nets without wires with two or more instance pins
   database written; a new session resumed on it (resume_detailed_route 0 40, four threads):
     check step 14 violations (7 s); step 1 7; step 2 7; step 3 0; every net routed

The clock tree builder's root nets (clk, clknet_0_clk) also carry a rule of their own, so the guard removes
them too; on this design that is the tree builder's root nets and the upper tree's. The trial shows that the
stepping can be ended after a caught error, that the routes are then written, and that the next stage routes
the removed nets; it does not show that the router's state after a real DRT-0206 is the same, nor that the
upper-tree nets route clean when routed whole into the full layout.

The upper tree's rule below M6
------------------------------

The four broken nets are also the only nets with rectangle-only violations after the second stage: all 21
(M4 15, M3 6) are on clock_north_east_out (12), clock_hub_north_out, clock_north_east_1_out and clock_root_out
(3 each). M2 to M7 of the kit allow only rectangles, and a wire of double width that bends or meets a via on
those layers leaves other shapes. The clock budget counts double width on M6 and M7 alone (the specification's
clock tree section), and below M6 the upper tree's nets only drop to their buffers' pins. flow/clock_rule.tcl
therefore holds the rule (clock_upper) to double width and spacing on M6 and above and to each layer's own
width and spacing below; the third stage's repair (flow/eco.tcl) applies it before the repair and, where it
changed the rule, removes the wires of the rule's nets, which its check step routes again whole. The tree
stage still creates the rule on every layer (flow/clock_tree.tcl), since changing it there would redo the
layout from the tree.

On the kit's gcd (four threads), six nets with three or more pins were put under a rule of double width and
spacing, their wires removed, and the resumed router run on them in a new session:

.. code-block:: text

                                          check step   step 1   step 2   step 3   step 4
   double width and spacing, every layer      36          24       13       13     0 (150 s)
   double width from M6, own width below      25           2        2        0 (77 s)

and eco.tcl on a gcd database with three nets under a rule named clock_upper: 5 layer rules narrowed (M1 to
M5), 150 nets to route (the repair's and the three), check step 69 violations, step 1 0; a second round on
its result narrowed nothing and routed again none of them.

The third stage was then started on this design (``make route-third FLOW_THREADS=14`` of commit 0942f54, from
02:12) and stopped by hand after its check step, which is as far as the session allowed: the extraction and
the repair repeated the figures above exactly; the rule lost its double width on 5 layers (M1 to M5) and its 11
nets were routed again with the repair's, 5,101 nets in all. The check step took 60 min 11 s (11.4 CPU h,
peak 37.8 GB) and found 7,581 violations (r20: 7,610):

.. code-block:: text

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl        0      0      0      0    265      0     84      0      9      0      2      0
   EOL              0     61      0     47      0     54      0      3      0      2      0      0
   Metal Spacing  794   1359      0    673      0    569      0    176      0     82      0      1
   NS Metal         0      0      0      0      0      0      0      0      0      1      0      0
   Recheck          0    132      0     96      0     39      0     21      0     15      0      2
   Rect Only        0      0      0      0      0      0      0      0      0      5      0      0
   Short            0    316      7    354     21    912      0    112      0     28      1      1
   eolKeepOut       0    438      0    199      0    666      0     25      0      9      0      0

The rectangle-only violations on M3 and M4 (3 and 6 after r20's check step) are gone, and 5 stand on M6, where
the rule keeps double width; the rest is the repair's, as in r20. Steps 8 on were not run.

The last stage restarts the router where a step breaks nets
-----------------------------------------------------------

``make route`` now runs flow/route_last.tcl (a stamp of its own, so that the second stage is not redone). It
runs the resumed router through the guard; where a step breaks nets, it starts the router again in the same
session, whose check step routes the removed nets whole, and goes on with the schedule after the step that
broke them (the guard counts the router's step calls for this). Each start costs the router's pin access and
check step again (about 10 and 58 min on this design), so a third break ends the stage with an error and no
database. On gcd, with the stand-in raising DRT-0206 after the first step of the schedule, on the database
that the guard trial wrote:

.. code-block:: text

   routing step stopped by the connectivity check: DRT-0206 (call 2 of the stage; the schedule goes on from step 1)
   wires removed from 4 nets under a non-default rule: _018_, _024_, clk, clknet_0_clk
   router started again: check step 17 violations; steps 2 to 7: 11, 11, 10, 10, 10, 10; steps 8 to 40: 10
   last routing stage ends with 10 violations after 1 breaks; database written

where the same database without the stand-in ended at 0 after step 3. The 10 left are rectangle-only
violations of _024_ on M3 and M4 and one spacing violation of clk to VDD on M4 at the die's edge, all on nets
under a rule of double width on every layer: the restart works, and the violations that it leaves are of the
kind that the narrowed rule is meant to avoid. That trial ran before the rule was narrowed.

Open
----

- No clean routed database of the second pass: ``make route-third`` (about 3 h 15 min; its check step 60 min
  with the narrowed rule), then ``make route``, then the sign-off (about 2 hours with final and GDS).
- Rectangle-only violations on M6, where the rule keeps double width (5 after the third stage's check step).
- The cause of the broken nets is not known and has not been cut down to a small case; that the narrowed rule
  avoids them on this design is not shown.
- The guard and the restart have not met the real error on this design.
- The repair's violations clear more slowly than the second stage's (2,658 after step 8 against 1,296 after
  step 1); legalizing the repair's cells away from routed wires, or routing the changed nets before the check
  step, could lower the cost, and neither is tried.
- The tree stage still creates the rule at double width on every layer; a later pass from the tree should take
  flow/clock_rule.tcl there.
- flow/route.mk's comment still says that the router runs in two stages; changing that file would redo the
  first routing stage through its stamp.
