xcode interface
===============

xcode carries one 40GbE client between four 40GBASE-R PCS lanes and the OPU3 mapper and demapper of the muxponder. This page gives everything that is seen at its ports and registers. The internal structure is in *xcode specification*.

Conventions
-----------

A 66b block is a 66-bit vector ``block[65:0]``. ``block[1:0]`` is the sync header and ``block[65:2]`` the payload, with payload bit *i* at ``block[2+i]``. Bit 0 is sent first. Payload byte *j* is payload bits ``8j+7:8j``.

.. list-table:: Sync headers
   :header-rows: 1

   * - ``block[1:0]``
     - Meaning
   * - ``2'b10`` (bit 0 is 0, bit 1 is 1)
     - data block
   * - ``2'b01``
     - control block, with its block type in payload byte 0
   * - ``2'b00``, ``2'b11``
     - invalid

The valid control block types are the fifteen of IEEE 802.3 Clause 49.2.4.3: 0x1E, 0x2D, 0x33, 0x66, 0x55, 0x78, 0x4B, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock, 160 MHz, also the chip fabric clock
   * - ``rx_clk``
     - in
     - receive clock, 156.25 MHz, asynchronous to the others
   * - ``tx_clk``
     - in
     - transmit clock, 156.25 MHz, asynchronous to the others, frequency-locked to the demapped client
   * - ``core_rst_n``
     - in
     - fabric reset, active low, asserted and released on ``core_clk`` like the reset of the AHB-Lite master
   * - ``rx_rst_n``
     - in
     - receive reset, active low, asynchronous
   * - ``tx_rst_n``
     - in
     - transmit reset, active low, asynchronous

``rx_rst_n`` and ``tx_rst_n`` are asserted asynchronously and released through a two-stage synchronizer of their own clock. ``core_rst_n`` resets the AHB-Lite front end directly. The registers take a copy that is delayed by two ``core_clk`` cycles, and every other core unit a copy delayed by three, through a reset stage of its own beside it.

PCS receive
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pcs_rx_lane0_block[65:0]`` to ``pcs_rx_lane3_block[65:0]``
     - in
     - 66b block of each physical receive lane
   * - ``pcs_rx_lane0_valid`` to ``pcs_rx_lane3_valid``
     - in
     - the lane's block is valid in this ``rx_clk`` cycle

Every port is sampled on the rising edge of ``rx_clk``. A lane carries one 66b block per cycle in which its valid is high. In normal traffic every valid is high in every cycle. The blocks arrive scrambled, with alignment markers, as a 40GBASE-R PCS delivers them after block lock. The physical lanes can carry the logical lanes in any order, and with a skew of up to ``DESKEW_MAX`` blocks between them. A new ``MARKER_PERIOD`` reaches a lane that is searching at its next marker position, so a lane that is searching when the shadow is loaded can take one more period to lock.

PCS transmit
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pcs_tx_lane0_block[65:0]`` to ``pcs_tx_lane3_block[65:0]``
     - out
     - 66b block of logical lane 0 to 3
   * - ``pcs_tx_lane0_valid`` to ``pcs_tx_lane3_valid``
     - out
     - the lane's block is valid in this ``tx_clk`` cycle

Every port is driven from a register on ``tx_clk``. Logical lane *k* leaves on ``pcs_tx_lane{k}``. While the transmit side runs, all four valids are high in every cycle and the lanes carry scrambled blocks with alignment markers, in step. While it does not run, all valids are low and the blocks are 0.

Line out
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``line_out_data[255:0]``
     - out
     - 256 bits of the 1027-bit block stream, bit 0 first
   * - ``line_out_valid``
     - out
     - a word is offered
   * - ``line_out_start``
     - out
     - the offered word begins a new stream, and its bit 0 is bit 0 of a 1027-bit block
   * - ``line_out_ready``
     - in
     - the mapper takes the offered word in this cycle

