# the 165 MHz grade: the 150 MHz settings, and what the grade changes
source flow/base/llr_port.tcl

# size
# the partitions sized at 67.5 %, so that the top's share of the die, which is
# the hub column beside them and the band above, holds its own cells near
# 62 % and the die meets its outline goal: at 66.7 % the synthesis with the
# mended places stood 1,572.48 um tall at 165 MHz, four rows over the
# 1,557.36 um of the grade's 6.53 mm2; at 66.3 % the synthesis with
# cell_want_fill stood 1,568.7 um tall (6.573 mm2), at 65 % the mended
# synthesis 1,587.6 um (6.645 mm2) and 1,576.26 um at 150 MHz (6.602 mm2);
# sized at 63 %, the partitions of release 1.4 stood 1,606.5 um tall and the
# top's cells took 60.9 % of its share, and with the band a row lower its
# global route overflowed by 177 tracks
set sizing_utilization 0.675

# read strips five rows deep: at 165 MHz repair buffers the bank reads inside
# the strips, and with the 64 read registers of a bank and the tree's repair
# a four-row strip was 3 sites short at the tree's placement
set read_strip_rows 5

# clock tree: each SRAM clock 0.10 to 0.25 ns ahead of its read registers
# at the slow corner, by a buffer in front of their clock pins on each leaf,
# of the cells below; the upper bound keeps the SRAM pins inside the skew
# targets
set sram_clock_early_min 0.10
set sram_clock_early_max 0.25
set sram_read_clock_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
# sign-off holds clock pins to 0.150 ns of slew at the typical corner, and the
# slow corner's run about 1.75 times as long (0.274 against 0.156 ns behind a
# delay cell at u_replay.buffer_data[31]), so the cells' slews are held at
# the slow corner to 0.20 ns
set sram_clock_slew_max 0.20
# reads within this of missing on the routed layout get slower delay cells
set sram_read_eco_margin 0.03
# hold buffers on paths that miss on the routed layout take the weakest of
# these that meets the margin (flow/sram_read_eco.tcl)
set hold_swap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set hold_swap_margin 0.02
