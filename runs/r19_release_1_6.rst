Release 1.6: power recovery
===========================

Release 1.6 is a new base-layer revision with release 1.5's function: the ``ALARMS`` change is folded into ``rtl/``, the model and the testbench, and the testbench stays release 1.5's. Its aim was 10% less power at the workload than release 1.5 (287.2 mW, run W1), a quarter less in the clock network, and the skew aim of 0.15 ns for ``core_clk``. This record covers the power breakdown, the runs A0 to A19 that decided the changes, and the release runs S13 and S14.

Power breakdown of release 1.5
------------------------------

``make power-breakdown`` on run W1's sign-off folder (``runs/reports/w1_power_breakdown.txt``) split the 287.2 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Clock tree buffers and inverters, with their wires
     - 31.7
   * - Clock gates
     - 0.7
   * - Register clock pins
     - 62.0
   * - Register data and outputs
     - 53.9
   * - Logic, with repair and hold buffers
     - 49.1
   * - SRAMs
     - 89.8
   * - Leakage
     - 0.03

93.6% of the registers already stood behind a clock gate. The largest share that the function does not need was in the gearboxes, whose three widest gates passed 95% of the clock edges to 2,820 registers while most of them did not change.

Fold and test change
--------------------

``eco/alarms/change.patch`` was applied to ``rtl/``, ``model/`` and ``tb/``, after which the project's testbench and ``tests/cases/basic`` equal the held copy and sign-off's ``lock`` check passes. The revision stays 0x01, since release 1.6 has release 1.5's function and register map. Run A0 built this base unchanged otherwise: 288.2 mW at the workload, 1,874 hold buffers, flow setup +0.059 ns and hold +0.067 ns.

The test change ``tests/cases/eco_revision`` (revision 0x02 and a registered summary of the alarms at ``ALARMS[4]``) was mapped onto A0's spares with 5 spares (an ``a21o``, two ``nor2``, a ``nand2`` and a scan flop on ``core_clk``) and two revision ties moved; 18 nets were routed again, and sign-off's ``frozen`` check passed its 4 items. The project's equivalence check now takes the pairs of spare flops and RTL registers from the ECO map. On release 1.5's changed netlist it proved equivalence in 217 s, where it had ended with no answer after 1,238 s without the pairs, and a copy with one new register's input inverted failed in 102 s.

Runs
----

Each run was built to the finished layout from the sources named, and its power is sign-off's ``power`` check on that layout (``signoff run --only power``), broken down by ``make power-breakdown``. Slack and hold buffers are the flow's own, after the finish stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Power (mW)
     - Clock figure (mW)
     - Hold buffers
     - ``core_clk`` skew, slow (ns)
     - Result
   * - W1
     - release 1.5 (layout of release 1.4 with the metal-only change)
     - 287.2
     - 32.4
     - 1,791
     - 0.289
     - the reference
   * - A0
     - release 1.5's change folded into ``rtl/``
     - 288.2
     - 33.2
     - 1,874
     - n/a
     - base of the attempts
   * - A1
     - the gearboxes clock only what changes: the ingress buffer and the egress accumulator by 256-bit slice, a queue entry only on a write
     - 281.5
     - 31.7
     - 1,809
     - 0.395
     - kept; the register clock pins fell from 62.0 to 55.6 mW
   * - A2
     - A1 with ``sg13g2_inv_2`` leaf drivers
     - 279.7
     - 30.2
     - 2,757
     - 0.308
     - dropped: 2,466 more tree cells and 948 more hold buffers for 1.8 mW
   * - A3
     - A1 with the repairs giving their spare slack to area and power, from placement on
     - 281.1
     - 31.5
     - 1,283
     - 0.453
     - kept in A7 and A9
   * - A4
     - the ingress buffer as a ring of six slices written once, the transmit FIFO entries' inputs held at 0 when not written, the egress shift register kept unshifted, channel taps down to one register
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: 42 gcells over capacity at the SRAM block's corners after 23 channel taps
   * - A5
     - A4 with ``sg13g2_inv_2`` leaf drivers
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: 1,959 trunk nets, one with no clear path
   * - A6, A8
     - A4 with the inputs of the ingress queue, the assembly beats and the egress block register held at 0 when not loaded (A8 with the ring)
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped at the crossing check (A6), and on a kept clock gate in a crossing tap (A8); A8's centre region was assigned 79% with the ring
   * - A7
     - A1 and A3 with the input holds of A6, the egress shift change and crossing taps, without the ring
     - 273.8
     - 32.7
     - 2,142
     - 0.480
     - register data fell from 54.3 to 40.6 mW, logic rose from 50.1 to 56.4 mW
   * - A9, A10
     - A7 without the egress shift change and the egress block's held inputs, whose breakdown showed no saving; A10 also without the repairs' spare slack
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: A9 with one trunk net without a clear path, A10 with 33 gcells over capacity at the SRAM block's north-west corner

