# ALARMS register of revision 0x01 in spare cells

eco_home u_regs

# Read each alarm through one more term ahead of the buffers that repeat its read data bit to the port; listed first,
# so that the terms get the spares nearest to those buffers
foreach bit {0 1 2 3} {
    eco_gate read_$bit a21o [list A1 alarms_select A2 alarm_$bit B1 [list into ahb_hrdata\[$bit\]] X read_$bit]
    eco_output ahb_hrdata\[$bit\] read_$bit
}

# Decode word address 0x015 in the address phase, beside the select registers, from two terms that the decode of 0x014
# already carries there: the net into u_regs._0517_ (high while not haddr[9:6] = 0001) and the output of u_regs._0499_
# (haddr[5:4] = 01); with haddr[11:10] = 00 and haddr[3:2] = 01 that makes 0x015
eco_near u_regs.select_q[17]
eco_gate decode_11_10 nor2 {A {in ahb_haddr[11]} B {in ahb_haddr[10]} Y high_zero}
eco_gate decode_2 inv {A {in ahb_haddr[2]} Y address_2_low}
eco_gate decode_3_2 nor2 {A {in ahb_haddr[3]} B address_2_low Y low_one}
eco_gate decode_ends nand2 {A high_zero B low_one Y ends_n}
eco_gate decode_upper nor2 {A {pin u_regs._0517_ A} B ends_n Y upper_and_ends}
eco_gate decode_word a21o {A1 upper_and_ends A2 {pin u_regs._0499_ Y} X alarms_address}

# Load the select on every address phase, as the other selects' clock gate does
eco_gate select_load mux2 {A0 alarms_select A1 alarms_address S {pin u_regs.u_select_gate.u_cell GATE} X alarms_select_next}
eco_gate select flop {D alarms_select_next Q alarms_select} core_clk

# Write to the selected register: the output of u_regs._0469_ is the write enable of every register (a data phase of a
# write, out of reset); beside the registers that take the same write data, where the write data's nets run, and the
# alarm registers follow there
eco_near u_regs.marker_period_q[2]
eco_gate write_select nand2 {A {pin u_regs._0469_ Y} B alarms_select Y write_select_n}
eco_gate write_alarms inv {A write_select_n Y alarms_write}

# Set on the event, hold, and clear on a written 1
foreach {bit event} {0 u_marker_remove.abort_q 1 u_expand.abort_q 2 u_crossbar.ingress_parity_error 3 u_expand.error_q} {
    eco_gate keep_$bit nand2 [list A alarms_write B [list in ahb_hwdata\[$bit\]] Y keep_$bit]
    eco_gate next_$bit a21o [list A1 alarm_$bit A2 keep_$bit B1 [list q $event] X alarm_next_$bit]
    eco_gate alarm_$bit flop [list D alarm_next_$bit RESET_B {pin u_regs.ingress_align_losses_q[0] RESET_B} Q alarm_$bit] core_clk
}

# Revision 0x01
eco_revision 0 1