Every port is on ``core_clk``. A word is transferred in a cycle in which ``line_out_valid`` and ``line_out_ready`` are both high. While ``line_out_valid`` is high and the word has not been taken, ``line_out_data``, ``line_out_start`` and ``line_out_valid`` hold their values. ``line_out_ready`` may change in any cycle, whatever the valid. The 1027-bit blocks are packed without gaps: bit *n* of the stream is bit ``n mod 256`` of word ``floor(n/256)``, and block *m* takes stream bits ``1027m`` to ``1027m+1026``. A stream begins after reset, after ingress loses its alignment and after a receive reset. The bits of a broken stream that do not fill a whole word are not sent. The first block of every stream is a record block.

Line in
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``line_in_data[255:0]``
     - in
     - 256 bits of the 1027-bit block stream, bit 0 first
   * - ``line_in_valid``
     - in
     - a word is offered
   * - ``line_in_start``
     - in
     - the offered word begins a stream, and its bit 0 is bit 0 of a 1027-bit block
   * - ``line_in_ready``
     - out
     - egress takes the offered word in this cycle
   * - ``line_in_resync``
     - out
     - egress asks the demapper to restart at a block boundary

Every port is on ``core_clk``, and a word is transferred when ``line_in_valid`` and ``line_in_ready`` are both high. ``line_in_ready`` and ``line_in_resync`` are driven from registers. ``line_in_resync`` is high from the release of the core reset, and from a loss of egress alignment, until egress has taken a word with ``line_in_start`` high. While it is high, egress takes and discards every word without ``line_in_start``. The demapper must answer it by sending ``line_in_start`` on the word that holds the first bit of its next 1027-bit block, with that bit at bit 0. A word with ``line_in_start`` high that arrives while egress is aligned restarts the block count at its bit 0, and the bits of the unfinished block are discarded.

Egress loses its alignment when it decodes a block that this page calls invalid (see the 1027-bit block). It then counts the event, discards the block and the stream up to the next start word, and asserts ``line_in_resync``.

AHB-Lite
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type, NONSEQ or SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size, taken as a word in every case
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the bus is ready; an address phase is taken only with it high
   * - ``ahb_hreadyout``
     - out
     - the data phase ends in this cycle
   * - ``ahb_hresp``
     - out
     - always 0 (OKAY)
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, valid while ``ahb_hreadyout`` is high in a read's data phase

The slave follows AMBA 3 AHB-Lite. ``ahb_haddr[1:0]`` is ignored, so every access reads or writes a whole register. Accesses complete with no wait state, except that a data phase whose address phase was taken in either of the two cycles after ``core_rst_n`` is released, or during them, is held with ``ahb_hreadyout`` low until the core copy of the reset is released. No access ever waits for the receive or transmit side. A read of an address that holds no register returns 0, and a write to it or to a read-only field is ignored. A read in the data phase that directly follows a write to the same register returns the written value, except for ``ALARMS`` (see Registers).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs, 0 until the chains are stitched in the layout

Chains 0 to 13 are clocked by ``core_clk``, chain 14 by ``rx_clk`` and chain 15 by ``tx_clk``, in proportion to the flops of each domain. In scan shift mode every clock runs at 25 MHz with ``scan_mode`` high, and the tester holds ``scan_en`` high to shift and low to capture; the shift models time ``scan_en`` against each clock.

The 1027-bit block
------------------

Each 1027-bit block carries sixteen 66b blocks, four beats of the four logical lanes, or one marker record. Block slot *j* (0 to 15) holds logical lane ``j mod 4`` of beat ``floor(j/4)``, so the slots keep the order of the aggregate 40GBASE-R stream.

.. list-table:: Data block
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - marker-record bit, 0
   * - 1 to 513
     - half 0, slots 0 to 7
   * - 514 to 1026
     - half 1, slots 8 to 15

In a half, bit 0 is its flag and bits ``1+64w`` to ``64+64w`` hold word *w* (0 to 7), with the word's bit 0 first.

* With flag 0, all eight slots of the half hold data blocks, and word *w* is the payload of slot *w*.
* With flag 1, the half holds at least one control block. Its *n* control blocks come first, in slot order, as words 0 to *n-1*, followed by the payloads of its data blocks in slot order. In a control block's word, bits 7:0 replace the block type: bit 7 is the last-control flag (1 only in word *n-1*), bits 6:4 give the block's slot within the half (0 to 7) and bits 3:0 its type code. Bits 63:8 are payload bits 63:8 of the block.

