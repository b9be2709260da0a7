Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C), with scan flops, clock gates, 5%
derates (10% on the macros) and 35 ps of setup uncertainty. Up to r05 it is read after global placement, before any
buffer is inserted; from r06 after buffering and detailed placement with ideal clocks, and for r07, r09 and r10 also after the
clock tree, with propagated clocks and the placement estimate of the wires; for r11 on the routed database with the flow's
extracted parasitics; for r12 and r14 from the sign-off's own extraction and timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Source
     - WNS slow (ps)
     - TNS slow (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - r01
     - global placement
     - RTL of 20:30, flow of ff1f3b2, ``PARTITIONS`` 8
     - -762.2
     - -1,792
     - none
     - none
     - none
     - 110,857
     - not recorded
   * - r02
     - global placement
     - RTL of 21:10, flow of ff1f3b2, 8
     - -378.7
     - -165.5
     - none
     - none
     - none
     - 97,509
     - 13,560 um2 cells, 54.30% utilization
   * - r03
     - global placement
     - RTL copy of 22:25, 4
     - -490.2
     - -23.9
     - none
     - none
     - none
     - 92,154
     - 14,060 um2 cells as scan flops
   * - r04
     - global placement
     - RTL of d056933 less two changes, 8
     - -335.8
     - -5.86
     - none
     - none
     - none
     - 105,556
     - not recorded
   * - r05
     - global placement and checks
     - commit 1727ca8, 4
     - -924.7
     - -62.9
     - none
     - none
     - none
     - 95,274
     - 14,800 um2 cells, 54.13% utilization
   * - r06
     - buffered placement
     - commit 3690c7a, 4
     - -425.7
     - -3.67
     - none
     - none
     - none
     - 95,274
     - not recorded
   * - r07
     - clock tree; global route; detailed route stopped
     - commit 02de64a, flow to b83b800, 4
     - -213.0 placed, -50.2 after the tree
     - -3.27 placed, -0.20 after the tree
     - +1.1 ps slow, +3.9 ps fast after the tree
     - 0 at global route
     - 6,891 at 20% of the router's first pass
     - 95,030
     - 17,402 um2 cells after the tree
   * - r08
     - buffered placement and checks
     - commit 3058ec8, 4
     - -239.6
     - -7.86
     - none
     - none
     - none
     - 95,508
     - 15,100 um2 cells, 54.29% utilization
   * - r09
     - buffered placement and checks; tree; a global-route trial
     - commit 3058ec8 with the south band held (flow of the next commit), 4
     - -56.0 placed, -8.5 after the tree
     - -0.25 placed, -0.02 after the tree
     - -6.7 ps slow, -1.4 ps fast after the tree
     - 0 in the trial (layer capacities changed)
     - none
     - 95,508
     - 15,320 um2 cells, 54.45% utilization
   * - r10
     - clean checkout, ``make signoff``: tree, global route, detailed route stopped after its first pass
     - commit 9b8701e with the bench of a5ed91c, 8
     - -239.6 placed, -8.6 after the tree
     - -7.86 placed, -0.07 after the tree
     - -1.3 ps slow, +4.3 ps fast after the tree
     - 0 at global route
     - 53,630 after the router's first pass
     - 95,508
     - 17,405 um2 standard cells after the tree
   * - r11
     - r10's checkout resumed from its global route: detailed route (one iteration), fill, final database, GDS;
       sign-off groups on their own
     - commit 9b8701e with the bench of a5ed91c, 15 (the routing limits of 88beb63 on the command line)
     - -319.8 routed (extracted)
     - -97.3 routed
     - -23.8 ps slow, -83.5 ps fast routed (func); shift -10.4 ps fast
     - 0 at global route
     - 53,630 after the router's one iteration
     - 112,617 standard cells
     - 17,405 um2 standard cells; 79,848 um2 design area, 56%
   * - r12
     - ``make signoff`` from a clean checkout: design repair after the tree, slew and setup repair after global
       route, detailed route (one iteration), GDS, the sign-off run and the project's checks
     - commit 0050959, ab103b6 pulled in before global routing; 15 threads, sign-off at 12
     - -468.9 routed (sign-off)
     - -40.65 routed (sign-off)
     - -126.7 ps slow, -132.7 ps fast routed (both modes)
     - 0 at global route
     - 61,754 after the router's one iteration
     - 117,308 standard cells
     - 17,390 um2 standard cells; 79,833 um2 design area, 56%
   * - r13
     - ``make signoff`` from a clean checkout: the layout of r12 again, figure for figure; the sign-off run
       stopped with the session 35 minutes in; the routing check alone on r12's database (108 min)
     - commit f73d696; 14 threads, sign-off at 12
     - as r12 (same layout)
     - as r12
     - as r12
     - 0 at global route
     - 61,754 after the router's one iteration; the sign-off's checker 42,439 and 8,136 shorts
     - 117,308 standard cells
     - 17,390 um2 standard cells; 79,833 um2 design area, 56%
   * - r13a
     - global route trial on r12's tree: the platform's 0.25 on M2 to M7
     - r12's 4_cts.odb, 2 threads
     - -314.0 global route
     - -90.8
     - -118.8 ps slow, -114.8 ps fast
     - 0 after 21 extra iterations
     - not routed
     - as r12
     - as r12
   * - r13b
     - global route trial: M2 0.5, M3 0.4, the rest 0.25
     - r12's 4_cts.odb, 2 threads
     - not reached
     - not reached
     - not reached
     - 163 tiles at iteration 25, not converged after 30; stopped
     - not routed
     - as r12
     - as r12
   * - r13c
     - global route trial: as r13b, clock nets on M5 to M7
     - r12's 4_cts.odb, 2 threads
     - not reached
     - not reached
     - not reached
     - 222 tiles at iteration 25; stopped
     - not routed
     - as r12
     - as r12
   * - r13d
     - tree with long leaves split (171 buffers) and the spines at double width, then global route as r13a
     - r12's 3_place.odb, 2 threads
     - -372.8 global route (tree stage -27.9)
     - -103.0
     - -163.1 ps slow, -153.8 ps fast
     - 0 after 25 extra iterations
     - not routed
     - r12's and 171 leaf buffers
     - not recorded
   * - r14
     - the whole sign-off run on r13's layout: ``make signoff`` in a clean checkout whose stamps matched r13's
       build folder, so no flow stage ran; SIGNOFF OPEN, 21 checks pass, 7 open, all on the pending list
     - commit 6be26ac (layout of f73d696); sign-off at 12 threads
     - -468.9 routed (sign-off); placed -55.9 on r13's placed database
     - -40.65 routed (sign-off); placed -0.28
     - -126.7 ps slow, -132.7 ps fast routed (both modes)
     - as r13
     - 61,754 after the router's one iteration; the sign-off's checker 42,439 and 8,136 shorts; drc 2,773
     - 117,308 standard cells
     - 17,389 um2 standard cells; 56.0% utilization
   * - r15
     - new tag row, grid and tree from a clean checkout: synthesis to the tree stage, global route started
     - commit 164bfa1, 6 threads
     - -91.0 tree stage (scan_out; registers -40.0)
     - -0.46 tree stage
     - +27.5 ps slow, +3.8 ps fast at the tree stage
     - see run record r15
     - not routed
     - as r13
     - 54.31% starting utilization
   * - r15 Z
     - trial on r15's first placement (flow of 164bfa1 but for its scan_out buffers): tree, then global route with
       clocks on M4 to M7; stopped in its hold repair
     - a placement of 164bfa1's floorplan, 5 threads
     - -373.6 global route after repair (scan_out)
     - -1.42
     - -120.3 ps slow, -129.5 ps fast before the hold repair
     - 0 after 6 extra iterations
     - not routed
     - as r13
     - not recorded
   * - r15 S
     - r15's floorplan and pins placed again with the chains as strips from west to east (59525e5), tree and
       global route with the flow of f066c04
     - 4 threads
     - +0.1 global route after repair (-50.0 before; tree stage -52.1)
     - 0.00 global route after repair
     - -19.3 ps slow, -41.8 ps fast before the hold repair
     - 0 after 4 extra iterations
     - not routed
     - as r13
     - 619 lockup latches
   * - r16
     - r15 S's tree-stage database through global route with its repairs, then the detailed router to its own
       end (see run record r16 for how far it went)
     - flow of c50737d, 8 threads
     - -34.9 global route after repair (+0.1 before the last design repair)
     - -0.37 global route after repair
     - -0.2 ps slow, -21.8 ps fast after the stage (+31.2, +3.6 after its hold repair)
     - 0 after 4 extra iterations
     - see run record r16
     - as r13
     - 2,419 hold buffers at global route
   * - r16 T6
     - r16's placed database with the shallower tree (group buffers above the gates), tree and global route
     - flow of this record's commit, 3 threads
     - +0.1 global route after repair (tree stage -42.7)
     - 0.00 global route after repair
     - +24.6 ps slow, +10.0 ps fast after the stage
     - 0 after 8 extra iterations
     - not routed
     - as r13
     - 579 clock gates; 1,416 hold buffers at global route
   * - r17
     - T6's tree-stage database through the global-route stage with M2 and M3 reserved, then the detailed router,
       stopped in its second iteration; windows of the same database routed alone (run record r17)
     - flow of 4c1ad2d, 8 threads (global route), 14 (detailed route)
     - -0.2 global route after repair
     - -0.0002 global route after repair
     - +23.6 ps slow, +10.0 ps fast after the stage
     - 0 after 6 extra iterations
     - 41,164 router violations after iteration 0 (not routed to the end)
     - 114,107 at global route
     - 8,431 hold buffers (3.56% of cell area)
   * - r18
     - r17's global-route database through the first stage of the two-stage detailed routing (the stock router's
       iterations 0 and 1); the resumed second stage on a window of it; M2 at 0.9 through the global-route stage
       in a clone (run record r18)
     - flow of this record's commit, 14 threads (detailed route), 8 (global route trial)
     - as r17
     - as r17
     - as r17
     - as r17 (trial at M2 0.9: 0 after 10 extra iterations)
     - 5,562 router violations after the first stage (iterations 0 and 1); second stage not run
     - as r17
     - as r17
   * - r19
     - r18's first-stage routes through the resumed router's steps 1 to 7 (now ``make route-second``); the
       routed-database repair on them up to its routing; the layout's last routing stage started (run record r19)
     - flow of 5af7c03 (second stage), of b547b31 (repair, last stage), 14 threads (routing), 8 (repair)
     - -188.2 (the flow's extraction of the second stage's routes); +0.2 after the repair, on its estimate
     - -11.65
     - -74.4 ps at SS, -93.0 ps at FF (extraction); +23.4 and +10.0 after the repair, on its estimate
     - as r17
     - 130 router violations after step 7 of the resumed router (109 on clock nets)
     - as r17; the repair adds 2,418 cells
     - as r17
   * - r20
     - the layout's last routing stage on r19's second-stage routes: extraction, repair, the router's check step
       and step 8, stopped by the router's connectivity check on four upper-tree nets (run record r20)
     - flow of b547b31, 14 threads
     - as r19 (the repair repeated exactly)
     - as r19
     - as r19
     - as r17
     - 7,610 after the check step, 2,658 after step 8; then DRT-0206, nothing written
     - as r19
     - as r17
   * - r20b
     - the third routing stage (flow of 0942f54: the upper tree's rule narrowed below M6, its 11 nets routed
       again) on the same database, stopped by hand after its check step (run record r20)
     - flow of 0942f54, 14 threads
     - as r19
     - as r19
     - as r19
     - as r17
     - 7,581 after the check step (rectangle-only 5, all on M6; r20: 9 on M3 and M4)
     - as r19
     - as r17
   * - r21
     - the layout rebuilt from the committed files to global routing, the upper tree's rule narrowed at the
       tree stage (run record r21)
     - flow of 7ff0540, 14 threads
     - +0.4 (after the global-route stage; tree stage -50.8)
     - 0.00
     - +28.9 ps at SS, +7.8 ps at FF (global routes); 12,100 hold buffers
     - none after 5 extra iterations
     - not routed (first routing stage stopped early in its iteration 0)
     - 117,760
     - as r17
   * - r21b
     - the same with the rule narrowed ahead of the global router; the tree stage as T6 (run record r21)
     - flow of 933db7a, 14 threads
     - +0.3 (after the global-route stage; tree stage -42.7)
     - 0.00
     - +21.1 ps at SS, -10.7 ps at FF (global routes); 10,000 hold buffers
     - none after 6 extra iterations
     - not routed
     - 115,672
     - as r17

Records: r01_first_placement.rst, r02_south_band.rst, r03_four_partitions.rst, r04_write_line_register.rst,
r05_commit_four_partitions.rst, r06_buffered_placement.rst, r07_first_layout.rst,
r08_response_slot.rst, r09_south_band_fence.rst, r10_first_pass.rst, r11_routing_passes.rst,
r12_whole_signoff.rst, r13_whole_signoff.rst (r13a to r13d are its trials), r14_signoff.rst,
r15_tag_row_grid_tree.rst, r16_first_routed_second_pass.rst, r17_low_layer_reserve.rst,
r18_two_stage_routing.rst, r19_routing_stages_repair.rst, r20_last_stage_break.rst,
r21_rebuild_rule_at_global_route.rst.
