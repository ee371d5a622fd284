Release 1.9: SRAM rows apart, and the clock path slew limit
============================================================

Release 1.8 (691e835, run S16) was built again from a clean checkout and had faults that sign-off did not show:

* The kit's main DRC deck broke NW.b and M2.b where the SRAM rows of lanes 0 and 1, and of lanes 2 and 3, stood top edge to top edge, at (548.54, 248.31), (1250.90, 248.31) and (1953.73, 682.25) um among others.
* Three clock pins were over the constraints' clock path slew limit of 0.4 ns at the slow corner in both modes: ``u_deskew_lane3.u_sram_low.u_ram_B_CLK_repeater1/A`` (0.424 ns), ``clkbuf_0_core_clk/A`` (0.420 ns) and ``u_deskew_lane0.u_sram_high.u_ram_B_CLK_repeater1/A`` (0.405 ns).

Sign-off's ``drc`` check passed that GDS, and its ``slew`` items counted 0 pins over, since they do not read the clock path limit of the constraints. Release 1.9 mends both in a new layout and adds two checks of the project's own that stand in for what sign-off did not show. The RTL, the register map and ``ID[7:0]`` (0x01) are unchanged.

Release 1.8 rebuilt
-------------------

``make finish`` on 5958076 rebuilt release 1.8's layout (run R18, 8 threads), whose finish stage reports the same violators as above::

   u_deskew_lane3.u_sram_low.u_ram_B_CLK_repeater1/A    0.400    0.424   -0.024 (VIOLATED)
   clkbuf_0_core_clk/A                     0.400    0.420   -0.020 (VIOLATED)
   u_deskew_lane0.u_sram_high.u_ram_B_CLK_repeater1/A    0.400    0.405   -0.005 (VIOLATED)

All three hang on one net, ``core_clk_root_delay_net55605``, driven by the last buffer of the root delay chain, a ``sg13g2_buf_4`` at the ``core_clk`` port on the west edge, 0.208 pF of wire to the root buffer at (562, 835) and two SRAM tap repeaters at (533, 476) and (845, 858). With the routed parasitics kept, a ``sg13g2_buf_8`` in its place gave 0.269, 0.264 and 0.241 ns at the three pins, and a ``sg13g2_buf_16`` 0.212, 0.206 and 0.179 ns.

The SRAM macros are 136.97 um high, and the kit's layout of both sizes has NWell up to its top edge and Metal2 0.03 um inside it (measured on the kit's GDS by layer). The rows of lanes 0 and 1 (R0 and MX) met at y 248.31 and those of lanes 2 and 3 at 682.25, so their NWells stood 0.01 um apart and their Metal2 shapes 0.06 um apart along the whole seam. ``make drc-cuts`` (below) on R18's GDS found 5,268 markers away from the cuts' borders, all on the two seams:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - First places (um)
   * - M2.b, Metal2 space 0.21 um
     - 5,228
     - (548.560, 248.310), (548.560, 682.250)
   * - NW.b, NWell space of one net 0.62 um
     - 32
     - (548.540, 248.310), (548.540, 682.250), (834.090, 248.310)
   * - NW.b1, PWell between NWells of different nets 1.8 um
     - 8
     - (548.540, 248.310), (1250.980, 248.310)

No marker stood along the vertical seams between the macros of a row, nor along the rows' outer edges, where the cuts hold the routes to the pins and the cells beyond the halo.

Changes
-------

* **Floorplan.** The rows of lanes 1 and 3 stand 2 um above the rows below them (``sram_row_gaps`` 100, 2, 160, 2 um), so the block is 811.88 um high instead of 807.88 um and the channels keep their widths. 2 um clears NW.b1's 1.8 um as well as NW.b and M2.b. The clock tree stage's channel finder joins rows whose gap is narrower than the halo on both sides, since such a gap holds no cell row.
* **Root delay chain.** The buffer of the chain next to the tree is a ``sg13g2_buf_8`` (``root_drive_buffer``), the others stay ``sg13g2_buf_4``.
* **Pin stacks.** The stage that moves cells for a clear Metal4 track leaves every cell wholly inside or wholly outside each placement blockage (see M10).
* **Crossing taps.** The crossing taps, which hung a channel's registers on a buffer at the channel's nearer end when their tree net came across an SRAM row, now also take tree cells (see M11).

