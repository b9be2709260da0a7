r03: four partitions
====================

A working copy of the RTL of about 22:25, partway through the changes that commit d056933 holds (L1 decisions
registered, queues loaded through clock gates, no resets on datapath registers), was synthesized at 8, 6 and 4
partitions to choose ``PARTITIONS``, and carried to global placement at 4 with the flow scripts of that time, on 6
threads. The committed RTL differs from this copy in seven files, so r04 repeats the run on the commit.

========================== ========== ========== ==========
Figure                     8          6          4
========================== ========== ========== ==========
Cells after synthesis      101,495    95,457     92,154
Flops                      19,925     19,363     18,796
Macros                     23         23         22
========================== ========== ========== ==========

Four partitions come nearest the planned 50,000 cells, so the design was set to 4.

At four partitions the floorplan step sized the die from 14,060 um2 of cells (flops counted as scan flops) and
62,253 um2 of macros to 463.97 x 312.66 um (core 459.65 x 308.34 um). Global placement took 19 minutes.

.. code-block:: text

   slow: worst slack -490.2 ps, total negative slack -23947.8 ps
   fast: worst slack -17.2 ps, total negative slack -28.5 ps
   u_data.g_word[11].u_ram.u_macro/wd_in[33] (fakeram7_2048x39) 1091.00 1581.24 -490.24 (VIOLATED)
   u_data.g_word[5].u_ram.u_macro/wd_in[34] (fakeram7_2048x39) 1091.00 1538.58 -447.58 (VIOLATED)

Total negative slack fell from 165.5 ns (r02) to 23.9 ns: the queues, the line register and the L1 decisions no
longer lead. The worst slack moved to the check bits of the data macros' write data. A merge or fill word is
encoded from the line register in the south band and driven up to the write-data pins in the middle of the
macros' left edges in the same cycle, so the encoder and a 170 um wire share one period. Registering the encoded
word beside each pair's channel, one cycle before the write, is the next change.

The shift-mode flow check failed on this database with 650 unconstrained endpoints: the miss channel's output
ports are now launched by registers behind clock gates, which OpenSTA leaves untimed while ``scan_en`` holds the
gates' test enable at 1. The check was extended to excuse such ports as it already excused gated registers' pins,
and passed on the same database.
