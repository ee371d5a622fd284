Run T4: a clock tree built for the trunk rule
============================================

The first three attempts at the trunk rule (*Runs R3 to R7: the trunk rule, class by class*) kept the tree that the tree builder chose and reworked its routes afterwards. Run T4 is the fourth attempt, and it starts from the tree. The clock tree stage now takes its masters from the cell LEF, ``scripts/trunk_masters.py``, which keeps a master at the tree levels only where its input and output stacks can stand at least three Metal4 tracks apart (``sg13g2_buf_4``, ``_8`` and ``_16``, ``sg13g2_inv_4``, ``_8`` and ``_16``, and the clock gate). The trunk stage plans the access point of every pin that the router jogged: a track over the pin on which a Via1 pad fits, the trunk wire's own track where the pin has one, two tracks from the cell's other stack and from the stacks in the neighbouring rows, and 0.42 um from the Metal4 of every other trunk net.

Causes found on the way
-----------------------

The split of release 1.0's 2,597 pieces by their nearest pin showed that 945 lay at the inputs of ``sg13g2_inv_2`` and ``sg13g2_inv_4`` leaf drivers, whose Via1 stood in the middle of the pin, off the track of the trunk wire. The old restacking put the stack on that Via1 and joined it to the trunk by a short Metal4 piece across the track, which the last route jogged again.

Two faults of the trunk stage's own geometry made the router reroute trunk nets that were in fact clean. A stack's new Metal4 join overlapped the old trunk wire, and a tapered piece taken to full width lay over its neighbour, which the router reported as 291 overlaps. Where a stack moved, the old wire still ran past it to the removed via, and the router reported 151 dead ends. A stack standing directly under its Metal5 via also lacked the minimum area on Metal4. The stage now joins collinear pieces of a net into one wire, ends each wire at the last via or wire that it serves, and covers every stack's top via with 0.40 x 0.40 um of Metal4. On the routed layout of release 1.0 this took the violations that the rework leaves for the router from 2,899 to 2,204, all of them now real conflicts between a stack or a widened piece and another net.

The held copies of the trunks are wider than the trunks by the rule's extra spacing, so the router also reports spacing faults among trunk nets alone while they are held (611 of them in T4). These go once the trunks are released. The stage used to keep the router's own access near every such fault in the next round. It now keeps accesses only near faults that involve another net. The violation reader also missed every fault of the check reports, whose boxes are written with spaces, and now reads both forms.

Rounds
------

Each round after the first restarts from the routed layout with the accesses near the last violations kept as the router made them. In T4 this undid most of the first round.

.. list-table:: Trunk report of T4's routed layout through the trunk stage
   :header-rows: 1

   * - Trial
     - Jogs
     - Other wire off the layers
     - Narrow
     - Total
     - Router violations left for the last route
   * - three rounds (the stage as committed before T4)
     - 905
     - 411
     - 51
     - 1,367
     - 37
   * - first round alone, before the last route
     - 13
     - 3
     - 0
     - 16
     - 244
   * - one round, then the last route
     - 515
     - 129
     - 50
     - 694
     - 0
   * - one round, accesses without a clear track left as routed
     - 564
     - 216
     - 49
     - 829
     - 0
   * - one round, then a route with only the trunks at the violations released
     - 699
     - 372
     - 69
     - 1,140
     - 0

After its first round the rework is nearly clean (16 pieces), but 244 violations remain, 179 of them between two trunk nets. The last route clears them by rerouting the nets involved, and puts jogs back at 694 - 16 pieces. Releasing only the nets at the violations made the router reroute them at more places, not fewer. A second pass of the whole stage, started from its own finished layout, took the total from 694 to 623. It was not kept, since each pass costs two more detailed routes of the block for a tenth fewer pieces with the same cause. The stage now runs one round (``TRUNK_ROUNDS = 1``).

Run T4P: padding and port buffers
---------------------------------

The review of the clock plan (*xcode design review*, K5) showed that a clock port drives no diffusion, and the routed layout of T4 indeed had antenna diodes on the ``core_clk`` and ``rx_clk`` port nets, each a trunk pin with a stack of its own. Each port now drives a ``sg13g2_buf_16`` 2 um inside the core, and no diode is left on a trunk net. Run T4P also gives every cell on a trunk net two free sites on each side. The padding did not change the number of accesses without a clear track (228 without it, 239 with it), because most of them are blocked by another trunk's wire rather than by a neighbour's stack, but with it the global route stayed within its limit (17 gcells over capacity, against 22 without the padding and with the port buffers).

