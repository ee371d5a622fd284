Release 1.3: channel taps for core_clk
======================================

Release 1.2 left the skew of ``core_clk`` at 0.44 ns at the slow corner against the specification's aim of 0.15 ns, and 2,218 hold buffers. This record covers the trials of channel taps for the registers in the SRAM channels (K1 to K3), the analysis of the hold buffers, the fault that the taps showed in the pin stacks, the proof of mutant survivor 2, and the release run (S10).

The late registers of release 1.2
---------------------------------

The register clock arrivals of release 1.2's finished layout (the flow's extraction, slow corner, functional mode) were grouped by the clock gate above each register. The 304 registers behind ``u_crossbar.u_transport_gate`` arrived from 2.951 to 3.269 ns, against a mean of 2.945 ns over all 18,833 registers of ``core_clk``, and set the late end of the skew. They stand in three places, each at its lane's SRAM read pins: 75 in the south channel (lane 0), 160 in the middle channel (lanes 1 and 2) and 69 north of the block (lane 3). The gate stands north of the block, so the tree nets that reach the channels are drawn round the block's ends: ``clknet_7_6__f_u_crossbar__0002_`` has 1,918 um of trunk for pins 543 um apart, and ten more nets of the same tree are two to three times as long as their pins' span. The tree builder times every wire as a straight connection between its pins, so it balanced these branches for wires that no trunk can take (no trunk crosses an SRAM row: Metal4 is taken by the macros and Metal5 runs east and west only). The early end (2.83 ns) is ``u_regs``.

``u_deskew_lane3``, late in release 1.1, was no longer late in release 1.2 (its capture registers arrived at 3.03 to 3.08 ns).

Measured on the clock tree layout with the drawn trunks' extraction in place of the estimate for the trunk nets (the route stage's view before global routing), release 1.2 had a skew of 0.305 ns, with the transport gate's registers again at the late end, so a tree can be judged there before routing.

Runs K1 to K3: channel taps
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - K1
     - channel taps (specification, Clock trees): 9 taps on ``core_clk``, for the transport gate's registers in both channels and for the registers of the four assembly beat gates, both compaction halves and the descrambler in the middle channel; flow from the clock tree stage to the finished layout, in a copy of the project
     - at the route stage's view before global routing, skew 0.235 ns (release 1.2: 0.305). The route stage stopped at its placement check: the pin stacks had shifted two cells past the end of their row segment (see below). With that fixed, the finished layout had ``core_clk`` skew 0.289 ns slow and 0.240 ns fast, 1,552 hold buffers, setup +0.172 ns and hold +0.045 ns (shift, fast), 0 router violations and a clean trunk report
   * - K2
     - K1 with the clock wire resistance and capacitance of the drawn trunks' extraction (1.74 ohm and 0.089 fF per um, against the platform's 2.49 ohm and 0.145 fF) set before the tree is built
     - the tree came out the same (register mean 2.339 ns, 4 root delay buffers, the same SRAM lead), so the builder does not time by these values; stopped after the clock tree stage and dropped
   * - K3
     - commit 46ed158 in the project's folder: the settings of the taps moved to ``flow/settings.tcl``, so the flow ran from the floorplan
     - every stage's figures the same as K1's, to the last digit of the logs

The message of commit 46ed158 calls K1 "trial T1"; it is K1 here, since T1 names the trial synthesis of *xcode runs*.

The taps stand on each channel's centre line, 30 um outside the block's nearer end: the assembly, compaction and descrambler taps at the east end, about 1,560 um of trunk from their gates, and the transport gate's at the west end (1,191 um to the middle channel, 1,595 um to the south one). ``rx_clk`` and ``tx_clk`` get none, since their channel registers are driven from beside the block.

The pin stacks kept only one segment of each row
-------------------------------------------------

In K1 the route stage's placement check stopped on two trunk cells that the stack planning had shifted for a clear track: ``clkbuf_4_1_0_core_clk`` into the SRAM halo at the end of a row segment west of the block, and ``rx_clk_root_delay48374`` off the core's west edge. The rows beside the block have a segment on each side of it, and ``scripts/trunk_prestack.py`` kept only the last segment of each row, so a shift within the row was not checked against the row's ends, and a push to the west in those rows was checked against the east segment and always refused. The planning now keeps every segment and moves a cell only wholly inside one (commit 40565f4). Release 1.2's layout had no such shift; the fault showed once the taps moved the cells.

Hold buffers
------------

Each hold buffer of the finished layout was followed through the hold buffers behind it to the pins that it feeds, and each such endpoint was timed for hold at the fast corner in the functional mode (a buffer that feeds several endpoints counts once for each).

