Release 1.8: flags with a side parity error, in one new layout
==============================================================

Release 1.7 (004caa6) was tested from its interface and registers, and one fault of the RTL remained: a deskew parity error in a stored flag cost the ingress alignment. Release 1.8 mends it in one new layout. The register map and ``ID[7:0]`` (0x01) are unchanged, and the held testbench passes as it is.

Fault and mend
--------------

The side memory of each deskew lane holds the sync header, the marker flag, the gap flag and a parity bit over those four bits. The crossbar compared that parity bit and counted the error, but the read side acted on the flags as they were read. ``xcode_marker_remove`` raised the marker fault from the stored marker flags of the beat, so a marker flag set on a data beat ended the stream and the blocks up to the next marker were discarded, and ``xcode_deskew_read`` took a gap flag at a predicted marker beat as a marker out of place. A lane that searched took a flipped marker flag as its head, so ingress could align on it and lose the alignment one period later.

Each lane now checks its sync header and both flags against the side parity bit in the capture stage (``capture_side_ok``). Where they disagree, the crossbar gives the lane the predicted marker flag in the transport stage, so a marker at its predicted beat is removed as usual and any other word leaves as data, and the read side ignores the word's gap flag and, while it searches, its marker flag. Words whose flags agree with their parity act as before. No pipeline stage is added: the latency stays 19 and 15 cycles.

The test ``make flag-parity`` has a top of its own (``tests/flag_parity_tb.sv``) and flips side bits at the read data of the side SRAMs: the gap flag of the marker at the fourth predicted marker beat on two lanes and on one, the marker flag of a data beat on one lane and on all four, a sync header bit on a data beat and on a marker beat, and the marker flag of a data word that a searching lane reads four blocks ahead of its marker. ``make flag-parity-selftest`` runs it on release 1.7's units (``tests/faults/release_1_7``, written by ``fetch.sh`` from 004caa6) and requires it to fail. Five of the seven cases fail there, and all pass on release 1.8::

     gap flag, physical lanes 1 and 3, marker beat 4: 1 deskew parity error and 1 loss of alignment counted, ALARMS 00000005, a new stream on line_out, failed
     marker flag on a data beat, every physical lane: 1 deskew parity error and 1 loss of alignment counted, ALARMS 00000005, a new stream on line_out, failed
     marker flag on a data word in the search, physical lane 1: stream from the marker of client beat 18432, 1 loss of alignment and 0 deskew parity errors counted, ALARMS 00000001, failed
   FLAG-PARITY-SELFTEST PASS: the test failed on release 1.7

The two sync header cases pass on release 1.7 too, since the read side never acted on the sync header. On a one-off copy of the mended RTL without the search part of the mend, not kept in the tree, the search case alone failed, so each part of the mend has a case that needs it. The test also passes on run S16's routed netlist (``make flag-parity-netlist``, one of the fault tests of ``make faults-netlist``) and fails on run S15's.

The test showed that the crossbar counts one error for a beat however many of its lanes disagree, and that words read while a lane searches are not checked. *xcode interface*, Registers, now says so, and the design is unchanged there.

Ingress latency after a stream's start and after a record
-----------------------------------------------------------

*xcode interface*, Latency and rate, had said that a record delays the data blocks behind it by up to 3 cycles more and a stream's start its first blocks by up to 8, falling by about 0.1 cycle a block. The peaks and the fall hold, but the sentence was false where the fall ends: once the read side has caught up with the latest lane, the latency steps up once by up to 0.9 cycle and then falls again. The sentence now bounds the n-th data block behind a record by the lesser of 3 and 4 − 0.09 (n − 1) cycles more, and behind a stream's start by the lesser of 8 and 9 − 0.09 (n − 1). This is a documentation change only; the RTL is unchanged.

The ingress latency probes were run again on the RTL of this release (``make probe-ingress-latency`` and ``make probe-ingress-latency-8``, eight lane orders and skews at ``MARKER_PERIOD`` 1,024) and both passed with the figures of the sentence's first part. Their per-distance lines show the step. The longest latency of the n-th data block of a stream's first period, at ``COMPACT_BLOCKS`` = 16, in core cycles:

.. list-table::
   :header-rows: 1

   * - n
     - 1
     - 41
     - 84
     - 85
     - 91
     - 92
   * - Longest
     - 30.65
     - 26.81
     - 22.68
     - 23.59
     - 23.01
     - 22.92
   * - Old sentence
     - 31.0
     - 27.0
     - 23.0
     - 23.0
     - 23.0
     - 23.0
   * - New sentence
     - 31.0
     - 28.4
     - 24.5
     - 24.4
     - 23.9
     - 23.8

Blocks 85 to 90 lie above the old sentence and within the new one. All 258 distance bins of each probe, behind a stream's first record and behind later records, lie within the new sentence to the 0.05 cycle by which the range's upper end of 23.0 (24.0 at ``COMPACT_BLOCKS`` = 8) is rounded: the longest block away from the records takes 23.04 cycles (24.04). At 8 every figure is one cycle more. This comparison was read from the probe logs and is not a test of the project; the probes bin a stream's blocks by their distance from the last record, so a block behind a second record in a stream's first 1,024 blocks was held to the looser bound of a stream's start. The probes cover eight setups at one period; the sweep of 40 seeds of lane skew, lane order, clock phase and period (16,384, or 1,024 to 1,087) that gave the new wording was not run here.

