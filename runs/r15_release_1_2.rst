Release 1.2: clock trunks drawn as fixed wiring
===============================================

Release 1.1 left 191 pieces of the clock trunks off the rule, because the router routed the trunk wires to the drawn pin stacks and jogged and tapered them wherever it cleared a violation. This fifth attempt draws the trunk wiring itself, by script, in the route stage before any signal net is routed, and holds it as the router's fixed shapes through the route and the ECO. The plan is the specification's *Trunk route plan*; *Runs B1 and D1: trunk wiring drawn by script* has the first drawing trials. This record covers the trials that made the drawing clean (D2), the flow runs with the drawing as a stage (R1 to R4), the scan shift timing of ``scan_en``, the mutant survivors and the release run (S9). Release 1.2 is signed off: SIGNOFF PASS under the release bars, with a clean trunk report.

Run D2: the drawing made clean
------------------------------

Every trial of D2 drew on the clock tree layout of run B1 (the release 1.1 flow rebuilt), with the trunk nets alone checked afterwards by the place-and-route tool's wiring check (``check_wiring``) and the router's check (``detailed_route -check_only``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - D2a
     - the search may not change layer twice one pitch apart
     - the 104 same-net Metal4 spacings of D1d are gone: 1,325 of 1,337 nets drawn, 135 wiring faults and 135 violations, all 123 dead ends and 12 opens of the 12 nets not drawn
   * - D2b
     - the search in C (``scripts/trunk_search.c``), with Python's order of ties
     - 1,000 nets in 17 s, against 390 s in Python; both draw the same 400 shortest nets byte for byte once each net's wiring is written in a fixed order (it followed Python's set order before)
   * - D2c
     - the stacks: shifts of up to 8 sites, then neighbours on no trunk net pushed aside, then a gap two or four rows away
     - pins without a stack: 10 with shifts alone, 2 with pushing, 0 with the move to another row (5,558 of 5,558)
   * - D2d
     - a last search window of the whole grid, and a second pass with the blocked nets first
     - the 2 nets that found no path within 1,200 tracks drew on the whole grid (21 s for the two alone)
   * - D2e
     - all of the above
     - 1,337 of 1,337 nets drawn in 73 s: 0 wiring faults, 0 router violations

``make trunk-search-compare`` and its self-test passed at commit b64f054 on the clock tree layout of the release flow, with the antenna reach of R4 in force: the C and Python searches drew the same 400 shortest nets, and a C search with a weight of 1.3 on its estimate was found to draw differently.

A weight of the search's distance estimate above 1 was also tried in Python (1,000 nets in 43 s at 1.3 and 28 s at 2.0, against 390 s at 1.0). It was not kept, since the C search at 1.0 is faster still and draws the shortest paths.

Flow runs R1 to R4
------------------

The route stage now stacks every trunk pin, draws the trunks, stops unless every net is drawn and the drawn trunks alone have no wiring fault, router violation or (from R4) antenna violation, extracts the drawn trunks alone for the estimates, and holds the trunks as special wiring grown by the rule's spacing less the layer's (0.21 um). The router loads held wiring as fixed shapes: ``help detailed_route`` says that it loads sound wires and may move them, and that wire type FIXED and ``set_dont_touch`` do not stop it, so special wiring is the mechanism. Each extraction releases the held nets in the DEF that it reads. The ECO works on the held layout; the finish stage reads it released and runs the router's check on it. The trunk rework stage of release 1.1 was removed: with drawn trunks it has nothing to act on.

Before detailed routing, a trial of the route stage on B1's clock tree layout had 11 gcells over capacity at global route with the trunk tracks taken (the limit is 20), and setup +0.134 ns and hold -0.055 ns before repair; it routed with 0 router violations and 0 unrouted nets in about 5 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Result
   * - R1
     - 5da8e67
     - the first full flow with the drawing as a stage (and ``scan_en`` timed in shift, below)
     - finished with 947 router violations on the released layout: Metal4 and Metal5 spacings between signal wires and trunk ends. A special wire stops at its end points, where a routed wire reaches half its width past them, so the held copies were 0.20 um short at every end
   * - R2
     - R1 with the held copies run on past their ends
     - the route stage stopped: the hold repair on the global routes, at the margin of 0.1 ns, inserted 3,050 hold buffers and took setup from +0.168 ns to -0.143 ns, beyond the stage's limit of -0.1 ns
   * - R3
     - 9d2a7f9: R2 with a hold margin of 0.05 ns on the global routes
     - finished clean: 0 router violations, 0 unrouted nets, setup +0.032 ns, hold +0.093 ns, and a clean trunk report (0 pieces off the rule, 5,558 of 5,558 trunk pins on stacks). ``make signoff-record`` passed 28 checks and failed ``antenna``: 6 trunk nets, ratios 208 to 316 against 200, on Metal4 drops to gate inputs, which no antenna repair reaches while the trunks are held
   * - R4
     - f566111: the drawing holds the Metal4 wire at each gate input's stack to half the length that a ratio of 180 allows, either way
     - the tool's antenna check of the drawn trunks alone found the 7 pin violations of R3's drawing and none of R4's; see the release run for the rest

