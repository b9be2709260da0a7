r04: write line register and L2 decisions, eight partitions
============================================================

The RTL of commit d056933 less its last two small changes (the miss queue's freed count registered, and the L2
partition selected from the registered fill flag), still at ``PARTITIONS`` = 8, was carried to global placement
with the flow of that time on 6 threads, in a build folder of its own. Against r03 it adds the decoded line
register loaded through one clock gate, a write line register beside the macros at L3 with the merge at L4, a push
register inside the response queue, the miss queue's entries completed at L5, and a second reset synchronizer
beside the south outputs.

============================= ============ ============
Figure                        r03 (4)      r04 (8)
============================= ============ ============
Cells after synthesis         92,154       105,556
Flops                         18,796       20,449
Worst slack, slow (ps)        -490.2       -335.8
Total negative slack (ns)     -23.9        -5.86
Worst setup slack, fast (ps)  -17.2        +109.1
============================= ============ ============

.. code-block:: text

   slow: worst slack -335.8 ps, total negative slack -5856.6 ps
   u_data.g_word[5].u_ram.u_macro/wd_in[34] (fakeram7_2048x39) 1091.00 1426.80 -335.80 (VIOLATED)
   u_data.g_word[4].u_ram.u_macro/wd_in[34] (fakeram7_2048x39) 1091.00 1388.39 -297.39 (VIOLATED)

Every failing endpoint but two is a write-data pin of a data macro, 15 of the 16 macros, from -336 ps down to
-20 ps. The path runs from the write line register through the merge multiplexer and the 39-bit encoder to the
pins, and the placer spreads the encoder, so single wires of 285 and 380 ps sit inside it. The other two were
``u_issue.miss_available_q`` (-83 ps) and ``u_issue.l2_partition`` (-59 ps), which the two later changes address.
The next step is to register per-byte partial check bits at L3, leaving a multiplexer and a four-input XOR at L4,
or to register the encoded word and write one cycle later, and to keep each pair's encoders in its channel.
