# Revision 0x02 with a summary alarm in spare cells

eco_home u_regs

# Read the summary through one more term ahead of the buffers that repeat read data bit 4 to the port
eco_gate read_any a21o {A1 {q u_regs.select_q[18]} A2 alarms_any B1 {into ahb_hrdata[4]} X read_any}
eco_output ahb_hrdata[4] read_any

# Register the OR of the four alarms beside them, on their reset
eco_near u_regs.alarms_q[0]
eco_gate none_low nor2 {A {q u_regs.alarms_q[0]} B {q u_regs.alarms_q[1]} Y none_low}
eco_gate none_high nor2 {A {q u_regs.alarms_q[2]} B {q u_regs.alarms_q[3]} Y none_high}
eco_gate any_next nand2 {A none_low B none_high Y any_next}
eco_gate alarms_any flop {D any_next RESET_B {pin u_regs.alarms_q[0] RESET_B} Q alarms_any} core_clk register u_regs.alarms_any_q

# Revision 0x02
eco_revision 0 0
eco_revision 1 1