Layout runs
-----------

Each run was ``make finish`` on 8 threads from the sources named.

**M10** (the floorplan and the root buffer): the clock tree stage met setup (+0.086 ns, hold +0.162 ns); ``core_clk`` needed one delay buffer behind its port and ``rx_clk`` seven. The route stage stopped at its placement check: ``In_rows_failures`` at ``u_deskew_lane3.u_sram_side.u_ram_B_CLK_repeater1``. The clock tree stage had left that repeater at x 533.28 um, and the pin stack stage moved it one site west to 532.80 um, across the east edge of the strip of lower density west of the SRAM block (x 533.15 um). Moved back to 533.28 um in a copy of the route stage's database, the check had no ``In_rows`` fault, and at 532.80, 532.32 and 531.84 um it had one, so the placer's check counts a cell that stands across a placement blockage's edge as outside the rows. The pin stack stage now keeps its moves off such edges, and moved that repeater east to 534.72 um instead.

**M11** (with the pin stack change): global route 5 gcells over capacity, setup +0.010 ns after its repair, and the ECO stage closed at setup +0.052 ns and hold +0.092 ns with 0 router violations. The three root pins were now within the limit, but the finish stage reported one new pin over the limit in ``func_slow`` and ``shift_slow``::

   clkbuf_5_10__f_core_clk/A               0.400    0.511   -0.111 (VIOLATED)

Its net ``clknet_4_1_0_core_clk`` ran from a ``sg13g2_buf_16`` at (1584, 87) in the south channel to four buffers in that channel and one at (1592, 423) in the middle channel, with 0.421 pF of wire, since the wire to the middle channel runs round the block's end. The tree builder put that buffer at the centre of its loads in the middle channel. The crossing taps covered only registers across an SRAM row, and R18's layout had 14 such tree cells, none of them over the limit. The crossing taps now take tree cells too.

**M12** (with the crossing taps for tree cells): 8 crossing taps, against one in M11. The clock tree stage met setup (+0.031 ns, hold +0.126 ns), global route left 8 gcells over capacity with setup +0.054 ns and hold +0.076 ns after its repair, the route stage ended at setup -0.186 ns, and the ECO stage closed in one round at setup +0.040 ns and hold +0.092 ns, with 0 router violations and 0 unrouted nets. ``make design-rules`` found no pin over its slew, capacitance or fanout limit in any of the four scenes, ``make drc-cuts`` found no marker along the edges of the 12 macros, and ``make check-floorplan`` passed with the block at 1825.61 x 811.88 um. The trunk report lists one narrow piece, the router's Metal5 patch of 0.50 x 0.20 um at the ``core_clk`` port; ``make trunk-kept`` found the finished trunks equal to the drawn ones but for it. M12 was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (release 1.8)
     - M12 (release 1.9)
   * - Setup, hold (flow, finished)
     - +0.031, +0.091 ns
     - +0.040, +0.092 ns
   * - Pins over a slew, capacitance or fanout limit
     - 3
     - 0
   * - DRC markers along the SRAMs' edges
     - 5,268
     - 0
   * - ``core_clk`` skew and latest register, slow corner
     - 0.457 ns, 3.759 ns
     - 0.536 ns, 3.097 ns
   * - ``rx_clk`` and ``tx_clk`` skew, slow corner
     - 0.171 and 0.065 ns
     - 0.304 and 0.084 ns
   * - Hold buffers (clock tree, route, ECO stages)
     - 3,799 (703, 2,309, 787)
     - 3,246 (245, 1,796, 1,205)
   * - Global route
     - 6 gcells over
     - 8 gcells over

