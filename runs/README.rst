xcode runs
==========

Every run that decided something has a record in this folder. Figures are at the slow corner (1.08 V, 125 C) in the functional mode, with 5% OCV, the 6% aging derate and the setup uncertainty, unless a record says otherwise. Slack and area come from the flow's own reports, and the commit names the sources that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - T1
     - 0431202
     - synthesis, both ``COMPACT_BLOCKS``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,648,541 (16), 1,503,276 (8)
     - :doc:`r01_trial_synthesis`
   * - P1
     - 0431202 (flow with scan stitching, not committed)
     - placement
     - -1.287
     - -122.86
     - not timed
     - n/a
     - n/a
     - not recorded
     - :doc:`r02_reset_recovery`
   * - P2
     - 377fa63
     - placement
     - -0.277
     - -31.36
     - not timed
     - n/a
     - n/a
     - 1,653,570 synthesized, 65.1% placed utilization
     - :doc:`r02_reset_recovery`
   * - P3
     - a99e84d
     - placement with stitched scan chains
     - -1.252 (-0.597 off the SRAM ports)
     - -154.55
     - not timed
     - n/a
     - n/a
     - 1,648,813 synthesized, 65% placed utilization
     - :doc:`r03_scan_placement`
   * - R1
     - a99e84d flow, RTL of 377fa63
     - detailed route (forced past overflow)
     - -4.602 (global-route estimate)
     - -197.6
     - 0.090 (fast)
     - 2,453 gcells
     - 5 shorts, 435 antenna nets
     - 3,203,258 with fill, 66%
     - :doc:`r03_scan_placement`
   * - P4
     - 089233f (gearbox part)
     - placement
     - -0.411
     - -36.62
     - not timed
     - n/a
     - n/a
     - 1,699,203 synthesized
     - :doc:`r04_gearbox_and_records`
   * - P5
     - 089233f
     - placement
     - -0.621 (-0.580 off the SRAM ports)
     - -54.16
     - not timed
     - n/a
     - n/a
     - 1,696,668 synthesized
     - :doc:`r04_gearbox_and_records`
   * - C1
     - 089233f
     - clock tree, timing repair in both modes at both corners
     - +0.034 (func slow)
     - 0.00
     - +0.098 (fast)
     - n/a
     - n/a
     - 3,205,459 placed, 65% utilization
     - :doc:`r05_clock_tree`
   * - G1
     - 089233f
     - global route after C1, repair (stopped before detailed routing)
     - +0.069 (after repair)
     - 0.00
     - +0.091
     - 2,862 gcells
     - not routed
     - as C1
     - :doc:`r06_placement_repair`
   * - P6
     - 17e4441
     - placement with modelled SRAM clocks and setup repair
     - +0.505
     - 0.00
     - not timed
     - n/a
     - n/a
     - 1,697,832 synthesized, 63% placed utilization
     - :doc:`r06_placement_repair`
   * - T2
     - 1638269 to e45df2f
     - trial placements and clock trees, each judged by a global route
     - +0.584 (N, placement)
     - 0.00
     - not timed
     - 8 gcells (N, after the tree)
     - n/a
     - n/a
     - :doc:`r07_route_trials`
   * - R2, S1
     - 12cf250
     - routed GDS; full sign-off in both modes
     - +0.089 (sign-off)
     - 0.00
     - -0.032 (sign-off, fast)
     - 8 gcells before detailed routing
     - 0
     - 2,260,421 placed without fill
     - :doc:`r08_first_full_pass`
   * - S2
     - 547d862
     - routed GDS; full sign-off in both modes, SIGNOFF PASS
     - +0.055 (sign-off)
     - 0.00
     - +0.017 (sign-off, fast)
     - 7 gcells before detailed routing
     - 0
     - 2,492,657 placed without fill (sign-off's cell area)
     - :doc:`r08_first_full_pass`
   * - S3
     - f30b2ef
     - ``make signoff`` on a clean checkout: flow, full sign-off with ``--record``, project checks
     - +0.055 (sign-off)
     - 0.00
     - +0.017 (sign-off, fast)
     - 7 gcells before detailed routing
     - 0
     - same figures as S2 in ``runs/signoff.csv``
     - :doc:`r08_first_full_pass`
   * - R3
     - b5c188d flow with the settings of that time (not committed)
     - routed GDS with the frozen outline and the clock ports on Metal5
     - -0.002 (sign-off)
     - -0.002
     - +0.059 (sign-off, fast)
     - 9 gcells before detailed routing
     - 0
     - as S2; trunk report 11,668 pieces off the rule
     - :doc:`r10_trunk_rule`
   * - X1
     - 13f4e7c
     - ``signoff run --only slack`` on the layout of S2, against the flow's timing of the same database
     - +0.055 (sign-off), +0.010 (old flow timing)
     - 0.00
     - +0.017 (sign-off), +0.117 (old flow timing)
     - n/a
     - n/a
     - as S2
     - :doc:`r09_correlated_timing`
   * - R4
     - e44fae2 flow in part (not committed): scene roles, open extraction, ECO rounds, widening
     - routed GDS; ``signoff run --only slack``
     - +0.051 (sign-off), +0.050 (flow)
     - 0.00
     - +0.088 (sign-off and flow)
     - 14 gcells before detailed routing
     - 0
     - 2,229,235 placed without fill; 2,677 hold buffers
     - :doc:`r09_correlated_timing`
   * - T3
     - e44fae2 flow in part (not committed)
     - four route-stage trials of the trunks: padding, Metal5 alone, off-track wires, no timing
     - -0.394 to -0.071 after routing
     - n/a
     - n/a
     - 2 to 6 gcells
     - 0
     - n/a
     - :doc:`r10_trunk_rule`
   * - R5, S4
     - e44fae2 flow without the trunk stage (not committed)
     - routed GDS; full sign-off in both modes
     - +0.030 (sign-off)
     - 0.00
     - +0.089 (sign-off, fast)
     - 14 gcells before detailed routing
     - 0
     - 2,231,300 (sign-off's cell area); 28 checks passed, ``electrical`` failed on one port buffer
     - :doc:`r09_correlated_timing`
   * - R6, R7
     - e44fae2
     - routed GDS with the trunk stage; ``signoff run --only slack,electrical`` on R6
     - +0.144 (sign-off), +0.143 (flow)
     - 0.00
     - +0.091 (sign-off), +0.089 (flow)
     - 8 gcells before detailed routing
     - 0
     - 2,204,701 placed without fill; 1,680 hold buffers; trunk report 2,597 pieces off the rule (R7)
     - :doc:`r10_trunk_rule`
   * - S5
     - 6e8f48f
     - ``make signoff`` on a clean checkout: flow, full sign-off
     - +0.144 (sign-off)
     - 0.00
     - +0.089 (sign-off, fast)
     - 8 gcells before detailed routing
     - 0
     - 2,204,099; ``grid`` failed on the open supply pins of late fill
     - :doc:`r11_release_1_0`
   * - S6
     - e031267
     - release 1.0: ``make signoff`` on a clean checkout, full sign-off without the release bars (one pending row), SIGNOFF PASS, project checks and views check
     - +0.144 (sign-off)
     - 0.00
     - +0.089 (sign-off, fast)
     - 8 gcells before detailed routing
     - 0
     - 2,204,099 (sign-off's cell area); figures in ``runs/signoff.csv``
     - :doc:`r11_release_1_0`
   * - T4
     - 28f479f flow without the port buffers and padding, three trunk rounds (not committed)
     - trunk stage, with trials of the stage on its routed layout
     - -0.070 (flow, before the ECO)
     - -0.26
     - -0.136 (flow, fast, before the ECO)
     - 9 gcells before detailed routing
     - 0
     - trunk report 1,367 pieces off the rule (three rounds), 694 (one round)
     - :doc:`r12_trunk_tree`
   * - T4P
     - 28f479f
     - finished layout (the committed flow, padding given as a trial setting)
     - +0.032 (flow)
     - 0.00
     - +0.076 (flow, fast)
     - 17 gcells before detailed routing
     - 0
     - 2,223,275 placed without fill; 3,641 hold buffers; trunk report 748 pieces off the rule
     - :doc:`r12_trunk_tree`
   * - T4S
     - 9bb8e36
     - finished layout, stacks drawn before routing
     - +0.163 (flow)
     - 0.00
     - +0.087 (flow, fast)
     - 13 gcells before detailed routing
     - 0
     - 2,216,244 placed without fill; 2,370 hold buffers; trunk report 247 pieces off the rule
     - :doc:`r12_trunk_tree`
   * - T4R
     - ed2ce38 flow with two trunk rounds (``TRUNK_ROUNDS=2``)
     - finished layout
     - +0.162 (flow)
     - 0.00
     - +0.087 (flow, fast)
     - 13 gcells before detailed routing
     - 0
     - 2,213,786 placed without fill; 2,097 hold buffers; trunk report 191 pieces off the rule
     - :doc:`r12_trunk_tree`
   * - S7
     - ed2ce38
     - first clean run of the release 1.1 flow with one trunk round: ``make signoff``, SIGNOFF PASS without the release bars, project checks and views check
     - +0.163 (sign-off)
     - 0.00
     - +0.087 (sign-off, fast)
     - 13 gcells before detailed routing
     - 0
     - 2,216,244 (sign-off's cell area); figures in ``runs/signoff.csv``
     - :doc:`r13_release_1_1`
   * - S8
     - 8163f70
     - release 1.1: ``make signoff`` on a clean checkout, full sign-off without the release bars (one pending row), SIGNOFF PASS, project checks and views check
     - +0.162 (sign-off)
     - 0.00
     - +0.087 (sign-off, fast)
     - 13 gcells before detailed routing
     - 0
     - 2,213,786 (sign-off's cell area); figures in ``runs/signoff.csv``; trunk report 191 pieces off the rule
     - :doc:`r13_release_1_1`
   * - B1
     - 06b3bde
     - the release 1.1 flow rebuilt to the finished layout (``make finish``); no sign-off
     - +0.162
     - 0.00
     - +0.087 (fast)
     - 13 gcells before detailed routing
     - 0
     - 3,214,001 placed with fill (65%); trunk report 191 pieces off the rule, as in S8
     - :doc:`r14_trunk_draw`
   * - D1
     - this record's commit
     - trunk wiring drawn by script on the clock tree's layout of B1, checked alone (``make trunk-draw``); not routed further
     - n/a
     - n/a
     - n/a
     - n/a
     - trunk nets alone: 135 wiring faults, 239 router violations; 1,325 of 1,337 nets drawn (D1d, ``make trunk-draw``)
     - n/a
     - :doc:`r14_trunk_draw`
   * - D2
     - 3efb16b
     - trunk wiring drawn on the clock tree's layout of B1, checked alone: every pin stacked, every net drawn
     - n/a
     - n/a
     - n/a
     - n/a
     - trunk nets alone: 0 wiring faults, 0 router violations; 1,337 of 1,337 nets drawn in 73 s (D2e)
     - n/a
     - :doc:`r15_release_1_2`
   * - R1
     - 5da8e67
     - finished layout, trunks drawn in the route stage and held through the route and the ECO
     - +0.043 (flow)
     - 0.00
     - +0.100 (flow, fast)
     - 10 gcells before detailed routing
     - 947 on the released layout (spacings at trunk ends)
     - 2,220,905 placed without fill
     - :doc:`r15_release_1_2`
   * - R2
     - R1 with the held copies run on past their ends (not committed)
     - route stage, stopped by its setup limit after the hold repair on the global routes
     - -0.143 (flow, global route)
     - -0.71
     - +0.119 (flow)
     - 15 gcells
     - n/a
     - 3,050 hold buffers at global route
     - :doc:`r15_release_1_2`
   * - R3
     - 9d2a7f9
     - finished layout; ``make signoff-record``: 28 checks passed, ``antenna`` failed (6 trunk nets)
     - +0.033 (sign-off)
     - 0.00
     - +0.093 (sign-off, fast)
     - 15 gcells before detailed routing
     - 0
     - 2,209,070 (sign-off's cell area); 2,089 hold buffers; trunk report clean; figures in ``runs/signoff.csv``
     - :doc:`r15_release_1_2`
   * - R4
     - f566111
     - finished layout with the antenna reach in the drawing; ``signoff run --only antenna`` passed
     - +0.041 (flow)
     - 0.00
     - +0.092 (flow, fast)
     - 16 gcells before detailed routing
     - 0
     - 2,209,892 placed without fill; 2,218 hold buffers; trunk report clean, the same as drawn
     - :doc:`r15_release_1_2`
   * - S9
     - 44c12a8
     - release 1.2: ``make signoff`` on a clean checkout, full sign-off under the release bars, SIGNOFF PASS, project checks and views check
     - +0.042 (sign-off)
     - 0.00
     - +0.092 (sign-off, fast)
     - 16 gcells before detailed routing
     - 0
     - 2,209,892 (sign-off's cell area); trunk report 0 pieces off the rule; figures within 2% of ``runs/signoff.csv``
     - :doc:`r15_release_1_2`
   * - K1
     - 46ed158 (the taps' settings then in the clock tree script; not committed so)
     - finished layout with channel taps; the first route stage stopped at the placement check (stacks shifted past a row segment's end), the second, with 40565f4's fix, finished
     - +0.172 (flow)
     - 0.00
     - +0.045 (flow, shift, fast)
     - 5 gcells before detailed routing
     - 0
     - 2,199,466 placed without fill; 1,552 hold buffers; ``core_clk`` skew 0.289 ns; trunk report clean, the same as drawn
     - :doc:`r16_release_1_3`
   * - K2
     - K1 with the drawn trunks' wire resistance and capacitance for the tree (not committed)
     - clock tree; the same tree as K1, dropped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r16_release_1_3`
   * - K3
     - 46ed158
     - finished layout, from the floorplan in the project's folder
     - +0.172 (flow)
     - 0.00
     - +0.045 (flow, shift, fast)
     - 5 gcells before detailed routing
     - 0
     - the same as K1 in every figure
     - :doc:`r16_release_1_3`
   * - S10a
     - 46ed158
     - ``make signoff`` on a clean checkout, stopped: sign-off's timing could not read the SPEF of its own extraction at a channel tap's escaped name
     - n/a
     - n/a
     - n/a
     - 5 gcells before detailed routing
     - n/a
     - led to the taps' plain names (a7d8f10)
     - :doc:`r16_release_1_3`
   * - K4
     - a7d8f10
     - finished layout; ``make signoff-record``: SIGNOFF PASS, 29 checks passed, record written (c6ebc83)
     - +0.174 (sign-off)
     - 0.00
     - +0.051 (sign-off, shift, fast)
     - 5 gcells before detailed routing
     - 0
     - 2,199,466 (sign-off's cell area); 1,552 hold buffers; 286.5 mW
     - :doc:`r16_release_1_3`
   * - S10
     - c6ebc83
     - release 1.3: ``make signoff`` on a clean checkout, full sign-off under the release bars, SIGNOFF PASS (30 checks, ``lock`` and ``record`` among them), project checks and views check
     - +0.174 (sign-off)
     - 0.00
     - +0.051 (sign-off, shift, fast)
     - 5 gcells before detailed routing
     - 0
     - 2,199,466 (sign-off's cell area); trunk report 0 pieces off the rule; figures within 2% of ``runs/signoff.csv`` (K4)
     - :doc:`r16_release_1_3`
   * - B2
     - 165190c
     - release 1.3's flow rebuilt on a new machine, to the merged GDS
     - +0.172 (flow)
     - 0.00
     - +0.045 (flow, shift, fast)
     - 5 gcells before detailed routing
     - 0
     - as S10 to the last digit
     - :doc:`r17_release_1_4`
   * - T5a to T5d
     - 70bfc88 to b4efd15 (flow in part not committed)
     - trials of the spare cells, from placement to the finished layout
     - +0.036 (T5d, flow)
     - 0.00
     - +0.093 (T5d, flow)
     - 8 to 13 gcells
     - 0 (T5d); T5a to T5c stopped at the trunk drawing, 3, 2 and 1 trunk pins without a clear track
     - 2,216,382 (T5d)
     - :doc:`r17_release_1_4`
   * - V1
     - add595c
     - release 1.4's record: ``make signoff-record`` on a clean checkout, SIGNOFF PASS (29 checks)
     - +0.035 (sign-off)
     - 0.00
     - +0.093 (sign-off, fast)
     - 8 gcells before detailed routing
     - 0
     - 2,216,382 (sign-off's cell area); 1,791 hold buffers; 287.2 mW
     - :doc:`r17_release_1_4`
   * - S11
     - 627096a
     - release 1.4: ``make signoff`` on a clean checkout, full sign-off under the release bars, SIGNOFF PASS (30 checks, ``lock`` and ``record`` among them), project checks and views check
     - +0.035 (sign-off)
     - 0.00
     - +0.093 (sign-off, fast)
     - 8 gcells before detailed routing
     - 0
     - 2,216,382; trunk report 0 pieces off the rule; figures within 2% of ``runs/signoff.csv`` (V1)
     - :doc:`r17_release_1_4`
   * - E1a to E1n
     - f62a03f (gate list and stage in part not committed before it)
     - trials of the metal-only change of release 1.5 on the layouts of T5d and S11: mapping, route of the changed nets, finish
     - -5.04 (E1b) to -0.008 (E1l), flow
     - n/a
     - +0.083 or more (flow)
     - none; only the changed nets routed
     - 0 after the held nets' copies are released
     - 35 to 42 spares used; no cell added, removed or moved
     - :doc:`r18_release_1_5`
   * - W1
     - 5947274
     - release 1.5's record: ``make eco-signoff`` with ``--record`` on S11's layout; SIGNOFF FAIL on ``rtl`` (the new registers on spare flops, unpaired by name) and on a pending row that sign-off did not need
     - +0.035 (sign-off)
     - 0.00
     - +0.089 (sign-off, fast)
     - only the changed nets routed
     - 0
     - 2,216,382; 0 cells added, removed, resized or moved; 132 nets rerouted
     - :doc:`r18_release_1_5`
   * - S12
     - 8ebd6b3 (flow) and 97e5fd4 (sign-off)
     - release 1.5: ``make eco-signoff`` on a clean clone, SIGNOFF PASS under the release bars (31 checks, ``lock``, ``record`` and ``frozen`` among them), project checks but the equivalence check
     - +0.035 (sign-off); -0.014 (flow)
     - 0.00
     - +0.089 (sign-off, fast)
     - only the changed nets routed
     - 0
     - as W1; trunk report 0 pieces off the rule
     - :doc:`r18_release_1_5`
   * - A0
     - 476883a
     - finish: release 1.5's change folded into ``rtl/``; 288.2 mW at the workload
     - +0.059
     - 0.00
     - +0.067
     - none
     - 0
     - 2,223,721
     - :doc:`r19_release_1_6`
   * - A1
     - 476883a with the gearbox enables (2f38836)
     - finish: 281.5 mW, register clock pins 55.6 mW
     - -0.038 (input port ahb_hwdata)
     - -0.09
     - +0.093
     - none
     - 0
     - 2,225,899
     - :doc:`r19_release_1_6`
   * - A2
     - A1 with ``sg13g2_inv_2`` leaf drivers (not committed)
     - finish: 279.7 mW, 2,757 hold buffers, 6,256 tree cells
     - +0.033
     - 0.00
     - +0.095
     - none
     - 0
     - 2,234,192
     - :doc:`r19_release_1_6`
   * - A3
     - A1 with the repairs' spare slack (6c297cf)
     - finish: 281.1 mW, 1,283 hold buffers
     - +0.037
     - 0.00
     - +0.076
     - none
     - 0
     - 2,208,372
     - :doc:`r19_release_1_6`
   * - A4, A5
     - ring buffer, held FIFO inputs, egress shift, channel taps down to one register; A5 with ``sg13g2_inv_2`` leaves (not committed)
     - A4 stopped at global route (42 gcells over), A5 at the trunk drawing (one net without a clear path)
     - -0.108 (clock tree)
     - -0.45
     - n/a
     - 42
     - n/a
     - n/a
     - :doc:`r19_release_1_6`
   * - A6, A8
     - held inputs of four banks; A8 with the ring (not committed)
     - stopped in the clock tree stage: A6 at the crossing check, A8 on a kept gate in a crossing tap
     - +0.021 (clock tree)
     - 0.00
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r19_release_1_6`
   * - A7
     - 92f4e7b and a91183d
     - finish: 273.8 mW, register data 40.6 mW, 2,142 hold buffers, core skew 0.480 ns
     - +0.033
     - 0.00
     - +0.097
     - none
     - 0
     - 2,295,140
     - :doc:`r19_release_1_6`
   * - A9, A10
     - A7 without the egress shift change and block hold; A10 also without the spare slack (not committed)
     - A9 stopped at the trunk drawing (one net), A10 at global route (33 gcells over at the block's north-west corner)
     - +0.098 (clock tree)
     - 0.00
     - n/a
     - 33
     - n/a
     - n/a
     - :doc:`r19_release_1_6`
   * - S13
     - 10ad0e6
     - release 1.6: ``make signoff`` on a clean clone, SIGNOFF OPEN without the bars (28 checks passed, ``lock`` among them; ``goals`` open on the power goal, 273.8 mW against 258 mW), every project check and the views check passed
     - +0.034 (sign-off and flow)
     - 0.00
     - +0.097 (sign-off and flow, fast)
     - none
     - 0
     - 2,295,140; trunk report 0 pieces off the rule
     - :doc:`r19_release_1_6`
   * - A11
     - 10ad0e6 with copies of the clock gates by place (not committed)
     - finish: 277.9 mW, 4,344 tree buffers, 2,949 hold buffers
     - +0.030
     - 0.00
     - +0.091
     - 15
     - 0
     - 2,311,110
     - :doc:`r19_release_1_6`
   * - A12
     - 10ad0e6 with the ring buffer of the ingress gearbox (not committed)
     - finish: 272.9 mW, logic +4.7 mW against A7
     - +0.032
     - 0.00
     - +0.092
     - 8
     - 0
     - 2,404,456
     - :doc:`r19_release_1_6`
   * - A13, A16, A17
     - A13 placement pricing the registers' clock pins; A16 A15 with a lower-density box at the SRAM block's north-west corner; A17 A15 with A13's placement (not committed)
     - stopped at global route
     - -0.021, +0.010, +0.008 (clock tree)
     - -0.05, 0.00, 0.00
     - n/a
     - 30, 25, 53
     - n/a
     - n/a
     - :doc:`r19_release_1_6`
   * - A14
     - 10ad0e6 with every clock gate moved to its registers (not committed)
     - finish past the overflow (``ROUTE_DIRTY=1``, for the power figure): 271.1 mW, core skew 0.335 ns
     - +0.032
     - 0.00
     - +0.094
     - 23
     - 0
     - 2,284,433
     - :doc:`r19_release_1_6`
   * - A15, A18
     - A14 with ``sg13g2_buf_8`` roots (A15) or with the review's limits on the move (A18) (not committed)
     - finish: 271.7 and 271.6 mW
     - +0.032, +0.055
     - 0.00
     - +0.086, +0.094
     - 15, 19
     - 0
     - 2,276,114 and 2,288,659
     - :doc:`r19_release_1_6`
   * - A19
     - 8f41d8c
     - finish: 271.4 mW, core skew 0.299 ns, 1,158 hold buffers
     - +0.042
     - 0.00
     - +0.095
     - 14
     - 0
     - 2,280,231
     - :doc:`r19_release_1_6`
   * - S14
     - 8f41d8c
     - release 1.6: ``make signoff`` on a clean clone, SIGNOFF OPEN without the bars (28 checks passed, ``lock`` among them; ``goals`` open on the power goal, 271.4 mW against 258 mW), every project check and the views check passed; its first sign-off stopped when the build disk filled
     - +0.042 (sign-off and flow)
     - 0.00
     - +0.095 (sign-off and flow, fast)
     - 14
     - 0
     - 2,280,231; trunk report 0 pieces off the rule
     - :doc:`r19_release_1_6`
   * - F1
     - 1fffb62
     - synthesis, ideal clocks before repair
     - -1.400
     - -556.87
     - n/a
     - n/a
     - n/a
     - 1,776,412 synthesized
     - :doc:`r20_egress_faults`
   * - F2
     - de70845
     - synthesis with the three egress fixes, ideal clocks before repair
     - -1.586 (``u_ingress_gearbox``, unchanged)
     - -580.80
     - n/a
     - n/a
     - n/a
     - 1,772,874 synthesized
     - :doc:`r20_egress_faults`
   * - M0
     - 1fffb62
     - release 1.6 rebuilt to global route
     - -0.116 (clock tree)
     - n/a
     - n/a
     - 14
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M1
     - 1fffb62 with the crossings' hold exceptions in the functional mode alone
     - global route
     - -0.107 (clock tree)
     - n/a
     - n/a
     - 23 (stopped)
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M2
     - 0fdaacf (egress mends and the constraint)
     - global route
     - -0.100 (clock tree)
     - n/a
     - n/a
     - 47 (stopped)
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M3
     - 0fdaacf with release 1.6's constraints
     - global route
     - -0.073 (clock tree)
     - n/a
     - n/a
     - 54 (stopped)
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M4
     - 302c081 (every mend)
     - global route
     - -0.312 (clock tree)
     - -0.56
     - n/a
     - 27 (stopped)
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M5
     - M4 with a strip of 100 um at 50% along the SRAM block's whole west edge
     - trunk drawing
     - -0.003 (clock tree)
     - 0.00
     - n/a
     - 3, measured past one trunk net without a clear path
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M6
     - M4 with a strip of 150 um at 40% along the whole west edge
     - trunk drawing
     - -0.072 (clock tree)
     - -0.22
     - n/a
     - 2, measured past one trunk net without a clear path
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M7
     - M4 with a strip of 100 um at 50% from 400 um below the block's top edge
     - clock tree, stopped by its crossing check
     - -0.528 (clock tree)
     - -11.71
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - M8
     - M4 with a strip of 150 um at 40% from 400 um below the block's top edge (8c0d084)
     - global route
     - +0.057 (clock tree), +0.060 (global route)
     - 0.00
     - +0.102 (global route)
     - 3
     - n/a
     - n/a
     - :doc:`r21_release_1_7`
   * - S15
     - 8c0d084
     - release 1.7: ``make signoff`` on a clean clone, SIGNOFF OPEN without the bars (28 checks passed, ``lock`` among them; ``goals`` open on the power goal, 274.3 mW against 258 mW), every project check and the views check passed, the trunk report's two narrow pieces listed in ``signoff/pending``
     - +0.047 (sign-off and flow)
     - 0.00
     - +0.094 (sign-off and flow, fast)
     - 3
     - 0
     - 2,322,378; trunk report 2 pieces off the rule
     - :doc:`r21_release_1_7`
   * - M9
     - 2d3d88e (the flag parity mend, release 1.7's flow)
     - finished layout
     - +0.007 (clock tree), -0.013 (global route), +0.031 (finished)
     - 0.00
     - +0.091 (finished, fast)
     - 6
     - 0
     - 2,332,876
     - :doc:`r22_release_1_8`
   * - S16
     - 691e835
     - release 1.8: ``make signoff`` on a clean clone, SIGNOFF OPEN without the bars (27 checks passed, ``lock`` passed in the project's folder; ``goals`` open on the power goal, 274.0 mW against 258 mW), every project check and the views check passed, the trunk report's narrow piece listed in ``signoff/pending``
     - +0.033 (sign-off), +0.031 (flow)
     - 0.00
     - +0.091 (sign-off and flow, fast)
     - 6
     - 0
     - 2,332,876; trunk report 1 piece off the rule
     - :doc:`r22_release_1_8`
   * - R18
     - 5958076 (release 1.8 rebuilt)
     - finished layout of release 1.8's sources; 3 clock pins over the 0.4 ns clock path slew limit, 5,268 DRC markers along the SRAM seams (``make drc-cuts``)
     - +0.031 (finished)
     - 0.00
     - +0.091 (finished, fast)
     - not recorded
     - 0
     - 2,332,876 (3,333,091 with the SRAMs)
     - :doc:`r23_release_1_9`
   * - M10
     - 824483b's floorplan and root buffer, before the pin stack change (not committed as such)
     - route stage, stopped at its placement check (a repeater across a blockage's edge)
     - +0.086 (clock tree)
     - 0.00
     - +0.162 (clock tree)
     - n/a
     - n/a
     - not recorded
     - :doc:`r23_release_1_9`
   * - M11
     - ef81a20's flow without the crossing taps for tree cells (not committed as such)
     - finished layout; 1 clock pin over the slew limit (0.511 ns)
     - +0.010 (global route), -0.124 (route), +0.052 (finished)
     - 0.00
     - +0.092 (finished, fast)
     - 5
     - 0
     - not recorded
     - :doc:`r23_release_1_9`
   * - M12
     - 0437780
     - finished layout; 0 pins over a limit, 0 markers along the SRAMs' edges
     - +0.031 (clock tree), +0.054 (global route), -0.186 (route), +0.040 (finished)
     - 0.00
     - +0.092 (finished, fast)
     - 8
     - 0
     - 2,324,803
     - :doc:`r23_release_1_9`
   * - S17
     - 0437780
     - release 1.9: ``make signoff`` in the project's folder on M12's layout, SIGNOFF OPEN without the bars (28 checks passed, ``lock`` among them; ``goals`` open on the power goal, 273.5 mW against 258 mW), every project check, ``make design-rules``, ``make drc-cuts`` and the views check passed, the trunk report's narrow piece listed in ``signoff/pending``
     - +0.042 (sign-off), +0.040 (flow)
     - 0.00
     - +0.092 (sign-off and flow, fast)
     - 8
     - 0
     - 2,324,803; trunk report 1 piece off the rule
     - :doc:`r23_release_1_9`
   * - L1
     - 14337fc (release 1.9's RTL) with a copy of the ingress latency probe, not kept in the tree
     - simulation: ingress latency at the ports at ``MARKER_PERIOD`` 8,273, 12,264 and 16,384, 30 runs; up to 3.84 cycles more behind a record, lowest 20.05 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r24_ingress_latency_wording`

RTL freeze
----------

The RTL was frozen at commit 17e4441 until release 1.4, whose revision field comes from kept tie cells (commit 70bfc88, the reason being the metal-programmable revision that a change after tape-out needs). Release 1.5's RTL change, the ``ALARMS`` register, is not in ``rtl/``: it stands in ``eco/alarms/change.patch``, which the build applies to a copy, since a metal-only change keeps the base revision buildable. A later RTL change needs a reason from a report, a review or a failing test, written in its commit message.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
   * - 1.9
     - 0437780
     - S17
     - SIGNOFF OPEN of the full sign-off without the release bars, with ``goals`` open on the power goal (273.5 mW against 258 mW); not signed off for release
   * - 1.8
     - 691e835
     - S16
     - SIGNOFF OPEN of the full sign-off without the release bars, with ``goals`` open on the power goal (274.0 mW against 258 mW); not signed off for release
   * - 1.7
     - 8c0d084
     - S15
     - SIGNOFF OPEN of the full sign-off without the release bars, with ``goals`` open on the power goal (274.3 mW against 258 mW); not signed off for release
   * - 1.6
     - 8f41d8c
     - S14
     - SIGNOFF OPEN of the full sign-off without the release bars, with ``goals`` open on the power goal (271.4 mW against 258 mW); not signed off for release
   * - 1.5
     - 97e5fd4
     - S12
     - SIGNOFF PASS of the change's full sign-off under the release bars, with ``frozen`` keeping release 1.4's base layers; the project's equivalence check undecided, so declared with that check open
   * - 1.4
     - 627096a
     - S11
     - SIGNOFF PASS of the full sign-off under the release bars, with ``signoff/pending`` empty, the lock compared and the trunk report clean; signed off for release
   * - 1.3
     - c6ebc83
     - S10
     - SIGNOFF PASS of the full sign-off under the release bars, with ``signoff/pending`` empty, the lock compared and the trunk report clean; signed off for release
   * - 1.2
     - 44c12a8
     - S9
     - SIGNOFF PASS of the full sign-off under the release bars, with ``signoff/pending`` empty and the trunk report clean; signed off for release
   * - 1.1
     - 8163f70
     - S8
     - SIGNOFF PASS of the full sign-off without the release bars; not signed off for release, since ``signoff/pending`` lists the trunk rule (191 pieces off it)
   * - 1.0
     - e031267
     - S6
     - SIGNOFF PASS of the full sign-off without the release bars; not signed off for release, since ``signoff/pending`` listed the trunk rule (2,597 pieces off it)

Each release rebuilds from its own commit with ``make signoff``.

Release 1.9
-----------

Release 1.9 is the layout that ``make signoff`` builds from commit 0437780, run S17: release 1.8's RTL with the SRAM rows that stood top edge to top edge set 2 um apart, a ``sg13g2_buf_8`` as the root delay chain's last buffer and crossing taps for tree cells across an SRAM row. It mends two faults of release 1.8's layout that sign-off did not show, DRC markers of NW.b and M2.b along the seams and three clock pins over the constraints' clock path slew limit, and adds ``make drc-cuts`` and ``make design-rules``, which found them. The full sign-off passed every check in both modes at all three corners but the power goal of 258 mW, which it misses at 273.5 mW, so the run went without the release bars (SIGNOFF OPEN), and release 1.9 is not signed off for release. The project's checks, both new checks and the views check passed; the trunk report lists one narrow Metal5 patch at the ``core_clk`` port, which ``signoff/pending`` names.

Release 1.8
-----------

Release 1.8 is the layout that ``make signoff`` rebuilds from commit 691e835, run S16: release 1.7 with the mend of its deskew flags, whose parity errors cost the alignment, laid out again with release 1.7's flow and floorplan. The full sign-off passed every check in both modes at all three corners but the power goal of 258 mW, which it misses at 274.0 mW, so the run went without the release bars (SIGNOFF OPEN), and release 1.8 is not signed off for release. The project's checks and the views check passed; the trunk report lists one narrow Metal5 patch at the ``rx_clk`` port, which ``signoff/pending`` names.

Release 1.7
-----------

Release 1.7 is the layout that ``make signoff`` rebuilds from commit 8c0d084, run S15: release 1.6 with the mends of its seven RTL faults and with the crossings' hold exceptions in the functional mode alone, laid out again with a strip of lower cell density west of the SRAM block. The full sign-off passed every check in both modes at all three corners but the power goal of 258 mW, which it misses at 274.3 mW, so the run went without the release bars (SIGNOFF OPEN), and release 1.7 is not signed off for release. The project's checks and the views check passed; the trunk report lists two narrow Metal5 patches at clock ports, which ``signoff/pending`` names.

Release 1.6
-----------

Release 1.6 is the layout that ``make signoff`` rebuilds from commit 8f41d8c, run S14: a new base-layer revision with release 1.5's function, the gearboxes' narrower clock enables, the held inputs of idle register banks and the clock gates moved to their registers. The full sign-off passed every check in both modes at all three corners but the power goal of 258 mW, which it misses at 271.4 mW; since that goal stands in ``signoff/pending``, the run went without the release bars (SIGNOFF OPEN), and release 1.6 is not signed off for release. The project's checks and the views check passed, and the trunk report is clean. Its first build, from commit 10ad0e6 without the moved gates (run S13), drew 273.8 mW with the same verdict.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with the ``ALARMS`` change made in the metal and via layers alone, which ``make eco-signoff`` rebuilds from commit 97e5fd4, run S12. The change's full sign-off passed under the release bars, with the frozen check holding release 1.4's base layers, pins, pin order and outline; the project's checks passed but the equivalence check, which ended undecided on the changed netlist and is listed as open.

Release 1.4
-----------

Release 1.4 is the layout that ``make signoff`` rebuilds from commit 627096a, run S11: release 1.3 with 60 groups of spare cells in its base layers and the revision field of ``ID`` held by kept tie cells. The full sign-off passed under the release bars in both modes at all three corners, with the lock compared and its figures within 2% of the record of V1, and the project's checks and the views check passed. It is signed off for release; the trunk report is clean.

Release 1.3
-----------

Release 1.3 is the layout that ``make signoff`` rebuilds from commit c6ebc83, run S10: release 1.2 with channel taps for ``core_clk``. The full sign-off passed under the release bars in both modes at all three corners, with the lock compared, and the project's checks and the views check passed. It is signed off for release; the trunk report is clean.

Release 1.2
-----------

Release 1.2 is the layout that ``make signoff`` rebuilds from commit 44c12a8, run S9. The full sign-off passed under the release bars in both modes at all three corners, and the project's checks and the views check passed. It is signed off for release; the trunk report is clean. In S9 the clone stood in a folder of its own, where sign-off had no lock to compare; ``signoff lock`` in the project's folder passed.

Release 1.1
-----------

Release 1.1 is the layout that ``make signoff`` rebuilds from commit 8163f70, run S8. The full sign-off passed in both modes at all three corners, and the project's checks and the views check passed in both modes. It is not signed off for release, because ``signoff/pending`` still lists the trunk rule, on which the release bars fail.

Release 1.0
-----------

Release 1.0 is the layout that ``make signoff`` rebuilds from commit e031267, run S6. The full sign-off passed in both modes at all three corners, and the project's checks and the views check passed. It was not signed off for release for the same reason.
