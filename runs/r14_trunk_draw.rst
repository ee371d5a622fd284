Runs B1 and D1: trunk wiring drawn by script
============================================

Release 1.1 left 191 pieces of the clock trunks off the rule, because the router routes the trunk wires to the drawn pin stacks and then jogs and tapers them wherever it clears a violation. This attempt, the fifth, draws the trunk wiring itself on the trunk tracks before any signal net is routed, so that the router is never asked to route a trunk. The plan is the specification's *Trunk route plan*. The drawing is ``scripts/trunk_draw.py``, and ``make trunk-draw`` runs it with the pin stacks and checks the drawn trunks on their own.

Run B1: the committed flow rebuilt
----------------------------------

``make finish`` from an empty build folder at commit 06b3bde (the flow of release 1.1) rebuilt the layout of run S8: the same slack at every scene (setup +0.162 ns in the functional mode at the slow corner, hold +0.087 ns at the fast one) and the same trunk report, 191 pieces off the rule (133 jogs, 29 off layers, 29 narrow) with 5,515 of 5,558 trunk pins on stacks. Its clock tree layout is the input of every trial below. Sign-off was not run on it.

Run D1: drawing on the clock tree's layout
------------------------------------------

The clock tree's layout has 1,337 trunk nets with 2 to 8 pins each, the three clock port nets among them, and the pin stacks leave 10 cell pins without a stack (no clear track over the pin). The supply grid puts 78,524 shapes on Metal4 and Metal5, which take their nodes before any trunk is drawn.

=====  ================================================  ==============  ================  ===============  ==========
Trial  Search                                            Nets drawn      Time              Wiring faults    Violations
=====  ================================================  ==============  ================  ===============  ==========
D1a    ties go to the nearer node                        1,330 of 1,337  26 min            not checked      not checked
D1b    ties go to the node further along the path        1,325 of 1,337  about 3 min       628              766
D1c    D1b, own pieces kept apart, wires end at anchors  1,314 of 1,337  about 15 min      299              403      
D1d    D1c with windows up to 1,200 tracks               1,325 of 1,337  about 40 min      135              239      
=====  ================================================  ==============  ================  ===============  ==========

D1a was correct but slow: with every node between two stacks at the same estimate, the search opened most of the rectangle between them. D1b breaks ties toward the node that has come further, and the search then runs along the path.

The checks of D1b, on the trunk nets alone::

   [INFO DRT-9905] check_wiring: 628 faults.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing        0      0      0    134      4
   Open                53     41     41    493      0
   Violations left: 616 DeadEnd, 134 Metal Spacing on Metal4, 12 Open, 4 Metal Spacing on Metal5.

They gave three causes. The 616 dead ends are the first stack of each net: its tree started at the node next to the stack, up to 0.21 um past the stack's point, and the router reads the wire's end past the stack as a dead end. The 138 spacing violations lie between two pieces of one net on neighbouring tracks, 0.08 um apart, where a branch ran beside the net's own stack or wire. The 12 opens are the nets that were not drawn: 10 have a cell pin without a stack, and for 2 the search found no clear path within 250 tracks of the net. D1c ends every wire at its last stack, via or port node, bars a node beside the net's own metal across its track, and bars a node that meets the tree end on anywhere but where the path leaves it, which would close a ring.

D1c cleared the dead ends of the drawn nets and a quarter of the spacing violations, but its rules left 13 nets without a clear path, against 2 before::

   trunk draw: 1314 of 1337 trunk nets drawn, Metal4 168449 um, Metal5 195188 um, 7093 vias
   trunk draw:    10 nets missed: a cell pin without a stack
   trunk draw:    13 nets missed: no clear path on the trunk tracks
   Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing        0      0      0    103      1
   Open               115     92     92      0      0
   Trunk draw: 299 wiring faults, 403 router violations on the drawn trunks

All 276 dead ends left are now the Metal1 to Metal3 landings of the stacks of the 23 nets that were not drawn, and the 23 opens are those nets. The 104 spacing violations still lie between two pieces of one net on neighbouring Metal4 tracks, 0.08 um apart over a length of 0.40 um, the size of a stack's patch. Their cause was not found. The 13 nets without a path are long nets of ``u_crossbar``, ``u_assembly`` and the upper levels of ``core_clk`` and ``tx_clk``, whose stacks stand in crowded rows of the channel mouths and the north band. Most of D1c's time goes to the last 137 nets, the longest ones, whose failed searches open wide windows.

D1d is ``make trunk-draw`` as committed, run end to end, which also searches a window of 1,200 tracks around a net before it gives up (D1c stopped at 250). Only 2 nets were then left without a path, but the wide searches took the drawing to about 40 minutes::

   trunk draw: 1325 of 1337 trunk nets drawn, Metal4 173467 um, Metal5 207300 um, 7193 vias
   trunk draw:    10 nets missed: a cell pin without a stack
   trunk draw:     2 nets missed: no clear path on the trunk tracks
   Trunk draw: 135 wiring faults, 239 router violations on the drawn trunks
   trunk draw: nets missed, see build/trunk_draw/reports/trunk_draw.txt

The 104 spacing violations between pieces of one net are unchanged from D1c, and the rest are the opens and stack landings of the 12 nets not drawn.

The drawn trunks are therefore not clean, and the check of ``make trunk-draw`` fails on them, as it must. The next steps are to find the cause of the remaining spacing violations, to give the nets without a path a wider search or an order that draws them before their neighbours, and to give the 10 pins without a stack a clear track in the stack planning.

What was not run
----------------

The drawn trunks are not yet a stage of the flow. No signal route, repair, ECO, sign-off or trunk report ran on a layout with drawn trunks, so there is no release 1.2 and none of its before-and-after figures. The tree cells were not moved onto spines, and the channel registers of ``core_clk`` were not given taps at the channel ends, so the skew of release 1.1 (0.56 ns) stands.
