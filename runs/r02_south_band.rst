r02: south band grouped
=======================

Same flow as r01 with the response queue, miss queue and line register kept in a region of the south band, on the
RTL of about 21:10 (before commit 10b452e) and the flow of commit ff1f3b2, 8 threads. Synthesis took 7 minutes,
floorplan 4 and global placement 27.

============================== ==========================================
Figure                         Value
============================== ==========================================
Cells after synthesis          97,509 (19,716 flops, 54 clock gates)
Threshold voltage mix          LVT 21.8%, RVT 67.1%, SLVT 11.2%
Standard-cell area             13,560 um2 (macros 63,040 um2 by Liberty)
Die, core                      463.97 x 322.92 um, 459.65 x 318.60 um
Utilization, placed database   54.30% (cells and taps 15,704 um2, macros 63,809 um2 by footprint)
Worst slack, slow corner       -378.7 ps (r01: -762.2 ps)
Total negative slack, slow     -165.5 ns (r01: -1,792 ns), 3,442 endpoints
Worst setup slack, fast corner +95 ps
============================== ==========================================

.. code-block:: text

   u_data.line_poison_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1115.65 1490.60 -374.96 (VIOLATED)
   u_rsp_queue.count_q[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1117.46 1393.63 -276.18 (VIOLATED)
   u_data.line_q[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1024.82 1293.36 -268.54 (VIOLATED)
   u_rsp_queue.header[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.00 1374.26 -257.26 (VIOLATED)

The remaining misses are long wires across the die: the MSHR retire index from the compare band to the poison
flags of the line register (two wires of about 300 um), the fill flag into the response queue's count, the
decoders into the line register, the response queue's head index into its header mux, and the queue occupancy
crossing the data row back to the issue logic (-177 ps). The data channels stayed almost empty, since the ECC
logic went into the bands. The flow check and the floorplan check pass; the sign-off early run passed lock,
placement, constrained and exceptions and failed sdc on the drivers of ``clk`` and ``rst_n``, which the
configuration then gained.

The picture (r02_place.png) shows the tag row at the top, the compare band below it, the data row of eight facing
pairs with its central gap, and the south band region shaded.
