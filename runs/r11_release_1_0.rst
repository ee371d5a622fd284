Runs S5 and S6: release 1.0
===========================

Release 1.0 is the layout that ``make signoff`` rebuilds from a clean checkout of commit e031267. The release bars of ``signoff run --release`` fail on any open item, and ``signoff/pending`` still lists the trunk rule, so ``make signoff`` ran the full sign-off without them. Release 1.0 is therefore not signed off for release. Every check of the full sign-off passed.

Run S5
------

The first clean run, at commit 6e8f48f, failed one check:

::

   FAIL  grid         6 of 7 items passed, 102 s
           fail pins: 316406 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_0/VDD, ...
   SIGNOFF FAIL xcode (not signed off): 28 passed; failed: grid

The trunk stage reads its layout from a DEF, which carries no global connection rules, so the fill that the ECO placed afterwards had open supply pins. The rules now stand in one procedure that the floorplan, the ECO and the finish call (commit e031267). ``make signoff`` stops at a failed sign-off, so S5 ran none of the project's checks.

Run S6
------

``make signoff`` on a clean clone of commit e031267, with an empty home folder, 12 threads for the flow. The layout came out identical to that of run R7 up to the trunk stage.

::

   PASS  grid         7 of 7 items passed, 108 s
   PASS  slack        36 of 36 items passed
   PASS  lvs          11 of 11 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 1100 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=5.0104e+06 ... cell_area_um2=2.2041e+06 wire_length_um=9.2784e+06 power_mw=283.49
            period_ns=6.25 setup_slack_ns=0.14431 hold_slack_ns=0.08935 ...
   SIGNOFF PASS xcode: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that followed in the same ``make signoff`` all passed: the current density (36.4% of the DC limit at worst, on a Metal1 rail) and its self-test, the trunk report against ``signoff/pending`` (2,597 pieces off the rule) and its self-test, equivalence of the routed netlist with the RTL, scan shift through all 16 chains, the four-state reset (0 of 26 control outputs unknown), both latency bounds on the RTL and on the routed netlist (19 and 15 cycles), each with its self-test, and the views check at both corners with its self-test (``runs/reports/s6_views_check.txt``).

Figures against the previous record
-----------------------------------

``runs/signoff.csv`` holds the figures of S6. Against those of S3 (the layout of S2):

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S6
   * - Setup slack
     - +0.055 ns
     - +0.144 ns
   * - Hold slack
     - +0.017 ns
     - +0.089 ns
   * - Cell area
     - 2,492,657 um2
     - 2,204,099 um2
   * - Power at the workload
     - 294.4 mW
     - 283.5 mW
   * - Wire length
     - 9,616,420 um
     - 9,278,420 um
   * - Die area (goal at most 5,011,000 um2)
     - 5,010,427 um2
     - 5,010,427 um2
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20

The other recorded figures (throughput, synthesized cells, core area, endpoints and exceptions) did not change.

Worst paths
-----------

::

   setup  func   slow  +0.144 ns  u_ingress_gearbox.offset_q[6][6]$_DFF_PP0_/Q to u_ingress_gearbox.store_q[854]$_DFF_P_/D
   setup  shift  slow  +2.910 ns  u_tx_fifo1.g_entry[4].entry_q[66]$_DFF_P_/Q to u_tx_control.read_gray_q[1]$_DFF_PP0_/D
   hold   func   fast  +0.089 ns  u_assembly.g_beat[0].beat_q[183]$_DFF_P_/Q to u_compact.g_both_halves.block_q[186]$_DFF_P_/SCD
   hold   shift  fast  +0.089 ns  the same path
   output setup func slow  +0.493 ns  u_deskew_read.lane_map_q[7]$_DFFE_PP0P_/Q to ahb_hrdata[7]

Not run
-------

* The release bars, for the pending trunk row.
* The kit's extra DRC rules and its density rules, which sign-off leaves out for a design of this size; fill and density are the chip's.
* A top level that places the block: the views check reads the views in a chip top of the block alone.

CI (``.ci/run``) passed on a clean clone of commit 4068e24, which holds the same flow, with an empty home folder in about 24 minutes.
