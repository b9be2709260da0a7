Integration of the Nitra-LLC slice
==================================

The slice ``llc_slice`` is one flat hard block, placed once in every tile between the inbound ring stop at its north
edge and the response receiver and memory-side agent at its south edge. Its ports, header, credits, registers and
reset behaviour are specified in "Interface of the Nitra-LLC slice", and its sizes and budgets in "Specification of
the Nitra-LLC slice". This manual lists what the tile must provide and what it receives.

The present layout is that of run r13, built from commit f73d696, and run r14 is the sign-off run on it (SIGNOFF
OPEN). The layout will change: a new tag row and clock tree are being built. Figures that depend on the layout name
the run that measured them, and the clock insertion tables are generated from the final database of a named run.

Outline
-------

The outline is a rectangle of 463.97 x 314.28 um (145,816 um2). Its width is set by the row of sixteen data macros
and its height by a starting utilization of 54%, as derived in the specification, section "Main sizes and margins".
Run r13 placed the design at 54.45% in a core of 459.65 x 309.96 um, with 2.16 um between the core and each edge of
the outline, and ended at 56.0% after the clock tree and routing (17,389 um2 of standard cells and 22 macros). The
slice is placed with its north edge toward the ring stop.

Ports
-----

Every channel port is sampled or driven by a register in the slice, and the tile's part of each path must fit the
port budget, counted from the mean clock arrival at the slice's registers. The budget applies to both directions
of a channel. In mode ``shift`` every scan and channel port has 3.0 ns. The minimum delay outside the slice is 0
in both modes, counted from the same mean arrival. ``scan_en`` and ``scan_mode`` are static in each mode.

Every pin is on M5. The pin positions of run r13 are given below in um from the west edge of the outline. They are
placed by the flow and are read from the LEF abstract of each layout.

North edge
~~~~~~~~~~

============= ===== ========= =========== ================================================== ===============
Port          Width Direction Budget (ps) Register in the slice                              Pins at x (um)
============= ===== ========= =========== ================================================== ===============
``clk``       1     in                    Root of the clock tree                             232.0
``rst_n``     1     in        see Reset   Reset synchronizer ``u_south_reset_sync``          260.7
``in_valid``  1     in        470         ``u_in_port.port_valid_q`` and the enable of the   352.8
                                          port registers' clock gate (``u_port_gate``)
``in_vc``     1     in        470         ``u_in_port.port_vc_q``                            354.2
``in_header`` 64    in        470         ``u_in_port.port_header_q``                        181.2 to 463.1
``in_data``   256   in        470         ``u_in_port.port_data_q``                          53.0 to 380.8
``in_be``     32    in        470         ``u_in_port.port_be_q`` and ``port_full_q``        414.0 to 430.7
``in_credit`` 2     out       470         ``u_in_port.credit``, gated by the reset           344.9 to 345.0
``scan_en``   1     in        static      Scan flops and clock gate test enables             458.9
``scan_mode`` 1     in        static      Reset multiplexer of the control registers         258.0
``scan_in``   16    in        470         First flop of each chain                           461.2 to 462.6
============= ===== ========= =========== ================================================== ===============

South edge
~~~~~~~~~~

=============== ===== ========= =========== ================================================== ===============
Port            Width Direction Budget (ps) Register in the slice                              Pins at x (um)
=============== ===== ========= =========== ================================================== ===============
``rsp_valid``   1     out       530         ``u_rsp_queue.valid``, gated by the reset          251.9
``rsp_header``  64    out       530         ``u_rsp_queue.header``                             83.2 to 286.2
``rsp_data``    256   out       530         ``u_rsp_queue.data``                               85.0 to 358.0
``rsp_credit``  1     in        530         ``u_rsp_queue.credit_return_q``                    251.6
``miss_valid``  1     out       590         ``u_miss_queue.valid``, gated by the reset         247.4
``miss_header`` 64    out       590         ``u_miss_queue.header``                            83.4 to 292.4
``miss_data``   256   out       590         ``u_miss_queue.data``                              83.1 to 380.9
``miss_be``     32    out       590         ``u_miss_queue.be``                                236.6 to 316.6
``miss_credit`` 1     in        590         ``u_miss_queue.credit_return_q``                   240.1
``scan_out``    16    out       530         Last flop of each chain                            83.0 to 89.1
=============== ===== ========= =========== ================================================== ===============