A7's sources became release 1.6. Of its changes, the egress shift register kept unshifted saved 1.2 mW at the registers and cost about as much in the logic after it, and the egress block register's held inputs saved nothing, since its data power is the switching of its outputs; both stay because the layout without them did not route (A9, A10).

What limits the power
---------------------

The SRAMs draw 89.9 mW: each lane writes every receive cycle and reads in 94% of the core cycles, at 26 to 33 pJ an access, which the line rate sets. The datapath stages (crossbar, descrambler, scrambler, marker insertion, line input, gearbox output) take a word in 94% of the cycles, so their clock pins and data draw about 3.3 mW for every 264-bit stage. The ingress gearbox still moves its stored words down by one at every emit; the ring buffer of A4 and A8 removes that movement, but its write rotation added 71,000 um2 of cells to the centre region. The clock tree's leaves are set by the libraries' fanout limit of 8 on 18,727 registers.

Further attempts: clock gates and placement
-------------------------------------------

Runs A11 to A19 started from A7's sources (S13's synthesis and, where the placement did not change, its placement) and were judged the same way. A13, A16 and A17 stopped at global route, and A14 was finished past its 23 gcells over capacity (``ROUTE_DIRTY=1``) to measure it; the detailed router cleared them with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against A7
     - Power (mW)
     - Global route (gcells over)
     - Hold buffers
     - ``core_clk`` skew, slow (ns)
     - Result
   * - A11
     - each bank of more than 96 registers split by place into groups, each with its own copy of the bank's gate (143 copies of 33 gates)
     - 277.9
     - 15
     - 2,949
     - 0.421
     - dropped: the tree grew by 405 buffers, since every copy got its own root and partly filled leaves, and the tree wire did not shorten (657 against 655 mm), because the banks' registers stand among those of other banks
   * - A12
     - the ring buffer of the ingress gearbox (A8's)
     - 272.9
     - 8
     - 2,243
     - 0.402
     - dropped: the register clock pins fell by 3.7 mW and the register data by 1.0 mW, but the logic rose by 4.7 mW, since the six-way read and write selects move with every word
   * - A13
     - placement pricing the registers' clock pins and lining registers up for their clocks (the repairs' power setting at 1)
     - n/a
     - 30
     - n/a
     - n/a
     - stopped at global route; the clock tree's wire fell by 9% but the global routes grew by 3%
   * - A14
     - every clock gate moved to the centre of its registers before the trees are built (137 of 141, by 408 um on average)
     - 271.1
     - 23
     - 1,513
     - 0.335
     - kept, with the review's limits (R11 to R13): clock tree 29.5 against 32.0 mW
   * - A15
     - A14 with ``sg13g2_buf_8`` roots
     - 271.7
     - 15
     - 1,036
     - 0.400
     - the roots kept
   * - A16
     - A15 with the SRAM block's north-west corner held to 50% of cells
     - n/a
     - 25
     - n/a
     - n/a
     - stopped: the overflow moved 100 um south, below the box
   * - A17
     - A15 with A13's placement
     - n/a
     - 53
     - n/a
     - n/a
     - stopped at global route
   * - A18
     - A14 with the review's limits: a gate stays where its enable has less than 1.8 ns of slack at placement, drives gates of other units, or where most of its registers stand in the channels (61 gates move)
     - 271.6
     - 19
     - 2,102
     - 0.392
     - closer to the overflow limit of 20 than A19
   * - A19
     - A18 with ``sg13g2_buf_8`` roots
     - 271.4
     - 14
     - 1,158
     - 0.299
     - kept: commit 8f41d8c

