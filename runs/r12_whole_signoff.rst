r12: ``make signoff`` from a clean checkout, with design repair after the tree and repair after global routing
==============================================================================================================

A clean checkout of commit 0050959 in an empty build folder ran ``make signoff THREADS=12 FLOW_THREADS=15``
(started 20:28). Commit ab103b6, which adds the repair after global routing (flow/after_global_route.tcl and its
line in flow/layout.mk), was pulled into the same checkout while the clock tree was being built, before global
routing began; synthesis, floorplan, placement and the tree read no file that it changed, so every stage ran
with the files of ab103b6. The stamp of the tree stage holds the checksum of the older flow/layout.mk, so a
later ``make`` in that checkout would build the tree again.

Two changes since r11, both measured on r11's databases before they went in:

- after the tree, ``repair_design`` before the timing repair (flow/after_clock_tree.tcl). On r10's tree it took
  1,210 slew and 29 capacitance misses to 3 and 0 in 38 s. Here it buffered 309 nets (597 buffers, 13
  capacitance misses).
- at the end of global routing, ``repair_design`` and then setup repair alone on the global routes' parasitics,
  each followed by legalization and an incremental global route (flow/after_global_route.tcl). On r11's tree
  (scratch session) this took -219.8 ps at SS and 863 slew misses to +0.1 ps and 18 in 15 minutes.

Flow stages
-----------

.. code-block:: text

   stage                    elapsed   result
   synthesis                4.6 min   95,508 cells
   floorplan, macros, grid  9.4 min   die 463.97 x 314.28 um; 54.45% on the placed database (floorplan check)
   global placement        26.0 min   (slowed by scratch sessions beside it)
   tree and its repair     16.0 min   SS setup -26.7 ps (TNS -0.11 ns), hold -6.7 ps; FF +164.4 ps, hold -1.4 ps;
                                      7,905 hold buffers for 3,197 endpoints
   global routing          109 min    no overflow; 21 of 30 extra congestion iterations (r10: 10)
   detailed routing        86.7 min   one iteration, 61,754 violations (r11: 53,630), peak 32.9 GB
   fill, final, GDS        12.6 min   design area 79,833 um2, 56%

The global routing stage: pin access 4.9 min, the router 39.9 min, then the new hook 62.4 min (design repair
23.7 min, setup repair 31.3 min). For 14 minutes of the setup repair a sign-off run of 10 threads in another
checkout shared the machine: ``make -n signoff`` runs a recipe line that calls make, and that line held the
sign-off command.
Its report (5_1_grt_timing.rpt):

.. code-block:: text

   global route, before repair, slow: worst setup slack -314.0 ps, total -90785.4 ps, worst hold slack -118.8 ps, 838 slew and 2 capacitance misses
   global route, after design repair, slow: worst setup slack -381.0 ps, total -87910.8 ps, worst hold slack -138.9 ps, 84 slew and 0 capacitance misses
   global route, after setup repair, slow: worst setup slack -364.7 ps, total -20323.8 ps, worst hold slack -138.9 ps, 130 slew and 0 capacitance misses
   global route, after setup repair, fast: worst setup slack -29.6 ps, total -77.5 ps, worst hold slack -130.0 ps, 130 slew and 0 capacitance misses

