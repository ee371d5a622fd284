xcode design review
===================

The plan was reviewed twice before the RTL was written, and again for each later change of the architecture (the clock trees, the clock plan of releases 1.2 and 1.3, the spare cells with the metal-only change, and the power plan of release 1.6), each time from the requirements and the plan alone, by working concrete cases through it. Every finding that held is listed below with the change it caused and the test or run that covers it. Bench runs are named by their ``+test`` argument (see *xcode testbench*), and the latency test is ``tests/latency_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Egress with the line always valid. An 8-entry transmit FIFO holds only 4 or 5 real entries, because the core sees the read pointer about three cycles late. A record takes four line cycles and gives no beat, so each lane drains about four entries with no write, and the transmit side reads empty once in every marker period.
     - serious
     - 16-entry FIFOs, the writer stalls at 12 entries as seen by the core, the transmit side starts at a marker once 8 are visible, and ``tx_clk`` is locked to the client rate (integration notes)
     - ``workload`` (many periods, no underflow, ``egress_blocks_per_kcycle``), ``backpressure``
   * - D2
     - Ingress with the marker at beat 2 or 3 of a block. A record sent after the block had started to assemble delays the block by its 1027 bits, 19 to 20 cycles against a plan of 18.
     - serious
     - the marker period counter predicts the marker, the read pauses four cycles before the block, and the record goes first
     - ``marker_positions``, latency test
   * - D3
     - The payloads arrive scrambled over the aggregate stream. An idle block's type byte can take any of 256 values, which no 4-bit code carries, and egress would send unscrambled payloads.
     - serious
     - descrambler after marker removal, scrambler before marker insertion, BIP3 over the scrambled lane
     - every run uses a scrambled client stream and compares descrambled streams end to end
   * - D4
     - Ingress worst case. A marker beat inside the read window adds a cycle, and a block that starts at bit offset 254 or 255 spans six words and adds another, so the worst case is 17 cycles and the reserve is 3.
     - serious
     - worst case stated as 17 with both causes, extra stages only from the reserve
     - latency test (a marker inside the block, a block at offset 254)
   * - D5
     - An AHB-Lite access in the first cycle after ``core_rst_n`` is released. The address phase is sampled while a two-flop synchronizer still holds the slave, and the data phase returns OKAY with the write lost.
     - serious
     - ``core_rst_n`` is the fabric reset released on ``core_clk``, timed with the AHB budget and taken directly by the slave's front end, with wait states while the retimed copy is in reset
     - ``resets``
   * - D6
     - ``core_rst_n`` alone in mid-traffic. The demapper is only back-pressured, resumes in the middle of a block without ``line_in_start``, and egress waits for alignment forever.
     - serious
     - ``line_in_resync`` output, asserted until a start word is taken, and the rule that the demapper restarts at a block boundary
     - ``resets``
   * - D7
     - ``core_rst_n`` alone with a shortened test period. The receive side uses the core register directly, which returns to 16,384 in the middle of a count, so lock drops and never returns.
     - serious
     - shadow configuration in the receive and transmit domains, loaded by handshake on a ``CONTROL`` write and reset only by its own domain
     - ``resets``
   * - D8
     - A test period of 100 to 200 blocks. The record outgrows the line headroom below 143 blocks, and at 256 or less one lane's buffer can hold two markers, so lanes deskew a period apart after a receive reset at the largest skew.
     - serious
     - shortest test period 1,024; a lane whose head marker waits past ``DESKEW_MAX`` drops it
     - ``registers`` (clamping), ``skew``, ``min_resets``
   * - D9
     - Floorplan density. The region table put 81,000 of 105,000 cells north of the SRAM block, about 72% before the tree and repairs, and the west column at 34%.
     - serious
     - assembly and compaction moved into the west column beside the crossbar, the ingress gearbox into the centre, and a density report per region in the floorplan script
     - floorplan density report, placement and global route of the first runs
   * - D10
     - Clock trunks in the north band on Metal5 only. Metal5 is horizontal, so trunks that join buffers at different heights there cannot be routed, and the layer check would fail the tree.
     - serious
     - Metal4 trunk segments allowed in the north band between the pin groups, which take about 20% of its Metal4 tracks
     - trunk report on the routed layout
   * - D11
     - A Gray pointer bound of one destination period lets the transmit FIFO write pointer take 6.4 ns against a 6.25 ns write period.
     - minor
     - every pointer bounded by 6.25 ns
     - the SDC's crossing bounds and the sign-off crossing check
   * - D12
     - Outline arithmetic. Sizing the die at 61% left the core 10 um inside it at 62.1%.
     - minor
     - the core is sized at 61% and the die is 10 um larger on each side
     - the floorplan check in CI
   * - D13
     - SRAM read figure. 5.25 ns is the table's fastest entry. At a realistic slew and load the access is 5.34 to 5.39 ns, about 5.95 ns derated, which misses by 0.1 to 0.2 ns without an early clock. A clock pin fed straight from a trunk leaves a stub that breaks the trunk rule.
     - minor
     - offset derived from the realistic figure, each SRAM clock pin behind its own last-level buffer
     - placed and routed timing of the SRAM read path, trunk report
   * - D14
     - IR drop share. The requirements share the IR limit between the levels of a hierarchy.
     - minor
     - none needed: the block has one level, so its 3% is measured from the TopMetal2 crossings and the integration notes give the chip its own drop down to them
     - sign-off ``ir`` check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes that lock one marker period apart. The early lanes wait past ``DESKEW_MAX``, are flushed and lock again a period later, while the late lane's marker then waits too long, and so on, so ingress never aligns though every lane is healthy.
     - serious
     - a lane whose head marker waits too long drops that marker and the blocks up to its next marker and keeps its lock, so the lanes align on the first marker that all four hold
     - ``lanes_apart`` (lanes one and two periods apart)
   * - R2
     - ``line_out_ready`` registered at the port. A word offered while ready is low is replaced on the strength of the old ready, so words are lost or reordered.
     - serious
     - the unregistered ``line_out_ready`` controls the output register and its two-word buffer within the 3.1 ns budget, and only the stall back to the gearbox is registered
     - ``backpressure`` (random ready with a valid/ready checker)
   * - R3
     - The transmit side waits for a marker after an underflow or a ``tx_rst_n`` pulse in mid-period, egress stalls at 12 entries, the marker never enters the FIFO and ``line_in_ready`` stays low.
     - serious
     - while it waits to restart, the transmit side reads and discards from all four FIFOs in step until markers stand at the heads, then waits for 8 entries; each entry carries a marker flag
     - ``tx_restart``, ``resets``
   * - R4
     - A read of a receive counter while ``rx_rst_n`` is held or ``rx_clk`` has stopped waits for an acknowledge that never comes, and blocks the fabric.
     - serious
     - the receive and transmit values are copied to the core continuously and read from the copies, with stale flags, so no access waits for another domain; wait states only for the core's own reset release
     - ``registers``
   * - R5
     - No check applies the 6% aging derate or the 0.4 ns clock transition limit, so sign-off could pass with both lifetime targets missed.
     - serious
     - both stand in the committed SDC, which sign-off reads in every session: a late cell derate of 1.11 at the slow corner and a 0.4 ns transition limit on clock paths
     - sign-off ``slack``, ``electrical`` and ``sdc`` checks on the SDC as committed
   * - R6
     - One bit error in a marker drops the client, if the marker flag is set by a pattern match and a missing flag is a loss of alignment.
     - serious
     - while locked, the marker flag is set by position, and the lock drops only after four mismatched markers in a row
     - ``lock_loss`` (one, three and four corrupted markers)