The breakdown of A14 against S13 shows where the move paid: the tree above the leaves fell from 17.3 to 15.3 mW and the leaves from 14.7 to 14.2 mW, and nearly every gate's tree got cheaper, the most those of the ingress buffer slices, the crossbar's logical stage and the deskew capture of lane 3. The gates had stood a median of 446 um from their registers, by their enable logic, and the tree builder had run a stem of ``sg13g2_buf_16`` buffers from each to its bank; 117 of the 142 roots drove a single cell. A11 shows that copying the gates does not pay on this floorplan, because a wide bank's registers follow its bus and mix with other banks' registers, so each copy's leaves are as long as before.

In A19 the latest ``core_clk`` register arrival at the slow corner is 3.091 ns, below release 1.5's 3.58 ns, and the hold buffers are 1,158, below 1,791. ``rx_clk`` skew is 0.182 ns and ``tx_clk`` skew 0.050 ns, against release 1.5's 0.142 and 0.049 ns. The clock tree stage reads -0.116 ns on lane 1's SRAM read paths before the route stage's repair, and the finished layout meets setup with +0.042 ns and hold with +0.095 ns in the flow.

Release run
-----------

``make signoff`` on a clean clone of commit 10ad0e6 (run S13), with placement on 7 threads and the rest on 14 as in A7, rebuilt A7's layout to the same slacks and counts. ``signoff/pending`` lists the power goal, so the whole sign-off ran without the release bars (``--record``): 28 checks passed, ``lock`` among them, and ``goals`` was open on ``power_mw`` (273.79 mW, at most 258); the verdict was SIGNOFF OPEN, and the record of its figures was written to ``runs/signoff.csv``. The project's checks then passed, each with its self-test: current density (31.5% worst), the trunk report (0 pieces off the rule, 5,670 of 5,670 pins on stacks), equivalence, scan shift (16 chains), four-state reset, both latency bounds (19 and 15 cycles) and the views check. The test change was mapped onto A7's spares with 6 spares and 19 nets routed again; ``frozen`` passed its 4 items and the project's equivalence check proved its netlist equal to its RTL in 81 s with the spare flop paired with ``u_regs.alarms_any_q``.

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (W1)
     - Release 1.6 (S13)
     - Release 1.6 (S14)
   * - Power at the workload
     - 287.2 mW
     - 273.8 mW
     - 271.4 mW
   * - Clock tree with wires, clock gates, register clock pins
     - 31.7, 0.7, 62.0 mW
     - 32.0, 0.7, 54.2 mW
     - 30.0, 0.7, 54.2 mW
   * - Register data, logic, SRAMs, leakage
     - 53.9, 49.1, 89.8, 0.03 mW
     - 40.6, 56.4, 89.9, 0.03 mW
     - 40.6, 56.1, 89.9, 0.03 mW
   * - Sign-off's clock figure
     - 32.4 mW
     - 32.7 mW
     - 30.7 mW
   * - ``core_clk`` skew, slow and fast
     - 0.289 and 0.130 ns
     - 0.480 and 0.257 ns
     - 0.299 and 0.211 ns
   * - ``rx_clk`` and ``tx_clk`` skew, slow
     - 0.142 and 0.049 ns
     - 0.176 and 0.072 ns
     - 0.182 and 0.050 ns
   * - Latest ``core_clk`` register arrival, slow and fast
     - 3.668 and 1.421 ns
     - 3.818 and 1.518 ns
     - 3.091 and 1.311 ns
   * - Hold buffers
     - 1,791
     - 2,142
     - 1,158
   * - Setup and hold slack, sign-off
     - +0.035 and +0.089 ns
     - +0.034 and +0.097 ns
     - +0.042 and +0.095 ns
   * - Wire length
     - 9.25 m
     - 9.83 m
     - 9.85 m
   * - Cells synthesized without buffers and ties, placed
     - 81,719 and 118,020
     - 90,311 and 129,741
     - 90,311 and 128,734
   * - Cell area
     - 2,216,382 um2
     - 2,295,140 um2
     - 2,280,231 um2

