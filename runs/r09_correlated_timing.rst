Runs X1, R4 and R5: flow timing that agrees with sign-off
=========================================================

Run S2 passed with 19,890 hold buffers, because the ECO aimed at 0.3 ns of setup and 0.25 ns of hold to cover the gap between the flow's figures and sign-off's. Run X1 measured that gap on the layout of S2 (rebuilt from commit 13f4e7c, the same figures as S2): ``signoff run --only slack`` against the flow's timing of the same database, endpoint by endpoint.

Causes
------

Three causes were found, and the first two confirm what reading ``flow/read_design.tcl`` suggested.

* Each mode's SDC was read once, with the slow role, so the fast scenes carried the 1.11 late derate of the slow corner on the capture clock.
* Every scene shared one nominal extraction, where sign-off reads the slow corner with 1.12 and the fast corner with 0.88 times the nominal capacitance.
* The router's own extraction is not sign-off's. On the same layout it gave long clock nets half of sign-off's resistance or less (``clknet_5_5_0_u_crossbar__0002_``: 1,230 ohm against 2,931 ohm), so the flow saw the capture clocks of some registers early and read their hold up to 0.23 ns better than sign-off:

::

   u_crossbar.transport_blocks_q[136]$_DFF_P_/SCD   shift, fast   sign-off +0.059   flow +0.292
   u_crossbar.transport_blocks_q[192]$_DFF_P_/SCD   shift, fast   sign-off +0.110   flow +0.314

With the first two causes mended, the flow read X1's layout at -0.045 ns of setup and +0.137 ns of hold, against sign-off's +0.055 ns and +0.017 ns. With sign-off's own parasitics read into the flow's timer, the flow gave +0.059 ns of hold, the same as sign-off to the picosecond, so the rest of the gap was the extraction.

Fix
---

* Each scene now reads its mode's SDC in a mode of its own, with its role, so the fast scenes are timed unaged.
* The routed layout is extracted by OpenROAD from a DEF that the router writes, with the platform's rules and the technology LEF's cut resistance, as sign-off does (``flow/extract.tcl``). Each corner reads that file with its capacitance scaled by 1.12 or 0.88, and the SDC is read again after the parasitics, so that the port references count from the extracted clock arrivals. Without that second read, the AHB-Lite input paths read 60 ps better than sign-off.
* The ECO repairs in rounds on that extraction: incremental global route, ``repair_design``, ``repair_timing`` for setup and for hold, detailed placement and the routing of the changed nets, then extraction again, for at most three rounds.

Correlation
-----------

On run R5 the flow and sign-off agreed on the worst slack within 1.4 ps in both directions. Endpoint by endpoint, among the endpoints within 0.5 ns of their limit, sign-off read setup between 1.8 ps worse and 3.4 ps better than the flow, and hold within 28 ps either way at the fast corner (within 1 ps on the 500 worst hold endpoints). The ECO margins are therefore 0.03 ns for setup and for hold, the largest difference seen on any endpoint near its limit.

Before and after
----------------

The "before" column is the layout of S2 rebuilt at commit 13f4e7c. Its clock figures were measured again with the new extraction, so that both columns read the trees the same way, and they differ from the figures that the README gave for S2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S2 layout)
     - After (release run S6)
   * - Hold buffers
     - 19,890
     - 1,680
   * - Placed cells without fill
     - 139,082
     - 118,725
   * - Cell area (sign-off)
     - 2,492,657 um2
     - 2,204,099 um2
   * - Power at the workload, typical corner
     - 294.4 mW
     - 283.5 mW
   * - ``core_clk`` insertion (mean) and skew, slow and fast corners
     - 3.282 and 0.592 ns; 1.241 and 0.337 ns
     - 3.318 and 0.599 ns; 1.286 and 0.438 ns
   * - ``rx_clk`` insertion and skew, slow and fast corners
     - 3.396 and 0.232 ns; 1.279 and 0.107 ns
     - 3.367 and 0.141 ns; 1.266 and 0.103 ns
   * - ``tx_clk`` insertion and skew, slow and fast corners
     - 1.199 and 0.044 ns; 0.507 and 0.069 ns
     - 1.102 and 0.083 ns; 0.476 and 0.047 ns
   * - Worst setup, func, slow corner: flow and sign-off
     - +0.010 ns (old flow timing) and +0.055 ns
     - +0.143 ns and +0.144 ns
   * - Worst setup, shift, slow corner: flow and sign-off
     - +3.151 ns (old flow timing) and +3.104 ns
     - +2.910 ns and +2.910 ns
   * - Worst hold, fast corner, both modes: flow and sign-off
     - +0.117 ns (old flow timing) and +0.017 ns
     - +0.089 ns and +0.089 ns
   * - Worst hold, slow corner, both modes: flow and sign-off
     - +0.187 ns (old flow timing) and +0.336 ns
     - +0.235 ns and +0.235 ns

Worst paths of S6:

::

   setup func slow   +0.144 ns  u_ingress_gearbox.offset_q[6][6]$_DFF_PP0_/Q to u_ingress_gearbox.store_q[854]$_DFF_P_/D
   setup shift slow  +2.910 ns  u_tx_fifo1.g_entry[4].entry_q[66]$_DFF_P_/Q to u_tx_control.read_gray_q[1]$_DFF_PP0_/D
   hold  func fast   +0.089 ns  u_assembly.g_beat[0].beat_q[183]$_DFF_P_/Q to u_compact.g_both_halves.block_q[186]$_DFF_P_/SCD
   hold  shift fast  +0.089 ns  the same path
   hold  func slow   +0.235 ns  u_deskew_lane2.side_q[7]$_DFF_P_/Q to u_descrambler.beat_blocks[157]$_DFF_P_/SCD

Setup rose from +0.030 ns in R5 to +0.143 ns in R6, the first run that kept the port buffers from placement on. The runs differ in more than that, so the gain is not put down to the buffers alone.

R4, the first run with the new timing, placed 2,677 hold buffers among 121,828 cells and gave +0.051 ns of setup and +0.088 ns of hold in ``signoff run --only slack``, against +0.050 ns and +0.088 ns from the flow.

Run S4, a full sign-off of R5, passed 28 checks. It failed ``electrical`` on one port, ``pcs_rx_lane0_valid``, whose input buffer the placement's setup repair had removed, and ``record``, because the run had no row of its own. The port buffers are now kept (``set_dont_touch``) from the moment they are placed.

Not done
--------

The tree was not rebuilt for a tighter skew in this pass. The skew of ``core_clk`` comes mostly from the gated branches of wide units, such as the crossbar, whose long nets sign-off reads with the higher resistance.