Register names are those of the final netlist. The south pins lie within the middle 300 um of the south edge.
``in_credit``, ``rsp_valid`` and ``miss_valid`` pass a gate with the synchronized reset after their registers, so
they fall as soon as ``rst_n`` falls. Header bits that the slice ignores or writes 0 (reserved bits [11:9], among
others) meet no register. In functional mode the scan data ports carry nothing and keep the budget of the channel
on their edge. The inputs are timed with a ``BUFx2_ASAP7_75t_L`` driving them and every output with a load of
4 fF. ``rst_n`` has a budget of its own (section "Reset").

Credits
-------

The ring stop's two inbound credit counters reset to zero and are filled by the slice's ``in_credit`` pulses after
each reset. The response receiver and the memory-side receiver each have a depth in flits, which is set in the
slice by ``RSP_CREDITS`` and ``MISS_CREDITS`` (8 by default). Both receivers must return a credit for every flit
they free without waiting for any inbound flit, and the memory side must serve miss-channel flits in order. A
channel keeps its full rate only while the credit round trip stays within the depth, as derived in the
specification, section "Main sizes and margins".

Clock
-----

``clk`` enters on M5 in the middle of the north edge, above the gap at the centre of the data row, and feeds one
tree inside the slice. Every flop, the lockup latches and all 23 macro clock pins are leaves of that tree, the rank
register file's ``rclk`` and ``wclk`` among them (they are driven by the same net). The constraints take ``clk``
as driven by a ``BUFx2_ASAP7_75t_L`` of the tile's spine. Because the port budgets count from the mean clock
arrival at the slice's registers, the tile balances its spine so that this mean arrives with the clock at its own
registers on the far side of each channel. In functional mode ``clk`` runs at 850 MHz (1.176 ns), in shift mode at
100 MHz.

The specification's limits are an insertion delay of at most 350 ps and a skew of at most 80 ps across every flop
and macro clock pin, at both corners and in both modes. The present layout misses both. On the routed database of
run r13 with extracted wires (``make check-clock``, run r14), in both modes:

====== ================ ================ ===================== ============== =========
Corner Flops (ps)       Latches (ps)     Macro clock pins (ps) Insertion (ps) Skew (ps)
====== ================ ================ ===================== ============== =========
SS     546.7 to 751.7   548.0 to 714.7   572.8 to 684.5        751.7          205.0
FF     346.4 to 529.3   358.1 to 476.4   355.8 to 456.2        529.3          183.0
====== ================ ================ ===================== ============== =========

The latest leaf is that of the inbound port registers (``u_in_port.port_data_q``), which the sign-off also reads
as port register skew (141.2 ps at SS against its limit of 58.8 ps, run r14).

The tree of the next layout, on the new floorplan's global routes (run record r16, tree T6, not yet detail-routed),
reads 355.5 to 480.4 ps at SS (skew 124.9 ps) and 253.1 to 370.5 ps at FF (skew 117.4 ps), with the port registers
within 45.9 and 42.3 ps of their mean (398.5 and 287.6 ps). These are estimates of the global router and change
with the routed layout.

Macro clock insertion
~~~~~~~~~~~~~~~~~~~~~

Each macro clock pin is a leaf of the same tree as the flops that feed it and take its outputs. The tables below
give, for every macro clock pin, its insertion delay and the insertion delays of those flops. They are generated
from a final database and the sign-off's SPEF (``make clock-pins``), one session a corner, in mode ``func``, and
their figures hold for that database only.

- Insertion is the late arrival of the rising ``clk`` edge at the pin, counted from the ``clk`` port, as the
  functional constraints time it (propagated clock, 1.05 derate on late cell and net delays).
