Runs R3 to R7: the trunk rule, class by class
=============================================

The requirements put the clock trunks on Metal4 and Metal5 at double width and spacing, and ask for a trunk report with no segment off that rule. The report of run S2 listed 7,438 segments, most of them short pieces at buffer pins. The rule is now written as the *xcode specification* states it under Clock and power structure: the via stack from a trunk wire down to a cell pin belongs to the pin, with landings no larger than the technology LEF calls for (0.70 x 0.29 um on Metal1, 0.72 x 0.38 um on Metal2 and Metal3), and every other wire of a trunk net is held to the rule. Read that way, the layout of S2 has 10,736 pieces off the rule, because a short stub between two vias on different points now counts as a jog.

Causes
------

The routed database of run R3 showed four causes.

* Tapers. The router narrows every double-width wire to the default width for about 1 to 1.5 um next to each pin (``TAPER`` in the DEF). Its setting to turn this off is documented as not kept. That gave 2,309 narrow pieces on Metal4, and the ports too: the clock ports, now on Metal5 at 0.40 um, were left through a 0.20 um piece.
* Access points off the track grid. Many Via1 cuts stand in the middle of a small input pin, off the 0.48 um grid (``clknet_3_0__f_u_descrambler__0002_`` at x 1,509.205 um), while the trunk wire runs on a track, so Metal2 or Metal3 bridges the two.
* Pins next to pins. Both pins of a clock buffer carry a trunk net, so two stacks with double spacing compete for the same tracks, and the router moves one of them a track aside (0.48 um on Metal3 or 0.42 um on Metal2).
* Detours. Where the trunk layers are taken, the router drops to Metal3 for a stretch (69 um on ``u_ram_B_CLK_repeater2_net`` in S2, beside the SRAM pin band).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Jogs
     - Other wire off the layers
     - Narrow
     - Total
   * - S2 layout
     - none (the rule as now written)
     - 6,912
     - 2,140
     - 1,684
     - 10,736
   * - R3
     - clock ports on Metal5 at the trunk width
     - 7,090
     - 2,269
     - 2,309
     - 11,668
   * - R4, route stage
     - attempt 1: the trunk nets held to Metal4 and Metal5 for the router and routed first
     - 3,600
     - 2,051
     - 3,182
     - 8,833
   * - R4
     - attempt 2: every tapered piece widened to the rule after routing, then one route to clear what that breaks (65 router violations)
     - 3,731
     - 2,081
     - 102
     - 5,914
   * - R7, S6
     - attempt 3: pin accesses restacked by script and the trunks held while the other nets make way (see below)
     - 1,782
     - 758
     - 57
     - 2,597

Four route-stage trials beside attempt 1 changed nothing that mattered and were dropped: two free sites on each side of every cell on a trunk net (8,811), the trunks on Metal5 alone (12,145, with a worse setup slack of -0.39 ns after routing), wires allowed off the tracks (8,836) and routing without timing (8,752). Since spacing out the cells and freeing the tracks did not help, the jogs come from how the router picks its pin accesses, not from crowding.

Attempt 3 works on the routed DEF in a stage of its own (``make trunk``), which finds the trunk nets by their rule:

1. ``scripts/trunk_stack.py`` replaces each pin access whose vias stand on more than one point by a straight stack on the point of its Via1, with landing patches of the minimum area, and joins it to the trunk wire with a full-width Metal4 wire.
2. ``scripts/trunk_widen.py`` takes every tapered Metal4 and Metal5 piece to full width.
3. ``scripts/trunk_hold.py`` turns the trunk nets into special wiring, widened on Metal4 and Metal5 by the extra spacing of the rule, so that the router moves the other nets out of their way and leaves the trunks as they are.
4. After the route, the trunks are released and checked. The accesses near any violation, held or released, keep the router's own shape in the next round. Three rounds are run.
5. The trunks are released and routed, the pieces that this tapers are widened again, and a last route clears what that breaks.

In R7, with the trunks held, the first round left 1,637 router violations and 997 once released. The second and third rounds left 762 and 304, and the last two routes cleared them (304 with the trunks released, then 45 after the second widening), with no router violation left. 4,914 of the 5,801 cell pins on trunk nets now stand on a straight stack, against 2,895 of 5,697 on the layout of S2. The trunk stage took about 12 minutes on 12 threads. Timing was met before and after it: setup +0.143 ns, and the hold misses that the moved signal wires brought (-0.008 ns at the fast corner) were mended by the ECO that follows. The release run S6 rebuilt the same layout from a clean checkout, byte for byte up to the trunk stage, and its report is in ``runs/reports/s6_trunk_excerpt.txt``.

Best figure and cause
---------------------

Neither the widening nor the restacking can be kept where two stacks with the rule's spacing do not fit side by side, and there the last route puts the router's jogs and tapers back. The best figure of these three attempts and its cause stood in ``signoff/pending`` and the README. The closing statement of this record, that the kit offers no cell whose input and output pins lie a double-width pitch apart, was wrong. The kit's cell LEF gives ``sg13g2_buf_8`` an input at 0.57 to 1.51 um and output fingers from 2.20 to 5.95 um, ``sg13g2_buf_16`` an input at 10.26 to 11.44 um and an output from 0.77 to 8.17 um, ``sg13g2_inv_8``, ``sg13g2_inv_16`` and the clock gate ``sg13g2_slgcp_1`` (clock at 5.58 to 5.89 um, gated clock at 7.45 to 7.84 um) likewise, and on these two stacks fit at least three Metal4 tracks apart. The tree of release 1.0 mixed cells of both kinds at its trunk levels and left the access points to the router. The split of the 2,597 pieces of run S6 by the nearest cell pin also shows that 945 of them lie at the inputs of ``sg13g2_inv_2`` and ``sg13g2_inv_4`` leaf drivers, which carry one stack only: their Via1 stood in the middle of the pin, off the track of the trunk wire. The fourth attempt, run T4 (*Run T4: a clock tree built for the trunk rule*), builds the trees from the masters that the rule allows and plans every access point on a track.
