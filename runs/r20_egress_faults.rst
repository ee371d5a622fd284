F1 and F2: three egress faults of release 1.6
=============================================

Release 1.6 (1fffb62) was tested from its interface and registers at both ``COMPACT_BLOCKS`` sizes, and three of the faults found lie in egress. This record gives their causes, the fixes and the synthesis runs before (F1) and after (F2). No layout was built; the fixes go into the next layout with the other faults of the report.

Faults and fixes
----------------

Blocks ahead of an invalid block were lost. ``u_expand`` raised ``abort_q`` a cycle after it took the invalid block and cleared stage 1, stage 2 and the output banks, which held the blocks ahead of it. ``u_scrambler`` dropped its output beat and beat count after its state had advanced over that beat, and ``u_marker_insert`` wrote nothing in the abort cycle. The next marker's BIP3 and the scrambler then covered beats that never reached the lane FIFOs. The invalid block is now followed through the expansion by a loss entry on the record path, which gives no beat and drops a record that still waits for its data block when it reaches the scrambler. Nothing else after the gearbox is dropped, so ``egress_abort`` goes to the gearbox alone. With ``COMPACT_BLOCKS`` = 8 the other half of an invalid block is dropped a cycle later, from registers.

A start word taken in the two cycles after an invalid block's last word was discarded. The gearbox dropped everything on ``egress_abort``, which arrives after that word has left it, and ``line_in_resync`` rose after the start word and stayed high. The gearbox now notes a start word kept since the block it handed over and then ignores the abort. Otherwise it drops the stream as before, keeps a start word taken in the abort cycle, and raises ``line_in_resync`` only if no start word has reached ``u_line_in``.

``EGRESS_EVENTS[31:16]`` undercounted bursts of code-15 blocks. ``u_expand`` added each pass's code-15 slots into an 8-bit backlog that it handed out as one pulse a cycle and that saturated at 255. The count of each pass now goes to ``u_regs``, which adds it in one step with ``ALARMS[3]`` set in the same cycle. With ``COMPACT_BLOCKS`` = 16 it reaches the counter at the cycle that the pulse did. With 8 it waits one cycle more, so that the first half of a block whose second half is invalid is not counted.

Each fault was reproduced with a scratch testbench (not committed) that drives ``line_in`` and compares every lane FIFO write, marker and count with the reference model's ``egress``. On 1fffb62, 100 all-code-15 blocks counted 665 and 666 of 1,601 (the report's 663 and 664 plus the closing block), block B was lost for every kind of invalid block, and a start word in the first two or three cycles after the invalid block left egress waiting for another one. After the fixes, all of these cases and 160 random streams at each size, with invalid blocks, restarts, gaps and transmit stalls, match the model. The first ten of those streams fail on 1fffb62 at both sizes.

Synthesis
---------

``make synth THREADS=3`` at ``COMPACT_BLOCKS`` = 16. The slacks are by ideal clocks before any repair.

::

   F1 (1fffb62)
   Note: [FLOW-040] 103117 cells, 20184 of them registers, area 2776626.7; the clock of 6.25 ns is missed by 0.67 ns
   Endpoint u_expand/g_two_halves.u_half1/index_q[7][2]$_DFF_P_/D, slack -1.3996
   F2 (de70845)
   Note: [FLOW-040] 103006 cells, 20185 of them registers, area 2773089.1; the clock of 6.25 ns is missed by 0.62 ns
   Endpoint u_ingress_gearbox/out_data_q[141]$_DFF_P_/D, slack -1.5857

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - Worst slack (ns)
     - -1.3996 (``u_expand``)
     - -1.5857 (``u_ingress_gearbox``)
   * - Total negative slack (ns)
     - -556.87
     - -580.80
   * - Worst slack of ``u_expand``, ``u_egress_gearbox`` (ns)
     - -1.3996, -1.2299
     - -1.3185, -0.7408
   * - Worst slack of ``u_ingress_gearbox`` (ns)
     - -0.9016
     - -1.5857
   * - Code-15 count into its register (ns)
     - -0.8055 (``error_backlog_q``)
     - -0.7143 (``error_count_q``)
   * - ``EGRESS_EVENTS[31:16]`` counter (ns)
     - +1.5165
     - +0.9543
   * - Cells without buffers and ties
     - 90,311
     - 90,644
   * - Worst slack at ``COMPACT_BLOCKS`` = 8 (ns)
     - -1.3078
     - -1.0868

The worst path of F2 lies in ``u_ingress_gearbox``, whose RTL did not change. Its slack moves with unrelated changes elsewhere: an earlier version of the fix, which only delayed the code-15 count by a cycle, gave -0.8887 there and -1.3030 overall. Every endpoint that the fixes add or change in the egress units has positive slack but the code-15 count, which is better than the backlog it replaces.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - ``make expand-abort expand-abort-selftest``
     - pass, the mutant survivor 10 still fails the test
   * - ``make latency``
     - pass, ingress 19 and egress 15 cycles
   * - ``make parity-fault parity-fault-selftest parity-fault-mutants``
     - pass, every ``ALARMS[2]`` mutant still builds and fails
   * - ``python3 model/test_model.py``
     - 29 tests pass
   * - ``signoff run signoff/xcode.toml --only bench``
     - 17 of 17 items pass, 3,906 blocks per 1,000 cycles each way
   * - Lint with the chip rules, both sizes
     - no error

The earlier version of the fix named above failed the held testbench's ``egress_errors`` in sign-off's simulator. The test times an ``ALARMS`` write against the code-15 event of one calibration block and expects three later blocks to take the same number of cycles. A transmit stall in that window delays the event, which the scratch testbench saw for 9 of 275 blocks, at both the old and the new timing, so the test depends on the traffic's phase. The fix keeps the old event timing at ``COMPACT_BLOCKS`` = 16, and the test passes. With ``COMPACT_BLOCKS`` = 8, where the two halves of a block reach the count a cycle apart, the same test fails in the project's simulator on 1fffb62 and on F2 alike, while the other tests run there pass.

Not checked: layout, equivalence, gate-level simulation and the shift mode.