- The launching flops are the flops in the fan-in of the macro inputs that are checked against that clock pin
  (address, write data, write mask and enables). The capturing flops are those in the fan-out of the outputs that
  the pin launches. The fan-in and fan-out follow only arcs that ``scan_en`` and ``scan_mode`` at 0 leave enabled.
- Offset is the pin's insertion less a flop's, given from the latest flop of the group to the earliest. A negative
  offset means that the macro is clocked before the flop. At the macro's inputs a positive offset takes hold margin
  and a negative one setup margin, and at its outputs the reverse.
- The register file's write port launches no output, so its capturing group is empty.

.. generated section: clock pins
   generated by scripts/clock_pins.tcl (make clock-pins); do not edit

The tables are generated by scripts/clock_pins.tcl from the final database of run r14 (commit
6be26ac) and the sign-off's SPEF of each corner, in mode ``func``.

.. table:: Slow corner (SS, 0.63 V, 100 C), mode ``func``

   ==================================== ======== ========= =============== ======== ====== ============== =============== ======== ====== ==============
   Macro                                Pin      Insertion Launching flops Earliest Latest Offset         Capturing flops Earliest Latest Offset
                                                 (ps)                      (ps)     (ps)   (ps)                           (ps)     (ps)   (ps)
   ==================================== ======== ========= =============== ======== ====== ============== =============== ======== ====== ==============
   ``u_data.g_word[0].u_ram.u_macro``   ``clk``  621.8     78              617.0    714.7  -92.8 to 4.8   66              617.0    629.9  -8.1 to 4.8
   ``u_data.g_word[1].u_ram.u_macro``   ``clk``  618.9     78              610.6    714.7  -95.8 to 8.3   66              576.8    630.0  -11.1 to 42.1
   ``u_data.g_word[2].u_ram.u_macro``   ``clk``  614.7     78              617.0    714.7  -100.0 to -2.4 66              573.3    627.2  -12.5 to 41.4
   ``u_data.g_word[3].u_ram.u_macro``   ``clk``  616.0     78              623.9    714.7  -98.6 to -7.9  66              573.4    626.7  -10.7 to 42.6
   ``u_data.g_word[4].u_ram.u_macro``   ``clk``  634.9     78              629.7    714.7  -79.8 to 5.2   66              576.8    671.7  -36.8 to 58.1
   ``u_data.g_word[5].u_ram.u_macro``   ``clk``  634.5     78              628.6    714.7  -80.1 to 5.9   66              621.4    717.7  -83.1 to 13.1
   ``u_data.g_word[6].u_ram.u_macro``   ``clk``  674.2     78              633.7    714.7  -40.5 to 40.5  66              594.4    716.0  -41.8 to 79.7
   ``u_data.g_word[7].u_ram.u_macro``   ``clk``  673.8     78              633.7    714.7  -40.8 to 40.1  66              616.1    722.8  -48.9 to 57.7
   ``u_data.g_word[8].u_ram.u_macro``   ``clk``  680.8     78              633.7    714.7  -33.9 to 47.0  66              579.0    715.5  -34.8 to 101.8
   ``u_data.g_word[9].u_ram.u_macro``   ``clk``  684.5     78              633.7    714.7  -30.1 to 50.8  66              573.6    717.8  -33.3 to 110.9
   ``u_data.g_word[10].u_ram.u_macro``  ``clk``  657.3     78              633.7    714.7  -57.4 to 23.5  66              580.3    717.0  -59.7 to 77.0
   ``u_data.g_word[11].u_ram.u_macro``  ``clk``  658.1     78              633.7    714.7  -56.6 to 24.3  66              580.2    700.9  -42.8 to 77.8
   ``u_data.g_word[12].u_ram.u_macro``  ``clk``  634.0     78              630.7    714.7  -80.6 to 3.3   66              591.9    723.8  -89.7 to 42.1
   ``u_data.g_word[13].u_ram.u_macro``  ``clk``  633.5     78              630.0    714.7  -81.2 to 3.5   66              591.7    658.3  -24.8 to 41.8
   ``u_data.g_word[14].u_ram.u_macro``  ``clk``  626.9     78              625.3    714.7  -87.8 to 1.5   66              583.3    658.1  -31.2 to 43.6
   ``u_data.g_word[15].u_ram.u_macro``  ``clk``  628.0     78              623.0    714.7  -86.7 to 5.0   66              585.7    658.3  -30.3 to 42.3
   ``u_rank.u_ram.u_macro``             ``rclk`` 580.8     184             547.8    656.5  -75.7 to 33.1  64              591.1    596.7  -15.9 to -10.3
   ``u_rank.u_ram.u_macro``             ``wclk`` 580.1     80              551.8    596.0  -15.9 to 28.3  -               -        -      -
   ``u_tags.g_bank[0].u_ram.u_macro``   ``clk``  604.8     444             547.8    706.0  -101.2 to 57.0 294             578.6    710.6  -105.9 to 26.1
   ``u_tags.g_bank[1].u_ram.u_macro``   ``clk``  602.5     444             547.8    702.3  -99.8 to 54.7  295             577.7    708.2  -105.7 to 24.8
   ``u_tags.g_bank[2].u_ram.u_macro``   ``clk``  572.8     444             547.8    706.0  -133.2 to 25.0 294             578.6    710.6  -137.8 to -5.8
   ``u_tags.g_bank[3].u_ram.u_macro``   ``clk``  575.8     444             547.8    702.3  -126.5 to 28.0 295             577.7    708.2  -132.4 to -1.9
   ``u_umon.g_shadow[0].u_ram.u_macro`` ``clk``  581.0     538             547.8    678.3  -97.3 to 33.2  261             568.3    639.0  -58.0 to 12.6
   ==================================== ======== ========= =============== ======== ====== ============== =============== ======== ====== ==============

