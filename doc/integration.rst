Integration of the Nitra-LLC slice
==================================

The slice is one flat hard block, placed once in every tile. Its ports, header and credit rules are specified in
"Interface of the Nitra-LLC slice", and its sizes and budgets in "Specification of the Nitra-LLC slice". This note
lists what the tile must provide and what it receives.

Ports and edges
---------------

============== ======================================================================= ===========================
Edge           Ports                                                                   Partner in the tile
============== ======================================================================= ===========================
North          ``clk``, ``rst_n``                                                      Tile clock spine and reset
North          ``in_valid``, ``in_vc``, ``in_header``, ``in_data``, ``in_be``,         Ring stop
               ``in_credit``
North          ``scan_en``, ``scan_mode``, ``scan_in``                                 Tile test controller
South, middle  ``rsp_valid``, ``rsp_header``, ``rsp_data``, ``rsp_credit``             Response receiver
South, middle  ``miss_valid``, ``miss_header``, ``miss_data``, ``miss_be``,            Memory-side agent
               ``miss_credit``
South, middle  ``scan_out``                                                            Tile test controller
============== ======================================================================= ===========================

The south pins lie within the middle 300 um of the south edge. Pin positions are given by the LEF abstract. Every
port is driven or sampled by a register in the slice, and the tile's part of each path must fit the port budgets
of the specification, section "Timing budgets", counted from the mean clock arrival at the slice's registers. The
Liberty models carry that arrival in their timing arcs.

Credits
-------

The ring stop's two inbound credit counters reset to zero and are filled by the slice's ``in_credit`` pulses after
each reset. The response receiver and the memory-side receiver each have a depth in flits, which is set in the
slice by ``RSP_CREDITS`` and ``MISS_CREDITS`` (8 by default). Both receivers must return a credit for every flit
they free without waiting for any inbound flit, and the memory side must serve miss-channel flits in order. A
channel keeps its full rate only while the credit round trip stays within the depth, as derived in the
specification, section "Main sizes and margins".

Reset sequence
--------------

The tile drives ``rst_n`` low for at least the minimum length given in "Interface of the Nitra-LLC slice", section
"Reset", with ``clk`` running, and resets the far ends of the three channels with the same signal. After the
release the tile waits for the first ``in_credit`` pulse before the ring stop sends. No other sequence is needed.
In test, ``scan_mode`` is held at 1 and ``rst_n`` reaches the slice's control registers directly.

Clock
-----

``clk`` enters in the middle of the north edge and feeds one tree inside the slice. The tile balances its spine
against the slice's insertion delay at the port registers, which the Liberty models give per corner. In functional
mode ``scan_en`` and ``scan_mode`` are held at 0. In shift mode both are 1 and the clock runs at 100 MHz.

Hand-off views
--------------

The Makefile builds these views from the final routed database.

=================================== =======================================================================
View                                Contents
=================================== =======================================================================
GDS                                 Full layout of the slice
LEF abstract                        Outline, pins, obstructions on M1 to M7, power pins on M9
Liberty timing model                One per corner (slow and fast), each written in its own session
Netlist                             Gate-level Verilog with scan chains and clock tree
SPEF                                Extracted parasitics, one per corner
SDC                                 One per mode (``func`` and ``shift``)
=================================== =======================================================================

Macro clock insertion
---------------------

The macros are leaves of the same tree as the flops, and some of them are clocked early on purpose to ease hold at
their inputs. The table shows that offset for every macro clock pin. It gives the insertion delay at the pin and
the range of insertion delays at the flops that launch into the pin's inputs and capture from its outputs, at both
corners. It is produced from the routed layout by the project's clock report, and its figures are filled in from
the first routed run.

===================== ======== ========== ========== ================ ================
Macro                 Pin      Slow (ps)  Fast (ps)  Launching flops  Capturing flops
===================== ======== ========== ========== ================ ================
Data macros 0 to 15   ``clk``
Tag macros 0 to 3     ``clk``
Shadow macros 0 and 1 ``clk``
Rank register file    ``rclk``
Rank register file    ``wclk``
===================== ======== ========== ========== ================ ================
