Release 1.2: clock trunks drawn as fixed wiring
===============================================

Release 1.1 left 191 pieces of the clock trunks off the rule, because the router routed the trunk wires to the drawn pin stacks and jogged and tapered them wherever it cleared a violation. This fifth attempt draws the trunk wiring itself, by script, in the route stage before any signal net is routed, and holds it as the router's fixed shapes through the route and the ECO. The plan is the specification's *Trunk route plan*; *Runs B1 and D1: trunk wiring drawn by script* has the first drawing trials. This record covers the trials that made the drawing clean (D2), the flow runs with the drawing as a stage (R1 to R4), the scan shift timing of ``scan_en``, the two mutant survivors and the release run (S9).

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

Not done
--------

- The channel taps for ``core_clk``: the late registers in the SRAM channels are still reached round the block ends. The skew of ``core_clk`` fell from 0.56 ns to 0.44 ns at the slow corner with the drawn trunks alone, against the aim of 0.15 ns.
- The independent review of the trunk route plan: no reviewer who had no part in it was available. *xcode design review* lists the cases checked against the flow instead.
- The hold buffers did not fall with the skew (see the table below); their cause was not analysed.
