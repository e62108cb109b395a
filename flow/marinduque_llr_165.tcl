# the 165 MHz grade: the 150 MHz settings, and what the grade changes
source flow/base/marinduque_llr.tcl

# size
# the die is held within the specified 7 mm2
set outline_limit 7.0e6

# lane buffers
# at 165 MHz tx_clk rises 2.727 ns after the launching core edge, so the data
# has 0.745 ns to reach the pins after the forwarded clock, against 1.0 ns at
# 150 MHz, while hold has about 2 ns in hand; the clock's cell is slower than
# the data's by about 0.38 ns at the slow corner and 0.17 ns at the fast one
# (the kit's tables at 0.1 ns of input slew and 23 fF), the same in every lane
set lane_buffer_cells {
  rx_data sg13g2_buf_2
  rx_clk sg13g2_buf_2
  tx_data sg13g2_dlygate4sd1_1
  tx_clk sg13g2_dlygate4sd3_1
}

# clock tree: each SRAM clock 0.10 to 0.25 ns ahead of its read registers
# at the slow corner, by a buffer in front of their clock pins on each leaf,
# of the cells below; the upper bound keeps the SRAM pins inside the skew
# targets, where the top stood at 0.675 ns of the block-wide 0.8 in release
# 1.4 and the bound of 0.30 leaves it room. The two slower delay cells serve
# leaves that the first one leaves short of the bound (ingress RAM 1 stood
# 0.152 ns ahead with all ten of its leaves on it, and its reads missed by
# 0.045 ns); at 0.25 the last ECO left seven reads of ingress RAM 2 0.035 ns
# short with their delay at the bound
set sram_clock_early_min 0.10
set sram_clock_early_max 0.30
set sram_read_clock_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# sign-off holds clock pins to 0.150 ns of slew at the typical corner, and the
# slow corner's run about 1.75 times as long (0.274 against 0.156 ns behind a
# delay cell at u_replay.buffer_data[31]), so the cells' slews are held at
# the slow corner to 0.20 ns
set sram_clock_slew_max 0.20
# each SRAM clock pin on the leaf that the clock reaches first within this
# many um, so that its read registers, behind it, do not come last in the
# tree (flow/clock_tree_165.tcl)
set sram_leaf_reach 200

# hub strip: the hub ingress whole, its share credits with it
# (flow/top_regions_165.tcl)
set strip_modules {u_hub_ingress.*}
# reads within this of missing on the routed layout get slower delay cells
set sram_read_eco_margin 0.03
# hold buffers on paths that miss on the routed layout take the weakest of
# these that meets the margin (flow/sram_read_eco.tcl)
set hold_swap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set hold_swap_margin 0.02
