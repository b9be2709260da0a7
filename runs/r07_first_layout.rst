r07: first layout, from the write word registers to the GDS
============================================================

Commit 02de64a (write data merged at L3 into word registers beside the data macros) was cloned afresh and carried
through placement on 8 threads; the clock tree, routing and finishing stages followed in the same clone with the
flow of the later commits (the planned clock tree of 473b691 and the commits after it), as each was written.

Placement
---------

================================== ========================== ==========================
Figure                             r06 (3690c7a)              r07 (02de64a)
================================== ========================== ==========================
Scan flops, lockup latches         19,319, 385                19,766, 392
Worst slack slow, unbuffered       -934.2 ps                  -747.4 ps
Worst slack slow, buffered         -425.7 ps                  -213.0 ps
TNS slow, buffered                 -3.67 ns                   -3.27 ns
Failing endpoints, buffered        43                         35
================================== ========================== ==========================

.. code-block:: text

   failing endpoints after buffering, by register family (count, worst slack in ps)
   u_rsp_queue.header[*]$_DFF_P_/D                 9   -213.0
   u_rsp_queue.valid$_SDFF_PN0_/D                  1   -171.8
   u_rsp_queue.u_out_gate.u_icg/ENA                1   -155.9
   u_issue.rsp_available_q[*]$_SDFF_PN0_/D         2   -129.6
   u_rsp_queue.credit_q[*]$_SDFF_PN0_/D            3   -106.2

The write data family is gone. What fails now is the response queue's control: its head index, credit and count
registers are placed in the compare band, near the issue logic that pushes, while the output registers that they
select sit at the south edge, so the head selection crosses the data row in one cycle.

Clock tree
----------

The tree follows the plan: a trunk from the north pin to a node above the data row and down the central gap to the
south band, spines of taps over the pair channels above the data row, in the south band and in the north band,
clock gates copied for each tap region that holds their registers (58 gates, 290 copies), the stock builder below
the taps only, and the 23 macro clock pins hung beside their nearest leaf buffers. 1,428 delay buffers balance the
branches to the latest group (490.9 ps). The post-tree hook read the SDC again and repaired setup and hold at both
corners with a hold margin of 10 ps (5,863 hold buffers).

.. code-block:: text

   clock tree plan: 20 taps, 2280 flops, 58 gates and 290 copies, 23 macro clock pins held back
   slow: worst setup slack -50.2 ps, total -196.9 ps, worst hold slack 1.1 ps
   fast: worst setup slack 120.9 ps, total 0.0 ps, worst hold slack 3.9 ps

The project's clock budget script on this database, with the placement estimate and the platform's clock wire
resistance (51 ohm/um), reads at the slow corner 547.0 to 691.6 ps of insertion (skew 144.6 ps) and at the fast
corner 355.6 to 514.4 ps (skew 158.8 ps). The latest sinks are lockup latches: a latch is placed at the next
flop of its chain, often far from the launching branch whose gated clock it takes. Without the latches the flops
spread over 115 ps at the slow corner. The cell share script reads 2.46% of the standard-cell area in hold
buffers and 5.30% of the cells in SLVT.

Global routing
--------------

The first global route finished with no overflow (1.99 m of wire, M3 the fullest at 32.5%), but the flow's repair
rounds after it took 13 minutes for buffering and then repaired hold at about ten endpoints a minute, with 808
endpoints inside the 10 ps margin and the worst at -75.9 ps (a scan input in the tag band). The run was stopped
and global routing restarted without the repair rounds (``SKIP_INCREMENTAL_REPAIR``), leaving what routing changes
to a repair on the routed database.

The second global route took 27 minutes with the same result, no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2907117        944230           32.48%             0 /  0 /  0
   M7             2399474         79101            3.30%             0 /  0 /  0
   Total         14965386       3065739           20.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1989037 um

Detailed routing
----------------

The router's first pass reached 20% after 12 minutes with 6,891 violations and 20.8 GB of memory, on 8 threads.
At that rate the first pass alone takes about an hour, and the whole route could not end, with the GDS and the
sign-off run behind it, before this session had to land, so it was stopped. No routed database, GDS or whole
sign-off run exists yet; the next run starts from this global route.

Sign-off checks on the tree's database
--------------------------------------

To find faults before the routed database exists, groups of ``signoff run`` were pointed at the tree's database
(a copy of the configuration under build/ with ``files.odb`` changed, not committed):

- logic: equiv PASS (214 s), rtl PASS (740 s), crossings PASS, size PASS. structure first failed for 22 constant
  outputs and 5 unread inputs, all header bits that the interface fixes at 0 or ignores, which are now listed with
  their reasons. Before that, the netlist could not be read at all: 1,487 delay buffers of the clock balance
  shared their names with nets, which stops Yosys. The final stage now renames such instances
  (flow/final_names.tcl).
- timing: every check needs extracted parasitics and stops on an unrouted database ("extraction found no routed
  net"); placement PASS.
- gatesim: the bench on the synthesized and on the tree's netlist passes from each of the three random start
  states and fails from the all-ones start, in every run, at the first check: ``BENCH FAIL: test=latency
  cycle=0: in_credit, rsp_valid or miss_valid not low while rst_n is low``. The outputs are gated by the reset
  synchronizers, whose flops are reset asynchronously; that those flops keep their start value of 1 until the
  first edge in the simulation's cell models is the likely cause, and was not checked. It took 32 minutes.
- power: needs extracted parasitics and stops on the unrouted database.

The project's own simulations on the tree's netlist (written from the same database): the four-state reset
simulation passes (in_credit, rsp_valid and miss_valid known in all 512 cycles after a 4-cycle reset, credits 8
and 8 returned from cycle 132), and the scan flush passes through all 16 chains with the tree, the hold buffers
and the 392 lockup latches in (20.5 minutes in Icarus):

.. code-block:: text

   chain  0 scan_in[0] -> scan_out[0] flops 1235 inversions 1235 checked 1253 mismatches 0 unknown 0 first error none
   chain 15 scan_in[15] -> scan_out[15] flops 1236 inversions 1236 checked 1252 mismatches 0 unknown 0 first error none
   SCAN FLUSH PASS: 16 chains
