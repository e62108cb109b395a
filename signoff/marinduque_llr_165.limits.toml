# marinduque_llr_165: the top level of Marinduque-LLR in its 165 MHz grade, with four
# llr_port partitions. Limits from the specification at 165 MHz.

kind = "block"
kit = "ihp-sg13g2"
cells = 54000                  # twice the planned 27,000 cells of the top's own logic
related_clocks = [["core_clk", "axil_clk"]]   # axil_clk is synchronous 1:2 with core_clk, aligned at the pins

[limits]
ir_drop_pct = 1.5              # half of the block's 3 % static drop per rail; each partition takes the other half

[routing]
top_layer = "TopMetal1"        # the top routes up to TopMetal1

[timing]
max_delay_ns = 5.4             # bound on any crossing or asynchronous input, about 90 % of one rx_clk period

# scan shift, 25 MHz
[[timing.clock]]
name = ["scan_clk", "tx_clk_*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core clock, 165 MHz, and the four transmit clocks forwarded from it
[[timing.clock]]
name = ["core_clk", "tx_clk_*"]
modes = ["func"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.182]

# AXI4-Lite clock, 82.5 MHz, synchronous 1:2 with core_clk
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 12.120
uncertainty_ns = [0.05, 0.364]

# recovered receive clocks, 165 MHz + 300 ppm
[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 6.058
uncertainty_ns = [0.05, 0.182]

# receive lanes: data valid from 1.4 ns before to 1.0 ns after rising rx_clk at the pins
[[timing.port]]
name = ["rx_data_*"]
modes = ["func"]
input_ns = [1.0, 4.658]
against = "pin"

# transmit lanes: data valid from 1.8 ns before to 1.4 ns after rising tx_clk at the pins
[[timing.port]]
name = ["tx_data_*"]
modes = ["func"]
output_ns = [-1.4, 1.8]
against = "pin"

# hub cell buses, neighbour abuts
[[timing.port]]
name = ["hub_in_*", "up_out_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# AXI4-Lite, fabric across the die
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# scan ports in shift mode: a quarter of the shift period in and out
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload: each port sends a 10-word cell every 10 cycles
[[goal]]
figure = "bench_lane_cycles_per_cell"
max = 10.0

# retransmit latency with the lane free, worst over all runs
[[goal]]
figure = "bench_max_retransmit_cycles"
max = 20

# outline within the specified 7 mm2; the 62 % utilization of both levels, which
# sets it, is measured by the project's own scripts
[[goal]]
figure = "die_area_um2"
max = 7.0e6
