# llr_port_165: the port partition of Marinduque-LLR in its 165 MHz grade,
# hardened once and placed four times. Limits from the specification at 165 MHz.
# Port budgets of the partition are derived by the design from the block's.

kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the planned 26,000 cells of one partition

[limits]
ir_drop_pct = 1.5              # half of the block's 3 % static drop per rail; the top takes the other half

[routing]
top_layer = "Metal5"           # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[timing]
max_delay_ns = 5.4             # bound on any crossing or asynchronous input, about 90 % of one rx_clk period

# scan shift: 25 MHz on the partition's core_clk pin
[[timing.clock]]
name = ["scan_clk", "tx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core clock, 165 MHz, and the transmit clock forwarded from it
[[timing.clock]]
name = ["core_clk", "tx_clk"]
modes = ["func"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.182]

# recovered receive clock, 165 MHz + 300 ppm
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 6.058
uncertainty_ns = [0.05, 0.182]