The trunks were kept as drawn through the signal route, the repairs and the ECO: ``make trunk-kept`` ran the trunk report on the drawn layout, before any signal net was routed, and on the finished one, and the two agreed line for line in R3 (the check failed, as it must, when the drawn layout was replaced by the stacked layout without trunk wiring).

Scan shift timing of scan_en
----------------------------

The tester switches ``scan_en`` between shift and capture, so the shift SDC no longer holds it by case analysis. Two forms were tried on the layout of B1 with ``signoff run --only slack,sdc,constrained,exceptions``:

- Input delays on all three clocks, with false paths between each clock's delay and the other clocks' flops: ``slack`` passed, ``exceptions`` failed (the three false paths through the port matched no path in sign-off's audit) and ``constrained`` failed (sign-off reads a false path as removing the crossing bound, and the receive and transmit clocks had none between them).
- The committed form: ``core_clk``'s budget from the tester-driven inputs' loop, and the paths to the lane clocks' flops bounded by one shift period from the same reference (``set_max_delay -ignore_clock_latency``). ``slack``, ``sdc``, ``constrained`` and ``exceptions`` all passed; the enable's worst shift setup slack was 8.53 ns at the slow corner with the first form.

``scan_mode`` stays held. A Liberty model can't hold a bound that ignores clock latency, and the views check failed once (the model's ``scan_en`` setup slack 16.08 ns against the flat block's 15.39 ns, to an ``rx_clk`` flop); it now compares the enable on ``core_clk`` alone in shift, as it already compared the lane resets in the functional mode, and passed.

Mutant survivors
----------------

Survivor 96 (``u_assembly.slots_record_q`` without its reset) has a proof. ``make proof-assembly-record`` runs an unbounded proof (sby, engine ``abc pdr``) that a copy of ``u_assembly`` whose flag is never reset, and is loaded as the design loads it, agrees with the design on ``slots_valid`` in every cycle and on ``slots_record`` in every cycle where ``slots_valid`` is 1, from a reset on. ``u_compact`` is the flag's only reader and reads it only as ``slots_valid && slots_record``, so the two versions of the block agree at its ports. The result::

   [assembly_record] summary: engine_0 (abc pdr) returned PASS
   [assembly_record] DONE (PASS, rc=0)

Its self-test gives the proof a copy that loads the flag on every cycle, which it refuses (``returned FAIL``, a counterexample at step 3). The equivalence checker, run on the unit's netlist with the mutation against the unit's RTL, reports ``slots_record`` as different (exit 1, NOT-EQUIVALENT), which is right at the unit's ports: the flag differs while ``slots_valid`` is 0. That is why the proof states the property that the reader relies on.

Survivor 23 (``marker_fault`` held at 0 in the descrambler's input valid only) stays open. A bench check of the stated invariant that no beat with a marker flag reaches the descrambler caught it in run ``back_pressure`` (seed 5 meets one such beat; the design passed, a copy with the mutation failed), but it read signals inside the design, and sign-off's design check refuses a bench that reaches inside (``bench/inside``), so it was taken out. At the ports the faulty beat is dropped by the abort in the next cycle, and the descrambler's history that it changes is cleared by the record that opens the next stream; a proof of that needs the deskew read's guarantee that every stream opens with a record, and was not written. Sign-off's own proof of the mutant's equivalence ran out of time in release 1.1.

Release run S9
--------------

``make signoff`` on a clean clone of commit 44c12a8, with 8 threads for the flow, took 71 minutes: 23 to the merged GDS, then the power sources (unchanged), the views, ``signoff run signoff/xcode.toml --release`` and the project's checks. ``signoff/pending`` is empty, so the release bars applied and the run compared its figures with the record of run R3 (``runs/signoff.csv``). The verdict::

   PASS  antenna      1 of 1 items passed, 241 s
   PASS  slack        36 of 36 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 772 s
   PASS  lvs          11 of 11 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xcode: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood in a folder of its own, where sign-off had no lock to compare, so the lock check was N/A in that run; ``signoff lock`` in the project's folder at the same sign-off files gave LOCK PASS. The finished layout is that of run R4, to every figure of the flow's finish stage and clock report. The project's checks then passed: ``EQUIV PASS`` on the routed netlist, ``SCAN-SIM PASS`` (16 chains), ``XPROP PASS``, ``LATENCY PASS`` and ``LATENCY-NETLIST PASS`` (19 and 15 cycles), the trunk report clean, the current-density report (34.5% worst), ``VIEWS-CHECK PASS``, and each self-test. The verdict lines, the trunk report, the current-density report and the views check are in ``runs/reports`` with the prefix ``s9_``, and the picture in the README is of this layout.

CI (``.ci/run`` on a clean clone of 44c12a8, an empty home folder, 6 threads) passed in 41 minutes (``CI PASS``). An earlier CI run at bb5c749 had failed only on the views check of ``scan_en`` described above.

Release 1.1 against release 1.2
-------------------------------

Figures of sign-off unless they say otherwise; release 1.0 is run S6, release 1.1 run S8 and release 1.2 run S9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S6)
     - Release 1.1 (S8)
     - Release 1.2 (S9)
   * - Trunk nets, cell pins on them
     - 1,432, 5,801
     - 1,337, 5,558
     - 1,337, 5,558
   * - Pin stacks within the rule
     - 4,914
     - 5,515
     - 5,558
   * - Pieces off the rule: jog, landing, other wire off the layers, narrow, unrouted
     - 1,782, 0, 758, 57, 0 (2,597)
     - 133, 0, 29, 29, 0 (191)
     - 0, 0, 0, 0, 0 (0)
   * - Trunk wire, Metal4 and Metal5 (trunk report)
     - not recorded here
     - not recorded here
     - 174,927 um and 211,156 um as drawn
   * - ``core_clk`` insertion and skew, slow; fast (ns, flow's clock report)
     - 3.32, 0.60; 1.29, 0.44
     - 2.91, 0.56; 1.19, 0.46
     - 2.95, 0.44; 1.20, 0.34
   * - ``rx_clk`` insertion and skew, slow; fast (ns)
     - 3.37, 0.14; 1.27, 0.10
     - 2.84, 0.11; 1.11, 0.09
     - 2.90, 0.12; 1.13, 0.12
   * - ``tx_clk`` insertion and skew, slow; fast (ns)
     - 1.10, 0.08; 0.48, 0.05
     - 1.46, 0.05; 0.63, 0.05
     - 1.47, 0.07; 0.62, 0.05
   * - SRAM clock lead over the register mean, slow, ``core_clk`` and ``rx_clk`` (ns)
     - 1.20, 1.06
     - 1.17, 1.11
     - 1.17, 1.13
   * - Hold buffers
     - 1,680
     - 2,097
     - 2,218 (5 and 329 after the tree, 1,290 on the global routes, 594 in the ECO)
   * - Placed cells without fill
     - 118,725
     - 118,932
     - 117,744
   * - Cell area (sign-off)
     - 2,204,099 um2
     - 2,213,786 um2
     - 2,209,892 um2
   * - Power at the workload, typical corner
     - 283.5 mW
     - 288.0 mW
     - 288.1 mW
   * - Static IR drop, VDD and VSS
     - 0.23%, 0.22%
     - 0.19%, 0.23%
     - 0.19%, 0.20%
   * - Grid current density, worst share of the DC limit
     - not recorded here
     - 34.4% (Metal1 rail)
     - 34.5% (Metal1 rail)
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Sign-off's own clock figures for release 1.2: ``clock_skew_ns`` 0.421 and ``clock_latency_ns`` 2.740 at the slow corner, clock slew at most 83.6 ps at the typical corner. The skew of ``core_clk`` fell by 0.12 ns at the slow corner with the drawn trunks, but the hold buffers rose by 121; most come from the repair on the global routes, whose estimate the hold margin was halved for (R2 and R3), and the cause of their number was not analysed.

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - S8, sign-off
     - S9, flow
     - S9, sign-off
   * - Setup, functional, slow
     - +0.162
     - +0.041
     - +0.042
   * - Setup, functional, fast
     - +1.811
     - +1.774
     - +1.774
   * - Setup, scan shift, slow
     - +2.807
     - +2.919
     - +2.919
   * - Hold, functional, fast
     - +0.087
     - +0.092
     - +0.092
   * - Hold, functional, slow
     - +0.188
     - +0.157
     - +0.159
   * - Hold, scan shift, fast
     - +0.087
     - +0.092
     - +0.092

Worst paths of S9::

   setup  func   slow  +0.042 ns  u_ingress_gearbox.offset_q[2][6]$_DFF_PP0_/Q to u_ingress_gearbox.store_q[344]$_DFF_P_/D
   setup  shift  slow  +2.919 ns  u_tx_fifo1.g_entry[3].entry_q[66]$_DFF_P_/Q to u_tx_control.read_gray_q[1]$_DFF_PP0_/D
   hold   func   fast  +0.092 ns  u_assembly.g_beat[0].beat_q[95]$_DFF_P_/Q to u_assembly.g_beat[1].beat_q[227]$_DFF_P_

The mutant draw of this sign-off version left survivor 2 (``u_tx_control.core_level[1]`` stuck at 1 in ``core_level >= STALL_LEVEL``) besides 23 and 96; it survived the same draw in run R3 and both CI runs. By reasoning it is equivalent: setting bit 1 of a level below 12 leaves it below 12 (a level of 9 or less stays at 11 or less, and 10 and 11 have the bit already), and a level of 12 or more stays at 12 or more. No run proves it.

Not done
--------

- The channel taps for ``core_clk``: the late registers in the SRAM channels are still reached round the block ends. The skew of ``core_clk`` fell from 0.56 ns to 0.44 ns at the slow corner with the drawn trunks alone, against the aim of 0.15 ns.
- The independent review of the trunk route plan: no reviewer who had no part in it was available. *xcode design review* lists the cases checked against the flow instead.
- The hold buffers did not fall with the skew (see the table above); their cause was not analysed.
