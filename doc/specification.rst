xcode specification
===================

xcode is the 40GBASE-R to OPU3 transcoder of the 40G muxponder. Ingress takes the four 66b PCS lanes of one 40GbE client on ``rx_clk``, locks and deskews them, restores the logical lane order, removes the alignment markers, descrambles the payload and packs every sixteen 66b blocks into one 1027-bit block. The blocks leave as 256-bit words on a valid/ready bus to the OPU3 mapper. Egress takes 256-bit words from the OPU3 demapper, recovers the 1027-bit blocks, expands them into 66b blocks, scrambles them, puts the markers back with their BIP recomputed and hands four lanes to the PCS on ``tx_clk``. Configuration, status and counters sit behind a 32-bit AHB-Lite slave on ``core_clk``.

The block is one instance per chip, implemented flat as one level named ``xcode`` on IHP SG13G2 with the kit's standard cells and twelve two-port SRAMs. What is seen at the ports and registers, the 1027-bit format, the record, the scrambler, the markers and the resets are given in *xcode interface*, which this page does not repeat. How the chip places, feeds, clocks and times the block is given in *xcode integration notes*.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk``
     - 160 MHz, 6.25 ns
   * - ``rx_clk``, ``tx_clk``
     - 156.25 MHz, 6.4 ns, asynchronous to the core and to each other
   * - Client rate
     - 4 x 156.25 M blocks/s, 3.906 blocks per core cycle
   * - Datapath capacity
     - 4 blocks per core cycle, one 1027-bit block every 4 cycles
   * - Line bus capacity
     - 256 bits per core cycle, 3.988 blocks per core cycle

The line bus has 2.1% of headroom over the client rate and the core clock 2.4% over the receive clock, so every stage can stall now and then without loss. A marker period of *P* blocks per lane lasts ``1.024 P`` core cycles and holds ``P - 1`` data beats and one marker beat. The data beats fill ``(P - 1)/4`` data blocks and the record adds one more, so the line bus needs ``1027 ((P - 1)/4 + 1)/256`` cycles a period. At *P* = 16,384 this is 16,435 of 16,777 cycles, at *P* = 1,024 it is 1,030 of 1,049, and the two meet at *P* = 143. Test periods go down to 1,024, clear of that limit and of the deskew limit given under markers and the record.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_rx_lane0`` to ``u_rx_lane3``
     - ``xcode_rx_lane``
     - ``rx_clk``
     - sync header check, marker lock and lane identity, BIP check
   * - ``u_deskew_lane0`` to ``u_deskew_lane3``
     - ``xcode_deskew_lane``
     - ``rx_clk``, ``core_clk``
     - three SRAMs, write pointer, gaps in the writes, parity, read port and capture registers
   * - ``u_deskew_read``
     - ``xcode_deskew_read``
     - ``core_clk``
     - alignment, reads in step, marker period counter, record pause
   * - ``u_crossbar``
     - ``xcode_lane_crossbar``
     - ``core_clk``
     - parity check and 4x4 lane crossbar
   * - ``u_marker_remove``
     - ``xcode_marker_remove``
     - ``core_clk``
     - marker check and removal
   * - ``u_descrambler``
     - ``xcode_descrambler``
     - ``core_clk``
     - 256-bit descrambler
   * - ``u_assembly``
     - ``xcode_assembly``
     - ``core_clk``
     - four beats into sixteen slots
   * - ``u_compact``
     - ``xcode_compact``
     - ``core_clk``
     - classification, compaction and type compression of both halves, record blocks
   * - ``u_ingress_gearbox``
     - ``xcode_ingress_gearbox``
     - ``core_clk``
     - 1027 to 256 bits, output register and two-word buffer
   * - ``u_line_in``
     - ``xcode_line_in``
     - ``core_clk``
     - input register and skid buffer
   * - ``u_egress_gearbox``
     - ``xcode_egress_gearbox``
     - ``core_clk``
     - 256 to 1027 bits, alignment on ``line_in_start``, ``line_in_resync``
   * - ``u_expand``
     - ``xcode_expand``
     - ``core_clk``
     - flag decoding, control blocks back to their slots, type expansion
   * - ``u_scrambler``
     - ``xcode_scrambler``
     - ``core_clk``
     - beats out of the block, 256-bit scrambler
   * - ``u_marker_insert``
     - ``xcode_marker_insert``
     - ``core_clk``
     - marker beat at the recorded position, BIP3 and BIP7 per lane
   * - ``u_tx_fifo0`` to ``u_tx_fifo3``
     - ``xcode_tx_fifo``
     - ``core_clk``, ``tx_clk``
     - 16 entries of 67 bits per lane
   * - ``u_tx_control``
     - ``xcode_tx_control``
     - ``core_clk``, ``tx_clk``
     - write and read pointers, stall, start at a marker, underflow
   * - ``u_ahb_slave``
     - ``xcode_ahb_slave``
     - ``core_clk``
     - AHB-Lite front end
   * - ``u_regs``
     - ``xcode_regs``
     - ``core_clk``
     - registers, counters, snapshots and configuration handshakes
   * - ``u_rx_status``
     - ``xcode_rx_status``
     - ``rx_clk``
     - receive shadow configuration, counters and the receive side of the handshakes
   * - ``u_tx_status``
     - ``xcode_tx_status``
     - ``tx_clk``
     - transmit shadow configuration, underflow counter and the transmit side of the handshakes

Every SRAM, clock gate and synchronizer stands behind a wrapper: ``xcode_sram_2p_256x32``, ``xcode_sram_2p_256x16``, ``xcode_clock_gate``, ``xcode_sync`` and ``xcode_reset_sync``. Every register bank of 16 bits or more is loaded through a clock gate whose enable is its load condition, with ``scan_en`` on its test enable.

Signals between units
---------------------

Names are those of the top level. Every signal is driven from a register unless the table says otherwise, and a pulse lasts one cycle of its clock.