At SS the largest offset is -137.8 ps, at ``u_tags.g_bank[2].u_ram.u_macro/clk`` against ``u_tags.row_clean_q[67]``.

Besides flops, the inputs of ``u_rank.u_ram.u_macro/wclk`` are driven from 64 pins of ``u_rank.u_ram.u_macro``.

.. table:: Fast corner (FF, 0.77 V, 0 C), mode ``func``

   ==================================== ======== ========= =============== ======== ====== ============== =============== ======== ====== ==============
   Macro                                Pin      Insertion Launching flops Earliest Latest Offset         Capturing flops Earliest Latest Offset
                                                 (ps)                      (ps)     (ps)   (ps)                           (ps)     (ps)   (ps)
   ==================================== ======== ========= =============== ======== ====== ============== =============== ======== ====== ==============
   ``u_data.g_word[0].u_ram.u_macro``   ``clk``  405.4     78              395.1    468.8  -63.4 to 10.3  66              392.1    414.5  -9.1 to 13.3
   ``u_data.g_word[1].u_ram.u_macro``   ``clk``  402.2     78              394.6    468.8  -66.6 to 7.7   66              372.7    411.4  -9.1 to 29.6
   ``u_data.g_word[2].u_ram.u_macro``   ``clk``  389.0     78              391.3    468.8  -79.8 to -2.4  66              369.0    401.1  -12.1 to 20.0
   ``u_data.g_word[3].u_ram.u_macro``   ``clk``  390.9     78              397.8    468.8  -77.9 to -6.9  66              368.4    400.7  -9.8 to 22.5
   ``u_data.g_word[4].u_ram.u_macro``   ``clk``  402.8     78              398.0    468.8  -66.0 to 4.8   66              371.9    448.8  -46.0 to 30.9
   ``u_data.g_word[5].u_ram.u_macro``   ``clk``  402.8     78              396.6    468.8  -66.0 to 6.1   66              396.6    474.3  -71.5 to 6.1
   ``u_data.g_word[6].u_ram.u_macro``   ``clk``  447.7     78              404.9    470.8  -23.0 to 42.8  66              373.6    472.0  -24.3 to 74.1
   ``u_data.g_word[7].u_ram.u_macro``   ``clk``  447.4     78              404.9    468.8  -21.4 to 42.4  66              394.3    478.8  -31.4 to 53.1
   ``u_data.g_word[8].u_ram.u_macro``   ``clk``  452.2     78              404.9    470.8  -18.5 to 47.3  66              366.0    473.5  -21.3 to 86.2
   ``u_data.g_word[9].u_ram.u_macro``   ``clk``  456.2     78              404.9    468.8  -12.6 to 51.2  66              368.6    473.9  -17.7 to 87.6
   ``u_data.g_word[10].u_ram.u_macro``  ``clk``  416.6     78              404.9    468.8  -52.2 to 11.7  66              375.6    473.9  -57.3 to 41.0
   ``u_data.g_word[11].u_ram.u_macro``  ``clk``  417.5     78              404.9    468.8  -51.3 to 12.5  66              363.6    462.8  -45.3 to 53.9
   ``u_data.g_word[12].u_ram.u_macro``  ``clk``  406.2     78              404.9    468.8  -62.6 to 1.2   66              363.9    479.8  -73.6 to 42.2
   ``u_data.g_word[13].u_ram.u_macro``  ``clk``  405.7     78              404.9    468.8  -63.1 to 0.7   66              371.1    419.5  -13.8 to 34.6
   ``u_data.g_word[14].u_ram.u_macro``  ``clk``  406.4     78              404.9    468.8  -62.4 to 1.5   66              363.3    419.3  -12.9 to 43.1
   ``u_data.g_word[15].u_ram.u_macro``  ``clk``  407.6     78              404.9    468.8  -61.2 to 2.7   66              365.5    419.8  -12.2 to 42.1
   ``u_rank.u_ram.u_macro``             ``rclk`` 363.9     184             347.6    431.4  -67.4 to 16.3  64              370.2    376.1  -12.2 to -6.3
   ``u_rank.u_ram.u_macro``             ``wclk`` 363.2     80              351.6    381.2  -18.0 to 11.6  -               -        -      -
   ``u_tags.g_bank[0].u_ram.u_macro``   ``clk``  386.3     444             347.6    468.4  -82.0 to 38.7  294             359.8    480.1  -93.8 to 26.5
   ``u_tags.g_bank[1].u_ram.u_macro``   ``clk``  384.0     444             347.6    464.5  -80.5 to 36.4  295             358.4    477.9  -93.9 to 25.6
   ``u_tags.g_bank[2].u_ram.u_macro``   ``clk``  355.8     444             347.6    468.4  -112.5 to 8.2  294             359.8    480.1  -124.3 to -4.0
   ``u_tags.g_bank[3].u_ram.u_macro``   ``clk``  358.8     444             347.6    464.5  -105.7 to 11.1 295             358.4    477.9  -119.1 to 0.4
   ``u_umon.g_shadow[0].u_ram.u_macro`` ``clk``  377.2     538             347.6    452.3  -75.1 to 29.6  261             368.0    417.1  -39.8 to 9.2
   ==================================== ======== ========= =============== ======== ====== ============== =============== ======== ====== ==============