.. list-table:: Type codes
   :header-rows: 1

   * - Code
     - Block type
   * - 0 to 14
     - 0x1E, 0x2D, 0x33, 0x66, 0x55, 0x78, 0x4B, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF, in that order
   * - 15
     - error: an invalid sync header, or a control block with a type not in the list

A block of code 15 is sent by egress as the error block of IEEE 802.3 Clause 49: type 0x1E in payload byte 0 and eight /E/ characters (0x1E, seven bits each) in payload bits 63:8. A data block with an invalid sync header is code 15 as well.

.. list-table:: Record block
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - marker-record bit, 1
   * - 2k+1 to 2k+2 (k = 0 to 3)
     - physical receive lane that carried logical lane *k*
   * - 9 to 10
     - beat position of the markers in the next data block, 0 to 3
   * - 11 to 1026
     - 0

A record stands directly ahead of the data block whose first data beat follows the marker beat, or which holds it. The beat position *p* says that the markers stand after the first *p* data beats of that block, so marker *i* of a stream (counted from 0) has position ``i (MARKER_PERIOD - 1) mod 4``, which gives 0, 3, 2, 1 for every period in the allowed range.  Bits 1 to 10 of a record are taken as they are. In a half with flag 1, the first word with bit 7 set is the last control word, and the data words after it may have bit 7 set. Egress treats a block as invalid when its flag is 1 and no word up to word 7 has the last-control flag, when the slots of its control words do not rise strictly, or when a record block has a bit set in 11 to 1026.

Scrambling and alignment markers
--------------------------------

The payloads of the aggregate stream are scrambled with the self-synchronizing scrambler of IEEE 802.3 Clause 49.2.6 (polynomial 1 + x^39 + x^58), in the order logical lane 0 to 3 of each beat and payload bit 0 first. Sync headers and markers are not scrambled and do not advance the scrambler. The 1027-bit blocks carry descrambled payloads. Ingress descrambles with the previous 58 scrambled bits taken as 0 at the start of every stream, so the first 58 payload bits of a stream can differ from the client's. Egress scrambles continuously from an all-zero state after the core reset.