Review of the clock trees
-------------------------

The clock structure of release 1.1 (*xcode specification*, Clock trees) changed the clock architecture, so it was reviewed in the same way before the build, from the requirements and that plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Two trunk cells in neighbouring rows whose single stack tracks fall on one column, such as the input of ``sg13g2_buf_8`` (0.96 um only) above the clock input of ``sg13g2_slgcp_1`` (5.76 um only) with the gate 4.80 um to the west. Access points planned after routing have no clear track, the stack falls back to the router's Via1, and a trunk wire that runs along that column passes the other stack at no spacing. Leaf driver inputs, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` inputs and both pins of every clock gate have a single track.
     - serious
     - the stacks are planned and drawn before routing, at the start of the route stage: cells with two trunk pins first, and a cell whose pin finds no clear track moves by up to four sites along its row (114 cells moved, 10 pins left without a track in run T4S). The trunk cells are then fixed in place, and the router routes the trunks to the stacks. Pins left without a track get their stack on the router's Via1 in the trunk stage
     - trunk report of runs T4, T4S, T4R and of the release runs
   * - K2
     - The masters' criterion measures the widest distance between an input and an output track, not the tracks of each pin: ``sg13g2_slgcp_1`` passes at four tracks apart with one track on each pin, so one taken track leaves it no stack.
     - minor
     - the masters script reports the tracks of each pin. Two tracks on each pin would leave ``sg13g2_buf_16`` and the inverters at the tree levels, and no clock gate, because the kit has only the one, so the criterion stays and the gates rely on K1
     - ``scripts/trunk_masters.py`` report in the clock tree stage
   * - K3
     - The 1.0 ns lead of the SRAM clocks is tuned on plain arrivals. With the 5% early derate on the register branch and the late derates on the tap branch, the lead that a check sees at the slow corner is 0.64 to 0.72 ns, and the A port's data input hold of 1.0 ns could fail by up to 0.1 ns on ``rx_clk``.
     - minor
     - none in the plan: the flow times hold at both corners with the derates, and repairs it after the tree and after routing
     - sign-off hold at the slow and fast corners of the release run
   * - K4
     - The Memories section held that the SRAM inputs have a setup time below zero. Only the address and write data have one. The enables need 0.31 to 0.97 ns at the slow corner, so the early clock costs them the whole 1.0 ns.
     - minor
     - the Memories section now states the enables' budget
     - sign-off setup at the slow corner
   * - K5
     - A clock port drives no diffusion, so a long port net breaks the antenna ratio. The ``tx_clk`` port drove its first tree level hundreds of microns away, and the routed layout of run T4 has antenna diodes on the ``core_clk`` and ``rx_clk`` port nets, which are trunk pins with stacks of their own.
     - serious
     - each clock port drives a ``sg13g2_buf_16`` at the core's west edge, 2 um inside it, so the port net stays a few microns long
     - antenna check and trunk report of the release run
   * - K6
     - ``sg13g2_slgcp_1`` is the only clock gate, and behind a 1,027-bit bank it drives a level of three buffers across 330 to 550 um, which comes close to the 0.4 ns clock transition.
     - minor
     - none in the plan: the tree builder sizes and places the cells below each gate to the transition limit, and sign-off checks every clock pin
     - sign-off ``electrical`` of the release run
   * - K7
     - The plan allows inverters at the tree levels and as leaf drivers, with no rule on the number of inversions, and a leaf of the wrong sense would clock its registers half a period off.
     - minor
     - none in the plan: the tree builder keeps the sense of every sink, and sign-off times every register, where a clock of the wrong sense shows as a half-period path
     - sign-off timing of the release run