At FF the largest offset is -124.3 ps, at ``u_tags.g_bank[2].u_ram.u_macro/clk`` against ``u_tags.row_clean_q[67]``.

Besides flops, the inputs of ``u_rank.u_ram.u_macro/wclk`` are driven from 64 pins of ``u_rank.u_ram.u_macro``.

.. end of generated section: clock pins

Reset
-----

``rst_n`` is low active and asserted asynchronously. It enters on the north edge and reaches a reset synchronizer
of two stages, whose flops are cleared as soon as ``rst_n`` falls. The RTL has a second, identical synchronizer
beside the south outputs, and synthesis merges the two, so the netlist of run r13 holds one
(``u_south_reset_sync``). The synchronized reset reaches the control registers through two more register stages,
and datapath registers have no reset.

The tile drives ``rst_n`` low for at least 4 cycles of ``clk``, with ``clk`` running, and resets the far ends of
the three channels with the same signal. ``in_credit``, ``rsp_valid`` and ``miss_valid`` are low from the fall of
``rst_n``. After the release the slice clears its tag, rank and shadow rows for 128 cycles and then returns its
inbound credits, so the ring stop waits for the first ``in_credit`` pulse before it sends. No other sequence is
needed. The reasons for the minimum length are given in the specification, section "Reset".