.. list-table:: Release 1.0 against run T4P (flow figures, slow corner unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.0 (S6)
     - T4P
   * - Trunk nets, cell pins on them
     - 1,432, 5,801
     - 1,337, 5,558
   * - Pin stacks within the rule
     - 4,914
     - 5,409
   * - Pieces off the rule: jogs, other wire off the layers, narrow
     - 1,782, 758, 57 (2,597)
     - 573, 132, 43 (748)
   * - ``core_clk`` registers: insertion (mean), skew, slow and fast
     - 3.318, 0.599; fast not recorded in the record
     - 3.010, 0.743; 1.295, 0.559
   * - ``rx_clk`` and ``tx_clk`` skew, slow
     - 0.141, 0.083
     - 0.191, 0.060
   * - Hold buffers
     - 1,680
     - 3,641
   * - Setup and hold after the ECO
     - +0.144, +0.089 (sign-off)
     - +0.032, +0.076 (flow)

Run T4S: stacks drawn before routing
------------------------------------

The review's first finding (*xcode design review*, K1) was that access points planned after routing come too late: the router has by then run other trunks past the pins, so 228 accesses in T4 found no clear track. The route stage now draws the stacks first (``scripts/trunk_prestack.py``). On the clock tree layout of T4P it planned 5,548 stacks. 114 cells moved by up to four sites to find a clear track, and 10 pins of clock gates and buffers found none. The cells on the trunk nets are then fixed in place, so that the legalization after the route stage's repairs leaves the stacks on their pins.

The router connects to the stacks, but at about 500 pins it also makes an access of its own beside the stack, and the trunk stage moves those to the stack again. Before the trunk stage the routed layout had 5,050 stacks within the rule. After the trunk stage's single round the rework left only 6 pieces off the rule, but also 123 router violations for the last route. 60 of them are spacings between widened trunk pieces on Metal5 and the supply grid, where the router had tapered the trunk to pass a via stack of the grid, 24 are read by the router as off its grid at widened taper patches, and the rest lie between two trunk nets or between a trunk and another net. The last route clears them and jogs and tapers the trunks there again.

Two trials on T4S's routed layout did not lower the final figure. Moving the router's own accesses beside a drawn stack onto the stack in the same pass gave 256 pieces against 260. Dropping the taper patches and ending widened pieces at the tapered ends left 1,161 violations (1,084 of minimum area) and was dropped at once.

.. list-table:: Runs T4P and T4S, finished layouts (flow figures)
   :header-rows: 1

   * - Figure
     - T4P
     - T4S
   * - Pin stacks within the rule, of the cell pins on trunk nets
     - 5,409 of 5,558
     - 5,513 of 5,558
   * - Pieces off the rule: jogs, other wire off the layers, narrow
     - 573, 132, 43 (748)
     - 187, 22, 38 (247)
   * - ``core_clk`` register skew, slow and fast
     - 0.743, 0.559
     - 0.645, 0.514
   * - ``rx_clk`` and ``tx_clk`` register skew, slow
     - 0.191, 0.060
     - 0.109, 0.050
   * - Hold buffers
     - 3,641
     - 2,370
   * - Setup (slow) and hold (fast) after the ECO
     - +0.032, +0.076
     - +0.163, +0.087

Run T4R: a second round
-----------------------

With the stacks drawn before routing, the multi-round scheme that failed in T4 pays again. Each round after the first starts from the routed layout and keeps the accesses and pieces near the violations that the earlier rounds left as the router made them, which with the stacks in place are few. On T4S's routed layout a second round cut the violations left for the last route from 123 to 78, and a third changed nothing (77). The stage now runs two rounds.

.. list-table:: Trunk stage rounds on the routed layout of T4S (flow figures after the stage)
   :header-rows: 1

   * - Rounds
     - Violations left for the last route
     - Jogs
     - Other wire off the layers
     - Narrow
     - Total
   * - one (T4S)
     - 123
     - 187
     - 22
     - 51
     - 260
   * - two (T4R)
     - 78
     - 133
     - 29
     - 29
     - 191
   * - three
     - 77
     - 134
     - 28
     - 30
     - 192

On the finished layout of T4R the report lists 191 pieces (133 jogs, 29 other pieces, 29 narrow), and 5,515 of 5,558 trunk pins stand on stacks. The skew of ``core_clk`` fell to 0.559 ns at the slow corner and 0.463 ns at the fast one, and the hold buffers to 2,097, with setup at +0.162 ns and hold at +0.087 ns after the ECO. Of the 78 violations that the second round leaves, 33 are Metal5 pieces of one trunk that overlap where a kept router shape meets a joined wire, and 8 are spacings to the supply grid.

Skew
----

The skew of ``core_clk`` did not fall. At the clock tree stage, on the placement estimate, the register arrivals spread over 0.13 ns (2.589 to 2.719 ns). Routed and extracted they spread over 0.74 ns, and the latest 1% are registers of ``u_crossbar`` behind ``u_transport_gate``, with some of ``u_deskew_lane3``. These registers stand in the SRAM channels and along the block's north edge, between x 1,057 and 1,840 um, while the gate stands north of the block. The trunks that reach them cannot cross the SRAM rows, which block Metal4 and carry Metal5 straps, so they run round the ends of the block, a detour that the placement estimate does not see. On one such branch the nets behind the gate carry 0.60 and 0.29 pF. Release 1.0 had the same late branch (``u_crossbar`` and ``u_deskew_lane3`` hold the latest 300 registers there too). The wider skew brings hold paths such as ``u_deskew_lane3.low_q[18]`` to ``u_crossbar.transport_blocks_q[218]``, which got two delay cells, and the hold buffers doubled.

A trial balanced the trees on global routes in the clock tree stage, with ``repair_clock_tree``. The global-route estimate spread the arrivals over 1.62 ns for ``core_clk`` and 1.40 ns for ``rx_clk``, far more than the routed layout shows, and the repair changed nothing (1.653 ns after it), so it was not kept. Feeding the channel registers the way the SRAM clock pins are fed, from taps that enter each channel at its nearer end, is the fix that the data flow suggests, and it stays open.

Not done
--------

The trunk cells are still placed by the tree builder, which puts them at the centre of their loads, and the trunk wires are routed by the router to the stacks that the route stage draws. Routing the trunk wires by script as fixed wiring before the signal route was not built, and the last route of the trunk stage still reroutes the trunks wherever a router violation is left. The leaf clusters keep the libraries' fanout limit of 8, which already sets the number of leaf drivers (2,552 at least for 20,402 flops).