Clock plan of releases 1.2 and 1.3
----------------------------------

The trunk route plan of release 1.2 and the channel taps of release 1.3 (*xcode specification*, Clock trees and Trunk route plan) changed the clock architecture twice more. They were reviewed together in the same way, from the requirements and the specification's sections on memories, floorplan, clock and power structure alone, after release 1.3. Each finding was then checked against the layout of release 1.3 as rebuilt in run B2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Every ``core_clk`` register sits 1.0 ns after the farthest SRAM clock pin, so its insertion delay is at least 1.72 ns, and with a launch at 1.91 ns, a clock-to-output of 0.45 ns and the 3.4 ns AHB-Lite output budget, 0.30 ns or less is left for the wire to the pin.
     - none (does not hold)
     - none needed: the port budgets count from the mean clock arrival at the registers, as the flow reads the constraints again after the tree and as sign-off's port check counts them, so the insertion delay does not come out of a budget. Run B2 has +0.395 ns on the worst ``ahb_hrdata`` output and +1.577 ns on ``line_out``; the integration notes give the insertion delays
     - sign-off ``slack`` and ``clocks`` of the release runs
   * - T2
     - The plan called every net above the leaf drivers a trunk net, which makes each SRAM clock net one; its pin is a 0.26 um Metal2 square under macro blockages on Metal3 and Metal4, where no stack fits, so the trunk report would flag all 24.
     - minor
     - the plan now defines a leaf net as one that reaches a register's or an SRAM's clock pin, which is how the trunk report counts them; the tap's last buffer is the SRAM's leaf driver
     - trunk report of the release runs (every trunk pin on a stack)
   * - T3
     - A tree net that reaches one to seven registers in a channel from a driver above the block gets no channel tap, so it is timed across an SRAM row and drawn round the block's end, as in release 1.2 (1,900 um drawn against 550 um timed, 0.3 ns late).
     - serious
     - no such net stands in run B2; the clock tree stage now counts every tree net that reaches registers in a channel from above the block or from another channel, after the trees and taps are built, and stops if there is one
     - the clock tree stage of every build (0 in release 1.4)
   * - T4
     - The Memories section understates the early SRAM clock's cost: the enables need up to 0.97 ns of setup, the lead costs a setup check 1.22 to 1.28 ns with the derates, and the address setup at realistic slews is -0.38 to -0.81 ns, not -0.7 ns.
     - minor
     - the Memories section corrected; about 3.4 ns stay for the enable paths
     - sign-off setup at the slow corner
   * - T5
     - The requirements share the IR limit between the levels, but the plan gave the block the whole 3%.
     - minor
     - the plan now says that the 3% is shared with the chip, whose drop down to the crossings adds to the block's, and the integration notes give the chip what the block leaves (2.77% on VDD in release 1.3). The sign-off command refuses a tighter bar beside the locked one, so sign-off still holds the block to 3%
     - sign-off ``ir``; the integration notes' power table

