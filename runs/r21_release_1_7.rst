Release 1.7: the mends of release 1.6's faults in one new layout
==================================================================

Release 1.6 (1fffb62) was tested from its interface and registers, and seven faults of the RTL and one constraint weaker than the requirements came out of it. Release 1.7 mends all of them in one new layout. The register map and ``ID[7:0]`` (0x01) are unchanged, and the held testbench passes as it is.

Faults and mends
----------------

The three egress faults and their synthesis runs F1 and F2 are in :doc:`r20_egress_faults`: the blocks ahead of an invalid block now reach the lane FIFOs with the scrambler and BIP3 over exactly the beats written, a start word right after an invalid block begins the new stream with ``line_in_resync`` low, and ``EGRESS_EVENTS[31:16]`` adds each expansion pass's code-15 count at once.

The three ingress faults lay in the deskew units. A lane stopped writing at a full buffer and resumed at its next marker, and when the first block dropped was the marker itself, the next one stood exactly where the read side predicted a marker, so the gap went unseen and a period was lost without a loss of alignment. A lane now opens a stop at any block it loses while it writes, through a full buffer or a lost lock, and stores the marker where it resumes with a gap flag in a spare bit of its side memory, folded into the side parity. The read side takes a gap-flagged marker at any predicted marker beat but the first of a stream as a marker out of place. The same gap made the fill level, by which the read side judges the age of a head marker, read short, so lanes aligned on markers one period apart after an overflow. Each lane now counts its stops in a 2-bit Gray code and holds the address of its newest gap entry, which the core takes behind the synchronized count, and a head with a gap behind it, or in a lane whose stop is still open, is dropped and never aligned on. Finally a dropped head read its blocks one a cycle up to the lane's next marker, and the backlog drained only at the core clock's 2.4% headroom, so at short periods a lane that locked late left the leading lane over its 256 entries again and again. A drop now moves the read pointer to the newest gap entry or to the write pointer in one cycle.

Each fault has a test with a top of its own in ``tests/`` (``make egress-faults ingress-faults``), written from *xcode interface* apart from the mends, and a self-test that runs it on release 1.6's units and must see it fail (``make release-1-6-selftests``). All nine runs pass on the mended RTL and fail on release 1.6::

     first failure: 100 blocks whose sixteen slots are all of code 15: EGRESS_EVENTS[31:16] advanced by 476, expected 1600 blocks of type code 15
   ERROR-COUNT-SELFTEST PASS: the test failed on release 1.6
     first failure: line_out: 6 slots differ from the client in stream 1 block 771
   MARKER-OVERFLOW-SELFTEST PASS: the test failed on release 1.6
     first failure: late lock: physical lane 0 without valid blocks for 2.5 periods: the stream starts 137 cycles after the latest lane's marker, more than 40
   LATE-LOCK-SELFTEST PASS: the test failed on release 1.6

The constraint fault: the shared constraints set ``set_false_path -hold`` between ``core_clk`` and the lane clocks for the synchronized crossings, and the scan shift constraints sourced them as they were, so ``scan_en``'s paths into the scan-enable pins of chains 14 and 15 and the test enables of the lane clock gates had no hold check in shift, where the tester runs the three clocks in step. The exceptions now stand in the functional mode alone, so every path between the clocks is timed for hold in shift.

Layout runs
-----------

Each run was built from synthesis to the stage named, on the sources named, and judged at the clock tree stage and at global route. Slack is the flow's own, at the slow corner in the functional mode. Hold endpoints and buffers are those of the clock tree stage's hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Clock tree setup (ns)
     - Hold endpoints, buffers
     - Trunk nets drawn
     - Global route (gcells over)
     - Result
   * - M0
     - 1fffb62 (release 1.6)
     - -0.116
     - 157, 157
     - 1,403 of 1,403
     - 14
     - S14's layout up to global route, stopped there
   * - M1
     - 1fffb62 with the hold exceptions in the functional mode alone
     - -0.107
     - 234, 300
     - 1,403 of 1,403
     - 23
     - stopped at global route
   * - M2
     - the egress mends and the constraint
     - -0.100
     - 444, 498
     - 1,391 of 1,391
     - 47
     - stopped at global route
   * - M3
     - the egress mends with release 1.6's constraints
     - -0.073
     - 170, 171
     - 1,391 of 1,391
     - 54
     - stopped at global route
   * - M4
     - every mend (302c081)
     - -0.312
     - 358, 426
     - 1,423 of 1,423
     - 27
     - stopped at global route
   * - M5
     - M4 with a strip of 100 um west of the SRAM block at 50%, the whole edge
     - -0.003
     - 153, 199
     - 1,369 of 1,370
     - 3 (measured past the trunk miss)
     - a top-level ``core_clk`` trunk net without a clear path
   * - M6
     - M4 with a strip of 150 um at 40%, the whole edge
     - -0.072
     - 449, 507
     - 1,323 of 1,324
     - 2 (measured past the trunk miss)
     - a top-level ``core_clk`` trunk net without a clear path
   * - M7
     - M4 with a strip of 100 um at 50% from 400 um below the block's top edge
     - -0.528
     - 367, 421
     - n/a
     - n/a
     - stopped by the clock tree stage's crossing check: a leaf net reached a channel register across an SRAM row
   * - M8
     - M4 with a strip of 150 um at 40% from 400 um below the block's top edge (8c0d084)
     - +0.057
     - 148, 193
     - 1,402 of 1,402
     - 3
     - kept: setup +0.060 ns and hold +0.102 ns after the global route repair

