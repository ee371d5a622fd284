xcode integration notes
=======================

xcode is the 40GBASE-R to OPU3 1024b/1027b transcoder of the 40G muxponder, placed once on the chip. It comes to you as a hard block on IHP SG13G2, routed flat on Metal1 to Metal5 with its own power grid up to TopMetal1, together with the views that ``make views`` writes. What is seen at its ports and registers is given in *xcode interface*.

Every measured figure on this page names the run that made it. Run S15 is the sign-off run of release 1.7 (``make signoff`` from a clean clone of commit 8c0d084), whose figures are given in *Release 1.7: the mends of release 1.6's faults in one new layout*. Run S14 is the sign-off run of release 1.6 (``make signoff`` from a clean clone of commit 8f41d8c), whose power and clock figures are given in *Release 1.6: power recovery*. Run S11 is the release run of release 1.4 (``make signoff`` from a clean checkout of commit 627096a), run S10 that of release 1.3 (commit c6ebc83), run S8 that of release 1.1 (commit 8163f70), and run S6 that of release 1.0 (commit e031267). Their sign-off figures stand in *xcode runs*, and figures from the flow's own reports and views come from the same builds. The outline and the pins are the same in all of them. Release 1.4 adds spare cells, whose flops lengthen the scan chains slightly (see Test), and its timing, power and clock figures are given in *Release 1.4: spare cells in the base layers*; the tables below that name S10 were not renewed for it.

Views
-----

``make views`` builds the layout up to the merged GDS where it is out of date, and writes every view into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``build/views/xcode.gds``
     - the routed block merged with the kit's standard cells and SRAMs, without metal fill
   * - Abstract
     - ``build/views/xcode.lef``
     - outline, signal pins with their antenna figures, supply pins on TopMetal1, and obstructions on Metal1 to TopMetal1 over the whole outline
   * - Timing model, functional mode, slow corner
     - ``build/views/xcode_slow_1p08V_125C.lib``
     - 1.08 V, 125 C, with the 5% OCV and the 6% aging derate on cell delays
   * - Timing model, functional mode, fast corner
     - ``build/views/xcode_fast_1p32V_m40C.lib``
     - 1.32 V, -40 C, with 5% OCV and no aging
   * - Timing model, scan shift, slow corner
     - ``build/views/xcode_shift_slow_1p08V_125C.lib``
     - the same corner in the scan shift mode at 25 MHz
   * - Timing model, scan shift, fast corner
     - ``build/views/xcode_shift_fast_1p32V_m40C.lib``
     - the same corner in the scan shift mode at 25 MHz
   * - Netlist
     - ``build/views/xcode.v``
     - the routed netlist
   * - Parasitics
     - ``build/views/xcode.spef``, ``xcode_slow.spef``, ``xcode_fast.spef``
     - extracted from the routed layout, and the same with the capacitance scaled by 1.12 for the slow corner and by 0.88 for the fast one, as sign-off reads it
   * - Constraints
     - ``build/views/xcode_func.sdc``, ``xcode_shift.sdc``
     - the block's constraints of the functional and the scan shift mode as plain SDC, every port named
   * - Derates
     - ``build/views/xcode_derates_slow_1p08V_125C.sdc``, ``xcode_derates_fast_1p32V_m40C.sdc``
     - the timing derates of each corner, for both modes
   * - Pin order
     - ``build/views/xcode_pin_order.txt``
     - the edge, group and order of every signal pin

The constraint files are written by the timer from the block's own constraints, and any SDC reader takes them as they are. Read the file of the mode and then the derates of the corner, for example ``xcode_func.sdc`` and ``xcode_derates_slow_1p08V_125C.sdc``. Both modes share the derates, and the mode files are the same at both corners. Clocks are ideal in the mode files, as the block's constraints stand before the clock tree, so every port delay counts from the clock edge at the registers. When you propagate the clocks to time the routed netlist with its SPEF, the port delays count from the clock edge at the block's clock port instead. Input paths then gain, and output paths lose, the mean insertion delay of their clock (see Clocks) against the budgets that sign-off checked.

Outline and pins
----------------

Place xcode in orientation R0. Its long edge faces north, towards the PCS and the OPU3 mapper and demapper, and the AHB-Lite, clock, reset and scan pins are on its west edge. The north pins follow the neighbours' order, so a mirrored or rotated placement breaks that order.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Die
     - 2,583.84 x 1,939.14 um (5.010 mm2)
     - S6, S8
   * - Core
     - 2,563.68 x 1,916.46 um (4.913 mm2), from (10.08, 11.34) to (2,573.76, 1,927.80) um
     - S6, S8
   * - Origin
     - the south-west corner of the die, which is (0, 0) of the LEF
     -
   * - Signal layers
     - Metal1 to Metal5
     -
   * - Supply layers
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps, which are the supply pins
     -

