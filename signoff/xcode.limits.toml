# xcode, the 40GBASE-R to OPU3 transcoder: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the 105,000-cell estimate of the single flat level
cells = 210000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# Functional clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["core_clk", "rx_clk", "tx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PCS lanes, abutting neighbour
[[timing.port]]
name = ["pcs_rx_*", "pcs_tx_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Line buses to the OPU3 mapper and from the demapper
[[timing.port]]
name = ["line_out_*", "line_in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 10.0

# AHB-Lite, across the chip
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Fabric reset, released on the core clock like the AHB-Lite master's
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift, tester-driven through the chip
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Clock ports
[[timing.port]]
name = ["core_clk", "rx_clk", "tx_clk"]
driver = "sg13g2_buf_8"
load_ff = 10.0

# Drivers and loads of all other ports in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Throughput at the client rate, from the workload's FIGURE lines
[[goal]]
figure = "bench_ingress_blocks_per_kcycle"
min = 3900

[[goal]]
figure = "bench_egress_blocks_per_kcycle"
min = 3900

# Outline at RTL freeze: the 4:3 die around a core at 61% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 5011000
