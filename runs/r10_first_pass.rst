r10: a clean checkout through the tree, global routing and the first routing pass
=================================================================================

``make signoff THREADS=8`` was started in a fresh clone of commit 9b8701e (RTL and flow of 3058ec8 and after, the
lockup latches beside their launching flop), with the bench of a5ed91c copied in before the sign-off stage could
read it. It ran synthesis, placement, the clock tree and global routing, and was stopped in detailed routing after
the router's first pass: at the rate measured, routing would not have ended, nor the sign-off run behind it,
within the working day. No GDS and no sign-off report exist from it.

Stage times on 8 threads: synthesis 4.7 min, floorplan 2.2 min, placement 19.1 min, clock tree 14.9 min, global
routing 19.4 min, the router's first pass 141 min (after 7.3 min of pin access).

Placement and tree
------------------

The placed database equals r08's (same RTL and flow up to the placement; worst slack -239.57 ps, TNS -7.86 ns after
buffering), which shows the flow repeats at a fixed thread count. 445 lockup latches.

.. code-block:: text

   clock balance round 0: target 493.8 ps, 30.0 ps a buffer, 747 delay buffers
   clock balance round 1: target 493.8 ps, 21.4 ps a buffer, 581 delay buffers
   clock balance round 2: target 493.8 ps, 24.4 ps a buffer, 21 delay buffers
   [INFO RSZ-0032] Inserted 4722 hold buffers.
   slow: worst setup slack -8.6 ps, total -70.8 ps, worst hold slack -1.3 ps
   fast: worst setup slack 174.0 ps, total 0.0 ps, worst hold slack 4.3 ps

With the lockup latches beside their launching flop, the latches no longer arrive last, but a new miss shows. The
project's clock budget script on the tree's database (placement estimate, ``make check-clock`` with
``CHECK_ESTIMATE=placement``):

.. code-block:: text

   sinks         count  earliest ps    latest ps          (func, slow)
   flops         19769        558.3        685.9
   latches         445        559.3        674.0
   macro pins       23        310.0        634.4
   insertion  685.9 ps (limit 350), latest sink   u_data.g_word[10].word_q[26]$_DFF_P_/CLK
   skew       375.9 ps (limit 80), earliest sink u_data.g_word[12].u_ram.u_macro/clk
   fast: flops and latches 360.6 to 531.2 ps, macro pins from 232.9 ps, skew 298.2 ps
   shift: the same figures as func

Four data macros (words 12 to 15) were hung on the tap buffer ``clock_tap_6`` itself, which drove registers
directly, and the balancing judged each tap's group by its mean, in which one macro pin weighs nothing. Among the
registers alone the spread is 127.6 ps at the slow corner (r07: 144.6 ps with the latches). The cell share script
on the same database: hold buffers 1.98% of the standard-cell area (4,722), SLVT 6.47% of the cells.

Routing
-------

Global routing: no overflow after 10 extra iterations, 2.17 m of wire; by the router's demand M2 30.2%, M3 38.4%,
M4 25.9%, M5 21.2%, M6 12.8%, M7 3.7%.

The global-routed database, timed afterwards in a session of its own with the flow SDC read again and propagated
clocks:

.. code-block:: text

   global_routing slow: setup -261.9 ps, TNS -47286.2 ps, hold -34.8 ps
   global_routing fast: setup 172.5 ps, TNS 0.0 ps, hold -64.7 ps
   placement slow: setup -38.2 ps, TNS -686.3 ps, hold -58.8 ps
   placement fast: setup 138.1 ps, TNS 0.0 ps, hold -56.6 ps

The placement figures differ from the tree's own report (-8.6 and -1.3 ps) because that session timed clock wires
on M5 (set_wire_rc -clock -layer M5) and this one on the platform's clock wire resistance. With the global
router's wires the balance of the tree is lost: in the worst hold path the spine and tap wires and the first delay
buffer of a chain, placed at the tap's driver and driving the wire to its gate, take 50 to 170 ps each. Repair of
the data paths on the routed database will not mend that; the tree's long wires need their own layers or drivers.

The router's first pass took 141 minutes on 8 threads (peak 29.7 GB) and ended with 53,630 violations, most on
M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    790      0    827      0    204      0     28      0
   EOL                  0   2776      0    703      0    407      0    103      0      3      0      3
   Metal Spacing       69   1401      0   3389      0   1543      0    487      0     36      0     16
   Recheck             32   5450      0   3469      0   1483      0    356      0    102      0     12
   Short                0   5835    272   1612     50   1296    117    685     39    286     10     15
   eolKeepOut           0  13861      0   2470      0   2244      0   1081      0     30      0      9
   Total wire length = 1933027 um, vias 1,496,458 (878,510 from M2 to M3)

The run was stopped at the start of the second pass. At this rate the router needs several hours more, which a
working day with a sign-off run behind it does not hold: the lower layers carry most of the wire and nearly all of
the violations. Less global-route capacity on M2 and M3 was tried next on r09's tree (its record).

What it decided
---------------

- The flow repeats: the same commit gave the same placed database as r08.
- Macro clock pins hung on a tap buffer break the skew limit. Balancing each as a group of its own was tried on
  r09's placement and dropped (r09's record).
- Detailed routing is the stage that sets the length of a full pass; the next run must route faster or stop the
  router after a set number of passes and leave the rest to the routed-database repair.
