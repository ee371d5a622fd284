T2: trial placements against global-route overflow
==================================================

G1 had left 2,862 gcells of global-route overflow after the clock tree. The placement of that run showed why: the placer had put most of the compaction unit (9,700 cells) into the corridor east of the SRAM block and into the channels between its rows, where the SRAM nets leave the block, and the crossbar and the descrambler into the east end of the 160 um channel. The regions of the specification are reported, not fenced, so nothing kept logic out of those routes.

Each trial below is one settings file (``FLOW_TRIAL``) on the netlist of commit 1638269, taken through placement or the clock tree, and judged by a global route (``make route-check``, ``ROUTE_CHECK_STAGE=cts`` after the tree). Figures are the flow's own, at the slow corner, on placement or global-route estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before it
     - Placement WNS (ns)
     - Clock tree WNS (ns)
     - Gcells over capacity
   * - G1
     - no blockage (commit 089233f)
     - n/a
     - +0.034
     - 2,862 after the tree
   * - D
     - soft blockage over the corridor east of the block
     - +0.571
     - +0.329
     - 17 at placement, 159 after the tree
   * - A
     - D, channels at most 20% full (``-max_density``)
     - -5.846
     - not run
     - 17,506 at placement
   * - B
     - D, channels at most 5% full
     - -6.244
     - not run
     - 15,419 at placement
   * - E
     - D, global-route adjustments 0.65, 0.5, 0.15, 0.15
     - +0.571
     - not run
     - 3,897 at placement
   * - I
     - D, channels buffers only but for a 25 um band along each row of pins
     - +0.648
     - +0.338
     - 22 after the tree
   * - K
     - I, placement density 0.64
     - not recorded
     - +0.145
     - 15 after the tree
   * - L
     - I, macro halo 10 um
     - +0.339
     - not recorded
     - 19 after the tree
   * - M
     - I, macro halo 15 um
     - -0.096
     - +0.257
     - 8 after the tree
   * - O
     - I, four columns of cuts in each rail-to-strap via
     - +0.444
     - +0.274
     - 12 after the tree
   * - N
     - M and O together
     - +0.584
     - +0.259
     - 8 after the tree

The partial blockages of A and B broke placement, so the channels got soft blockages with a band along the pins instead. The overflow that I left sat at the block's north-west corner, and the congestion report gave the gcell column beside the corner a vertical capacity of 5 of 22 tracks. A TopMetal1 strap runs there, and its 5 um via stacks down to every rail took the Metal2 and Metal4 tracks beside it. Four columns of cuts in those vias raised the column to 16 tracks (O), and the wider halo cleared the pins of the north row (M). N, which has both, went into the flow. Its eight gcells over capacity are each one to three tracks short, all at that corner, and the route stage lets up to 20 such gcells through (``route_overflow_limit``). The detailed route of R2 cleared them without a violation.

The trials were not repeated over several placement seeds, so differences of a few gcells between them are within what a new draw could give.
