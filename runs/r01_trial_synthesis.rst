T1: trial synthesis and the choice of COMPACT_BLOCKS
====================================================

The whole RTL was synthesized at both allowed values of ``COMPACT_BLOCKS`` with ``make trial-synth``, at the slow corner with the technology LEF, every register kept as written, and the functional SDC.

.. list-table::
   :header-rows: 1

   * - ``COMPACT_BLOCKS``
     - Cells without buffers and ties
     - Logic
     - Registers
     - Clock gates
     - Buffers
     - Cell area (um2)
     - Area with scan flops (um2)
   * - 16
     - 77,660
     - 57,230
     - 20,298
     - 132
     - 10,296
     - 1,648,541
     - 1,943,736
   * - 8
     - 70,909
     - 52,118
     - 18,661
     - 130
     - 9,436
     - 1,503,276
     - 1,774,579

Both values lie below the estimate of about 105,000 cells, so 16 is kept as the value nearer to it. The difference to the estimate lies mostly in the compaction and expansion, which map to about 11,000 and 13,000 cells against the 22,000 and 20,000 planned, because each half needs one one-hot select and one AND-OR tree per word rather than a full crossbar. The outline is sized from the area with scan flops at 16 (1.94 mm2 of cells and 1.00 mm2 of SRAM at 61%), which matches the plan's estimate.

Not done in this run: no timing was judged, since the netlist is only timed after placement.
