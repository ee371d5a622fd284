P3 and R1: scan chains, the clock tree and the first route
=========================================================

P3 placed the design of commit a99e84d with the scan chains stitched by location (16 chains: 14 of 1,338 or 1,337 core flops, 1,234 receive flops and 335 transmit flops), the ``scan_en`` tree (3,570 buffers and inverters, fanout 8 at most) and the SRAM block 200 um off the east edge. It missed the placement target.

::

   u_deskew_lane3.side_q[2]$_DFF_P_/D          5.614    6.866   -1.252 (VIOLATED)
   u_ingress_gearbox.store_q[725]$_DFF_P_/D    5.721    6.319   -0.597 (VIOLATED)
   u_ingress_gearbox.store_q[803]$_DFF_P_/D    5.684    6.248   -0.563 (VIOLATED)

The first path is an SRAM read, which the clock tree's 1.0 ns early SRAM clock resolves. The gearbox paths are real: the block is shifted to its fill offset through eight mux levels in the cycle in which it is taken, and the scan mux that stitching puts in front of every flop takes about 0.2 ns more. Placement also moved by several tenths of a nanosecond between otherwise equal runs (-0.24, -0.59 and -0.93 ns were seen on one netlist), so one run does not settle a margin this small. The transmit region reached 65.1% against the 65% limit. The fix proposed for the gearbox is to take the shift apart: the low bits of the fill level change only when a block is taken, and blocks come at least four cycles apart, so the first levels of the shift can be done in the compaction's last stage from a registered copy of the offset. That change has not been made.

R1 took an earlier netlist (before the reset stages and the registered read enables) through the clock tree and routing, to learn where the layout stands.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock tree
     - SRAM clock pins 0.962 to 1.059 ns ahead of the register leaves through buffer chains of their own, 84 delay buffers; func setup -0.731 ns once the trunks took their double-width rule
   * - Global route, block flush east
     - failed: 781 nets crossing 373 tracks at one channel mouth
   * - Global route, block 200 um off the east edge
     - 2,453 gcells over capacity, in the middle SRAM channel and the east corridor
   * - Detailed route (forced)
     - 5 Metal5 shorts, 0 unrouted nets, 435 nets over the antenna ratio
   * - Timing on global-route estimates
     - func slow -4.602 ns (one detoured net in ``u_compact`` driven by a size-1 inverter from repair), func fast -0.858 ns, shift slow +2.718 ns; hold 0.174 ns slow, 0.090 ns fast
   * - Trunk report
     - 383 of 392 mm of trunk wire on Metal4 and Metal5; fails on 9,671 short pin-access segments on Metal2 and Metal3 and 581 narrow segments

Extraction refused the routed layout because of the shorts, so no extracted timing, GDS or sign-off run exists for R1. The shift mode first showed -18.0 ns from ``core_rst_n`` into the receive domain, because ``scan_mode`` bypasses the reset synchronizers; the shift SDC now holds the reset ports released by case analysis, with that reason, and shift setup is +2.7 ns.