Layout run
----------

Run M9 was the layout of 2d3d88e on 8 threads, with the flow and floorplan of release 1.7. It met setup at the clock tree stage (+0.007 ns) and drew all 1,384 trunk nets. Global route left 6 gcells over capacity against M8's 3, with setup -0.144 ns before its repair and -0.013 ns after, and the ECO stage ended at +0.031 ns and hold +0.091 ns. It was kept: no further layout run was made, since the mend is the only change of the release.

Sign-off
--------

Run S16 was ``make signoff`` on a clean clone of 691e835, with every stage on 12 threads. It rebuilt M9's layout (the finished DEF is the same byte for byte) and ran the whole sign-off with ``--record``, since ``signoff/pending`` lists the power goal. It passed 27 checks, with ``goals`` open on ``power_mw``, so the verdict was SIGNOFF OPEN. The clone stood in a folder of its own, where sign-off found no lock to compare, and ``signoff run --only lock`` in the project's folder at the same commit passed::

   PASS  crossings    14 of 14 items passed, 275 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 440 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 274 (at most 258)
   SIGNOFF OPEN xcode (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks then ran in the same ``make signoff``: current density, equivalence, scan shift (16 chains), four-state reset, both latency bounds on the RTL and on the routed netlist (19 and 15 cycles) and the views check passed, each with its self-test. ``make faults-netlist`` ran the nine fault and survivor tests at ``COMPACT_BLOCKS`` = 16 on the same netlist (built in the project's folder, with the same DEF), and all passed. The trunk report lists one narrow piece, the router's Metal5 patch at the ``rx_clk`` port; the patch at the ``core_clk`` port of run S15 is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - S15 (release 1.7)
     - S16 (release 1.8)
   * - Setup, hold (sign-off)
     - +0.047, +0.094 ns
     - +0.033, +0.091 ns
   * - Power at the workload
     - 274.3 mW
     - 274.0 mW
   * - Clock figure
     - 32.1 mW
     - 31.5 mW
   * - ``core_clk`` skew and latest register, slow corner
     - 0.347 ns, 3.637 ns
     - 0.457 ns, 3.759 ns
   * - ``rx_clk`` and ``tx_clk`` skew, slow corner
     - 0.250 and 0.054 ns
     - 0.171 and 0.065 ns
   * - Hold buffers
     - 2,291
     - 3,799
   * - Cells synthesized without buffers and ties, placed without fill
     - 91,022, 131,702
     - 90,961, 133,342
   * - Cell area, wire
     - 2,322,378 um2, 10.10 m
     - 2,332,876 um2, 10.16 m
   * - Global route
     - 3 gcells over
     - 6 gcells over
   * - IR drop, current density
     - 0.26%, 27.3%
     - 0.24%, 22.8%
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Trunk pieces off the rule
     - 2
     - 1

The mend adds a handful of gates, but the layout moved: the synthesized count fell by 61 cells, and the placement, the tree and the repairs came out differently. The hold buffers rose to 3,799: 703 from the clock tree stage's repair (196 in M8), 2,309 from the route stage's (1,226) and 787 from the ECO stage's (869). The buffers that drive a register directly stand mostly at the scan inputs of the transmit FIFOs, ``u_expand`` and ``u_crossbar``, where neighbours in a chain hang on clock gates at different depths of the tree, and at data inputs in ``u_regs``, ``u_crossbar`` and ``u_expand``. The ``core_clk`` skew widened to 0.457 ns. Its latest register at the slow corner is ``u_crossbar.transport_blocks_q[207]`` (3.759 ns), behind the crossing tap across the SRAM rows and the transport stage's clock gate, whose subtree runs five buffer levels below the gate. Counted by the register pins that a hold buffer drives in the ECO stage's DEF, the rise lies mostly at the scan inputs of the four transmit FIFOs (752 pins against 180 in S15), at data inputs of ``u_expand`` (181 against 0) and of ``u_crossbar`` (207 against 61), and at scan inputs of ``u_expand`` and ``u_crossbar`` (286 and 122 against 186 and 69). The crossbar's data inputs are those of its transport registers, whose gated subtree holds the latest register, so a deeper subtree there asks for more hold delay from the deskew capture registers. Why the tree came out deeper, and why the FIFO chains need more, was not analysed, and each figure stands as a project row in ``signoff/pending``. The mutant draw is that of release 1.7, with the same six survivors, each with its test or proof.

Not run or not checked: the held testbench at ``COMPACT_BLOCKS`` = 8 (its ``ALARMS[3]`` timing test fails there, as on releases 1.6 and 1.7); a layout at ``COMPACT_BLOCKS`` = 8; the flag parity test at ``COMPACT_BLOCKS`` = 8, since the deskew units do not depend on it. ``.ci/run`` on a clean clone is recorded in the README.
