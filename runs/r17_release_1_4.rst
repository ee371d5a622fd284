Release 1.4: spare cells in the base layers
===========================================

Release 1.3 had no spare cells, so no change after tape-out could be made in the metal layers alone. Release 1.4 places 60 groups of spare cells and makes the revision field of ``ID`` metal-programmable (*xcode specification*, Spare cells and metal-only changes). This record covers the rebuild of release 1.3 (B2), the trials of the spare cells (T5), the record run (V1), the release run (S11) and the analysis of the port-path hold buffers that release 1.3 left open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - B2
     - ``make finish`` of commit 165190c (release 1.3) on a new machine, 8 threads
     - the figures of release 1.3 to the last digit: setup +0.172 ns, hold +0.045 ns (shift, fast), ``core_clk`` skew 0.289 ns slow and 0.240 ns fast, 1,552 hold buffers
   * - T5a
     - first grid of spares (61 lattice points at 241.8 um and 8 unit groups, 19 cells each)
     - the route stage stopped: 3 trunk pins without a clear track, a clock gate of ``u_tx_fifo1`` and an SRAM tap of lane 3, beside which a group stood on the block's north halo
   * - T5b
     - 40 um kept clear round the SRAM block's box, pitch chosen for the count closest to the target
     - 2 pins without a clear track, both on a clock gate of ``u_tx_fifo3``
   * - T5c
     - pin stacks may move a cell six and eight rows away, and 15 times as far along the row
     - 1 pin without a clear track (a clock gate of ``u_tx_fifo2``)
   * - T5d
     - moves along those rows up to 40 times as far (154 um)
     - 0 pins without a track; finished layout clean, setup +0.036 ns, hold +0.093 ns
   * - E1a
     - the first mapping of the metal-only change onto T5d's layout
     - seven of the eight revision tie cells had been merged into one by the placement's repairs; the revision's ties are marked dont-touch from placement on and kept in every later stage
   * - V1
     - ``make signoff-record`` on a clean checkout of add595c
     - SIGNOFF PASS, 29 checks; the record of 1.4's figures
   * - S11
     - ``make signoff`` on a clean checkout of 627096a, with the release bars
     - SIGNOFF PASS, 30 checks with ``lock`` and ``record``; the project's checks and the views check passed

The transmit FIFOs' clock gates stand in a group of about 130 padded clock cells within 100 um of each other (64 gates, their ``sg13g2_buf_16`` tree levels and leaf drivers), where every row within four rows is full of trunk stacks. Release 1.3's placement happened to leave each of them a clear track; the spares shifted the legalization by a few microns, which was enough to leave one or two of them without one. The stacks now move such a cell further, which leaves the layouts of earlier releases unchanged, since those moves are tried only where all nearer ones fail.

Spare cells
-----------