Spare cells and the metal-only change of releases 1.4 and 1.5
-------------------------------------------------------------

The spare cells of release 1.4 and the plan for metal-only changes (*xcode specification*, Spare cells and metal-only changes) were written into the specification before any script and reviewed in the same way, from the requirements, the plan's sections on scan, size and floorplan, and the interface's AHB-Lite, register and reset sections with the ``ALARMS`` change request.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan did not say where the ``ALARMS`` select is decoded. Decoded in the data phase, the read path through five spare gates takes 1.95 ns to the output buffer, over the 2.66 ns that the 3.4 ns output budget leaves; and one more AND-OR term ahead of ``ahb_hrdata[3:0]`` adds 0.31 to 0.60 ns to paths with about 0.4 ns of slack.
     - serious
     - the select is decoded in the address phase into a spare flop loaded through a spare multiplexer on the enable of the other selects' clock gate (which holds it while ``ahb_hready`` is low), and the new term ahead of an output port's buffer takes the place of the repeaters between the old logic and the buffer
     - sign-off setup of release 1.5 on ``ahb_hrdata``
   * - E2
     - A ``sg13g2_nor2_1`` taken 400 um from its load needs more than 430 um of route, where its output transition passes 1.0 ns at the slow corner.
     - serious
     - the change fails if the flow's design-rule report of its layout holds a violation that the base layout's does not
     - the ECO stage of release 1.5; sign-off ``electrical``
   * - E3
     - A changed net of 400 um on one layer into an ``sg13g2_a21o_1`` input (0.213 um2 of gate) reaches an antenna ratio of 394, over the 308 allowed, and the usual repair adds a diode, which no metal-only change can.
     - serious
     - the route of a change stops on any antenna violation, and each spare group carries one ``sg13g2_antennanp`` from release 1.4 on, which a gate list can wire in
     - the ECO route's antenna check; sign-off ``antenna``
   * - E4
     - A new set path from an event register within about 20 um of its spare flop can miss hold at the fast corner by up to 45 ps with 0.3 ns of skew, and no cell can be added to fix it.
     - serious
     - hold on the new paths is timed with every other path, and the gate list puts a spare ``sg13g2_buf_2`` on a path that misses it
     - sign-off hold of release 1.5 at the fast corner
   * - E5
     - The plan's counts were wrong (a group has 12 gates, not 16; 0.36% of the core, not 0.3%), it claimed that one group covers a small register, defined the gate list's cut at registers (which would rebuild the whole read multiplexer), named no link between spare flops and RTL registers, and did not say that a changed net's old wires go.
     - minor
     - counts and capacity corrected (one change of the size of ``ALARMS`` takes four to five groups); the cut is at nets that the base layout carries; ``equiv`` and ``rtl`` match registers by function; the ECO stage takes the wiring off every changed net before it is routed again
     - sign-off ``equiv``, ``rtl`` and ``routing`` of release 1.5

Power plan of release 1.6
-------------------------