Setup repair cut the total negative slack by three quarters, but its worst endpoints did not move:
u_tags.l2_candidate[13] and its neighbours (the way choice behind the tag compare) stayed at -174.5 ps in the
repair's own view, and read -364.7 ps once the repaired nets were routed again. The same path reads +20.2 ps on the
placement estimate of 5_1_grt.odb (scratch session, report_checks with the flow's wire RC): the global routes of
the compare band's nets cost about 385 ps more than the estimate on which placement and the tree repaired. The
stage reads setup -364.7 ps, where the trial on r11's tree read +0.1 ps; the difference was not traced.

Detailed routing, one iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 61754.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   5992    299   1842     64   1471     88    632     47    354      8    101
   eolKeepOut           0  14097      0   2830      0   2821      0   1209      0     69      0      6
   Recheck             34   6622      0   5179      0   2546      0   1124      0    399      0    105
   Metal Spacing       76   1586      0   3577      0   1727      0    430      0     94      0     16

The route report (5_route_drc.rpt) lists 44,321 markers. The flow's own drop analysis in the final report read
12.10% on VDD at the slow corner with its default sources (r11: 4.12%); not traced.

Project checks on the final database
------------------------------------

Run by hand beside the sign-off run, on the same 6_final.odb, 6_final.spef and netlist, with the commands that
``make signoff`` runs after it (``make scan-flush``, ``make xprop``, ``make check-clock CHECK_THREADS=1``,
``make check-cells CHECK_THREADS=1``):

.. code-block:: text

   SCAN FLUSH PASS: 16 chains
   XPROP PASS: in_credit, rsp_valid and miss_valid known in all 512 cycles after a 4-cycle reset
   clock budget, func slow: flops 546.7-751.7 ps, latches 548.0-714.7 ps, macro pins 572.8-684.5 ps
     insertion 751.7 ps (limit 350) at u_in_port.port_data_q[244]; skew 205.0 ps (limit 80)
   clock budget, func fast: flops 346.4-529.3 ps, latches 358.1-476.4 ps, macro pins 355.8-456.2 ps
     insertion 529.3 ps; skew 183.0 ps
   (shift: the same figures at both corners)
   hold buffers 7,905, 576.3 um2, 3.31% (limit under 10%); SLVT 7,789 cells, 6.64% (limit 32%): clean

The macro clock pins now arrive with the flops (r11: data macro words 12 to 15 from 282.1 ps). The latest leaf
is the inbound port register's (u_in_port.port_data_q), about 100 ps after the mass of the flops.

Sign-off run
------------

``signoff run signoff/llc_slice.toml -j 12 --record`` on the final database, GDS and netlist, started by the make
after the placed-database checks (flow check clean in both modes, floorplan check clean at 54.45%, early run
PARTIAL with its five checks passing). The results as each check printed them:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    4 of 4 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   OPEN  lvs          6 of 7 items passed
         fail shorts: 3106 shorts: _004308_ to u_rsp_queue.push_data[50], VDD to VSS to _000060_ to _000062_, ...
   FAIL  power        3 of 4 items passed
         fail pending/*: nothing fails under the pending row llc_slice:power: remove the row
   FAIL  gatesim      22 of 23 items passed
         fail pending/*: nothing fails under the pending row llc_slice:gatesim: remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 859 pins over; worst wire49190/A 0.7893 ns (at most 0.32), u_rsp_queue.g_entry[4].entry_data_q[316]$_DFF_P_/SI 0.7651 ns
         fail slew/func/TT: 620 pins over;  fail slew/func/FF: 560 pins over (shift the same)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
   OPEN  slack        33 of 42 items passed
         fail setup/func/SS: -0.46892 ns, u_issue.l1_header_q[36]$_DFFE_PP_/QN to u_tags.l2_candidate[13]$_DFF_P_/D; 808 of 42486 endpoints miss, by 40.65 ns in all
         fail setup/func/TT: -0.16296 ns, the same path; 11 endpoints miss, by 1.121 ns in all
         fail setup/func/FF: -0.012354 ns, u_tags.g_bank[0].u_ram.u_macro/rd_out[176] to u_tags.l2_candidate[13]$_DFF_P_/D; 1 endpoint
         fail hold/func/SS: -0.12672 ns, u_in_port.port_data_q[252]$_DFF_P_/QN to u_in_port.port_data_q[244]$_DFF_P_/SI; 697 endpoints miss, by 12.51 ns in all
         fail hold/func/TT: -0.12159 ns, the same path; 1181 endpoints miss, by 20.28 ns in all
         fail hold/func/FF: -0.13267 ns, in_data[244] to u_in_port.port_data_q[244]$_DFF_P_/D; 1569 endpoints miss, by 32.02 ns in all
         fail hold/shift/SS, TT, FF: the same figures as in func
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 6.2184 % (at most 3), 43.5 mV at u_rank.u_ram.u_macro (237.244, 273.984)
         fail drop/VSS: 5.5556 % (at most 3), 38.9 mV at wire38415 (232.254, 39.96)
         note: static, with ideal supplies: VDD at the 27 points of power.sources; VSS at the 27 points of power.sources

Gate-level simulation now passes every run on the synthesized and on the final netlist, from three random
starts and from all ones, and power passes its items: both pending rows are removed. What this run did not reach
is listed below.

Then, in the order printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1822 of 63012 compare points rest on 20000 random cycles (u_data.g_word[9].u_ram.u_macro/wd_in[32], ...)
   PASS  mutants      2 of 2 items passed
         note: survivor 29 (all): rtl/rank_unit.sv:235: u_rank.write_set_q[2] inverted in 'if (write_load) begin'
   OPEN  drc          3 of 25 items passed
         fail rule/M4.AUX.3: 715 of 'M4 may not bend'
         fail rule/M4.S.1: 610 of 'Min. vertical spacing between M4 : 24nm'
         fail rule/M4.S.2: 702 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M5.S.2: 118 of 'Min. vertical spacing between M5 : 40nm'
         fail rule/M6.AUX.3: 47 of 'M6 may not bend'
         (and M2.S.6 5, M3.S.6 11, M4.W.3 4, M5.AUX.3 9, M5.S.1 6, M5.W.3 1, M6.S.1 4, and 10 more rules)
         note: the deck ran on 301 of the die's 1504 windows; --seed draws others
         note: 152678 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       5 of 10 items passed
         fail port_skew/func/SS/clk: 0.14124 ns (at most 0.0588), u_in_port.port_data_q[244]$_DFF_P_/CLK at 0.7, mean 0.5588; 11 of 1034 port registers over
         fail port_skew/func/TT/clk: 0.13476 ns;  fail port_skew/func/FF/clk: 0.13164 ns
         fail slew/func/TT: 376.94 ps (at most 60), u_in_port.port_data_q[244]$_DFF_P_/CLK; 61 of 20163 pins over (shift the same)
   PASS  sdc          20 of 20 items passed

The drc deck took 54 minutes for its 301 windows, 6 to 12 in parallel. The places that it prints first for each judged
rule lie in the compare and tag bands (x 188 to 260 um, y 213 to 305 um), where the router's violations are
densest; the markers were not mapped one by one. The clock misses are all on the one late leaf of the inbound port registers.

The routing check (the router's checker afresh, then the trace of every wire) was still working through its
tiles one at a time when the run was stopped, about 67 minutes after it began, so that the work could be landed within
the working day; with it the sign-off command ended before writing its report, its verdict and runs/signoff.csv.
Gate-level simulation, power, parasitics, equivalence, corners, macros, grid and the function checks pass; slack,
electrical, clocks, ir, drc and lvs are open, each under its pending row. The make's own checks after the
sign-off command did not run; the same commands had run on the same database beside it (above).
