G1 and P6: global route of C1, and placement with modelled SRAM clocks
=====================================================================

G1 took the clock-tree layout of C1 (commit 089233f) into global routing. Timing held after repair, but the routing did not fit.

::

   Global route: 2862 gcells over capacity
   Global route: func_slow  setup  -0.195 ns, hold  -0.675 ns before repair
   Global route: func_fast  setup   1.488 ns, hold  -0.843 ns before repair
   Global route: setup 0.069 ns (total 0.00 ns), hold 0.091 ns after repair

The overflow sits where R1 found it, in the 160 um channel between lanes 1 and 2 and in the east corridor beside the SRAM block, so the floorplan, not timing, now stands between the design and a clean route. The run was stopped before detailed routing, since a route with this overflow cannot be clean and R1 already showed what it gives.

The placement stage had timed the SRAM ports with ideal clocks and repaired only slew, load and fanout, so its worst slack told little about the design: the SRAM read data looked a nanosecond late and the SRAM enables a nanosecond early, and no setup repair ran before the report. P6 models the clock tree's SRAM offset at placement (``set_clock_latency`` of -1.0 ns on the SRAM clock pins, the value that C1 reached to within 0.06 ns) and repairs setup once before legalizing. The RTL of P6 also reads the gearbox's hold decision straight from the fill register, since a take clears the quiet count and only the emit case needs a compare.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst paths
   * - P5
     - -0.621
     - -54.16
     - SRAM read data, ``u_ingress_gearbox.hold_q``
   * - P6
     - +0.505
     - 0.00
     - recovery into ``u_ingress_gearbox.offset_q`` (+0.831 ns in its group)

The worst region density in P6 was 62.8% and the placed utilization 63%. All twelve bench runs pass with the RTL change. The SRAM offset is a flow setting of the placement stage alone; the clock-tree stage builds the real offset and times it with propagated clocks, and sign-off reads only the SDC.
