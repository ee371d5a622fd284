R2, S1 and S2: the first routed layouts and full sign-off runs
==============================================================

R2 took the floorplan of trial N (see T2) through the clock tree, routing, the ECO stage and the finish stage to a merged GDS (``make finish``, commit 12cf250). The whole flow from the floorplan takes about six minutes on twelve threads. The router left no violation, no unrouted net and no antenna fault, and the flow's extracted timing met setup and hold in both modes at both corners.

S1 was the first ``signoff run signoff/xcode.toml`` on R2, in both modes and at all three corners. It passed 23 checks and failed seven:

::

   FAIL  structure    4 of 6 items passed
        fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
        fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ...
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   FAIL  electrical   12 of 19 items passed
        fail slew/func/slow_1p08V_125C: 488 pins over; worst u_rx_lane0.u_input_gate.u_cell/SCE 2.538 ns (at most 1)
        fail port_buffers: 84 ports meet logic with no buffer or pad between: ahb_haddr[10], ...
   FAIL  slack        34 of 36 items passed
        fail hold/func/fast_1p32V_m40C: -0.032351 ns (at least 0), u_deskew_lane3.high_q[23]$_DFF_P_/Q to u_crossbar.transport_blocks_q[255]$_DFF_P_/D
   FAIL  rtl          6 of 7 items passed
        fail sync/core_rst_n: the design's JSON says "sync": true, but core_rst_n resets registers only asynchronously
   ERROR record       runs/signoff.csv has no row for xcode

Every slew miss sat on a constant net. The 18,694 flops without a reset take a tie cell on their reset pin, and placement had hung them on a few tie cells with buffer and inverter trees behind them. The scan enable is under case analysis in both modes, so repair had left its tree beyond the first synthesis buffer alone. The fixes, in commit 547d862:

- each group of eight neighbouring loads of a tie cell gets a tie of its own, after placement's buffers on the tie nets are taken out (``flow/tie_fanout.tcl``);
- the layout flow leaves ``scan_en`` switching behind a false path, so repair buffers its tree to the slew limit, while sign-off still holds it by case analysis;
- ``buffer_ports`` buffers the ports, and the buffer on the constant ``ahb_hresp`` is kept;
- the ECO stage aims at 0.3 ns of setup and 0.25 ns of hold, because sign-off reads the slow and fast corners with 1.12 and 0.88 times the extracted capacitance and took up to 0.27 ns of setup and 0.23 ns of hold from the flow's figures on the same layout;
- ``core_rst_n`` is declared asynchronous in design.json, as the registers use it, the AHB ports that the slave reads in part are listed under ``[[allow]]``, and the power workload is named as a bench run.

S2 ran on the layout of commit 547d862 with ``--record``:

::

   PASS  structure    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=2.4927e+06 wire_length_um=9.6164e+06 power_mw=294.44 period_ns=6.25 setup_slack_ns=0.055032 hold_slack_ns=0.017256
   SIGNOFF PASS xcode: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (R2, 12cf250)
     - S2 (547d862)
   * - Worst setup slack, func, slow corner
     - +0.089 ns
     - +0.055 ns
   * - Worst hold slack, fast corner
     - -0.032 ns (34 endpoints)
     - +0.017 ns
   * - Pins over the 1.0 ns slew limit, slow corner
     - 488
     - 0
   * - Static IR drop, VDD and VSS
     - not run
     - 0.21% and 0.20% (limit 3%)
   * - Power at the workload, typical corner
     - not run
     - 294.4 mW
   * - Coverage, lines and branches
     - 99.5% and 99.1%
     - 99.5% and 99.1%
   * - Cells placed without fill
     - not counted
     - 139,082, of which 19,890 hold buffers and 4,997 tie cells

The DRC ran without the kit's extra rules (``[decks] extra_rules = false``, as a release of over 10,000 cells also runs it) and without the density rules, which sign-off leaves out by default. Both notes stand in the run's output. The SRAMs are the kit's and are checked as black boxes.

The project's own reports on the S2 layout: the current density of every grid segment and via of sign-off's current files is at most 28.6% of the LEF's DC limit (Metal1 rails), against the 70% target (``runs/reports/s2_current_density.txt``), and the trunk report lists 7,438 clock segments off the layer and width rule (``runs/reports/s2_trunk_excerpt.txt``), most of them short stubs at buffer pins, which ``signoff/pending`` holds. The flow's clock report gives 0.47 ns of skew over the core clock's 18,833 register pins at the slow corner and 0.28 ns over the receive clock's, with insertion delays of 3.28 and 3.40 ns on average, and 63.7% utilization of the rows beside the macros.

The hold buffers are many: the uniform 0.25 ns margin pads every short path, most of them scan paths, to cover a gap between the flow's timing and sign-off's that appears on only a few dozen paths. A smaller margin with the few paths that need more would save most of them; that was not tried.

S3 repeated the whole sign-off from a clean checkout of commit f30b2ef with ``make signoff``, which rebuilt the level from synthesis, ran the command with ``--record`` and then the project's checks and their self-tests. The flow gave the same finish figures as for S2, sign-off gave SIGNOFF PASS with 29 checks passed, and the recorded figures equal those of S2 line for line. Equivalence, scan shift, four-state reset and both latency bounds passed on the routed netlist, and each self-test failed its bad input as required.
