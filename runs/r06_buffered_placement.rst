r06: scan chains and buffered placement
=======================================

Commit 3690c7a (the RTL of r05) was cloned afresh and carried through the placement stage of the flow on 8
threads: global placement with the 16 scan chains stitched in its hook, then buffering (``repair_design``) and
detailed placement. Until r05 the placed figures were read straight after global placement, before any buffer
was inserted, so every long net counted as one unbuffered wire. This run reads them after buffering as well.

================================== ===============================
Figure                             Value
================================== ===============================
Scan flops, chains                 19,319 in 16 chains of 1,207 or 1,208
Lockup latches                     385
Worst slack, slow, unbuffered      -934.2 ps (TNS -32.4 ns)
Worst slack, slow, buffered        -425.7 ps (TNS -3.67 ns)
Failing endpoints, buffered        43
================================== ===============================

.. code-block:: text

   failing endpoints after buffering, by register family (count, worst slack in ps)
   u_data.g_word[*].u_ram.u_macro/wd_in[*]      29   -425.7
   u_rsp_queue.header[*]$_DFF_P_/D               3    -99.1
   u_data.g_word[*].u_ram.u_macro/addr_in[*]     3    -68.3
   u_rsp_queue.data[*]$_DFF_P_/D                 7    -22.3

Buffering removed most of the apparent failures, and left one family clearly on top: the data macros' write
data, now with its cause visible. The worst path starts at the write line register above the data row at
y = 213 um, runs down to the merge multiplexer beside the line register in the south band at y = 35 um, back up
to y = 278 um for the first encoder gate and down again to the macro pin at y = 41 um. The merge needs the line
register and the write line register in one place, and the encoder's gates are pulled between the two and the
macro pins, so the path crosses the data row three times in one cycle.

The fix (commit 02de64a, r07) merges at L3 from the decoded read data, in the cycle that the line register loads
it, into a 32-bit word register and a poison bit beside each data macro; at L4 only the encoder lies between the
word register and the macro pins. The bench and its three deliberate faults pass with it.
