Runs S7 and S8: release 1.1
===========================

Release 1.1 is the layout that ``make signoff`` rebuilds from a clean checkout of commit 8163f70, run S8: the clock trees of the fourth attempt at the trunk rule (*Run T4: a clock tree built for the trunk rule*), the hand-off constraints as plain SDC with scan shift models, and the bench cases of a moved marker and a deskew overflow. The trunk report still lists 191 pieces off the rule, so ``signoff/pending`` holds its row, and ``make signoff`` ran the full sign-off without the release bars. Release 1.1 is therefore not signed off for release. Every check of the full sign-off passed.

Run S7
------

The first clean run of the new flow, ``make signoff`` on a clone of commit ed2ce38 with one trunk round, passed every check of the sign-off and every project check: setup +0.163 ns, hold +0.087 ns, 288.2 mW, 247 pieces off the trunk rule. Its finished DEF was byte for byte that of run T4S. The trunk stage then gained its second round (run T4R), and S8 repeated the release run on that flow.

Run S8
------

``make signoff`` on a clean clone of commit 8163f70, with an empty home folder and 12 threads for the flow, took 36 minutes. Its finished DEF is byte for byte that of run T4R.

::

   signoff: 1 rows stand in signoff/pending, so the release bars are not applied
   PASS  slack        36 of 36 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 300 s
           note: survivor 23 (all): rtl/xcode_marker_remove.sv:45: u_marker_remove.marker_fault stuck at 0 in '~marker_fault', in the logic of u_descrambler.scrambled_beat_valid
           note: survivor 96 (control): rtl/xcode_assembly.sv:72: u_assembly.slots_record_q is never reset
   PASS  ir           2 of 2 items passed, 816 s
   PASS  lvs          11 of 11 items passed, 1014 s
   figures: ... cell_area_um2=2.2138e+06 wire_length_um=9.2425e+06 power_mw=287.96 period_ns=6.25
            setup_slack_ns=0.16249 hold_slack_ns=0.086979 ...
   SIGNOFF PASS xcode: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that followed all passed: the current density (34.4% of the DC limit at worst, on a Metal1 rail, ``runs/reports/s8_current_density.txt``) and its self-test, the trunk report against ``signoff/pending`` (``runs/reports/s8_trunk_excerpt.txt``) and its self-test, equivalence of the routed netlist with the RTL, scan shift through all 16 chains, the four-state reset (0 of 26 control outputs unknown), both latency bounds on the RTL and on the routed netlist (19 and 15 cycles), each with its self-test, and the views check in both modes at both corners with its self-test (``runs/reports/s8_views_check.txt``).

Release 1.0 against release 1.1
-------------------------------

Clock figures are the flow's, from ``flow/clock_report.tcl`` at each corner in a session of its own; skew is the spread between the earliest and the latest register, and insertion the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S6)
     - Release 1.1 (S8)
   * - Trunk nets, cell pins on them
     - 1,432, 5,801
     - 1,337, 5,558
   * - Pin stacks within the rule
     - 4,914
     - 5,515
   * - Pieces off the rule: jog, landing, other wire off the layers, narrow, unrouted
     - 1,782, 0, 758, 57, 0 (2,597)
     - 133, 0, 29, 29, 0 (191)
   * - ``core_clk`` insertion and skew, slow; fast (ns)
     - 3.32, 0.60; 1.29, 0.44
     - 2.91, 0.56; 1.19, 0.46
   * - ``rx_clk`` insertion and skew, slow; fast (ns)
     - 3.37, 0.14; 1.27, 0.10
     - 2.84, 0.11; 1.11, 0.09
   * - ``tx_clk`` insertion and skew, slow; fast (ns)
     - 1.10, 0.08; 0.48, 0.05
     - 1.46, 0.05; 0.63, 0.05
   * - SRAM clock lead over the register mean, slow, ``core_clk`` and ``rx_clk`` (ns)
     - 1.20, 1.06
     - 1.17, 1.11
   * - Hold buffers
     - 1,680
     - 2,097
   * - Placed cells without fill
     - 118,725
     - 118,932
   * - Cell area (sign-off)
     - 2,204,099 um2
     - 2,213,786 um2
   * - Power at the workload, typical corner
     - 283.5 mW
     - 288.0 mW
   * - Static IR drop, VDD and VSS
     - 0.23%, 0.22%
     - 0.19%, 0.23%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Worst slack by mode and corner (ns). The flow's figures are those of its finish stage. The flow's per-scene figures of S6 were not kept, apart from those of its identical layout R7.

.. list-table::
   :header-rows: 1

   * - Check
     - S6, sign-off
     - S8, flow
     - S8, sign-off
   * - Setup, functional, slow
     - +0.144 (flow of R7: +0.143)
     - +0.162
     - +0.162
   * - Setup, functional, fast
     - not recorded
     - +1.811
     - +1.811
   * - Setup, scan shift, slow
     - +2.910
     - +2.806
     - +2.807
   * - Hold, functional, fast
     - +0.089 (flow of R7: +0.089)
     - +0.087
     - +0.087
   * - Hold, functional, slow
     - not recorded
     - +0.188
     - +0.188
   * - Hold, scan shift, fast
     - +0.089
     - +0.087
     - +0.087

Worst paths
-----------

::

   setup  func   slow  +0.162 ns  u_ingress_gearbox.offset_q[5][7]$_DFF_PP0_/Q to u_ingress_gearbox.store_q[838]$_DFF_P_/D
   setup  shift  slow  +2.807 ns  u_tx_fifo1.g_entry[3].entry_q[66]$_DFF_P_/Q to u_tx_control.read_gray_q[1]$_DFF_PP0_/D
   hold   func   fast  +0.087 ns  u_regs.rx_copy_sync_errors_q[23]$_DFF_P_/Q to u_regs.egress_records_q[23]$_DFF_PP0_/SCD
   hold   shift  fast  +0.087 ns  the same path
   hold   func   slow  +0.188 ns  line_in_data[62] to u_line_in.head_data_q[62]$_DFF_P_/D
   output setup func slow  +0.654 ns  u_regs.rx_copy_valid_q$_DFFE_PP0P_/Q to ahb_hrdata[27]

The worst data slew is 0.967 ns at ``u_crossbar._1763_/B1`` against the 1.0 ns limit.

Mutants
-------

Both survivors were examined. Survivor 23 holds ``marker_fault`` at 0 only where it blocks a beat from the descrambler (``scrambled_beat_valid``), not in the abort. The beat that it lets through is dropped by the abort in the next cycle before any port sees it, so ``back_pressure``, whose deskew overflow kills the mutant that holds ``marker_fault`` at 0 everywhere, passes with this one. No bench run is expected to catch it, and sign-off's proof of its equivalence ran out of time. Survivor 96 leaves ``u_assembly.slots_record_q`` without a reset, and survived in earlier draws too.

Not run
-------

* The release bars, for the pending trunk row.
* The kit's extra DRC rules and its density rules, which sign-off leaves out for a design of this size; fill and density are the chip's.
* A top level that places the block: the views check reads the views in a chip top of the block alone.

CI (``.ci/run``) passed on a clean clone of commit 9eee690, which holds the flow of S7, and on a clean clone of commit 8163f70, the flow of S8, each with an empty home folder, in about 29 and 34 minutes.