``build/place/reports/spares.txt`` of S11 lists the 60 groups: 52 on a lattice at a pitch of 243.0 um over the 3.041 mm2 left to the grid, and 8 beside the control units (three at ``u_regs``, one each at ``u_deskew_read``, ``u_marker_remove``, ``u_expand``, ``u_marker_insert`` and ``u_tx_control``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_a21o_1``
     - 120 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_antennanp``
     - 60 each
   * - ``sg13g2_sdfrbpq_1``
     - 120: 110 on ``core_clk``, 6 on ``rx_clk``, 4 on ``tx_clk``
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 240 and 60
   * - All
     - 1,200 (1.0% of the 118,020 placed cells)

The spare flops are on their domains' chains: chains 0 to 13 hold 1,353 or 1,354 flops, chain 14 (``rx_clk``) 1,240 and chain 15 (``tx_clk``) 339.

Release 1.4 against release 1.3
-------------------------------

Sign-off's figures of S11 and K4 (release 1.3) unless they say otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (K4, S10)
     - Release 1.4 (S11)
   * - Synthesized cells, without buffers and ties
     - 92,716, 81,556
     - 92,687, 81,649 (eight kept revision ties)
   * - Placed cells without fill
     - 117,352
     - 118,020, 1,200 of them spares
   * - Cell area (sign-off)
     - 2,199,466 um2
     - 2,216,382 um2
   * - Utilization of the core (flow's clock report)
     - 65.1%
     - 65.5%
   * - Placed density of the regions, highest
     - 65.3%
     - 66.0% (west north, where ``u_regs`` and its three groups stand); centre 63.9%, transmit 65.2%
   * - Setup, functional, slow; fast
     - +0.174 ns; +1.767 ns
     - +0.035 ns; +1.780 ns
   * - Setup, scan shift, slow
     - +2.879 ns
     - +2.840 ns
   * - Hold, functional, fast; slow
     - +0.073 ns; +0.104 ns
     - +0.093 ns; +0.136 ns
   * - Hold, scan shift, fast
     - +0.051 ns
     - +0.093 ns
   * - Hold buffers
     - 1,552
     - 1,791
   * - ``core_clk`` insertion and skew, slow; fast (flow's clock report)
     - 3.58, 0.29; 1.39, 0.24 ns
     - 3.46, 0.29; 1.34, 0.13 ns
   * - ``rx_clk`` insertion and skew, slow; fast
     - 3.26, 0.15; 1.25, 0.09 ns
     - 3.44, 0.14; 1.30, 0.10 ns
   * - ``tx_clk`` insertion and skew, slow; fast
     - 1.17, 0.08; 0.51, 0.07 ns
     - 1.34, 0.05; 0.57, 0.07 ns
   * - Power at the workload, typical corner
     - 286.5 mW
     - 287.2 mW (32.4 mW in the clock network)
   * - Static IR drop, VDD and VSS
     - 0.23%, 0.20%
     - 0.22%, 0.19%
   * - Grid current density, worst share of the DC limit
     - 36.4% (Metal1 rail)
     - 26.3% (Metal1 rail)
   * - Trunk report
     - 1,311 trunk nets, 5,454 of 5,454 pins on stacks, 0 pieces off the rule
     - 1,256 trunk nets, 5,441 of 5,441 pins on stacks, 0 pieces off the rule; the same report as drawn
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 23 and 96, each with a proof)

The setup slack fell by 0.139 ns, more than the record's 2% of the period, so the record was renewed from V1 before the release run. The worst setup path of S11 is a reset recovery path into ``u_marker_remove``, which was 0.24 ns inside its limit in release 1.3; the spares moved the placement of that unit's reset stage. Hold improved at every corner, and the hold buffers rose by 239, which was not analysed further.

Hold buffers on the port paths of release 1.3
---------------------------------------------

Release 1.3 counted 811 hold buffers on port paths against 647 in release 1.2 and left the rise open. The buffers of B2's layout (release 1.3 rebuilt) were followed to the pins that they feed and each endpoint was timed for hold at the fast corner in the functional mode, with the parts of each check taken apart.

.. list-table::
   :header-rows: 1

   * - Port group
     - Hold buffers
     - Checks with a buffer, of all
   * - ``line_in_*`` inputs
     - 628
     - 500 of 519
   * - ``line_out_*`` outputs
     - 171
     - 164 of 258
   * - ``pcs_rx_*``, ``ahb_*``, ``core_rst_n``, ``scan_*`` inputs
     - 9
     - 10 of 338
   * - ``pcs_tx_*``, ``ahb_hrdata`` outputs
     - 0
     - 0 of 300

The constraints take every port budget from the clock pin of the one register whose mean arrival comes nearest to the mean of its clock (``-reference_pin``). On an input the minimum delay of 0 then starts at that pin's early arrival while the capture register is timed late, with no credit for the clock path that the two share (the port buffer, the root delay chain and the first tree buffer), so the derates' spread over about 1.33 ns of tree, 0.069 ns at the fast corner, comes on top of the skew. The ``line_in`` registers of ``u_line_in`` sit 45 to 67 ps after the mean, their data paths are short (port buffer, one AND-OR gate and an inverter, 0.141 ns at the median), and the hold requirement is about 0.14 ns (skew, the uncredited derate spread and 50 ps of uncertainty, less 0.09 ns of library hold), so 283 of the 519 checks would fail without buffers. On outputs the reference pin is the capture clock and the shared path is credited, so the tree's insertion cancels; their 171 buffers came from the repairs on estimated wiring (12 after the tree, 159 at global route), and at the final extraction none of them would be needed.

The root delay chain was tested by setting three of the four ``core_clk`` root buffers to no delay and reading the constraints again: the register mean fell 0.83 ns at the slow corner and 0.29 ns at the fast one, every ``core_clk`` input hold slack rose by exactly 0.027 ns and no output slack moved. So neither a port budget nor the chain's insertion sets these requirements; the chain adds only its share of the derate spread (about 0.02 ns for the 0.63 ns that release 1.3 added), which accounts for part of the rise, and release 1.2's layout was not rebuilt to show the rest. The main cause is how the reference point is taken together with the late ``line_in`` registers and their short paths. A reference with the shared clock path credited, or ``u_line_in`` placed at the early end of the tree, would remove most of the input buffers; neither was tried.

What was not run
----------------

The clock tree stage's new stop on a tree net that crosses an SRAM row was not yet seen to fail on a bad input. The rise of the hold buffers from 1,552 to 1,791 was not analysed. CI was run on this release's commit only as part of the next landing.