The skew of ``core_clk`` within a region rose most in the gearboxes' regions (centre and east, 0.39 ns at the slow corner against 0.26 to 0.28 ns), whose banks now sit behind more and smaller gates (``runs/reports/s13_clock_trees.txt`` against ``w1_clock_trees.txt``).

``make signoff`` on a clean clone of commit 8f41d8c (run S14), with every stage on 14 threads, rebuilt A19's finished DEF to the byte. Its first sign-off stopped when the build disk filled during the layout checks; the disk was cleared of earlier runs' builds and ``make signoff`` was run again on the same build, which went straight to sign-off. It passed 28 checks, ``lock`` among them, with ``goals`` open on ``power_mw`` (271.43 mW, at most 258), so the verdict was SIGNOFF OPEN, and the record of its figures was written to ``runs/signoff.csv``. The project's checks then passed, each with its self-test: current density (29.8% worst), the trunk report (0 pieces off the rule, 5,691 of 5,691 pins on stacks), equivalence, scan shift (16 chains), four-state reset, both latency bounds (19 and 15 cycles) and the views check. With the gates by their registers, the widest region skew of ``core_clk`` at the slow corner is 0.24 ns in the centre region, against 0.39 ns in S13 (``runs/reports/s14_clock_trees.txt``).

Other items
-----------

- The flow's timing of output ports was up to 0.21 ns worse than sign-off's, because the router's timer takes an output delay's reference pin as a capture clock. The flow now sets those delays against the clock edge less the pin's arrival in the scene; on release 1.5's layout every port then read within -9.9 to +11.2 ps of sign-off, and S13's flow and sign-off slacks agree.
- The clock tree stage's crossing check could never stop, because the SRAM taps reused the name of the channels' spans. With the check working, A4 and A6 stopped on leaf nets that the tree builder had drawn across a row for one or two registers; crossing taps now hang those on a buffer at the channel's end (one tap for two clock pins in S13).
- Mutant survivor 10 of release 1.5's draw (``u_expand.aligned_q`` set over an abort) shows at ``STATUS.EGRESS_ALIGNED`` after a loss of egress alignment, which the testbench's loop answers within a few cycles; ``make expand-abort`` finds it. ``make parity-fault`` forces 15 single-bit faults on the deskew SRAMs' read data; all 17 hand-made mutants of ``ALARMS[2]`` fail it.

Not done or not checked
-----------------------

- The power goal, the clock figure and the skew aims are missed (README, Open); the insertion delay and hold-buffer aims are met in S14.
- A14 was finished past 23 gcells over capacity at global route, against the route stage's limit of 20, to measure its power; it is not a release layout.
- The planned top of ``core_clk`` and a credit for the shared clock path on input ports were not built.
- The gearbox changes were compared with release 1.5's gearboxes only in cycle simulations of 400,000 cycles for each of a few seeds, and by the held testbench; no formal proof of the change was run.
- CI's own run of this landing is its own; beforehand ``.ci/run`` passed on a clean clone of commit a1ac9a0 with an empty ``HOME`` in 38 minutes on 8 threads, with the finished DEF equal to S14's.
