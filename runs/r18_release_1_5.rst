Release 1.5: ALARMS as a metal-only change on release 1.4
=========================================================

Release 1.5 adds the latched alarm register ``ALARMS`` at 0x054 and advances the revision in ``ID[7:0]`` to 0x01 (*xcode interface*, Registers), made on release 1.4's finished layout in the metal and via layers alone (*xcode specification*, Spare cells and metal-only changes). ``rtl/`` stays at release 1.4; the change of the RTL, the reference model and the testbench is ``eco/alarms/change.patch``, and its logic in spare masters is ``eco/alarms/gates.tcl``. This record covers the change's tests, the trials of the ECO stage (E1a to E1n), the change's record run (W1) and its release run (S12).

Tests of the change
-------------------

The testbench of the patched sources checks ``ALARMS`` and the new ``ID`` in seven of its twelve runs (*xcode testbench*): the reset value, each bit set with its counter by its real event, holding, clearing each bit alone, writes of 0 and to the neighbours, a read in the data phase right after a clearing write, the core reset clearing it, a receive reset in mid-traffic setting bit 0 and keeping the others, a transmit reset keeping it, an access in the first cycle after each reset ends, and a clearing write placed one cycle before, on and after its event's cycle (set wins). ``ALARMS[2]`` (deskew parity error) can only be checked to stay 0 with its count, since no input at the ports makes a deskew buffer return other data than was written.

.. list-table::
   :header-rows: 1

   * - Check, on the patched sources
     - Result
   * - ``python3 model/test_model.py``
     - 28 tests passed, 9 of them on the register rules
   * - ``signoff run --only design,bench``
     - PASS, 17 of 17 items; all twelve runs in 12.5 s
   * - ``signoff run --only coverage,mutants``
     - PASS; lines 99.48%, branches 99.16%; 28 of 30 and 19 of 20 mutants caught, no mutant of the draw inside the new logic
   * - a sweep of every inverted or stuck bit of the new logic, all twelve runs each
     - 96 of 106 caught; the 10 survivors are all on ``ALARMS[2]``, which shows only after a parity error
   * - the bench on a copy that clears on a written 0, and on one where a clear beats an event
     - FAIL, 10 of 17 and 16 of 17 items, as they must

ECO stage trials
----------------

Each trial ran ``make eco-finish`` on the finished layout of T5d or of S11 (the same placement); each found one cause, and the stage or the gate list changed for the next.