The power plan of release 1.6 (*xcode specification*, Power, and the three steps of the clock trees in Clock trees) was reviewed in the same way before it was built, from the requirements, the specification, the power breakdown of release 1.5 and the RTL change of the gearboxes. Layout figures in the findings come from the first layout of release 1.6 with release 1.5's RTL (run A0). The reviewer also compared the old and new gearboxes in a cycle simulation of 400,000 cycles for each of two seeds, with resets, aborts, back pressure and takes at high fill, and found no difference at their outputs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 16 taps of the planned top cover only the logic north of the SRAM block, while 2,321 registers of ``core_clk`` (12%) stand below it, ``u_regs`` and the deskew read among them. The south-west tap would carry 2,919 registers up to 1,231 um away, about two stages more than the others, and nothing balances the 16 local trees against each other, so skew would reach 0.4 ns or the other taps would need the delay buffers that the structure meant to remove.
     - serious
     - the planned top is not built in release 1.6; a new plan places the taps by the centres of the gates and free registers over the whole core, with delay-matched branches, and builds every tap's tree in one run
     - not built; listed as open in the README
   * - R2
     - All 9 channel taps of ``core_clk`` are driven from gated nets (transport, assembly, compaction and descrambler gates). Hung on a grid tap as the plan said, 371 channel registers would lose their gate, and the transport registers would load through every ``ingress_hold``.
     - serious
     - a channel tap stays on its gate's net; only gates and free registers hang on grid taps
     - with R1
   * - R3
     - With every tap arriving together, no tap is early, and the tap nearest the root is 2,000 to 3,000 um from the ``u_line_in`` registers, which would then be 0.7 to 1.1 ns late at the slow corner and need more hold buffers on the line inputs.
     - serious
     - ``u_line_in`` and its two gates would hang on their own early branch; not built with R1
     - with R1; fast-corner hold on ``line_in_data`` in every run
   * - R4
     - ``sg13g2_inv_2`` on every leaf net: leaf loads reach 54 fF at the 90th percentile and 70 fF at most, where its clock slew at the typical corner reaches about 160 ps against sign-off's 150 ps, and each register path loses 20 to 27 ps at the slow corner.
     - moderate
     - the smaller leaf driver is judged by the clock tree stage's slack, the hold buffers and sign-off's clock slew before it is kept
     - run A2 (*Release 1.6: power recovery*)
   * - R5
     - ``sg13g2_inv_2`` has one input stack track, so the pin stacks move more cells and its Metal4 antenna reach is 108 um against 217 um for ``sg13g2_inv_4``.
     - moderate
     - the stage's prestack and drawing counts are compared with release 1.5's before the leaf driver is kept
     - run A2
   * - R6
     - An SRAM tap may take a net of the planned top, which would load four grid taps with its trunk; one stage of 400 um takes 0.18 ns at the slow corner, not 0.12 ns.
     - moderate
     - with R1
     - with R1
   * - R7
     - Power recovery at the clock tree stage with no margin leaves thousands of endpoints near 0 ns after the global route, and hold repair then puts delay back on the short paths. The hold buffers of the last row were counted again among the 20,907 repair buffers.
     - moderate
     - recovery is tried as the repairs' use of the slack beyond their target, from placement on, with every stage's margin kept; the estimate rows are restated from the breakdown
     - run A3
   * - R8
     - The table's estimates did not add up: the queue entry row exceeded the 1.63 mW at the pins of its one active entry, the leaf row counted the re-gated banks' leaves again, and the sum was 268.0 to 272.0 mW, not 267 to 272 mW.
     - minor
     - estimates restated; the runs measure each step with the breakdown
     - runs A1 to A3
   * - R9
     - ``line_out_ready`` now reaches the queue entries' clock gate enables through the write condition, against the comment at the output load, with 2 or 3 more gates on a path that had 0.86 ns of slack at its gate.
     - minor
     - comment corrected; the gating checks of the enables are watched in the flow and sign-off
     - sign-off ``slack`` (gating checks)
   * - R10
     - The specification's count of 108 clock gates on ``core_clk`` becomes 117, and ``sg13g2_inv_1`` also takes an input stack, so ``sg13g2_inv_2`` is not the smallest.
     - minor
     - specification corrected
     - this review

Clock gates by their registers
------------------------------