Receive side, per physical lane *p* (``rx_clk``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``rx_write_valid[p]``, ``rx_write_block[p][65:0]``, ``rx_write_marker[p]``
     - ``u_rx_lane{p}`` to ``u_deskew_lane{p}``
     - a block to write, with its marker flag; written only while locked, starting with the marker at which the lane locked
   * - ``rx_locked[p]``, ``rx_lane_id[p][1:0]``
     - ``u_rx_lane{p}`` to ``u_deskew_read`` (through synchronizers) and ``u_rx_status``, and ``rx_locked[p]`` to ``u_deskew_lane{p}``
     - lock and the logical lane found
   * - ``rx_bip_error[p]``, ``rx_sync_error[p]``, ``rx_lock_loss[p]``
     - ``u_rx_lane{p}`` to ``u_rx_status``
     - event pulses for the counters
   * - ``rx_cfg_enable``, ``rx_cfg_period[14:0]``
     - ``u_rx_status`` to every ``u_rx_lane``
     - receive shadow configuration

Core side of ingress (``core_clk``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``ingress_hold``
     - ``u_ingress_gearbox`` to every ingress unit from ``u_deskew_read`` to ``u_compact``
     - every ingress stage keeps its state in this cycle. It is a register output, and a block that reaches the gearbox while it is low is taken.
   * - ``ingress_abort``
     - ``u_marker_remove`` to ``u_deskew_read``, ``u_descrambler``, ``u_assembly``, ``u_compact``, ``u_ingress_gearbox``
     - loss of alignment. Every beat, record and block that the units downstream of the read hold is dropped at once, and the read side aligns again. It acts whatever ``ingress_hold`` is.
   * - ``beat_valid``, ``beat_blocks[263:0]``
     - ``u_descrambler`` to ``u_assembly``
     - one data beat, logical lane *k* at bits ``66k+65:66k``, payload descrambled
   * - ``record_valid``, ``record_start``, ``record_lane_map[7:0]``, ``record_position[1:0]``
     - ``u_descrambler`` to ``u_assembly``
     - a record, in stream order between two data blocks; ``record_start`` marks the first record of a stream
   * - ``slots_valid``, ``slots[1055:0]``, ``slots_record``, ``slots_start``, ``slots_lane_map[7:0]``, ``slots_position[1:0]``
     - ``u_assembly`` to ``u_compact``
     - sixteen slots, slot *j* at bits ``66j+65:66j``, or a record in place of them
   * - ``block_valid``, ``block_bits[1026:0]``, ``block_start``
     - ``u_compact`` to ``u_ingress_gearbox``
     - one 1027-bit block, bit *n* at ``block_bits[n]``; a record is built by ``u_compact`` as well

Core side of egress (``core_clk``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``egress_stall``
     - ``u_tx_control`` to every egress unit from ``u_egress_gearbox`` to ``u_marker_insert``
     - every egress stage keeps its state in this cycle; a register output
   * - ``egress_start_pending``
     - ``u_line_in`` to ``u_egress_gearbox``
     - a word with ``line_in_start`` is in the input register or the skid buffer, or is taken in this cycle; not a register output, since it includes the word at the port
   * - ``egress_abort``
     - ``u_expand`` to ``u_egress_gearbox``
     - the expansion decoded an invalid block in the previous cycle: drop the stream up to the next start word, unless one has been kept since that block
   * - ``lane_write``, ``lane_blocks[263:0]``, ``lane_marker``
     - ``u_marker_insert`` to ``u_tx_fifo0`` to ``u_tx_fifo3`` and ``u_tx_control``
     - one beat into the four FIFOs, logical lane *k* at bits ``66k+65:66k``

Status and configuration (``core_clk`` unless stated):

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``deskew_max[7:0]``
     - ``u_regs`` to ``u_deskew_read``
     - ``DESKEW_MAX``
   * - ``active_period[14:0]``, ``active_period_valid``
     - ``u_regs`` to ``u_deskew_read``
     - the receive shadow's period as last copied to the core; ingress aligns only while valid
   * - ``ingress_aligned``, ``ingress_lane_map[7:0]``, ``ingress_align_loss``, ``ingress_parity_error``, ``ingress_record``
     - ingress units to ``u_regs``
     - status and event pulses
   * - ``egress_aligned``, ``egress_lane_map[7:0]``, ``egress_position[1:0]``, ``egress_align_loss``, ``egress_record``
     - egress units to ``u_regs``
     - status and event pulses
   * - ``egress_error_count[4:0]``
     - ``u_expand`` to ``u_regs``
     - code-15 slots of one expansion pass, 0 to 16, added to ``EGRESS_EVENTS[31:16]`` in one step
   * - ``tx_cfg_enable`` (``tx_clk``), ``tx_running`` (``tx_clk``), ``tx_underflow`` (``tx_clk``)
     - ``u_tx_status`` and ``u_tx_control``
     - transmit shadow and status
   * - ``rx_in_reset`` (``rx_clk``), ``tx_in_reset`` (``tx_clk``), ``core_in_reset`` (``core_clk``)
     - each domain's reset synchronizer output, inverted, to the other domains through synchronizers
     - in-reset flags

Ingress pipeline
----------------

Stage counts are core cycles. The latency bound is 20 cycles from the deskew read of the first beat of a 1027-bit block to the last bit of that block on ``line_out_data``, with ``line_out_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
   * - Deskew read: address to the SRAMs, data captured in registers at their pins
     - ``u_deskew_read``, ``u_deskew_lane``
     - 1
   * - Transport and parity: read data carried to the crossbar, parity checked
     - ``u_crossbar``
     - 1
   * - Lane crossbar: physical to logical lanes
     - ``u_crossbar``
     - 1
   * - Marker removal and descrambling
     - ``u_marker_remove``, ``u_descrambler``
     - 1
   * - Assembly: four beats fill sixteen slots
     - ``u_assembly``
     - 3 for the first beat
   * - Compaction: classify, count, move control blocks ahead, compress type bytes
     - ``u_compact``
     - 3
   * - Gearbox and output: 1027 to 256 bits, last bit out
     - ``u_ingress_gearbox``
     - 5

The sum is 15 cycles for a plain block. A marker beat inside a block's read window adds one cycle, and a block that starts at bit offset 254 or 255 of a word spans six words and adds another, so the worst case is 17. Three cycles stay in reserve, and any stage added to ease timing must come out of that reserve. The latency test covers both worst cases. It measures 19 cycles at worst, one more than before the read enables came from registered lane states.

The whole ingress pipeline from the read to the gearbox input stops on ``ingress_hold``. The SRAM read port keeps its output between reads, so a read whose data is still at the pins when a hold starts is captured when it ends. The gearbox raises ``ingress_hold`` one cycle ahead, from its fill level, whenever a block arriving in the next cycle might not fit.

Egress pipeline
---------------

The bound is 20 cycles from a bit's arrival on ``line_in_data`` to the write of its 66b block into the lane FIFO, with ``line_in_ready`` high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
   * - Input register and skid buffer
     - ``u_line_in``
     - 1
   * - Gearbox: 256-bit words to 1027-bit blocks, aligned by ``line_in_start``
     - ``u_egress_gearbox``
     - up to 5
   * - Expansion: decode flags, put control blocks back, expand type codes
     - ``u_expand``
     - 3
   * - Scrambling and marker insertion
     - ``u_scrambler``, ``u_marker_insert``
     - 2
   * - Lane FIFO write
     - ``u_tx_fifo``
     - 1

An invalid block is dropped where it enters the expansion, and the blocks ahead of it leave the pipeline as usual. A loss entry follows them in its place. It gives no beat, and at the scrambler it drops a record that still waits for its data block, so the scrambler and BIP3 cover exactly the beats that are written. With ``COMPACT_BLOCKS`` = 8, the other half of an invalid block is dropped in the next cycle, from the gearbox or from the expansion's second stage, and its code-15 slots are not counted. The gearbox sees ``egress_abort`` one cycle after the expansion decoded the block. If it has kept a start word since that block, it goes on with the new stream and ``line_in_resync`` stays low. Otherwise it drops what it holds, discards words up to the next start word and raises ``line_in_resync``, unless a start word has already reached ``u_line_in``. The loss is counted once in either case. ``EGRESS_EVENTS[31:16]`` adds the code-15 slots of each pass in one step, one cycle after the pass leaves stage 1, or two cycles with ``COMPACT_BLOCKS`` = 8.

The egress pipeline stalls as a whole when the core sees 12 or more entries in the lane FIFOs. The stall is registered and reaches the pipeline through the clock-gate enables, and the skid buffer at ``line_in`` covers its delay. A record block gives no beat while it takes four cycles of the line bus, so each lane must drain about four entries with no write. The FIFO therefore stalls the writer at 12 entries as seen by the core, and the transmit side starts reading only once 8 entries are visible. The core sees the read pointer about three cycles late, so 12 seen entries are at most 12 real ones and at least about 9.

Markers and the record
----------------------

After deskew the four markers of one period arrive in the same core cycle, as one beat. ``u_deskew_read`` counts the data beats of the period, so it knows before every data block whether the next marker beat falls inside it. Before the first beat of the block that will hold the markers, the read pauses for four cycles and a record is sent down the pipeline, built from that prediction. The record's 1027 bits are out before the block arrives, so its latency stays that of a plain block, and the deskew buffer absorbs the four beats. The record then carries beat position *p*, the number of data beats of the next data block that come before the marker beat. A marker that is missing at its predicted place, or a marker flag elsewhere, is a loss of alignment. No beat that carries a marker flag reaches the descrambler: the marker beat is removed where it is predicted, and a beat with a marker flag anywhere else is dropped as it raises the abort.

A lane writes every block from the marker at which it starts. A block that it loses while it writes, through a full buffer or a lost lock, stops its writes up to its next marker, and that marker is stored with a gap flag. The read side takes a marker with the gap flag at a predicted marker beat as a marker out of place, except at the first marker beat of a stream, which is the marker it aligned on. While it searches, the read side measures the age of a lane's head marker by the entries written after it. This holds only while the lane wrote every block it received since, so a head with a gap entry after it, or in a lane whose stop is still open, is dropped and never aligned on. A dropped head takes every block up to the lane's next marker with it in one cycle: the read pointer moves to the lane's newest gap entry if one follows the head, and otherwise to the write pointer as the core saw it two cycles earlier. The release pointer, which the writer sees, then follows it one entry a cycle.

The read side acts on a word's marker flag and gap flag only while the side parity bit agrees with them and the sync header. In the aligned stream a word whose side parity disagrees is a deskew parity error, and it leaves as it was read: at a predicted marker beat its lane's marker is removed with the others, and at any other beat the word leaves as data. Its gap flag is ignored. A lane that searches passes over the marker flag of such a word, without a count, and goes on to its next marker. The crossbar takes the predicted flag in place of such a lane's marker flag in the transport stage, and ``u_deskew_read`` masks the gap and search flags in the capture stage.

Egress inserts the marker beat at the recorded position, in logical lane order 0 to 3, with the fixed marker fields and BIP3 computed over the scrambled transmit lane. BIP7 is the complement of BIP3. Received BIP errors are counted per lane at ingress and are not carried.

Probe points for the latency test are ``u_deskew_read.read_beat`` (a beat is read from all four lanes), ``u_deskew_read.read_first_beat`` (that beat is the first data beat of a 1027-bit block) and the top-level ``lane_write``.

The test period can be shortened to no less than 1,024 blocks, so that the testbench locks lanes in about 3,000 cycles. Below 143 blocks the record would outgrow the line bus headroom, and at 256 or less one lane's buffer could hold two markers and deskew a period apart.

Memories
--------

Each lane's deskew buffer is one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for payload bits 31:0 (``u_sram_low``), one for payload bits 63:32 (``u_sram_high``) and one ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (``u_sram_side``) for the sync header in bits 1:0, the marker flag in bit 2, nine parity bits in bits 11:3 (even parity of payload byte 0 to 7, then of the sync header, marker flag and gap flag), the gap flag in bit 12 and three spare bits tied to 0. Port A writes on ``rx_clk`` and port B reads on ``core_clk``. The BIST inputs are tied inactive, ``*_DLY`` is tied to 1, and every macro sits behind a wrapper. The kit's LEF gives 702.83 x 136.97 um and 419.95 x 136.97 um, so the twelve macros take 1.00 mm2.

The B port's clock-to-output at the slow corner is 5.25 to 5.57 ns over the Liberty table, and 5.34 to 5.39 ns at a realistic clock slew (0.1 to 0.2 ns) and load (0.005 to 0.03 pF). With the 5% OCV and 6% aging derates on cell delays it becomes about 5.95 ns, against 6.25 ns less 0.19 ns of uncertainty and about 0.1 ns of capture setup, which leaves nothing. Each SRAM clock pin is therefore fed 1.0 ns ahead of the register leaves of its clock, through its own last-level buffer on an upper level of the tree, and the read data is captured in registers placed at the pins. The address and write data inputs have a setup time below zero (-0.38 to -0.81 ns at realistic slews), so the early clock costs them 0.4 ns or less of their ample budget, and it also absorbs the 1.03 ns input hold of the A port at the slow corner. The enables are different: they need up to 0.97 ns of setup over the Liberty table, so the early clock takes its full lead from their paths. With the late derates on the tap and the early ones on the register branch, that lead costs a setup check 1.22 to 1.28 ns rather than 1.0 ns, which leaves about 3.4 ns to the enable paths, and these paths are timed like any other at the slow corner.

Clocks, resets and crossings
----------------------------

Every crossing is a listed scheme.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Deskew write pointer to the core, read pointer to ``rx_clk``
     - Gray code through ``xcode_sync``
   * - Deskew gap count to the core
     - Gray code through ``xcode_sync``
   * - Address of a lane's newest gap entry to the core
     - held on ``rx_clk`` for at least a marker period, and taken once the synchronized gap count shows the stop closed
   * - Transmit FIFO write pointer to ``tx_clk``, read pointer to the core
     - Gray code through ``xcode_sync``
   * - Transmit FIFO entries to the ``tx_clk`` output registers
     - qualified by the synchronized write pointer
   * - ``rx_locked``, ``rx_lane_id``, ``tx_running``, in-reset flags
     - synchronizer; ``rx_lane_id`` is static while ``rx_locked`` is high, and is used only then
   * - Counter snapshots, receive to core and transmit to core
     - four-phase request and acknowledge; the data is held in the source domain from the request until the acknowledge falls
   * - Shadow configuration, core to receive and core to transmit
     - four-phase request and acknowledge, loaded by every ``CONTROL`` write
   * - ``rx_rst_n``, ``tx_rst_n``
     - reset synchronizer

Every bound is ``set_max_delay -ignore_clock_latency`` of 6.25 ns, the shorter of the two periods. In the functional mode the clocks are asynchronous, so the crossings carry ``set_false_path -hold``. In scan shift the tester runs the three clocks in step, so every path between them, ``scan_en`` into the lane domains included, is timed for hold there.

A reset of one domain alone clears that domain and is seen by the others through synchronized in-reset flags. Each buffer between two domains returns to empty as follows: the domain in reset clears its own pointer, and the other domain holds its pointer at 0 while it sees the in-reset flag. Both pointers are then 0 when the flag falls, and neither side moves before the synchronized view of the other side is 0 again. A request and acknowledge handshake returns to idle in the same way: a side in reset drops its level, and the other side waits for it to read low before it starts again.

Scan
----

Every flop is a scan flop on a chain, and each chain stays within one clock domain, so no chain needs a lockup latch between domains. Chains are stitched by location after the first global placement, and no chain ends on a synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers so that the reset ports control every register in test. A project simulation shifts a pattern through every chain at 25 MHz.

There are 16 chains (``K`` = 16). The core domain has 18,761 flops of the RTL and 110 spare flops and gets 14 chains of about 1,348 flops, and the receive (1,280 and 6 spares) and transmit (335 and 4 spares) domains get one chain each, so that the longest chain shifts in about 54 us at 25 MHz. The end of each chain passes an AND gate with ``scan_mode`` before its ``scan_out`` buffer, so every ``scan_out`` is low in the functional mode, whatever its last flop holds.

Most data registers have no reset. Their scan flops take a constant on the reset pin, and each group of eight neighbouring flops has a tie cell of its own, since one tie cell with a buffer tree behind it broke the 1.0 ns slew limit on hundreds of pins.

Size
----

``COMPACT_BLOCKS`` is the number of blocks compacted in one pass. At 16 one pass covers both halves of a 1027-bit block every four cycles, with one compactor per half. At 8 one compactor covers one half in each of two cycles, and the expansion follows the same setting. The value nearer to 105,000 cells at the first synthesis is kept. Trial synthesis gave 77,660 cells at 16 and 70,909 at 8, without buffers and ties, so 16 is kept. The planned size of the frozen netlist at ``COMPACT_BLOCKS`` = 16 is 81,556 synthesized cells without buffers and ties (92,716 in all), against the requirements' estimate of about 105,000, because each compaction and expansion half needs one select and one AND-OR tree per word rather than a full crossbar (*Run T1: trial synthesis*).

Floorplan
---------

The outline is a 4:3 rectangle with its long edge north, and the core lies about 10 um inside it (10.08 um and 11.34 um after snapping to the site and row grid). It was sized at RTL freeze from the frozen netlist: the core area is the synthesized cell area with every flop counted at the size of its scan twin, plus the macro area, at 61% utilization. At ``COMPACT_BLOCKS`` = 16 that is 1.995 mm2 of cells and 1.000 mm2 of SRAM, a core of 2,563.68 x 1,916.46 um (4.913 mm2) and a die of 2,583.84 x 1,939.14 um (5,010,427 um2). From then on the outline is an input of the floorplan, held in the flow settings, and the die area stands in the limits as a goal of at most 5,011,000 um2. The floorplan reports the starting utilization that the netlist gives in the frozen core, and the floorplan check fails if it moves more than one point from 61%, so a change of the synthesis tool or its settings shows there and does not move the die.

The SRAMs do not go under the north pins, since they block Metal1 to Metal4 and the pin fan-in needs those layers. They form one block on the south core edge, 1,825.61 um wide, with each lane as one row of its three macros (payload low, payload high, side). The block stands 200 um off the east core edge, so that every channel between the rows opens at both ends. From south to north the rows are lane 0 (R0), lane 1 (MX), lane 2 (R0) and lane 3 (MX). The macros' pins lie on their bottom edge, so lane 0 faces a 100 um channel along the south core edge, lanes 1 and 2 face each other across a 160 um channel, and lane 3 faces the logic north of the block. Lanes 0 and 1, and lanes 2 and 3, stand top edge to top edge 2 um apart: the macros' NWell reaches their top edge and their Metal2 comes within 0.03 um of it, so two macros abutted there break the kit's rules NW.b (0.62 um between wells of one net), NW.b1 (1.8 um between wells of different nets) and M2.b (0.21 um between Metal2 shapes) along the whole seam. The kit's decks on cuts along every macro edge (``make drc-cuts``) find no marker at 2 um. A block flush with the east edge, with channels that open only to the west, failed global routing, because 781 nets had to cross 373 tracks in one channel mouth.

Placement blockages keep logic off the routes out of the block. The corridor east of the block holds buffers only, up to the block's top edge, and so does each channel, apart from a 25 um band along each row of pins, which holds the lanes' write and capture registers. The macros keep a 15 um halo. Without the corridor blockage the placer filled the corridor and the channels with the compaction unit, and global routing overflowed by 2,862 gcells. A strip 150 um wide west of the block, from 400 um below its top edge to 100 um above it, holds at most 40% cells, because the lanes' nets run down the block's west edge to the channels' west ends and round its north-west corner to lane 3's pins. Without it, release 1.7's placement left up to 54 gcells over capacity at that corner, and a strip down the whole edge pushed enough cells west to leave a trunk net of ``core_clk`` without a clear path (*Release 1.7: the mends of release 1.6's faults in one new layout*).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North band, west quarter
     - lane front ends on ``rx_clk`` under the receive pins
   * - North band, second quarter
     - transmit lane FIFOs and output registers under the transmit pins
   * - West column, south
     - deskew read control, crossbar, marker removal, descrambler, beside the channel mouths
   * - West column, middle and north
     - assembly and compaction, AHB-Lite slave and registers next to the west pins
   * - Centre, north of the SRAM block
     - ingress gearbox, whose 256-bit output runs to the ``line_out`` pins in the third quarter
   * - East, north of the SRAM block
     - ``line_in`` registers, egress gearbox, expansion, scrambler, marker insertion

The regions are reported, not fenced: the floorplan script gives each region's planned density and the placement its placed density, and no region may start above 65%. That target is missed by the centre region. The rows north of the SRAM block hold the transmit FIFOs, the ingress gearbox and the egress units, 1.39 mm2 of cells in 2.11 mm2 of rows (65.7%), so no split of that band keeps every region at 65%. The ingress gearbox takes 71.7% of the centre region by assignment, and the placer spreads it into the rows beside it, where the placed density of every region stays at or below 65.3% (runs S6 and S8). Moving units of that band west, where the regions start between 28% and 49%, would lengthen the gearbox's path to the ``line_out`` pins or the egress path from the ``line_in`` pins, so the miss is kept and reported.

Pins follow the neighbours' order on the north edge on Metal4 (1,055 pins: the receive lanes bit-interleaved, then the transmit lanes, then ``line_out_*`` and ``line_in_*`` bit-ascending, each group over about a quarter of the edge), and the AHB-Lite, reset and scan pins are on the west edge on Metal3. The three clock ports are on the west edge on Metal5, 0.40 um wide and 2 um long, so that each tree is on the trunk layers from its port.

Clock and power structure
-------------------------

Each clock enters on the west edge, on a Metal5 port at the trunk width. From the root down to the last buffer level before the registers, clock nets are routed on Metal4 and Metal5 only, with a non-default rule of twice the width and twice the spacing (0.40 um and 0.42 um). In the north band the pins take about 1,055 of the 5,300 Metal4 tracks, so the trunks' Metal4 segments fit between the pin groups.

Clock trees
~~~~~~~~~~~

Every tree has the same levels, from the port down:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Where they stand
   * - Port buffer
     - ``sg13g2_buf_16``
     - 2 um inside the core's west edge at the port, so that the port net, which drives no diffusion, needs no antenna diode
   * - Root delay chain
     - ``sg13g2_buf_4``, as many as the SRAM taps need (4 on ``core_clk`` and 8 on ``rx_clk`` in release run S10, none on ``tx_clk``), except the one next to the tree, which drives the tree's root and the SRAM taps that hang beside it across the block: that one is a ``sg13g2_buf_8`` (from release 1.9), since a ``sg13g2_buf_4`` there gave 0.42 ns at the root buffer's input on release 1.8's routed layout, over the constraints' clock path limit of 0.4 ns
     - near the port, so that the taps can start ahead of the register tree
   * - Tree levels
     - trunk masters (below), sized by load, at most 8 loads each; ``sg13g2_buf_8`` at the root of each tree, behind the port and behind each gate (``sg13g2_buf_16`` up to run S13)
     - at the centre of their loads, which follow the units' regions of the floorplan
   * - Clock gates
     - ``sg13g2_slgcp_1``, 117 on ``core_clk`` (108 up to release 1.5), 18 on ``rx_clk`` and 6 on ``tx_clk``
     - at the centre of the registers that each gate loads, leaving out those in the SRAM channels, to which the clock tree stage moves the gate before it builds the trees (from release 1.6); the wide banks (gearboxes, compaction, assembly, expansion) get a tree level of their own behind the gate
   * - Leaf drivers
     - any master with a track over its input, at most 8 registers each (the libraries' fanout limit)
     - at the centre of their register cluster
   * - SRAM taps
     - per SRAM clock pin: ``sg13g2_buf_8`` repeaters every 400 um, ``sg13g2_buf_4`` delay buffers, and a ``sg13g2_buf_8`` in the channel
     - from the tree net that gives the offset, into the channel from its nearer end, then along it to the pin
   * - Channel taps
     - ``sg13g2_buf_8``, one for each clock net and SRAM channel where the net's driver stands above the block or in another channel and reaches at least 8 registers in the channel (7 on ``core_clk`` in release 1.6, none on ``rx_clk`` and ``tx_clk``, whose channel registers are driven from beside the block). Once the trees stand, any clock pin that a leaf net still reaches in a channel across an SRAM row gets a crossing tap of the same kind at the channel's nearer end (from release 1.6), and so does any tree cell that a tree net reaches there (from release 1.9: in the first layout of release 1.9 a ``sg13g2_buf_16`` in the south channel fed a buffer in the middle channel round the block's end, which saw 0.51 ns of slew)
     - on the channel's centre line, 30 um outside the block's nearer end (the end that gives the shorter way from the driver to the registers' centre); the tree builder builds the channel's tree below it

A net that reaches a register's clock pin or an SRAM's clock pin is a leaf net, and its driver is a leaf driver (for an SRAM, the last buffer of its tap). Every net above the leaf nets is a trunk net, and every pin on a trunk net needs a pin stack within the rule. The SRAM clock pins could take no stack, since the macros block Metal3 and Metal4 over them, and as leaf nets they need none. A cell with both pins on trunk nets needs two stacks, whose Metal4 wires must lie two tracks apart (0.96 um) for the rule's 0.40 um width and 0.42 um spacing. ``scripts/trunk_masters.py`` derives the masters that allow this from the cell LEF: for each clock buffer, inverter and clock gate it lists the Metal4 tracks over the input and the output pin on which a single-cut Via1 pad fits inside the Metal1 pin shape. A master may stand at a tree level if an input track and an output track lie at least three tracks apart, the rule's two and one to spare, so that a taken track does not force a jog. The clock tree stage runs the script and builds the trees and the SRAM taps from these masters alone.

.. list-table:: Stack tracks over the clock pins, from the left edge of the cell (um)
   :header-rows: 1

   * - Master
     - Input
     - Output
     - Apart (tracks)
     - Use
   * - ``sg13g2_buf_4``
     - 2.88
     - 0.48, 1.92
     - 5
     - trunk
   * - ``sg13g2_buf_8``
     - 0.96
     - 3.36, 5.76
     - 10
     - trunk
   * - ``sg13g2_buf_16``
     - 10.56, 11.04
     - 1.92 to 2.88
     - 19
     - trunk
   * - ``sg13g2_inv_4``
     - 0.96, 1.44
     - 1.92, 2.40
     - 3
     - trunk
   * - ``sg13g2_inv_8``
     - 0.96 to 1.92
     - 2.88 to 3.84
     - 6
     - trunk
   * - ``sg13g2_inv_16``
     - 8.16, 8.64
     - 0.96 to 6.72
     - 16
     - trunk
   * - ``sg13g2_slgcp_1``
     - 5.76
     - 7.68
     - 4
     - trunk
   * - ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_inv_2``
     - one track
     - one track
     - 2
     - leaf only
   * - ``sg13g2_inv_1``
     - 0.48
     - 0.96
     - 1
     - leaf only

The channel taps are inserted before the trees are built. The tree builder times a tree wire as a straight connection between its pins, but no trunk can cross an SRAM row: Metal4 is taken by the macros and Metal5 runs only east and west. A tree net from a driver north of the block to registers in a channel is therefore drawn round the block's end, up to 1,900 um where it was timed at 550 (release 1.2, the registers of ``u_crossbar`` behind ``u_transport_gate``), and those registers came 0.3 ns late. With a tap at the channel's nearer end, the driver's net runs to a point beside the block and the channel's tree stays inside the channel, so every wire that the builder times is drawn the way it was timed, and the builder balances the channels' trees against the rest. The registers are not moved to their gates instead, because they follow the data: the transport registers of each lane capture that lane's SRAM read data at the macros' pin edge (lane 0 in the south channel, lanes 1 and 2 in the middle channel, lane 3 north of the block), and moving them to the gate would carry each lane's 264 read bits round the block instead of one clock wire.

Placement leaves each clock gate by its enable logic, since it does not count the gate's clock output in the wire length: in release 1.6's run S13 the gates stood a median of 446 um from the centre of their registers, and the tree builder ran a stem of ``sg13g2_buf_16`` buffers from each gate across to its bank. The clock tree stage therefore moves each gate to the centre of its registers outside the channels before it builds the trees, and lifts a centre that falls inside the SRAM block to 30 um above its north edge, so that the stem becomes a branch of the shared tree above the gate, which passes there anyway. A gate stays where placement left it in three cases:

* Its enable has less than 1.8 ns of setup slack at placement. Once the tree stands, a gate's clock leads its registers' by about 1 ns, and the enables of run S13 lost up to 1.56 ns from placement to the clock tree stage, before any move lengthened them.
* Its enable drives gates of other units. Entry *k* of each of the four transmit FIFOs shares one enable, and moving the four gates to their FIFOs would stretch it across the block's north-west corner, where the routes are tightest.
* Most of its registers stand in the SRAM channels (the transport registers of ``u_crossbar`` and the write registers of lane 2), whose channel taps then keep short feeds.

In release 1.6, 61 of the 141 gates move, by 346 um on average, and the roots behind the gates drive one to five cells within a few hundred microns, so a ``sg13g2_buf_8`` serves as root.

The tree builder places the cells, balances the branches to a skew aim of 0.15 ns at the slow corner, and the trunk nets get the rule. Every cell with a pin on a trunk net keeps two free sites on each side while the clock tree stage legalizes it, so that the stacks of neighbouring cells in a row can stand apart. The SRAM pins hang on the trees as the Memories section describes, each lead tuned to 1.0 ns by delay buffers.

The stacks are planned and drawn before routing, by ``scripts/trunk_prestack.py`` at the start of the route stage. Each stack stands on a track over its pin, at least two tracks from the cell's other trunk stack and from the trunk stacks in its own and the neighbouring rows, as near the middle of the pin as that allows. Cells with two trunk pins are planned first. A cell with a pin that finds no clear track moves by up to eight sites along its row where the row has room; where it has none, the cells on no trunk net beside it are pushed along by as much; and where that finds no clear track either, the cell moves to a gap two to eight rows away, which have the orientation of its own row. It is then planned again. Such a move may go up to 40 times as far along the row as a move within its own row (154 um). The six- and eight-row moves and the longer reach came with the spare cells of release 1.4, whose placement left clock gates of the transmit FIFOs, which stand in a group of padded clock cells, without a clear track within four rows. Each stack is Via1 to Via3 on one point with the landings of their minimum area and a full-width Metal4 patch of the minimum area over its top via. The cells on the trunk nets are then fixed in place, so that the repairs' legalization leaves the stacks on their pins, and the trunk wiring is drawn to the stacks by script, as the trunk route plan below describes.

The trunk rule covers every routed wire of a trunk net. The only metal of a trunk net below Metal4 is a pin stack: Via1, Via2 and Via3 (and Via4 where the wire is on Metal5) standing on one point over the cell pin, with the landing metal that these vias need on Metal1 to Metal3. A landing may be no longer and no wider than the largest landing that the technology LEF's vias and minimum areas call for. Its length is the longest via pad or, if longer, the minimum area over the default width, and its width is the wider of the widest via pad and the default width, which gives 0.70 x 0.29 um on Metal1 and 0.72 x 0.38 um on Metal2 and Metal3. Anything else is off the rule: a jog on Metal1 to Metal3 that joins vias on two points, a longer or wider landing, any other wire below Metal4, and a tapered or narrow piece on Metal4 or Metal5. ``scripts/trunk_report.py`` counts the pin stacks and lists every piece off the rule by class.

The router reaches a pin through vias on different points where the track above the pin is taken, and it narrows a double-width wire near each pin to the default width (TAPER). Neither can be turned off, so no trunk is left to the router: the trunk wiring is drawn by script and held as the router's fixed shapes (trunk route plan, below). Releases 1.0 and 1.1 instead reworked the routed trunks in a stage after detailed routing; that stage is removed, since with drawn trunks it has nothing to act on.

Trunk route plan
~~~~~~~~~~~~~~~~

The trunk wiring is drawn by script on the stacked layout before any signal net is routed, and held through the signal route, the repairs and the ECO, so that no router ever reaches a trunk. ``scripts/trunk_draw.py`` does the drawing. It lays a node on every crossing of a Metal4 track (0.48 um pitch, vertical) with a Metal5 track (0.42 um pitch, horizontal). Trunk wires run along their layer's direction from node to node at 0.40 um, and a ``Via4_YX`` joins the layers at a node, whose pads lie inside the wire. A node is free for a net only if a 0.40 um wire through it keeps 0.42 um from every shape of another net. The shapes that take nodes are the supply grid on Metal4 and Metal5, the SRAMs on Metal4 (their whole outline), the block's Metal4 pins, and the stacks and drawn wires of the other trunk nets.

With these rules the grid leaves the following tracks to the trunks:

.. list-table::
   :header-rows: 1

   * - Where
     - Shape that takes tracks
     - Tracks left to trunks
   * - Beside a TopMetal1 strap, at every rail
     - the rail-to-strap stack, 1.43 um wide on Metal4 and 3.14 um on Metal5
     - Metal4: none within 2 tracks of the strap's centre. Metal5: the 4 middle tracks of the 9 in each row, within 4 tracks of the strap
   * - Over the SRAM block
     - Metal5 straps of 2 um at a 10 um pitch, Metal4 taken by the macros
     - Metal5: the tracks more than 1.62 um from a strap's centre, about 16 of every 24
   * - Elsewhere
     - none
     - every track, with two trunks at least two tracks apart and the nets' own pieces never on neighbouring tracks

So a trunk crosses the SRAM block on Metal5 alone, between the straps, and comes down on Metal4 only in the channels and beside the block. A Metal4 trunk never passes a strap column, and a Metal5 trunk passes it only on the middle tracks of a row.

Each net is drawn as a tree from its first stack: a search over the free nodes joins the nearest stack that is left to the tree each time, with a via priced as 4 um of wire, until every stack is joined. A path may not change layer twice one pitch apart, since its two wires on the other layer would then stand on neighbouring tracks, and no new node may stand beside the net's own metal across its track. The search looks first in a window of 60 tracks around the net's stacks, then 300, 1,200 and the whole grid. While a net is drawn, the Metal4 track of each stack on a gate input is cut just past half the length of wire that an antenna ratio of 180 allows for that gate (its area from the cell LEF), either way from the stack, so that the Metal4 wire that joins the gate before any Metal5 stays within the antenna limit of 200; no antenna repair reaches the trunks once they are held. The shortest nets are drawn first, so that the long ones go round them; if a net finds no clear path, the drawing starts again with the blocked nets first and keeps the pass that draws more. Every wire ends at its last stack, via or port node, since the router reads a wire end past them as a dead end. The script counts and lists every net that it cannot draw, with its cause, rather than leave it to the router unseen. The search runs in C (``scripts/trunk_search.c``); the same search in Python, with the same order of ties, stays in the script, and ``make trunk-search-compare`` holds the two to the same drawing of the 400 shortest nets.

The drawing is the first step of the route stage, after the stacks. The drawn trunks are checked on their own, with the wiring check (opens, dead ends, rings), the router's rule check and the antenna check, and the stage stops unless every trunk net is drawn and all three count 0. The drawn trunks are then extracted alone, and their parasitics stand in for the trunks' in the estimates before detailed routing, since an estimate gives held wiring none. The trunk nets are held as special wiring, each wire grown on both sides by the rule's spacing less the layer's least spacing (0.21 um), so that the router loads them as fixed shapes and keeps the rule's spacing to them. They stay held through the global route, the repairs, the detailed route and the ECO; each extraction releases them in the DEF that it reads, and the finish stage reads the ECO's layout with them released and runs the router's check on it. ``make trunk-draw`` runs the stacks, the drawing and the three checks alone on the clock tree's layout.

The plan is not complete: the tree cells still stand at the centre of their loads, not on planned spines. The registers in the SRAM channels are fed through the channel taps above. *Release 1.2: clock trunks drawn as fixed wiring* gives the state of the drawing in the flow, and *Release 1.3: channel taps for core_clk* the effect of the taps.

Release 1.6 changes the trees in three steps, each judged at the clock tree stage by its reports before the next one is taken:

#. The leaf drivers of every tree are ``sg13g2_inv_2``, a smaller inverter than the ``sg13g2_inv_4`` of the levels above, whose input takes a stack. A leaf net keeps at most 8 registers, and the tree builder sizes the levels above for the smaller load.
#. ``core_clk`` gets a planned top. From the port buffer on the west edge a Metal5 spine of ``sg13g2_buf_16`` repeaters runs east to the centre of the logic above the SRAM block. From there an H of Metal4 ribs and Metal5 spines, two levels deep, reaches 16 taps (``sg13g2_buf_16``) on a 4 by 4 grid over that logic, every tap at the same length of wire and the same number of buffers from the root, so the taps start together and the local trees set the skew. Every clock gate, every register outside a gate's bank and every channel tap of ``core_clk`` hangs on the nearest tap, and the tree builder builds a tree below each tap and each gate. The root delay chain stays only if the SRAM taps cannot reach their lead of 1.00 ns ahead of the register mean without it, as the stage's SRAM tap report shows.
#. The registers of ``u_line_in``, whose short paths from the line inputs needed most of the port hold buffers of release 1.3, hang on the tap nearest the root, at the early end of the tree. Every port budget stays as the timing section states it, so this removes hold buffers without easing a check.

After the tree, a power recovery step of the timing repair resizes and removes buffers on paths that keep at least the setup margin of the stage, and hold repair follows it.

The grid has Metal1 rails (0.44 um) on every row and TopMetal1 straps of 5 um at a 75.6 um pitch, which also carry the block's supply pins. Each via stack from a rail to a strap has four columns of cuts, which leaves most of the vertical tracks beside a strap free for signals (a full-width stack left 5 of 22 tracks in a gcell column). Metal5 straps of 2 um at a 10 um pitch cross the SRAMs' Metal4 supply pins. TopMetal2 stays with the chip, whose straps feed the block at the crossings with its TopMetal1 straps, and those crossings are the sources for the static IR drop. The limit is 3% of the supply on each rail, shared with the chip, whose drop down to the crossings adds to the block's. The block's part runs from those crossings to the cells, and the integration notes give the chip what the block leaves of the 3% (2.77% on VDD in release 1.3), and every grid segment and via may carry at most 70% of the technology LEF's DC current limit at 125 C. At the workload's power of 288 mW at the typical corner the static drop is 0.19% on VDD and 0.23% on VSS (release run S8), with 850 sources a rail at the crossings of TopMetal2 straps at a 75.6 um pitch, and the highest current density is 34.4% of the limit, on a Metal1 rail. Both leave a wide margin, and a sparser grid was not tried. The 5 um straps are kept, since the chip's own drop down to the crossings comes on top of the block's.

Power
-----

The block's power is sign-off's figure at the typical corner with the toggle rates of the ``workload`` run (seed 1, the whole run, no window). ``make power-breakdown POWER_RUN=FOLDER`` divides a sign-off run's figure by group, by unit and by clock gate, from the same layout, parasitics and toggle rates, and fails unless its instances add up to the run's total within 0.1%. A register's clock pin share is its power computed again with only its clock moving. Release 1.5 (run W1) draws 287.2 mW:

.. list-table:: Workload power of release 1.5 by group (run W1)
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock tree buffers and inverters, with their wires (sign-off's clock figure, 32.4 mW, adds the clock gates)
     - 31.7
     - 11.0%
   * - Clock gates
     - 0.7
     - 0.2%
   * - Register clock pins
     - 62.0
     - 21.6%
   * - Register data and outputs
     - 53.9
     - 18.8%
   * - Logic, with the repair and hold buffers
     - 49.1
     - 17.1%
   * - SRAMs
     - 89.8
     - 31.3%
   * - Leakage
     - 0.03
     - 0.0%

The SRAMs are read and written at line rate (94% and 97% of their clock edges), so their share follows from the function. Of the 20,522 registers, 19,200 (93.6%) stand behind one of 132 clock gates. The gates of the datapath registers pass 94% of the clock edges, since a word moves in 94% of the cycles at line rate, and the gates of the 16-slot stages of the compaction, expansion and assembly pass 24%. A register's clock pin draws 6.7 uW while its clock runs, whether its data moves or not, so the saving lies in gates whose enable is wider than the function needs. The report names three, all in the gearboxes:

.. list-table:: Planned savings of release 1.6, against release 1.5
   :header-rows: 1

   * - Change
     - Reason from the breakdown
     - Estimate
   * - Ingress buffer clocked by 256-bit slice
     - ``u_store_gate`` passes 94.9% of the edges to 1,282 registers (8.1 mW at their clock pins), but the slices above the fill level hold zeros and keep them
     - -3.5 mW
   * - Ingress queue entries clocked on a write
     - ``g_skid[0].u_skid_gate`` passes every emitted word (94.9%) to 256 registers, though a word enters the queue only when the output register is still full, which the workload almost never sees
     - -2.5 mW
   * - Egress accumulator clocked by 256-bit slice
     - ``u_acc_gate`` passes 94.8% of the edges to 1,027 registers (6.5 mW), but a word changes only the slice of its slot and the next one, and every slice only at a restart or a completed block
     - -2.5 mW
   * - Leaf drivers of ``sg13g2_inv_2``
     - the tree's 2,240 leaf drivers of ``core_clk`` are ``sg13g2_inv_4``, whose 11.2 fF input loads the level above with 25 pF, while a leaf net of at most 8 registers (24 fF of pins and about 17 fF of wire) needs no more than ``sg13g2_inv_2`` (5.7 fF) for a clock slew under 150 ps at the typical corner
     - -2.5 mW
   * - Planned ``core_clk`` structure
     - the tree of ``core_clk`` draws 24.5 mW, 6.0 mW of it ahead of the gates, and 227 of its buffers drive a single tree cell
     - -1 to -2 mW
   * - Power recovery after the tree
     - 20,907 buffers and inverters of the timing repair draw 24.2 mW, many of them on paths with slack
     - -3 to -6 mW
   * - Hold buffers
     - 1,791 hold buffers draw 0.8 mW
     - -0.2 mW

The sum of the estimates is 15 to 20 mW, or 267 to 272 mW at the workload. The planned figure of 258 mW is not reached by these changes, because the SRAMs (89.8 mW) and the moving data (53.9 mW at the registers, most of the logic) are set by the line rate. The clock figure falls by about 1 mW from the gates' narrower enables and by the tree's own saving, so the planned clock figure of 24.3 mW is not reached either. The runs of release 1.6 measure each step (*Release 1.6: power recovery*).

The enables keep every output of the block as it was. A slice that is not clocked keeps a value equal to the one that it would have loaded, and the queue entry that is not written is never read before its next write. Each change passes the held testbench, and the latency of both directions stays as it was, since no register is added on a path.

Release 1.6 measured the steps one by one (*Release 1.6: power recovery*). The gearboxes' enables saved 6.7 mW against the base with release 1.5's function, close to the estimate. The smaller leaf drivers saved 1.8 mW but added 948 hold buffers and, with the other changes, a trunk net that the drawing could not place, so they were not kept. The planned top of ``core_clk`` was not built, because its review found that the taps left 12% of the registers far from any tap, would have taken the channel taps off their gates and would have made ``u_line_in`` late (R1 to R3). The repairs' use of spare slack saved 0.4 mW. The breakdown of the first layout with the enables then showed a saving that the plan had not named: the banks whose loads are rare (the transmit FIFO entries, the assembly beats, the ingress queue) drew 13.8 mW of register data power, since their data moves in nearly every cycle and reaches the master latch of every entry. Their inputs are now held at 0 while they are not loaded, which took the register data power from 54.3 to 40.6 mW for 6.3 mW more in the logic. A ring buffer for the ingress gearbox, written once at the write position instead of moving a word at every emit, passed the gearbox comparison but raised its region's assigned density to 79%; built later (run A12), it saved 4.7 mW at the registers and cost as much in its selects, so it was not kept. The breakdown of the tree then showed that the clock gates stood a median of 446 um from their registers, with a stem of strong buffers from each gate to its bank. Moving the gates to their registers before the trees are built (Clock trees) took the tree from 32.0 to 30.0 mW, the ``core_clk`` skew from 0.480 to 0.299 ns and the hold buffers from 2,142 to 1,158, while copies of the gates by place (run A11) cost 4.1 mW more than they saved. Release 1.6 draws 271.4 mW at the workload (run S14), 5.5% below release 1.5, and misses the goal of 258 mW; the SRAMs (89.9 mW) and the data that moves at line rate through the registers and the logic account for most of the rest. Release 1.7, with the mends of release 1.6's faults, draws 274.3 mW (run S15), and its clock figure rose from 30.7 to 32.1 mW with a wider ``core_clk`` tree.

Spare cells and metal-only changes
----------------------------------

A block that stays in service for twenty years is changed after tape-out in the metal and via layers alone, so that the base masks are kept. From release 1.4 on the block carries spare cells in its base layers, and the revision field of the ``ID`` register is metal-programmable.

Spare cells
~~~~~~~~~~~

The spares stand in groups, and every group holds the same cells:

.. list-table::
   :header-rows: 1

   * - Master
     - In a group
     - Use in a change
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decodes, enables, gating terms
   * - ``sg13g2_inv_2``
     - 2
     - inversion, a short repeater
   * - ``sg13g2_a21o_1``
     - 2
     - a set-or-hold term, one more term on a read data bit
   * - ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - inverted AND-OR, compare or parity, load enable of a spare flop
   * - ``sg13g2_buf_2``
     - 1
     - repeater, or delay on a short path
   * - ``sg13g2_antennanp``
     - 1
     - diode for a changed net that breaks the antenna ratio
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - scan flop with reset, on the clock of its group's domain
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - ties of the group's inputs, eight pins each at most

A group has 12 gates, a diode, two flops and five ties, 20 cells in 288.5 um2. Every gate input and each flop's ``D`` is tied low and each flop's ``RESET_B`` high, the diode is left unconnected, and every output but a flop's is left free, so a spare draws only leakage. The spares come to about 1% of the placed cells, the customary budget for metal-only changes: release 1.3 placed 117,352 cells, so 60 groups (1,200 cells, 17,300 um2 or 0.35% of the core) are planned, 52 on a grid and 8 beside the control units. A change of the size of the ``ALARMS`` register (five flops, eight AND-OR terms, a load-enable multiplexer and 17 two-input gates) takes the spares of four to five groups, so the groups near ``u_regs`` and those of the grid within 400 um of it serve one such change, and a second change of that size would reach further.

The groups are placed on a grid found from the floorplan by query, after the first global placement. The area left to the grid is the core less the SRAM block's box with its halo, channels and the corridor east of it (from the block's west halo to the east core edge and from the south core edge to the block's top halo), less 40 um round that box, where the SRAM taps, the channel taps and the lanes' capture registers stand, and less the first 30 um under the north edge, whose rows take the fan-in of the 1,055 north pins. The grid is a square lattice that starts half a pitch inside the core's south-west corner; its pitch is the one within 20% of the square root of the area per grid group whose lattice comes closest to 51 points (52 points at 243.0 um in release 1.4). The eight other groups stand beside the control units that a change is most likely to touch: three at ``u_regs``, 40 um apart, and one each at ``u_deskew_read`` and ``u_marker_remove`` (ingress alignment), ``u_expand`` (egress alignment), ``u_marker_insert`` (record and marker regeneration) and ``u_tx_control``, at the centre of the unit's cells. The placement legalizes the groups' cells with the rest, and they then stay in their rows like any other cell.

Each group's cells are named ``spare_GG_KIND_N``, with the group number ``GG``, the kind (``nand2``, ``nor2``, ``inv``, ``a21o``, ``a21oi``, ``xor2``, ``mux2``, ``buf``, ``antenna``, ``flop``, ``tielo``, ``tiehi``) and the cell's number in its group, so a query on ``spare_*`` finds every spare and one on ``spare_*_flop_*`` every spare flop. ``build/place/reports/spares.txt`` lists them with their group's clock. The gates, the diode and the ties are marked dont-touch, so that no repair sizes or removes them. The flops are not, because the clock tree builder does not take a dont-touch sink.

Spare flops
~~~~~~~~~~~

A group's flops take the clock domain of the majority of the 16 registers nearest to the group, and every domain gets the flops of at least two groups: where fewer fall to a domain, the groups nearest to the centre of its registers take it. Release 1.4 has 110 spare flops on ``core_clk``, 6 on ``rx_clk`` and 4 on ``tx_clk``. Each spare flop's clock pin is connected to its domain's clock net before the clock tree is built, so the tree builder makes it a sink of that domain's tree like any register, and a later change does not touch the tree. The flops are on their domain's scan chains, stitched by location with the other flops, so a flop that a change uses stays scanned, and the scan shift simulation shifts through it. They count in the skew and insertion figures of their tree as any other register does. In the functional mode their ``D`` is constant, so they start and end no timing path but their chain's shift path.

Revision field
~~~~~~~~~~~~~~

``ID[7:0]`` is the block's revision. Each of its eight bits comes from a tie cell of its own (``xcode_tie``, a wrapper of ``sg13g2_tiehi`` or ``sg13g2_tielo``), kept through synthesis and placement, whose output reaches only the read multiplexer's gate for that bit. The next revision connects that gate's input to the nearest tie net of the other value, which is a change of one wire and its vias for each bit, and leaves the read multiplexer's gates as they are. The revision counts changes of the function and the register map: release 1.4 has revision 0x00, release 1.5 (``ALARMS``) 0x01, and release 1.6, a new base-layer revision with release 1.5's function, keeps 0x01.

Metal-only change
~~~~~~~~~~~~~~~~~

A change after tape-out leaves ``rtl/`` as the base revision, so that the build still makes the start layout from the committed files. Everything that the change adds is kept in one folder of its own (``ECO_SOURCE``, named by ``ECO_NAME``). The standing change is the test change ``tests/cases/eco_revision`` (revision 0x02 and a registered summary of the four alarms at ``ALARMS[4]``), which keeps the ECO stage in working order on each new base: CI maps it onto the base's spares, checks it with sign-off's ``frozen`` check and proves its netlist equal to its RTL. Release 1.5's change (``eco/alarms``) is built from release 1.5's commit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``change.patch``
     - the change of the RTL, the reference model and the testbench, applied by the build to a copy of the sources in ``build/eco_NAME/src``
   * - ``gates.tcl``
     - the changed logic in spare masters: each gate with its kind and the connection of each pin, and for each flop the RTL register that it carries
   * - ``signoff/xcode_NAME.toml``
     - the change's sign-off, with the same limits and a ``[frozen]`` table whose start is the base layout

The gate list holds the logic of every register and output that the new RTL changes, cut at nets that the base layout already carries: a register's output (by the register's RTL name), the net after an input port's buffer, the net on a named pin of a base cell, and the net into the buffers and inverter pairs that repeat an output port's value. An output that gains a term keeps its old logic, and one spare gate joins the old value with the new term ahead of those repeaters, which still drive the wire to the port. Every register that the change adds is a spare flop of the named clock, and a register that the RTL loads with an enable is a spare flop behind a spare multiplexer. Where the base layout already decodes part of what the change needs, the list takes that net by the pin of the base cell that carries it, since the base layout is frozen and rebuilt exactly from the same commit. The change's netlist is proved equal to the resynthesized new RTL and checked against the new RTL in the change's sign-off (``equiv`` and ``rtl``), which match registers by function rather than by name, so the gate list is checked together with the change. The project's equivalence check takes the pairs of spare flops and RTL registers from the ECO stage's map (``scripts/eco_registers.py``), since a new register on a spare flop has no partner by name.

The ECO stage (``flow/eco_spares.tcl``, with its settings in ``flow/eco_settings.tcl``) starts from the base release's finished layout and takes the gates in the order of the list. A term ahead of an output port's buffers takes the free spare of its kind nearest to the first of them. A gate that the list places near a named base cell takes a spare within 250 um of that cell. Among the spares allowed, a gate takes the one with the least wire to its placed neighbours in the list, weighted three times, and to the nearest pin of its connections in the base layout, where a register's output, which has the whole period, counts 0.3 times and any other connection once. A connection to the base layout takes the copy of that net, through the buffers and inverter pairs that repeat it, whose nearest pin is nearest to the spare and which has fewer than 8 loads, so no net goes over the libraries' fanout limit; where every nearer copy is full, a free spare buffer takes over one of its loads and gives a new copy. A connection longer than 200 um, to the base layout or between the change's own gates, gets a spare buffer beside its driver, since the spare gates are of the smallest drive. Each revision bit that changes is moved to the nearest tie of the new value. The stage disconnects each used spare's ties, connects its pins, and takes the wiring off every net whose connections changed. It stops, and names the gate, when no free spare of its kind lies within reach, and it adds, removes, moves and resizes no cell.

Only the changed nets are then routed. Every other net, the clock trunks among them, is held as the router's fixed shapes in the same way as the drawn trunks (trunk route plan), the changed nets are routed globally and in detail, and the held nets are released again. The route stops unless the changed nets have no router violation, no open and no antenna violation, since no cell can be added to repair them; a diode of the spare groups can then be wired in by the gate list. The finish stage checks, extracts and times the result as for a full build, and the change fails if the flow's design-rule report (slew, capacitance and fanout) holds a violation that the base layout's does not. Hold on the new paths is timed at the fast corner like every other path, and a path that misses it gets a spare ``sg13g2_buf_2`` in the gate list. ``scripts/eco_layers.py`` compares the wiring of the two layouts layer by layer and lists the layers and vias on which it changed, which are the masks that a chip would make again.

Timing closure
--------------

The flow times both modes at both corners as sign-off does. Each scene reads its mode's SDC with its own corner's role, so the aging derate applies to the slow corner alone, and the routed layout is extracted with the platform's rules and the technology LEF's cut resistance, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one. The SDC is read again after the parasitics, because the port budgets count from the mean clock arrival at the registers. The router's own extraction was not used for this, since it gave long clock nets half of sign-off's resistance and read hold up to 0.23 ns better than sign-off on the same endpoints.

On the layout of run R5, the flow's worst slacks were within 1.4 ps of sign-off's in both modes, and among the endpoints within 0.5 ns of their limit the largest difference was 28 ps (hold at the fast corner). The ECO after routing therefore aims at 0.03 ns of setup and of hold at every corner, in rounds of repair, routing of the changed nets and extraction. The hold buffers fell from 19,890 (run S2, with margins of 0.3 ns and 0.25 ns on the router's extraction) to 1,680 (release run S6). Release 1.1 needs 2,097 (run S8), because the skew of ``core_clk`` is wider (*Run T4: a clock tree built for the trunk rule*). Release 1.2 needs 2,218 (run S9) with a narrower skew of 0.44 ns, 1,290 of them from the repair on the global routes at a margin of 0.05 ns (*Release 1.2: clock trunks drawn as fixed wiring*). They did not fall with that skew because 453 of them sat on paths from the deskew lanes into the crossbar, whose transport registers were still 0.3 ns late. Release 1.3 needs 1,552 (run S10): with the channel taps, the buffers on paths whose capture clock is more than 0.1 ns after the launch clock fell from 453 to 7 (*Release 1.3: channel taps for core_clk*).