.. list-table::
   :header-rows: 1

   * - Endpoints behind hold buffers
     - Release 1.2 (S9's layout)
     - K3
   * - Register data inputs, from registers
     - 868 on 517 endpoints
     - 285 on 241 endpoints
   * - of these, with the capture clock more than 0.1 ns after the launch clock
     - 453 (deskew lanes to ``u_crossbar``: 406)
     - 7
   * - Scan data inputs (the chains' links)
     - 821 on 699 endpoints
     - 528 on 444 endpoints
   * - Register data inputs from input ports
     - 357 on 256 endpoints
     - 483 on 347 endpoints
   * - Output port buffers
     - 290 on 249 endpoints
     - 328 on 317 endpoints
   * - Hold buffers in all
     - 2,218 (5 and 329 after the tree, 1,290 on the global routes, 594 in the ECO)
     - 1,552 (13 and 351 after the tree, 1,188 on the global routes, none in the ECO)

So the hold buffers of release 1.2 did not fall with its skew because the skew that fell (0.56 to 0.44 ns) was not where the buffers were: 453 of them sat on paths from the deskew lanes into the crossbar, whose transport registers were still 0.3 ns late, and the rest on scan links and ports, which the skew hardly touches. Every endpoint behind a hold buffer ended with more than 0.1 ns of hold slack (0.106 ns at least), because the clock tree stage repairs to a margin of 0.1 ns and the global route to 0.05 ns on estimates, and the final hold of these paths came out better than estimated. With the channel taps the crossbar is no longer late, the buffers on skewed paths fell from 453 to 7, and the scan links lost 293; the port paths gained 164, which was not analysed further (the tree's insertion grew, below).

The insertion of ``core_clk`` grew from 2.95 to 3.58 ns at the slow corner. The register mean must stay 1.25 ns behind the latest SRAM tap that the port can reach (the SRAM clock lead of 1.0 ns and 0.25 ns for the taps' own loads), and the root delay chain of ``core_clk`` grew from 1 to 4 buffers for that (``rx_clk``: 7 to 8). Why the tree with taps needed more root delay was not analysed.

Mutant survivors
----------------

Survivor 2 (``u_tx_control.core_level[1]`` stuck at 1 in ``core_level >= STALL_LEVEL``) has a proof now. ``make proof-stall-level`` runs an unbounded proof (sby, engine ``abc pdr``, both clocks with ``multiclock on``) that a copy of ``u_tx_control`` that holds the bit at 1 in the comparison agrees with the design on every output in every step, from a reset of both domains on. The result::

   [stall_level] summary: engine_0 (abc pdr) returned PASS
   [stall_level] DONE (PASS, rc=0)
   PROOF PASS: bit 1 of u_tx_control's core-side level does not change the stall

``make proof-stall-level-selftest`` gives the proof a copy that holds bit 2 at 1 instead, which raises levels of 8 to 11 to the stall level; the proof refused it with a counterexample at step 16 (``DONE (FAIL, rc=2)``). Both are in CI.

Survivor 23 (``u_marker_remove.marker_fault`` held at 0 in the descrambler's input valid only) stays open, for the reason given in *Release 1.2: clock trunks drawn as fixed wiring*: a bench check that caught it had to read inside the design, and a proof at ports needs the deskew read's guarantee that every stream opens with a record and was not written.

Run K4: the record
------------------

``make signoff-record`` on the K3 layout rebuilt with the renamed taps (commit a7d8f10) gave SIGNOFF PASS (29 checks passed) and wrote ``runs/signoff.csv`` (commit c6ebc83), which the release run compares with. Sign-off's clock figures: ``clock_skew_ns`` 0.274 and ``clock_latency_ns`` 3.327 at the slow corner (release 1.2: 0.421 and 2.740), clock slew at most 90.1 ps at the typical corner (83.6).

The first release run, at 46ed158, stopped before this: every timing check of sign-off failed to read the SPEF of its own extraction (syntax error at the net of the tap of ``u_compact.g_both_halves.g_half[0]``). The tap's name was made from its net's name, escaped brackets included, and came out of the extraction in a form that its timing could not read. The taps are now named as the tree builder names its cells, with every character but letters, digits and underscores made an underscore (commit a7d8f10); the layout is otherwise the same as K3's, figure for figure.

Release 1.2 against release 1.3
-------------------------------

Figures of sign-off in run K4 unless they say otherwise; the flow's figures of K3 and K4 are the same. Release 1.2 is run S9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S9)
     - Release 1.3 (K4)
   * - Trunk nets, cell pins on them
     - 1,337, 5,558
     - 1,311, 5,454
   * - Pin stacks within the rule
     - 5,558
     - 5,454
   * - Pieces off the rule: jog, landing, other wire off the layers, narrow, unrouted
     - 0, 0, 0, 0, 0 (0)
     - 0, 0, 0, 0, 0 (0); the same report as drawn (``make trunk-kept``)
   * - Trunk wire, Metal4 and Metal5
     - 174,927 um and 211,156 um as drawn
     - 167,284 um and 198,667 um as drawn (drawing report)
   * - ``core_clk`` insertion and skew, slow; fast (ns, flow's clock report)
     - 2.95, 0.44; 1.20, 0.34
     - 3.58, 0.29; 1.39, 0.24
   * - ``rx_clk`` insertion and skew, slow; fast (ns)
     - 2.90, 0.12; 1.13, 0.12
     - 3.26, 0.15; 1.25, 0.09
   * - ``tx_clk`` insertion and skew, slow; fast (ns)
     - 1.47, 0.07; 0.62, 0.05
     - 1.17, 0.08; 0.51, 0.07
   * - SRAM clock lead over the register mean, slow, ``core_clk`` and ``rx_clk`` (ns)
     - 1.17, 1.13
     - 1.19, 1.14
   * - Root delay buffers, ``core_clk`` and ``rx_clk``
     - 1, 7
     - 4, 8
   * - Hold buffers
     - 2,218 (5 and 329 after the tree, 1,290 on the global routes, 594 in the ECO)
     - 1,552 (13 and 351 after the tree, 1,188 on the global routes, none in the ECO)
   * - Gcells over capacity at global route
     - 16
     - 5
   * - Placed cells without fill
     - 117,744
     - 117,352
   * - Cell area (sign-off)
     - 2,209,892 um2
     - 2,199,466 um2
   * - Power at the workload, typical corner
     - 288.1 mW
     - 286.5 mW (32.1 mW of it in the clock network)
   * - Static IR drop, VDD and VSS
     - 0.19%, 0.20%
     - 0.23%, 0.20%
   * - Grid current density, worst share of the DC limit
     - 34.5% (Metal1 rail)
     - 36.4% (Metal1 rail; ``make current-density`` on K4's sign-off)
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The skew of ``core_clk`` still misses the aim of 0.15 ns. With the taps the late end is no longer one gate's registers: at the route stage's view before global routing, the groups within 0.05 ns of the latest were those of the assembly beat gate 3, the transport gate, the line input gates, the lane 3 capture gate and transmit FIFO entries, and the earliest ``u_regs``, so what is left is the tree builder's balance of many branches, not one detour.

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - S9, sign-off
     - K3, flow
     - K4, sign-off
   * - Setup, functional, slow
     - +0.042
     - +0.172
     - +0.174
   * - Setup, functional, fast
     - +1.774
     - +1.767
     - +1.767
   * - Setup, scan shift, slow
     - +2.919
     - +2.879
     - +2.879
   * - Hold, functional, fast
     - +0.092
     - +0.073
     - +0.073
   * - Hold, functional, slow
     - +0.159
     - +0.102
     - +0.104
   * - Hold, scan shift, fast
     - +0.092
     - +0.045
     - +0.051

Worst paths of K4 (sign-off)::

   setup  func   slow  +0.174 ns  u_compact.g_both_halves.block_q[464]$_DFF_P_/Q to u_ingress_gearbox.store_q[506]$_DFF_P_/D
   setup  shift  slow  +2.879 ns  u_tx_fifo1.g_entry[5].entry_q[66]$_DFF_P_/Q to u_tx_control.read_gray_q[3]$_DFF_PP0_/D
   hold   func   fast  +0.073 ns  line_in_data[109] to u_line_in.head_data_q[109]$_DFF_P_/D
   hold   shift  fast  +0.051 ns  pcs_rx_lane0_block[64] to u_rx_lane0.input_block_q[64]$_DFF_P_/D

Release run S10
---------------

``make signoff`` on a clean clone of commit c6ebc83, with 8 threads for the flow, took 66 minutes: 20 to the merged GDS, then the power sources (unchanged), the views, ``signoff run signoff/xcode.toml --release`` and the project's checks. ``signoff/pending`` is empty, so the release bars applied; the clone stood where sign-off compared the lock, and the run compared its figures with the record of run K4. The verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xcode: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow's figures were those of K3 and K4 to the last digit, and so were sign-off's. The project's checks that ``make signoff`` runs after sign-off passed: current density (36.4% worst, on a Metal1 rail), the trunk report (0 pieces off the rule), equivalence, scan shift, four-state reset, both latency bounds on the routed netlist, the views check, and each one's self-test. ``runs/reports`` holds the trunk report, the current-density report, the views check and the verdict lines of S10 (prefix ``s10_``), and ``doc/images/xcode_routed.png`` is drawn from the layout of K3, which S10 rebuilt unchanged.

CI (``.ci/run`` on a clean clone of commit 23309a6, an empty home folder, 6 threads) passed in 37 minutes (``CI PASS``), with both proofs and their self-tests.

Not done
--------

- The skew of ``core_clk`` is 0.29 ns against the aim of 0.15 ns; the tree cells are not on planned spines, and the tree's larger insertion (4 root delay buffers against 1) was not analysed.
- The 164 more hold buffers on port paths were not analysed.
- Survivor 23 has no test and no proof.
- The channel taps have not had the independent review that a changed clock plan needs; no reviewer without a part in it was available.
