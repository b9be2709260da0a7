r05: the committed RTL at four partitions
=========================================

Commit 1727ca8 (the RTL of d056933 at ``PARTITIONS`` = 4) was cloned afresh and taken through ``make check-place``
on 8 threads, as CI runs it: synthesis, floorplan, grid, taps, scan flop swap, global placement, the flow check in
both modes, the floorplan check and the early sign-off run. It took 41.5 minutes and passed every check. The
function group (lock, design, bench, coverage, mutants) had passed on d056933 in a fresh clone, with 28 of 30
mutants caught and the control group met.

============================== =========================================================
Figure                         Value
============================== =========================================================
Cells after synthesis          95,274 (19,321 flops), 22 macros
Threshold voltage mix          LVT 22.2%, RVT 67.7%, SLVT 10.1%
Die, core                      463.97 x 314.01 um, 459.65 x 309.69 um
Utilization, placed database   54.13% (cells 14,800 um2, macros 62,253 um2)
Worst slack, slow corner       -924.7 ps
Total negative slack, slow     -62.9 ns
Worst setup slack, fast corner -284.2 ps
============================== =========================================================

.. code-block:: text

   slow: worst slack -924.7 ps, total negative slack -62881.1 ps
   u_data.g_word[15].u_ram.u_macro/wd_in[33] (fakeram7_2048x39) 1091.00 2015.70 -924.70 (VIOLATED)
   u_data.g_word[8].u_ram.u_macro/wd_in[38] (fakeram7_2048x39) 1091.00 1885.74 -794.74 (VIOLATED)
   u_data.g_word[2].u_ram.u_macro/wd_in[34] (fakeram7_2048x39) 1091.00 1708.07 -617.07 (VIOLATED)

The failing paths are the same family as in r04, the check bits of the data macros' write data, and they are
worse here: the placer spread the encoders of words 15 and 8 farther from their macros than in r04, so the same
logic took up to 925 ps more than the period allows. The path is a placement lottery as long as the encoder sits
between the write line register and the pins in one cycle; r04's -336 ps at eight partitions was the better draw,
not a better design. The fix belongs in the RTL (a register after the encoder, or partial check bits registered at
L3) with the encoders kept in their pair's channel, and is the next run.

The shift-mode flow check, which failed on r03, is clean here with the output ports behind clock gates excused.

The picture (r05_place.png) shows the tag row with five 64x256 macros and the register file, the compare band, the
data row and the south band.