.. list-table::
   :header-rows: 1

   * - Trials
     - What stopped or failed
     - Change
   * - E1a
     - only one of the eight revision tie cells was left, with six loads
     - the revision's ties are kept from placement on (release 1.4)
   * - E1b
     - the three spare flops nearest to ``u_regs`` were on ``rx_clk`` and ``tx_clk``; paths from the AHB-Lite inputs to them failed by 20 ns in scan shift
     - a flop of the gate list names its clock, and only spare flops whose clock pin comes from that port are taken
   * - E1c
     - "every copy drives 8 loads": the core reset's nets are all full
     - a free spare buffer takes over one load of the nearest full copy and gives a new copy
   * - E1d
     - no access point for three spare pins, which held wiring of other nets covered
     - nets whose wiring on Metal1 and Metal2 stands within 0.3 um of a used spare's pin are routed again too
   * - E1e
     - 20 antenna violations and 3 router violations, all on held nets (grown copies and the copies' ends)
     - the route counts only the routed nets' violations; the finish stage checks the released layout
   * - E1f to E1h
     - slews of up to 3.4 ns and setup to -5.0 ns: gates spread over 1,300 um, the event registers reached through their flops' own outputs, the address decode rebuilt from address bits whose nets end 700 um apart
     - copies through inverter pairs as well as buffers; the least-wire choice of spares; the decode of word 0x015 from two terms of the base's decode of 0x014 (the nets at ``u_regs._0517_`` pin A and ``u_regs._0499_`` pin Y) and four address bits
   * - E1i
     - long nets driven by ``_1`` spares
     - a spare buffer beside the driver of any connection longer than 200 um
   * - E1j to E1k
     - the read terms inserted after the port's repeaters cost up to 0.46 ns
     - the read term goes ahead of the repeaters, at the spare nearest to the first of them
   * - E1l
     - the write enable rebuilt from the data phase, the write flag and the core reset took 2.8 ns of reset tree
     - the write enable taken from the base's ``u_regs._0469_`` pin Y; the write logic and the alarm registers placed within 250 um of ``u_regs.marker_period_q[2]``, where the write data's nets run; setup -0.008 ns on ``ahb_hrdata[2]``
   * - E1m
     - ``ahb_hrdata[2]`` is repeated by an inverter pair, ahead of which the term could not go
     - the term steps back over inverter pairs too; setup -0.014 ns on ``ahb_hrdata[0]``

The flow's last miss is the read term itself: the new ``sg13g2_a21o_1`` ahead of each read data bit's repeaters takes 0.28 ns, and in the flow's timing release 1.4 leaves those four output paths 0.27 ns. A trial that instead put the term onto the input of each bit's last read-multiplexer gate with the most slack (``a & ~(select & alarm)``, E1n) read -0.163 ns, worse, since the new AND-OR and its wires on that input cost more than its slack; it was dropped. Sign-off's timing of the same outputs has 0.2 ns more than the flow's (below), so the flow's figure stays listed as the project's own miss.

The change as mapped in W1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - W1
   * - Gates of the list, output terms, revision bits
     - 26, 4, 1
   * - Spares used
     - 9 ``a21o``, 6 ``nand2``, 3 ``nor2``, 2 ``inv``, 1 ``mux2``, 5 flops on ``core_clk``, 12 ``buf`` (repeaters and a copy), 38 in all
   * - Nets connected anew, and nets routed again because they passed over a used spare's pin
     - 78, and the nets whose wiring covered those pins (W1's hold log)
   * - Cells added, removed, moved or resized
     - none (stage); sign-off's frozen figures below
   * - Layers with changed wiring
     - Metal1 to Metal5, and Via1 to Via4 (``scripts/eco_layers.py``); TopVia1, TopMetal1 and all layers below Metal1 unchanged
   * - Router violations, opens, antenna violations of the routed nets
     - 0, 0, 0; the finish stage's check of the released layout 0 and 0
   * - Design-rule violations that the change added to the flow's report
     - none
   * - Setup, functional, slow; hold, functional, fast (flow)
     - -0.014 ns (``ahb_hrdata[0]``); +0.089 ns

Sign-off run W1
---------------

W1 ran ``make eco-signoff`` on S11's layout with ``--record``, since the record held no figures of the change yet. The verdict was SIGNOFF FAIL with 28 checks passed and two failed::

   PASS  frozen       4 of 4 items passed, 460 s
   FAIL  slack        36 of 37 items passed, 310 s
           fail pending/*: nothing fails under the pending row xcode-alarms:slack: remove the row
   FAIL  rtl          4 of 6 items passed, 967 s
           note: 4 registers of the RTL have no partner: u_regs.alarms_q[0], u_regs.alarms_q[1], u_regs.alarms_q[2], u_regs.alarms_q[3]
           note: 5 registers of the final netlist have no partner: spare_03_flop_0, spare_03_flop_1, spare_53_flop_0, spare_59_flop_0, spare_59_flop_1
   SIGNOFF FAIL xcode-alarms (not signed off): 28 passed; failed: rtl, slack; not applicable: rebuilt, levels, faults, record

Sign-off's own timing of the changed layout passes on every path: the output ``ahb_hrdata[0]`` has +0.199 ns against the flow's -0.014 ns, and the worst setup is release 1.4's (+0.035 ns, inside ``u_ingress_gearbox``). The pending row that the flow's figure had put there was therefore removed, and the flow's figure stays listed under the project's own key. ``equiv`` proved the changed netlist equal to the resynthesized new RTL, pairing the spare flops by function, but ``rtl`` pairs registers by name and found the new registers on spare flops without partners, so every difference that they carry to ``ahb_hrdata[3:0]`` stayed open; the change's configuration now lists them under ``[[retimed]]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (S11)
     - Change (W1)
   * - Cells added, removed, resized, moved (sign-off's frozen figures)
     - n/a
     - 0, 0, 0, 0; 132 nets rerouted; base layers, pins, pin order and outline unchanged
   * - Setup, functional, slow; fast; scan shift, slow
     - +0.035, +1.780, +2.840 ns
     - +0.035, +1.720, +2.839 ns
   * - Hold, functional and scan shift, fast
     - +0.093 ns
     - +0.089 ns
   * - Output setup, worst (``ahb_hrdata``)
     - +0.463 ns (``ahb_hrdata[1]``)
     - +0.199 ns (``ahb_hrdata[0]``)
   * - Power at the workload, typical corner
     - 287.2 mW
     - 287.2 mW
   * - Static IR drop, worst rail
     - 0.22%
     - 0.22%
   * - Synthesized cells (the new RTL)
     - 92,687
     - 92,862
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Release run S12
---------------

``make eco-signoff`` ran on a clean clone. Its flow stages were built at commit 8ebd6b3 and its sign-off ran at 97e5fd4, which added the record and the ``[[retimed]]`` entry and changed no input of the flow, so every stage was current. The rebuilt layout of release 1.4 was S11's to the last byte of the DEF. With ``signoff/pending`` holding no sign-off item and the record holding W1's figures, the release bars applied::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xcode-alarms: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's figures are W1's: setup +0.035 ns, hold +0.089 ns, 287.2 mW, 0.22% IR drop, no cell added, removed, resized or moved and 132 nets rerouted. The ECO stage maps the list in about two minutes and routes the changed nets in about six. The project's checks on the changed layout passed after the run: current density (26.3% worst), the trunk report (5,441 of 5,441 trunk pins on stacks, 0 pieces off the rule), scan shift through all 16 chains, four-state reset of the new RTL and of the changed netlist, both latency bounds (19 and 15 cycles), and the views check in both modes at both corners, each with its self-test. Three faults of the Makefile showed in that step and were mended before the checks ran to the end: the sub-make that checks the changed layout rebuilt the change's own stages from the changed layout (the stage then stopped, naming ``keep_0``, since the spares it needed were in use), and the four-state self-test looked for the slave's file under ``rtl/`` only.

What was not run or did not pass
--------------------------------

The project's equivalence check (through ``tools/equiv.sh``) ended undecided on the changed netlist, exit 2 after 18 minutes on one thread: the new registers stand on spare flops under their spare names, and it found no relation to the RTL's registers. A run that named the three resets was still going when this record was written. Sign-off's ``equiv`` and ``rtl`` prove and check the same netlist, so the project's check is left out of the change's checks and of CI, and the README lists it as open. ``ALARMS[2]`` is tested only to stay 0. CI ran on this work only as the landing's own CI.