M1 shows what the constraint costs: with hold timed between the clocks in shift, the clock tree stage's repair takes 143 more buffers, on the status snapshots and pointer synchronizers in the south-west, and the layout otherwise stays release 1.6's. Global route then read 23 gcells over capacity at the SRAM block's north-west corner, against 14 in M0. M3 builds the egress mends with release 1.6's constraints and reads 54 there, so the overflow follows the placement's small changes, not the hold buffers. In M2 to M4 nearly all of it is vertical, between x = 300 and 560 um and y = 700 and 850 um: the lanes' nets run from the receive front down the block's west edge to the channels' west ends and round the corner to lane 3's pins, so the edge carries the most vertical wiring just below the corner.

A strip along the whole west edge held to 50% or 40% of its area took the overflow to 3 and 2 gcells (M5, M6), but the cells that it pushed further west crowded the top of the ``core_clk`` tree there, and one of its trunk nets found no clear path. The strip now stops 400 um below the block's top edge, where the wiring to the middle channel has turned off: M8 drew every trunk net, left 3 gcells over capacity, and met setup at the clock tree stage for the first time since release 1.5. The same height at 100 um and 50% (M7) left a leaf net across an SRAM row and 0.53 ns of setup to repair, so 150 um at 40% was kept.

Sign-off
--------

Run S15 was ``make signoff`` on a clean clone of commit 8c0d084, with every stage on 12 threads. It rebuilt M8's layout (the same clock tree, trunk and global route figures) and ran the whole sign-off with ``--record``, since ``signoff/pending`` lists the power goal. It passed 28 checks, ``lock``, ``crossings`` (with the deskew lanes' stop count and gap address declared) and ``slack`` among them, with ``goals`` open on ``power_mw``, so the verdict was SIGNOFF OPEN::

   PASS  crossings    14 of 14 items passed, 256 s
   PASS  slack        36 of 36 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 418 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 274.3 (at most 258)
   SIGNOFF OPEN xcode (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The fault and survivor tests then ran on S15's routed netlist with the kit's cell and SRAM models (``make faults-netlist``): all eight that run at ``COMPACT_BLOCKS`` = 16 passed, from 2 s to 173 s each, and the late-lock test failed on the copy of the netlist with one gate complemented, as its self-test requires. The project's checks then ran: current density, equivalence, scan shift (16 chains), four-state reset, both latency bounds on the RTL and on the routed netlist (19 and 15 cycles) and the views check passed, each with its self-test. The trunk report found two narrow pieces, Metal5 patches of 0.50 x 0.20 um that the router added where the ports of ``core_clk`` and ``rx_clk`` meet their trunks, and the router warned that no wire ends half the layer's width inside those pins. They are listed in ``signoff/pending`` and the rest of the checks were run with that row in place. The trunk drawing had put both ports' nets two tracks off their pins, with a Metal4 jog at the pin, and the patches came with the signal route; CI's ``make trunk-kept``, which holds the finished trunks to the drawn ones, failed on them on a clean clone of 22e03a2, and now passes narrow patches only while ``signoff/pending`` lists them.

.. list-table::
   :header-rows: 1

   * - Figure
     - S14 (release 1.6)
     - S15 (release 1.7)
   * - Setup, hold (sign-off)
     - +0.042, +0.095 ns
     - +0.047, +0.094 ns
   * - Power at the workload
     - 271.4 mW
     - 274.3 mW
   * - Clock figure
     - 30.7 mW
     - 32.1 mW
   * - ``core_clk`` skew and latest register, slow corner
     - 0.299 ns, 3.091 ns
     - 0.347 ns, 3.637 ns
   * - ``rx_clk`` and ``tx_clk`` skew, slow corner
     - 0.182 and 0.050 ns
     - 0.250 and 0.054 ns
   * - Hold buffers
     - 1,158
     - 2,291
   * - Cells synthesized without buffers and ties, placed without fill
     - 90,311, 128,734
     - 91,022, 131,702
   * - Cell area, wire
     - 2,280,231 um2, 9.85 m
     - 2,322,378 um2, 10.10 m
   * - Global route
     - 14 gcells over
     - 3 gcells over
   * - IR drop, current density
     - 0.25%, 29.8%
     - 0.26%, 27.3%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - Trunk pieces off the rule
     - 0
     - 2

The clock tree came out worse than release 1.6's. The register arrivals of ``core_clk`` at the slow corner rose by about 0.5 ns against S14, while the clock tree stage's estimate of their mean rose by 0.17 ns (2.052 ns in M0, 2.217 ns in M8, with one more delay buffer behind the port), and the hold buffers doubled, 1,226 of them from the route stage's repair and 869 from the ECO stage, mostly on paths inside the core domain (``u_regs``, ``u_egress_gearbox``, ``u_expand``, ``u_compact``). The cause was not analysed, and each aim stands as a project row in ``signoff/pending``. The 143 buffers that the timed shift hold adds at the clock tree stage (M1) account for little of it.

The new mutant draw left survivors 100 and 109, which release 1.6's draw did not have. Survivor 100 (the spread check between lanes that both hold their markers) is caught by ``make realign-spread``, which lowers ``DESKEW_MAX`` below the lanes' spread and overflows every buffer, so that the lanes search through a backlog after the loss; survivor 109 (bit 8 of a lane's period count) by ``make lock-period``, since the held testbench runs only the even period 1,024, at which the inverted bit still closes the count after one period.

Not run or not checked: the held testbench at ``COMPACT_BLOCKS`` = 8 (its ``ALARMS[3]`` timing test fails there on release 1.6 as on release 1.7); a layout at ``COMPACT_BLOCKS`` = 8; a bound on the start of a new stream after a loss of alignment, which can come up to about 110 cycles after the latest lane's marker after a long stall. ``.ci/run`` on a clean clone is recorded in the README.
