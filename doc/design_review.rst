xcode design review
===================

The plan was reviewed twice before the RTL was written, each time from the requirements and the plan alone, by working concrete cases through it. Every finding that held is listed below with the change it caused and the test or run that covers it. Bench runs are named by their ``+test`` argument (see *xcode testbench*), and the latency test is ``tests/latency_tb.sv``.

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

Trunk route plan of release 1.2
-------------------------------

The trunk route plan (*xcode specification*, Clock trees) changed the clock architecture again: the trunk wiring is drawn by script and held as fixed wiring through the route. The requirements ask for a review of it by a reviewer who had no part in it, working concrete cases from the requirements and the plan alone. That review has not been held, because no such reviewer was available when the plan changed, and it stays open. The cases that it was to work through were instead checked against the flow's own results. These are checks of the plan by the people who wrote it, not review findings, and they are listed so that the review can start from them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What the flow shows, and where
   * - A trunk that must pass a supply strap
     - The drawing marks every node within the rule's spacing of the supply grid's Metal4 and Metal5 shapes as taken before any trunk is drawn, so a trunk passes a TopMetal1 strap column only on the middle Metal5 tracks of a row and crosses the SRAM block on Metal5 between its straps. The router's check of the drawn trunks alone counts 0 violations, and that of the finished layout counts none against the grid (*Release 1.2: clock trunks drawn as fixed wiring*).
   * - Two trunk cells in neighbouring rows whose stacks fall on one column
     - The stacks stay two tracks apart across neighbouring rows. Where a pin finds no clear track, its cell moves along its row, pushes its neighbours on no trunk net aside, or moves two or four rows away: every one of the 5,558 trunk pins has a stack (K1 above left 10 without).
   * - A gate behind a 1,027-bit bank
     - Unchanged from K6: the tree below each gate is built by the tree builder and its trunk nets are drawn like every other; the clock transition is left to sign-off's ``electrical`` check.
   * - The registers in the SRAM channels
     - Not changed: they are still reached round the block ends, and channel taps are not built. The skew of ``core_clk`` stays above its aim.
   * - Hold at the fast corner after the skew changes
     - The flow repairs hold at both corners after the tree, on the global routes and in the ECO on extracted parasitics; the drawn trunks' own extracted parasitics take part in the estimates before detailed routing.

Channel taps of release 1.3
---------------------------

Release 1.3 changes the clock plan once more: the registers that a clock net reaches in an SRAM channel from a driver above the block hang on a tap at the channel's nearer end (*xcode specification*, Clock trees). This change has not had the independent review either, for the same reason, and it stays open with the review of the trunk route plan. The cases below were checked against the flow's results by the people who made the change; they are not review findings.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What the flow shows, and where
   * - The registers in the SRAM channels
     - 9 taps on ``core_clk`` feed the registers of the transport gate in both channels and those of the assembly, compaction and descrambler gates in the middle channel; the registers behind the transport gate are no longer the late end of the skew, which fell from 0.44 to 0.29 ns at the slow corner (*Release 1.3: channel taps for core_clk*). The aim of 0.15 ns is still missed.
   * - A tap's trunk that must pass the block's end and the supply straps
     - The taps' nets are drawn like every other trunk net; the drawn trunks' own check counted 0 wiring faults, 0 router violations and 0 antenna violations, and the trunk report of the finished layout is clean.
   * - Two trunk cells in neighbouring rows, one of them moved for a clear track
     - The taps moved cells so that the stack planning shifted two of them past the end of their row segment; the route stage's placement check stopped the run, and the planning now keeps a cell inside one segment of its row.
   * - Hold at the fast corner after the skew changes
     - Hold buffers fell from 2,218 to 1,552; worst hold +0.045 ns (scan shift, fast) in the flow.
   * - A gate behind a 1,027-bit bank
     - Not changed by the taps.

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
