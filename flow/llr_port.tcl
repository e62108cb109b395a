set netlist build/llr_port/synth.v
set sdc constraints/llr_port.func.sdc
set sram_macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {}
set floorplan_script flow/port_floorplan.tcl

# size
# the clock tree, repair and tie cells took the cells from 0.4852 mm2 in
# synthesis (flops at their scan twins) to 0.5369 mm2 in the routed layout
# at RTL freeze; the outline is sized at 63 %, so that a run whose repair
# needs fewer cells still holds the specified 62 %
set target_utilization 0.62
set growth 1.107
set sizing_utilization 0.63
# logic east of the bank column, as wide as in the first routed layout,
# where that strip carried the traffic between the lanes and the top
# interface past the banks; the height follows from the area
set logic_width 326.4
set core_margin {3.78 3.78 4.80 4.80}

# replay banks: a column at the west edge, two facing pairs
set bank_x 9.6
set bank_channel 80.0
set bank_pair_gap 15.0
set bank_halo 4.0
set bank_mouth 30.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set lane_pins {
  rx_data[9] rx_data[8] rx_data[7] rx_data[6] rx_data[5] rx_clk
  rx_data[4] rx_data[3] rx_data[2] rx_data[1] rx_data[0]
  tx_data[35] tx_data[34] tx_data[33] tx_data[32] tx_data[31] tx_data[30]
  tx_data[29] tx_data[28] tx_data[27] tx_data[26] tx_data[25] tx_data[24]
  tx_data[23] tx_data[22] tx_data[21] tx_data[20] tx_data[19] tx_data[18]
  tx_clk
  tx_data[17] tx_data[16] tx_data[15] tx_data[14] tx_data[13] tx_data[12]
  tx_data[11] tx_data[10] tx_data[9] tx_data[8] tx_data[7] tx_data[6]
  tx_data[5] tx_data[4] tx_data[3] tx_data[2] tx_data[1] tx_data[0]
}
set lane_pin_pitch 1.92
# the top's band is crowded over port 1, where ports 0 and 1 meet the west
# pins on their way to the hub column; with the north pins on the east part
# of the edge, port 1's wires leave straight for the hub and port 2's and 3's
# cross their own partitions, where the band has room
set north_pin_span {0.45 1.0}
set north_pin_patterns {cell_* up_* cfg_* event_* core_clk core_rst_n rx_rst_n scan_*}

# routing and grid
set routing_layers Metal2-Metal5
# the global router sees the banks and the grid; what it does not see is
# the cells' pin access, 124,109 Via1 cuts in the first routed layout of
# this outline, each holding about 0.81 um of a Metal2 track, or 5 % of the
# Metal2 tracks beside the banks; the layers above carry only routed wires
set layer_adjustments {Metal2 0.05 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set grid_pin_layers {TopMetal1}
set grid_straps {
  TopMetal1 2.2 75.6 13.6
}
set grid_connects {{Metal1 TopMetal1}}

# scan
set scan_enable_port scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set sync_first_stage {*stage1*}

# placement
set place_density 0.70

# clock tree: leaves of seven registers, so that an SRAM joining the leaf of
# its read registers keeps the kit's limit of eight loads; skew bounded by the
# plan's 0.6 ns inside a partition, which the builder would otherwise spend
set sram_clock_pins {A_CLK}
set cts_cluster_size 7
set cts_max_skew 0.6
set hold_margin 0.05
# the routed layout is repaired at the slow corner only, where the SRAM data
# inputs ask for 0.88 ns of hold; at the fast corner the same paths read
# about 0.1 ns worse, so they keep more in hand
set routed_hold_margin 0.15

# slews surveyed on the routed layout against 95 % of each pin's limit, on
# the slow corner's extraction, which read the failing nets of the first
# release from 3 % below to 1.2 % above sign-off's
set slew_share 0.95

# hold repaired on the routed layout at the fast corner and in shift mode,
# with 0.10 ns in hand, after the slew repair: run after it, the slew repair
# had taken an SRAM data pin from 0.17 ns to 0.05 ns; with 0.15 ns the top's
# setup fell to -0.456 ns and an SRAM input behind a delay cell read 1.27 ns
# of slew
set eco_hold_margin 0.10

# ports whose buffer drives a tree over the whole partition
set strong_port_buffers {core_rst_n}
