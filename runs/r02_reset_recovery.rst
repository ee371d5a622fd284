P1 and P2: the core reset at placement
======================================

The first placement of the full RTL with scan flops, scan stitching and the ``scan_en`` buffer tree (P1) missed the placement target of -0.31 ns by far. The worst paths were recovery checks from the retimed core reset.

::

   Startpoint: u_core_reset.sync_q$_DFF_PN0_
   Endpoint: u_scrambler.beat_index_q[0]$_DFFE_PP0P_ (recovery check against rising-edge clock core_clk)
      ... 33 buffers ...
                                     7.117   data arrival time
                                    -1.287   slack (VIOLATED)

One net from ``u_core_reset`` reached about 20,000 flops across the die, and timing repair had strung it into a chain of thirty buffers. A buffer tree would shorten it, but the net would still cross the whole die in one cycle at every corner. The RTL now gives each core unit a one-flop reset stage of its own (``xcode_reset_stage``, with the same scan bypass as the synchronizers), so the long wire ends at about twenty stage flops and each unit's flops hang on a short local tree. Units now leave reset three cycles after ``core_rst_n``, the registers two, and all twelve bench runs pass with the change.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - P1
     - -1.287
     - -122.86
     - core reset recovery into ``u_scrambler``
   * - P2
     - -0.277
     - -31.36
     - SRAM ``B_MEN`` of ``u_deskew_lane0.u_sram_side`` and read data into ``u_deskew_lane*.high_q``

P2 was run from commit 377fa63 with the flow as committed there, which swaps the scan flops but does not yet stitch the chains. Every path that still fails in P2 starts or ends at an SRAM read port, whose clock the clock tree feeds 1.0 ns early as the specification derives. The placement stage times with ideal clocks and so cannot show that offset yet. The worst region density was 62.9% and the placed utilization 65.1%. ``signoff run --early`` on the placed DEF passed sdc, constrained and exceptions.

Not checked in these runs: hold, the fast corner and the shift mode, which the placement stage does not time.