``rst_n`` needs no timing to ``clk`` from the tile. Inside the slice the path from its pin to the synchronizers
is held within one period (1.176 ns), and its release is resolved by the synchronizers, so it has no hold
requirement.

In test (``scan_mode`` at 1) the last stage of the distribution is bypassed and ``rst_n`` drives the control
registers directly, so that no scan flop drives a reset. The tile holds ``rst_n`` steady while the chains shift.

Scan
----

The slice has full scan with 16 chains. Chain k starts at ``scan_in[k]`` on the north edge and ends at
``scan_out[k]`` on the south edge. Macros and the reset synchronizer's flops are not in the chains.

========= ========= =========== ============= ==============================================
Mode      Period    ``scan_en`` ``scan_mode`` Use
========= ========= =========== ============= ==============================================
``func``  1.176 ns  0           0             Functional operation at 850 MHz
``shift`` 10 ns     1           1             Scan shift at 100 MHz, every clock gate open
========= ========= =========== ============= ==============================================

``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate, so every gate is open
while it is high. Only these two modes are constrained. In shift mode every scan and channel port has a budget of
3.0 ns.

The chains are stitched after global placement, so their lengths and order belong to one layout. The scan flops are
sorted from north to south and cut into 16 strips of equal count, chain 0 taking the northernmost strip. Inside a
strip the flops of one clock branch (the free clock or one clock gate's output) follow each other, swept from west
to east and back, and a lockup latch (``DLLx1``, transparent while the clock is low) is placed wherever the chain
passes from one branch to another. The order of every chain is given by the final netlist, each flop's ``SI`` being
driven by the previous flop's ``QN`` or by a lockup latch.

The scan flop ``SDFH`` drives only its inverted output, so each flop inverts the shifted data, and a chain of odd
length delivers at ``scan_out`` the complement of what entered at ``scan_in``. The latches and the ``scan_out``
buffers do not invert.

======================= ================================================================
Item                    Run r13
======================= ================================================================
Scan flops              19,767
Lockup latches          394
Chain length            1,235 flops (chains 0, 1, 3, 5, 7, 8, 10, 12, 14), 1,236 (the rest)
Load of all chains      1,236 shift cycles, 12.4 us at 100 MHz
``scan_out`` buffers    none (the stitching of later layouts adds one a chain)
======================= ================================================================

Power
-----

The slice has one supply (``VDD``) and one ground (``VSS``). Standard-cell rails on M1 and M2 are strapped on M5,
M6 and M7, and above them M8 and M9 carry power only, across the whole outline. The M9 straps are the slice's power
pins. The present grid gives each rail two 2.0 um straps on M8 and on M9 every 21.6 um. The layout of run r13 has
the earlier grid, with one 1.6 um strap a rail every 21.6 um.

The tile feeds the slice from its bump array. The analysis takes that array as a 50 um grid over the slice with
``VDD`` and ``VSS`` alternating as a checkerboard, so that each rail has a bump every 100 um along a row or a
column, 27 bumps a rail on the outline. Each bump feeds its rail at the nearest point of an M9 strap of that rail.
The points are written from each floorplan database into the sign-off configuration (``make power-sources``), and
the tile must provide a bump, or a strap of its own that reaches the same point, at every one of them.

The static drop is analysed with fixed macro powers and the standard cells at the activity of the testbench's
sustained workload run.

============================ ===== =========
Macro                        Count Power (mW)
============================ ===== =========
``fakeram7_2048x39`` (data)  16    6 each
``fakeram7_64x256`` (tags)   4     3 each
``fakeram7_64x256`` (shadow) 1     3
``fakeregfile_128x64``       1     2
All macros                   22    113
============================ ===== =========

The limit is 3% of the supply on each rail, VDD drop and VSS rise counted separately, measured from the bump sites.
It is the slice's share, and the tile's own drop between its supply and the bumps adds to it. The present layout
misses it. Run r14's sign-off on the layout of run r13 reads:

====== ========= ========= ===================================
Rail   Drop      Limit     Worst node
====== ========= ========= ===================================
VDD    6.22%     3%        43.5 mV, at the rank register file
VSS    5.56%     3%        38.9 mV, in the south band
====== ========= ========= ===================================

The same run reads 199.6 mW for the whole slice with the sustained workload's activity, 170.6 mW of it in the
macros, whose power comes from their typical views.

Routing over the slice
----------------------

The slice's signals use M1 to M7 anywhere inside its outline, and M8 and M9 carry its power straps across the
whole outline and no signal. The tile therefore routes no signal over the slice on any layer up to M9. Its nets go
around the outline, and over the slice it only connects its bumps to the ``VDD`` and ``VSS`` straps of M9.

Errors and the STATUS register
------------------------------

The slice has no error output. It records errors in ``STATUS`` (word offset 0x004), which software reads with a
``CONFIG_READ`` packet on the inbound channel and clears with a ``CONFIG_WRITE``.

====== ======================================= ================================================================
Bits   Field                                   Behaviour
====== ======================================= ================================================================
[0]    Uncorrectable tag entry found           Sticky, cleared by writing 1
[1]    Uncorrectable data word read            Sticky, cleared by writing 1
[2]    Unexpected fill dropped                 Sticky, cleared by writing 1
[14:8] Set of the last uncorrectable tag entry Written at every uncorrectable tag entry, cleared by reset
====== ======================================= ================================================================

A clear may leave a bit set for an error found by an operation issued up to three cycles before it. An
uncorrectable tag entry is the one error after which the slice cannot keep every line. Its address is lost, so a later read that misses in that set is
answered poisoned, and when every way of the set is uncorrectable a victim is replaced without a writeback. Bit 0
stays set, with the set in bits [14:8], until software clears it or the slice is reset. The rules are given in
"Interface of the Nitra-LLC slice", section "Errors".

Estimates
---------

Every macro has a single typical timing view, with a clock-to-output delay of 218 ps and setup and hold times of
50 ps on every input at every corner. The constraints derate the macros by 10% (0.90 early, 1.10 late) in place
of the 5% on standard cells. The fast corner reads the same view, copied under a library name of its own, because
a library read twice under one name is not loaded for the second corner. Every timing figure of a path into or out
of a macro is therefore an estimate, at the fast corner as well as the slow one, and so is the macros' share of the
power above.
The clock insertion tables rest on the macros' clock pin capacitances from the same views.

In run r14 the sign-off's SPEF of the slow and the fast corner are the same extraction, so the two corners differ
in their cell libraries only.

Hand-off views
--------------

``make handoff`` writes the views from the final database, and ``make clock-pins`` the clock insertion tables of
this manual.

============================ ===============================================================================
View                         Contents
============================ ===============================================================================
GDS                          Full layout of the slice
LEF abstract                 Outline, signal pins, obstructions over M1 to M7, the M8 and M9 straps as supply
                             pins
Netlist                      Gate-level Verilog with scan chains and clock tree, with and without the
                             physical-only cells
Liberty timing model         One per corner (SS and FF), each written in its own session
SPEF                         Extracted parasitics at SS, TT and FF, from the same extraction
SDC                          One per mode (``func`` and ``shift``), as the sign-off reads them
Clock insertion tables       The section "Macro clock insertion" above
============================ ===============================================================================

The abstract marks M8 and M9 only where the straps lie. The rule of the section "Routing over the slice" holds
for the free tracks between them as well.