The abstract obstructs Metal1 to TopMetal1 over the whole outline. TopMetal2 over the block belongs to the chip, and it is the only layer on which you can route across the block. The GDS holds filler cells in the rows but no metal fill, so fill and density over the block are the chip's.

Pins lie on two edges. Each north group is spread evenly over a quarter of the edge between 20 um keep-outs at the corners, and the west pins are spread evenly over the whole west edge. Pins snap to the routing tracks (0.48 um across the north edge, 0.42 um along the west edge), so the pitch varies by one track in places. Positions are pin centres, x on the north edge (y = 1,939.14 um) and y on the west edge (x = 0).

.. list-table:: Pins in runs S6 and S8
   :header-rows: 1

   * - Edge, layer
     - Group
     - Pins
     - Order
     - Span (um)
     - Pitch (um)
   * - North, Metal4
     - ``receive``
     - 268
     - ``pcs_rx_lane0_block[0]`` to ``pcs_rx_lane3_block[0]``, then bit 1 of lanes 0 to 3, up to bit 65, then ``pcs_rx_lane0_valid`` to ``pcs_rx_lane3_valid``
     - x 21.12 to 654.72
     - 2.40, with 15 steps of 1.92
   * - North, Metal4
     - ``transmit``
     - 268
     - the same for ``pcs_tx_*``
     - x 657.12 to 1,290.72
     - 2.40, with 15 steps of 1.92
   * - North, Metal4
     - ``line_out``
     - 259
     - ``line_out_data[0]`` to ``[255]``, ``line_out_valid``, ``line_out_start``, ``line_out_ready``
     - x 1,293.12 to 1,926.72
     - 2.40, with 30 steps of 2.88
   * - North, Metal4
     - ``line_in``
     - 260
     - ``line_in_data[0]`` to ``[255]``, ``line_in_valid``, ``line_in_start``, ``line_in_ready``, ``line_in_resync``
     - x 1,929.12 to 2,562.72
     - 2.40, with 25 steps of 2.88
   * - West, Metal3
     - ``ahb``
     - 86
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``
     - y 1,911.42 to 630.42
     - 15.12, with 10 steps of 14.70
   * - West, Metal5
     - ``clocks``
     - 3
     - ``core_clk``, ``rx_clk``, ``tx_clk``
     - y 615.30 to 585.06
     - 15.12
   * - West, Metal3
     - ``resets``
     - 3
     - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``
     - y 569.94 to 540.12
     - 15.12 and 14.70
   * - West, Metal3
     - ``scan``
     - 34
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - y 525.00 to 27.72
     - 15.12, with 4 steps of 14.70

North pins are 0.20 x 0.72 um and the west pins on Metal3 are 0.72 x 0.20 um. The three clock pins are 2.00 x 0.40 um on Metal5, twice the layer's 0.20 um width, so that each clock tree is on its trunk layers from its pin.

The pin order file has one line for each pin bit, after a comment line that starts with ``#``. Each line gives the edge (``north`` or ``west``), the group and the pin, separated by spaces. The lines run west to east along the north edge and then north to south along the west edge:

::

   # side group pin, west to east on the north edge and north to south on the west edge
   north receive pcs_rx_lane0_block[0]
   north receive pcs_rx_lane1_block[0]
   ...
   west clocks core_clk

Power
-----

The block's grid ends in vertical TopMetal1 straps, which are its supply pins. The chip feeds them from horizontal TopMetal2 straps of its own, and every crossing of a chip strap with a block strap of the same net is a source.

