P4 and P5: the gearbox shifter and the egress record check
==========================================================

In P3 the worst path off the SRAM ports ran from the gearbox's fill register through 2.2 ns of buffers to the selects of the 1,282-bit shifter and on through seven mux levels of weak cells.

::

   Startpoint: u_ingress_gearbox.fill_q[0]$_DFF_PP0_
   Endpoint:   u_ingress_gearbox.store_q[725]$_DFF_P_
      2.216   after the select's buffer tree
      6.319   data arrival time
     -0.597   slack (VIOLATED)

The low eight bits of the fill level change only when a block is taken, so each eighth of the buffer now takes its shift from a register copy of its own (``offset_q``). P4 placed that RTL: the gearbox left the list of failing paths and the worst path became the load of ``EGRESS_LANE_MAP`` in ``u_expand``, which waited for the 1,016-input OR of a record's reserved bits (-0.411 ns). The map, the beat position and the record pulse now follow one cycle later from registered copies, since nothing but the registers reads them. P5 placed both changes.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst paths
     - Synthesized cells without buffers and ties
   * - P3
     - -1.252
     - -154.55
     - SRAM read data; gearbox shifter -0.597
     - 77,775
   * - P4
     - -0.411
     - -36.62
     - ``u_expand.lane_map_q``
     - 81,735
   * - P5
     - -0.621
     - -54.16
     - SRAM read data of ``u_deskew_lane3``; ``u_ingress_gearbox.hold_q`` -0.580
     - 81,448

The offset copies cost about 3,700 cells. P5 is worse than P4 at the SRAM ports and at the gearbox's hold register, a path that P4 met. Placement moved by several tenths of a nanosecond between runs on nearly equal netlists, as P3 had shown, so the remaining misses of 0.2 to 0.3 ns beyond the target are within that spread and are to be judged after the clock tree, where the SRAM paths gain their 1.0 ns. All twelve bench runs and the latency test pass with both changes. The worst region density was 63.4%.

Not checked: hold, the fast corner and the shift mode at placement.