Moving each clock gate to the centre of its registers before the trees are built (*xcode specification*, Clock trees) was reviewed in the same way, from the requirements, the specification and the clock tree stage's script, with the layouts of run S13 and of the first layout with every gate moved (run A14). The reviewer timed the gates' enables on the placement and clock tree databases at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - In run A14 global routing left 23 gcells over capacity against the route stage's limit of 20, all at the SRAM block's north-west corner. The move brought 17 gates and 19 root buffers there, among them the 16 entry gates of ``u_tx_fifo3``. Entry *k* of the four transmit FIFOs shares one enable, whose span grew from 75 to 1,142 um. The transport gate's tree also came down the block's west side on a Metal4 trunk.
     - serious
     - a gate whose enable drives gates of other units stays, and so does a gate with most of its registers in the channels; 61 of 141 gates move
     - global route of run A19 (14 gcells over) and of every layout
   * - R12
     - An enable slack of 0.8 ns at placement does not guard the move. ``u_line_in.u_head_gate`` had 1.086 ns at placement and -0.023 ns at the clock tree stage, against +0.464 ns in run S13, because a gate's clock leads its registers' by about 1 ns. Run S13's enables lost up to 1.56 ns from placement to the clock tree stage without any move.
     - moderate
     - the guard is 1.8 ns, and the flow's and sign-off's gating checks time every moved gate
     - sign-off ``slack`` (gating checks); the clock tree stage's report
   * - R13
     - ``u_crossbar.u_transport_gate`` has 264 of its 304 registers in the channels. The centre of the other 40 falls inside the block, so the gate was lifted from channel 1 to above the block, and its channel taps' feeds grew from 718 to 1,373 um and 969 um.
     - moderate
     - with R11
     - the channel taps in the clock tree stage's log
   * - R14
     - The specification gave the gates' place as "with the register bank" and 9 channel taps on ``core_clk``, while run S13 had 6.
     - minor
     - specification corrected with the rule and the counts
     - this review

The worked cases that showed no fault: hold at a gate's enable only gains, since the gate's clock leads the registers that launch it; a move costs power only where the new feed, which toggles on every edge, is longer than the removed stem times the gate's enabled share (105 um at 24% for the median move); a ``sg13g2_buf_8`` root drives ``core_clk``'s root net of 0.29 pF with about 0.29 ns of slew at its far end, under the 0.4 ns clock limit, and the SRAM taps are tuned after the tree, so their 1.0 ns lead holds; every gate keeps its test enable, and no spare or crossing changes.

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - SRAM block flush with the south and east core edges, channels open only to the west. Global routing of the first routed run failed: 781 nets had to cross 373 tracks at one channel mouth.
     - serious
     - the block stands 200 um off the east edge so that every channel opens at both ends, lane 0 faces a channel along the south edge and lanes 1 and 2 share a 160 um channel
     - floorplan check in CI; global route of the routed runs
   * - C2
     - The retimed core reset reached about 20,000 flops across the die in one cycle and missed recovery by 1.29 ns at placement.
     - serious
     - a one-flop reset stage beside each core unit
     - placement run P2; every bench run (resets at minimum length included)
   * - C3
     - With the regions reported but not fenced, the placer filled the corridor east of the SRAM block and the channels with the compaction unit, the crossbar and the descrambler, and global routing overflowed by 2,862 gcells where the SRAM nets leave the block.
     - serious
     - soft placement blockages over the corridor and the channels, apart from a 25 um band along each row of pins, a 15 um macro halo, and via stacks of four cut columns from the rails to the TopMetal1 straps
     - trial placements T2; routed runs R2 and S2 (no router violation)
   * - C4
     - The 18,694 flops without a reset hung on a few tie cells with buffer trees behind them, and 488 reset pins saw up to 2.5 ns of slew against the 1.0 ns limit. The scan enable's tree beyond the first buffer was left unrepaired under case analysis.
     - serious
     - a tie cell for each group of eight neighbouring loads, and the scan enable left switching in the layout flow behind a false path, so that repair buffers its tree
     - sign-off ``electrical`` in run S2
   * - C5
     - A chain that ends on a flop without a reset leaves ``scan_out`` unknown after reset in the functional mode, and 14 of 16 chains did.
     - minor
     - each chain's end passes an AND gate with ``scan_mode`` before its ``scan_out`` buffer
     - ``make xprop`` on the routed netlist, in CI