The skew of ``rx_clk`` widened from 0.171 to 0.304 ns: its arrivals run from 2.871 to 3.176 ns at the slow corner. One of the eight crossing taps stands on ``rx_clk``, in front of three tree cells in the south channel, and the tree below them was not balanced again after the tap went in; whether the tap accounts for the whole rise was not analysed. The latest ``core_clk`` register came 0.66 ns earlier and the hold buffers fell by 553, for causes that were not analysed either.

The checks
----------

``make design-rules`` (``scripts/check_design_rules.py``) reads the violators that the finish stage now writes for each scene (``reports/design_rules_SCENE.rpt``, with a closing line) and fails on any pin over its limit, on a missing or cut report and on any line that it cannot read. Its self-test, ``make design-rules-selftest``, reports the finished layout again with the clock path limit lowered to 0.2 ns; on M12 the check failed there with 214 pins over in the four scenes, as it must. On R18's reports it failed with the three pins above.

``make drc-cuts`` (``scripts/drc_cuts.py``) finds the SRAM instances in the merged GDS, cuts it 6 um wide along every horizontal and vertical edge line of the macros, each cut 5 um longer than the block at both ends (10 cuts on the block), writes each cut flat, and runs the kit's main deck (``ihp-sg13g2.drc``, all main tables) and its extra rules (``sg13g2_maximal.drc``) on it, unchanged, each in a KLayout session of one thread. The density rules are not run, since they belong to the filled chip. A cut ends in the middle of shapes, so a marker within 0.3 um of a cut's border is counted apart and not judged; every other marker fails the check, and so does a session that stops, a missing report or a log without the deck's closing line. It takes about 2 minutes on 6 threads. Its self-test, ``make drc-cuts-selftest``, places two of the kit's ``RM_IHPSG13_2P_256x16_c2_bm_bist`` top edge to top edge and requires the check to fail with NW.b and M2.b (it found 530 M2.b, 4 NW.b and 2 NW.b1 markers), and the same pair 2 um apart to pass. It covers only the SRAMs' edges, where the faults stood; the extra rules over the rest of the block were not run.

The first ``.ci/run`` on a clean clone of 8e4610e rebuilt M12's layout (the finished DEF equal to M12's byte for byte) and passed the nine fault and survivor tests on its routed netlist, but stopped at ``make faults-netlist-selftest``: the late lock test passed on the complemented copy of the equivalence self-test, where it must fail. That copy complements the gate at the D input of the flop behind the first control output that offers one. On release 1.9's netlist the gate behind ``line_out_valid`` is a ``sg13g2_nand2b_1``, which has no complement in the edit's table, so the copy changed ``line_in_ready``, which the late lock test does not read. The edit now walks the flop's input cone breadth first, short of any flop, to the nearest gate with a complement: an inverter two gates ahead of ``u_ingress_gearbox.out_valid_q``. On that copy the equivalence self-test found a difference, the latency self-test failed the copy and the late lock test failed it (every lane up at once, no start word), as each must.

The second ``.ci/run``, on a clean clone of c70db54, passed every target up to the metal-only test change, the two new checks among them, and stopped at ``make ci-eco``. The change stage named the tie cell ``u_regs.select_q[18]$_DFF_P__42767``, which the layout named after a register, as that register, since it took off everything from a name's first ``$``; it now takes off only a synthesis register suffix. The stage then put revision bit 0's load on bit 1's own revision tie, the nearest low tie, and bit 1's move took that load back to a high tie with its own, so ``ID[0]`` kept its old value, and the change's equivalence check found ``ahb_hrdata[0]`` different. The stage now finds every bit's tie and loads before any load moves and gives no load to a revision tie. ``make ci-eco`` then passed on M12: ``frozen`` passed, the change's netlist proved equal to its RTL, and its slack and routes stand.

The third ``.ci/run``, on a clean clone of 9210d20 with an empty ``HOME``, passed in 46 minutes (2,742 s), and its finished DEF equals M12's byte for byte.

Not run or not checked: the kit's extra rules over the whole block; a layout at ``COMPACT_BLOCKS`` = 8; the held testbench at ``COMPACT_BLOCKS`` = 8 (its ``ALARMS[3]`` timing test fails there, as on releases 1.6 to 1.8).