.. list-table:: Block grid
   :header-rows: 1

   * - Layer
     - Net
     - Width (um)
     - Pitch (um)
     - Position
   * - Metal1 rails
     - VDD, VSS
     - 0.44
     - every row
     - along the rows
   * - TopMetal1 straps
     - VSS
     - 5.0
     - 75.6
     - 34 straps, centres at x = 30.08 + 75.6 k um (20 um from the core's west edge), y 10.71 to 1,928.02 um
   * - TopMetal1 straps
     - VDD
     - 5.0
     - 75.6
     - 34 straps, centres at x = 67.88 + 75.6 k um, y 11.12 to 1,928.43 um
   * - Metal5 straps
     - VDD, VSS
     - 2.0
     - 10.0
     - over the SRAM block only, to the SRAMs' Metal4 supply pins

The IR figures assume chip straps on TopMetal2 at a 75.6 um pitch, running east to west. The first VDD strap lies 37.8 um above the core's south edge (y = 49.14 um) and the first VSS strap half a pitch above it (y = 86.94 um), and the nets alternate. That gives 25 straps of each net over the block and 850 sources on each rail. If your TopMetal2 grid differs, the sources must be generated again with its pitch and offset (``make power-sources``), and the block's IR drop measured again.

.. list-table:: Power and IR drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the workload, typical corner (1.2 V)
     - 274.3 mW
     - S15
   * - Current at the 1.2 V nominal supply
     - 229 mA on each rail
     - derived from S15
   * - Mean current per source, and per chip strap of each net
     - 0.27 mA and 9.1 mA
     - derived from S15
   * - Static drop in the block, from the sources to the cells
     - 0.26% on VDD (3.1 mV), 0.23% on VSS (2.8 mV)
     - S15
   * - Left for the chip above the sources, of 3% on each rail
     - 2.74% on VDD (32.9 mV), 2.77% on VSS (33.2 mV)
     - derived from S15
   * - Worst grid current density in the block
     - 27.3% of the LEF's DC limit at 125 C, on a Metal1 rail
     - S15

The drops add, so your grid from the supply pads down to the crossings over the block must stay within the share that the table leaves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``core_clk``
     - 160 MHz (6.25 ns)
     - the chip's fabric clock, which also clocks the AHB-Lite master
   * - ``rx_clk``
     - 156.25 MHz (6.4 ns)
     - the PCS receive clock
   * - ``tx_clk``
     - 156.25 MHz (6.4 ns)
     - a clock locked to the client rate on the transmit side

Each clock port drives the input of one ``sg13g2_buf_16``, 2 um inside the block's west edge, and nothing else. The three clocks are asynchronous to each other, and every crossing between them is synchronized inside the block (*xcode specification*, Clocks, resets and crossings). The chip needs no relation between them.

``tx_clk`` must be frequency-locked to the client rate that the OPU3 demapper delivers. The lane FIFOs hold only 16 entries, so any lasting offset fills or empties them. A slow ``tx_clk`` stalls egress and holds ``line_in_ready`` low, and a fast one makes the FIFOs underflow, which is counted in ``TX_UNDERFLOWS`` and restarts the transmit lanes at the next marker. ``core_clk`` must not run below 160 MHz, because the core has only 2.4% of headroom over the receive rate (*xcode specification*, Rates).

The insertion delays below run from the clock port to the register clock pins, at each corner in a session of its own with that corner's parasitics (``flow/clock_report.tcl``, run S15). Skew is the spread between the earliest and the latest register.

.. list-table:: Insertion delay and skew at the registers (ns)
   :header-rows: 1

   * - Clock
     - Slow, mean
     - Slow, skew
     - Fast, mean
     - Fast, skew
   * - ``core_clk``
     - 3.41
     - 0.35
     - 1.30
     - 0.17
   * - ``rx_clk``
     - 3.57
     - 0.25
     - 1.33
     - 0.11
   * - ``tx_clk``
     - 1.69
     - 0.05
     - 0.69
     - 0.05

The SRAM clock pins are fed about 1.0 ns ahead of the register clock pins of their clock, because the SRAM read takes most of a core period (*xcode specification*, Memories). In run S15 their mean arrival leads the registers' by 1.27 ns on ``core_clk`` and 1.14 ns on ``rx_clk`` at the slow corner. This offset is built into the block's own trees, and the chip needs nothing for it.

Resets
------

All three resets are active low. ``core_rst_n`` is the fabric reset, asserted and released on ``core_clk`` like the reset of the AHB-Lite master, and it is timed as an AHB-Lite input. ``rx_rst_n`` and ``tx_rst_n`` can be asserted at any time and are released through a two-stage synchronizer of their own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the ports, when it is asserted alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``line_out_valid`` and ``line_in_ready`` are low during the reset. After it, ``line_in_resync`` is high until egress takes a word with ``line_in_start``, and a data phase whose address phase falls in the two cycles after the release waits with ``ahb_hreadyout`` low. The registers read their reset values. The receive and transmit sides keep their configuration and counters, and the transmit lanes start again at a marker.
   * - ``rx_rst_n``
     - 8 ``rx_clk`` cycles, with ``rx_clk`` running
     - The receive inputs are ignored. Ingress loses its alignment, the stream on ``line_out_data`` breaks, and a new stream, starting with a record block, follows once the lanes lock again.
   * - ``tx_rst_n``
     - 8 ``tx_clk`` cycles, with ``tx_clk`` running
     - The ``pcs_tx_*`` valids are low and the blocks 0 until the transmit side restarts at the next marker. Egress keeps its alignment.

At power-up, start all three clocks and hold all three resets asserted until every clock runs, then for at least its minimum length. The resets can then be released in any order, since each domain sees the others only through synchronized in-reset flags and waits for them. Every clock must run while the reset of its own domain is released. With ``CONTROL`` at its reset value both directions are enabled, so traffic flows with no register write.

Timing
------

Each port budget is the share of the clock period that the chip's logic outside the block may take, before an input arrives or after an output leaves. It is counted from the mean arrival of the port's clock at the block's registers (the first column of the insertion delay table), so the chip's clock at the registers on the other end of a port path should arrive at that time, and not at the time it reaches the block's clock pin. Every minimum delay is 0 ns.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ns)
     - Driver or load in sign-off
   * - ``pcs_rx_*``
     - ``rx_clk``
     - 2.6
     - ``sg13g2_buf_2``
   * - ``pcs_tx_*``
     - ``tx_clk``
     - 2.6
     - 10 fF
   * - ``line_out_*``, ``line_in_*``
     - ``core_clk``
     - 3.1
     - ``sg13g2_buf_2`` on inputs, 10 fF on outputs
   * - ``ahb_*``, ``core_rst_n``
     - ``core_clk``
     - 3.4
     - ``sg13g2_buf_4`` on inputs, 20 fF on outputs
   * - ``rx_rst_n``, ``tx_rst_n``
     - own clock
     - 6.4 to the synchronizer, with no hold check
     - ``sg13g2_buf_4``
   * - ``scan_*``
     - the chain's clock
     - half of the period
     - ``sg13g2_buf_4`` on inputs, 10 fF on outputs
   * - ``core_clk``, ``rx_clk``, ``tx_clk``
     -
     -
     - ``sg13g2_buf_8``

In the scan shift mode every port has half of the 40 ns shift period on its own clock. The setup uncertainty is 3% of the period and the hold uncertainty 50 ps, and the block's transition limits are 1.0 ns on data and 0.4 ns on clocks.

The Liberty models are written from the routed layout with the parasitics of their corner, one model for each mode at each corner, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional mode
     - Scan shift
     - Libraries and derates
   * - Slow, 1.08 V, 125 C
     - ``build/views/xcode_slow_1p08V_125C.lib``
     - ``build/views/xcode_shift_slow_1p08V_125C.lib``
     - the kit's slow standard cells and SRAMs, late cell derate 1.11 (5% OCV and 6% aging), early 0.95
   * - Fast, 1.32 V, -40 C
     - ``build/views/xcode_fast_1p32V_m40C.lib``
     - ``build/views/xcode_shift_fast_1p32V_m40C.lib``
     - the kit's fast standard cells and its fast SRAM models (characterized at -55 C), late derate 1.05, early 0.95

Each model is written from the constraint file of its mode without the driving cells, and with the derates of its corner. The models therefore assume no driver, and your own drivers set the transition at each input. The setup and hold arcs of the models carry the block's derates, but their clock-to-output arcs do not, so read the derate file of the corner at the chip too. Time the chip's clocks as propagated, or the model's clock tree delay is taken off the outputs.

``make views-check`` reads each model and the abstract in a chip top, one corner and mode a session, with the constraint file of the mode (without its driving cells) and the derates of the corner. It compares their port timing with the flat extracted block under the same files. The worst difference stays within 20 ps on inputs and 2% of the clock-to-output time on outputs (runs S8 and S10). On the layout of run S6 the hold arc of ``ahb_hwdata[3]`` in the shift models came out tighter than the flat block, by 37.5 ps at the slow corner and 14.7 ps at the fast one, which is on the safe side, and the check allows an input's hold up to 50 ps low for that reason. On the layouts of release 1.1 no input came out low. For sign-off, time the chip flat with the block's netlist and the SPEF of each corner, and use the models for planning and for early timing of the chip. On the block's own layout, sign-off gave a worst setup slack of +0.174 ns (functional mode, slow corner) and a worst hold slack of +0.051 ns (scan shift, fast corner), with extracted parasitics, in run S10 (+0.162 ns and +0.087 ns in run S8).

Test
----

Every flop of the block is a scan flop on one of 16 chains. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and each chain stays within one clock domain, so no chain needs a lockup latch.

.. list-table:: Scan chains in run S11 (release 1.4, spare flops included)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0
     - ``core_clk``
     - 1,354
   * - 1 to 13
     - ``core_clk``
     - 1,353
   * - 14
     - ``rx_clk``
     - 1,240
   * - 15
     - ``tx_clk``
     - 339

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks and resets
   * - Functional
     - 0
     - 0
     - Functional clocks. Every ``scan_out`` is held low.
   * - Scan shift
     - 1
     - 1 to shift, 0 to capture
     - All three clocks at 25 MHz, and all resets held high (released).

``scan_mode`` bypasses the reset synchronizers, so that the reset ports control every register in test. The longest chain shifts in 54.2 us at 25 MHz. In runs S8, S10 and S11 a pattern was shifted through all 16 chains of the routed netlist (``make scan-sim``).

Time scan shift at the chip with the shift models (``xcode_shift_slow_1p08V_125C.lib`` and ``xcode_shift_fast_1p32V_m40C.lib``) and ``xcode_shift.sdc``. In that mode the models time ``scan_in`` and ``scan_out`` of every chain on the clock of its chain, and the functional ports on their own clocks, as the tester drives them. The tester switches ``scan_en`` between shift and capture, so the shift models time it too: as an input on ``core_clk`` with the same budget as the other tester-driven inputs (half the 40 ns period, from the mean clock arrival at the registers). Its paths to the scan flops and clock gates of ``rx_clk`` and ``tx_clk``, which the tester runs in step with ``core_clk`` in shift, are bounded by one shift period from the same reference, and their hold is timed, since the crossings' hold exceptions stand in the functional mode alone. A Liberty model can't hold that bound, which ignores clock latency: the shift models give ``scan_en`` setup and hold arcs to each of the three clocks, and only those to ``core_clk`` are checked against the flat block (``make views-check``), so time the lane clocks' arcs with margin or on the flat block. The three resets are held released in scan shift, and ``scan_mode`` stays high for the whole test, so the shift models have no arcs for them. The functional models hold ``scan_en`` and ``scan_mode`` low and have no arcs for them.

The twelve SRAMs have no BIST access from outside. Their BIST inputs are tied inactive inside their wrappers, and their ``A_DLY`` and ``B_DLY`` pins are tied to 1.

Spare cells and metal-only changes
----------------------------------

From release 1.4 on the block carries 60 groups of spare cells in its base layers (1,200 cells, named ``spare_*``), spread over the core outside the SRAM block and the band under the north pins, and beside the register file and the control units. Each group holds twelve gates, an antenna diode, two scan flops with reset on the clock and scan chain of their neighbourhood, and the ties that hold their inputs. ``ID[7:0]`` is the block's revision, held by a tie cell for each bit.

A change after tape-out is made in the metal and via layers alone: the block's base layers, cell placement, pins and outline stay as they are, so your floorplan and the base masks of the chip stand. The block's own metal-only change of release 1.5 (``ALARMS``, revision 0x01) rewires Metal1 to Metal5 and Via1 to Via4 over the block; the masks from Metal1 up to Metal5 with their vias are made again, and TopVia1, TopMetal1 and everything below Metal1 are not. The change is signed off as release 1.5 (run S12), and its views, from ``make eco-signoff``, are the hand-off; ``ID`` reads 0x78430101. Release 1.6 is a new base-layer revision with release 1.5's function, so it needs every mask again; its ``ID`` also reads 0x78430101, since the revision counts changes of the function and the register map, and its views come from ``make signoff``.

Checks that stay with the chip
------------------------------

Sign-off of the block ran on its own layout, with the kit's SRAMs checked as black boxes. The DRC ran the kit's main rules without its extra rules and without its density rules, which sign-off leaves out by default. From release 1.9 the block's own check also runs the kit's main rules and its extra rules on cuts 6 um wide along every edge of the SRAMs, where release 1.8's SRAM rows, abutted top edge to top edge, broke NW.b and M2.b although sign-off's DRC passed; it found no marker there.

.. list-table::
   :header-rows: 1

   * - Check
     - On the block, run S10
     - What the chip must run
   * - DRC
     - main rules passed, with no waiver
     - the density rules with fill on the merged chip, and the kit's extra rules
   * - Antennas
     - no violation, with diodes inside the block
     - the antenna check across the boundary, with the chip's wires to the block's pins (the LEF gives each pin's gate area and ratios)
   * - Timing
     - setup and hold met in both modes at the slow, typical and fast corners
     - flat timing of the chip with the block's netlist and SPEF, including the port paths of the budgets above
   * - IR drop
     - the block from the TopMetal2 crossings (see Power)
     - the chip grid above the crossings, within the share left on each rail
   * - LVS
     - passed
     - LVS of the chip with the block's netlist
