r01: first placement of the full slice
======================================

The first synthesis of the complete RTL (about 20:30 on the first day, before the lookup pipeline was committed)
was carried through floorplan and timing-driven global placement with the flow of commit ff1f3b2, on 8 threads,
with no grouping of cells into bands.

Synthesis gave 110,857 cells (20,856 flops, 9,791 buffers) at ``PARTITIONS`` = 8, against the planned 50,000.

.. code-block:: text

   slow: worst slack -762.2 ps, total negative slack -1792141.8 ps
   fast: worst slack -214.5 ps, total negative slack -34393.4 ps

The worst endpoints were the miss queue's entry registers. The path ran from the credit counter through an
``AND4`` and a ``NAND2`` whose output fanned out, through a tree of ``BUFx24`` and ``BUFx6f`` buffers, to the load
enables of about 600 entry flops, which also carried a synchronous reset. Single buffers took 270 to 380 ps where
the net crossed the die. The next groups were the line register (a control flop driving 512 mux selects across the
data row, -546 ps), the response queue entries loaded straight from the data decoders (-454 ps) and the status
register fed by the 16 decoders (-355 ps). Tag-macro paths through the compare into the MSHRs, the reservation
counters and the inbound credits missed by 90 to 210 ps.

The cause was structural: wide registers in the south band loaded by controls from the compare band, and
decisions taken at L1 fanning out across the die in the same cycle. The queues and the line register were then
grouped into a south-band region (r02), and the RTL was changed to register the decisions before they fan out.