An alignment marker is a control block (``block[1:0] = 2'b01``) with payload bytes M0, M1, M2, BIP3, M4, M5, M6, BIP7 in bytes 0 to 7, as in IEEE 802.3 Clause 82.2.7. M4 to M6 are the complements of M0 to M2 and BIP7 is the complement of BIP3.

.. list-table:: Marker fields
   :header-rows: 1

   * - Logical lane
     - M0
     - M1
     - M2
   * - 0
     - 0x90
     - 0x76
     - 0x47
   * - 1
     - 0xF0
     - 0xC4
     - 0xE6
   * - 2
     - 0xC5
     - 0x65
     - 0x9B
   * - 3
     - 0xA2
     - 0x79
     - 0x3D

BIP3 bit *b* is the even parity of a set of bits of every block of the lane from the previous marker, which is included, up to the current one, which is not. For payload bits the set is every payload bit *i* with ``i mod 8 = b``. Sync header bit 0 is added to BIP3 bit 3, and sync header bit 1 to BIP3 bit 4. After the core reset, egress starts its scrambler and its BIP3 from 0 and runs both without a break, so the first marker it sends has BIP3 0x00 and BIP7 0xFF when no block came before it. A marker stands every ``MARKER_PERIOD`` blocks of a lane, so each period holds one marker and ``MARKER_PERIOD - 1`` other blocks.

Lane lock
---------

Each receive lane looks for a marker of any logical lane. Any marker of any logical lane can start the search. A lane locks when a second marker of the same logical lane follows it exactly ``MARKER_PERIOD`` blocks later, and otherwise the search starts again at the next marker. Markers between the two are not looked at. A marker at the checked position starts the new search. Once locked, the block at every ``MARKER_PERIOD`` position is taken as the marker, whatever its contents. A marker that arrives one block early or late on a locked lane is therefore a mismatch: the block at the marker position is removed in its place, and the marker itself passes on as a data block. A block matches only if its sync header is 01 and its fixed fields (M0 to M2 and M4 to M6) match those of the locked logical lane. Any other block at the marker position is a mismatch, and the lane loses its lock after four mismatches in a row, which is counted. A matching marker whose BIP3 differs from the one computed over the received lane counts a BIP error. The marker at which a lane locks is not checked against BIP3, since no whole period lies behind it; every later matching marker is. A block with an invalid sync header counts a sync header error on the lane in every state.

Ingress alignment
-----------------

Ingress aligns on the first marker that all four locked lanes hold within ``DESKEW_MAX`` blocks of each other, and the four lanes must carry four different logical lanes. Lanes whose markers lie up to ``DESKEW_MAX`` blocks apart always align, and lanes whose markers lie more than ``DESKEW_MAX + 2`` blocks apart never do. The two blocks between cover the pointer synchronizers, through which the core sees each lane's fill level. A lane whose marker has waited too long by that rule without the other lanes drops that marker and every block up to its own next marker at once, and keeps its lock. A stream then starts as it does after a plain lock: its start word leaves within 30 core cycles of the arrival of its marker on the latest lane. Lanes that lock one or more marker periods apart therefore align on the first marker that all four hold.

Once aligned, ingress sends a record block with beat position 0, the data blocks of the period and, ahead of the data block that holds the next marker beat, the next record. Ingress loses its alignment when a lane loses its lock, when the blocks that a lane writes into its deskew buffer have no marker at the predicted place or have one elsewhere, and on a receive reset. A loss of alignment is counted, the unsent part of the stream is discarded and ingress aligns again. The word on ``line_out`` and the two words buffered behind it still leave. A new ``MARKER_PERIOD`` while ingress is aligned can cost the lane lock and the alignment, and ingress then aligns with the new period. Clearing ``RX_ENABLE`` unlocks every lane without counting a lock loss, so ingress loses its alignment, which is counted. The deskew buffers are not flushed, but the lanes write nothing while they are unlocked, so the first stream after the bit is set again holds only blocks received after that.

Each lane's deskew buffer holds 256 blocks. While ``line_out_ready`` is low, ingress holds and the lanes keep writing, so a stall longer than the time that the free part of a buffer takes to fill (about 260 core cycles from an empty buffer) fills it. A block that finds its buffer full is dropped, and the lane writes nothing more until its next marker. The read side sees that gap when it reaches that marker, wherever the marker falls, and ingress loses its alignment. A lane also writes nothing while it is unlocked, and a marker that such a gap follows in its own lane is never aligned on. Ingress aligns again on a later marker, since the read side has already passed the one that caused the loss.

Transmit lanes
--------------

Egress writes each beat into four 16-entry lane FIFOs on ``core_clk``, and inserts the marker beat of every record at the recorded beat position of the next data block. A data block with no record ahead of it gets no marker, a second record before a data block replaces the first, and a loss of alignment drops a waiting record. A control word of code 15 carries the received payload bits 63:8, which egress does not use. The transmit side starts after its reset, after a restart or once ``TX_ENABLE`` is set: it discards entries from all four FIFOs in step until a marker stands at their heads, waits until 8 entries are visible, and then sends one block per lane in every ``tx_clk`` cycle. While ``TX_ENABLE`` is 0 the lanes are idle and the transmit side discards the FIFO entries. A FIFO that is empty when the transmit side must read is an underflow, which is counted, and the transmit side restarts at the next marker. Egress stalls while the core sees 12 or more entries in a FIFO, and ``line_in_ready`` falls as its input buffer fills.

Registers
---------

Every register is 32 bits wide at a word address. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x78430101
     - [31:8] block identity and version, [7:0] revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000003
     - [0] ``RX_ENABLE``, [1] ``TX_ENABLE``
   * - 0x008
     - ``MARKER_PERIOD``
     - RW
     - 0x00004000
     - [14:0] marker period in blocks per lane, 1,024 to 16,384
   * - 0x00C
     - ``DESKEW_MAX``
     - RW
     - 0x00000040
     - [7:0] largest lane skew in blocks, 1 to 192
   * - 0x010
     - ``STATUS``
     - RO
     - see below
     - state flags
   * - 0x014
     - ``INGRESS_LANE_MAP``
     - RO
     - 0
     - [7:0] physical lane of logical lane *k* at bits 2k+1:2k, [15:8] logical lane found on physical lane *p* at bits 2p+9:2p+8
   * - 0x018
     - ``EGRESS_LANE_MAP``
     - RO
     - 0
     - [7:0] lane map of the last record received, [9:8] its beat position
   * - 0x01C
     - ``RX_ACTIVE_CONFIG``
     - RO
     - 0x0000C000
     - [14:0] marker period in use on the receive side, [15] receive side enabled
   * - 0x020 + 4p
     - ``RX_ERRORS_LANE{p}``
     - RO
     - 0
     - [15:0] BIP errors, [31:16] sync header errors of physical lane *p* (0 to 3)
   * - 0x030
     - ``RX_LOCK_LOSSES``
     - RO
     - 0
     - lock losses of physical lane *p* at bits 8p+7:8p
   * - 0x040
     - ``INGRESS_EVENTS``
     - RO
     - 0
     - [15:0] losses of ingress alignment, [31:16] deskew parity errors
   * - 0x044
     - ``INGRESS_RECORDS``
     - RO
     - 0
     - records sent
   * - 0x048
     - ``EGRESS_EVENTS``
     - RO
     - 0
     - [15:0] losses of egress alignment, [31:16] blocks of type code 15 received
   * - 0x04C
     - ``EGRESS_RECORDS``
     - RO
     - 0
     - records received
   * - 0x050
     - ``TX_UNDERFLOWS``
     - RO
     - 0
     - [15:0] transmit underflows
   * - 0x054
     - ``ALARMS``
     - RW1C
     - 0
     - [0] ingress alignment lost, [1] egress alignment lost, [2] deskew parity error, [3] block of type code 15 received

Counters count up and wrap, and software takes differences. ``ALARMS`` latches the events between two reads of the counters. Each of its bits is set by the event that advances its counter (``ALARMS[0]`` and ``ALARMS[1]`` with bits 15:0 of ``INGRESS_EVENTS`` and ``EGRESS_EVENTS``, ``ALARMS[2]`` and ``ALARMS[3]`` with their bits 31:16), in the same cycle, so a read that shows the counter advanced also shows the bit set. A bit holds until software writes 1 to it. Writing 0 leaves a bit as it is, and a read does not clear it. An event in the data phase of a write that clears its bit wins, and the bit stays set. A read in the data phase that directly follows a clearing write returns the bits as the write left them: 0 for each bit that the write cleared, unless an event set it again in the write's data phase. The revision in ``ID[7:0]`` counts changes of the function and the register map, not layouts: it is 0x01 from release 1.5 on, the first revision with ``ALARMS``, and release 1.6, a new layout with release 1.5's function, keeps 0x01. Releases 1.4 and earlier read 0x00 there and 0 at 0x054. A deskew parity error is a word read from a lane's deskew buffer whose stored parity bits disagree with its data. Ingress checks the beats of its aligned stream, not the words that it reads while it searches, and it counts and latches one error for a beat however many of the beat's four words disagree. The word leaves as it was read: ingress keeps its alignment and its stream, so the error reaches ``line_out`` in the slot that carries the word and, through the descrambler, in the next slot of the stream. A write to ``MARKER_PERIOD`` or ``DESKEW_MAX`` outside its range stores the nearest end of the range, and the range applies to the whole 32-bit write data (a write of 0x8000 to ``MARKER_PERIOD`` stores 16,384). ``DESKEW_MAX`` is used by the core directly, and a new value applies at once, also to a marker that is already waiting. ``RX_ENABLE``, ``MARKER_PERIOD`` and ``TX_ENABLE`` reach the receive and transmit sides only through their shadow registers, which every write to ``CONTROL`` loads through a handshake. A load takes the values that stand when its handshake starts, right after the write unless an earlier load is still on its way. A core reset loses a load that has not arrived, and a load on its way at a reset of its own side arrives after that reset. The shadows are reset only by their own domain's reset, to an enabled path with the standard period, so a core reset alone leaves the receive and transmit sides as they were, and the core registers then read their reset values until software writes them again.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bit
     - Field
     - Meaning
   * - 3:0
     - ``RX_LOCKED``
     - lane lock of physical lane 0 to 3
   * - 4
     - ``INGRESS_ALIGNED``
     - ingress is aligned and sending
   * - 5
     - ``EGRESS_ALIGNED``
     - egress is aligned
   * - 6
     - ``TX_RUNNING``
     - the transmit side sends
   * - 7
     - ``RX_IN_RESET``
     - the receive side is in reset
   * - 8
     - ``TX_IN_RESET``
     - the transmit side is in reset
   * - 9
     - ``RX_SNAPSHOT_STALE``
     - no receive snapshot has arrived in the last 256 core cycles
   * - 10
     - ``TX_SNAPSHOT_STALE``
     - no transmit snapshot has arrived in the last 256 core cycles
   * - 11
     - ``RX_CONFIG_PENDING``
     - a ``CONTROL`` write has not reached the receive shadow yet
   * - 12
     - ``TX_CONFIG_PENDING``
     - a ``CONTROL`` write has not reached the transmit shadow yet

The receive counters, ``RX_LOCKED``, ``TX_RUNNING``, ``TX_UNDERFLOWS`` and ``RX_ACTIVE_CONFIG`` are copies that the core takes from the other side continuously, one snapshot every few tens of core cycles. A read returns the last copy at once, and the stale flags say whether it is recent. Reset values of ``STATUS`` are 0 but for bits 7 to 10, which follow the state of the other domains. After a core reset alone, bits 7 and 8 still read 1 in a read whose data phase ends at the third or fourth rising edge of ``core_clk`` after the release of ``core_rst_n``, and 0 from the fifth edge on.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - clears all core registers, counters (``ALARMS`` too) and the ingress and egress pipelines, flushes the deskew buffers and the transmit FIFOs, holds ``line_out_valid`` and ``line_in_ready`` low and then asserts ``line_in_resync``. The receive and transmit sides see it, flush their side of the buffers and start again at a marker. The transmit lanes can still send up to three beats written before the core reset, at the ``tx_clk`` edges right after its assertion, and then stop. Their shadow configuration and counters are kept.
   * - ``rx_rst_n``
     - 8 ``rx_clk`` cycles, with ``rx_clk`` running
     - clears the lane front ends, the receive shadow and the receive counters. Ingress sees it within four core cycles, loses its alignment, flushes the deskew buffers and aligns again once the lanes lock. If ingress was aligned, the loss is counted and sets ``ALARMS[0]``, and ``ALARMS`` is otherwise kept.
   * - ``tx_rst_n``
     - 8 ``tx_clk`` cycles, with ``tx_clk`` running
     - clears the transmit side and its underflow counter, and flushes the transmit FIFOs. Egress keeps its alignment, and the transmit lanes start again at the next marker. ``ALARMS`` is kept.

The minimum lengths cover the two-stage reset synchronizers and the two-stage in-reset flags through which each other domain sees the reset, with margin, so that every pointer, handshake and snapshot that crosses between the domains returns to its idle state. Every clock must run while the reset of its own domain is released. No port takes a transfer while the logic behind it is in reset: ``line_in_ready`` and ``line_out_valid`` are low during a core reset, and the receive inputs are ignored during a receive reset.

Latency and rate
----------------

Ingress takes at most 20 core cycles from the deskew read of a block's first beat to the last bit of that 1027-bit block on ``line_out_data``, with ``line_out_ready`` high. At the ports, from the ``rx_clk`` edge that samples the latest lane's last 66b block of a 1027-bit block to the edge that transfers the block's last bit on ``line_out_data``, this is 20.0 to 23.0 core cycles at ``COMPACT_BLOCKS`` = 16 and one cycle more at 8. A record delays the n-th data block behind it by up to 4.5 − 0.09 (n − 1) cycles more, and the start of a stream its n-th data block by up to 9 − 0.09 (n − 1), as long as these figures are above zero. Egress takes at most 20 core cycles from a bit's arrival on ``line_in_data`` to the write of its 66b block into the lane FIFO, with ``line_in_ready`` high. At the ports, while the transmit side runs, a payload bit taken on ``line_in_data`` reaches ``pcs_tx`` 84 to 161 ns later (13.5 to 25.7 core cycles). The port figures were measured in simulation over lane skews, clock phases and positions in the stream. Both directions carry the client rate of 3,906 blocks per 1,000 core cycles with no loss.
