set netlist build/marinduque_llr/synth.v
set sdc constraints/marinduque_llr.func.sdc
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {llr_port}
set block_dir build
set floorplan_script flow/top_floorplan.tcl

# size
# the top's own cells grew from 0.4281 mm2 in synthesis to 0.5154 mm2 in the
# routed layout at RTL freeze, by the clock tree, repair and the lane buffers
set target_utilization 0.62
set growth 1.204
set sizing_utilization 0.63
# the partitions' pins face north and south, so the channels between them
# hold no cells and no signal wires; 40 um is their upper bound, and 4.8 um
# keeps the partitions' edges apart by more than any spacing rule
set port_channel 4.8
# under each partition one row for the lane pins' buffers, and two rows'
# gap to the partition, which hold the south supply straps
set lane_row 3.78
set south_gap 11.34
# the core stands one row inside the outline at the south and north edges
# and one site at the east and west: with the core at the outline, the
# rails' via stacks reached 0.63 um and the edge rows' wells 0.39 um beyond
# it, where the block abuts its neighbours. With 0.84 um at the south and
# north the same flow left four pins over the slew limit in the band (worst
# 1.272 ns), where repair found no room for its cells
set core_margin {3.78 3.78 0.48 0.48}

# band: the height of the first routed layout, whose bottom over port 1 is
# the top's tightest routing and routed clean at 124.74 um (with 120.96 um
# it ended with about 1,400 router violations)
set band 124.74
# the die is held within the outline that 62 % of both levels gives
set outline_limit 6.590e6

# hub strip: a strip along the south edge of the hub column holds the logic
# between the hub pins and their first registers and nothing else, so that
# band logic keeps off it; in the first routed layout its cells took 40 %
# of a 120 um strip
set hub_strip 100.0

# hub column: three facing pairs of two-port SRAMs from the strip up, and open
# ground between the stack and the band; the lanes beside the stack hold no
# cells and carry the wires that cross the stack on Metal2 and Metal4 (with
# 30 um lanes the column's global route overflowed by about 1,000 tracks on
# Metal2 and TopMetal1, with 41.5 um by none); 38 um pays for the second gap
# row under the partitions
set hub_lane 38.0
set hub_pair_channel 80.0
set hub_pair_gap 15.0
set hub_pairs {{*ingress_ram_0* *ingress_ram_1*} {*ingress_ram_2* *ingress_ram_3*} {*upstream_ram_0* *upstream_ram_1*}}

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set west_pin_layers {Metal3 Metal5}
set hub_pin_patterns {{hub_in_*} {up_out_*}}
set hub_pin_order {
  hub_in_valid hub_in_ready hub_in_port_ready hub_in_port hub_in_class hub_in_last hub_in_data
  up_out_valid up_out_ready up_out_port up_out_last up_out_data
}
set west_pin_order {
  core_clk axil_clk scan_clk core_rst_n axil_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3
  scan_mode scan_en scan_in scan_out
  s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
  s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready s_axil_araddr
  s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
}

# routing and grid
set routing_layers Metal2-TopMetal1
# the global router sees the macros, the partitions and the grid; what it
# does not see is the cells' pin access on Metal2, about 5 % of its tracks
# as in the partition, while the layers above carry only routed wires
set layer_adjustments {Metal2 0.05 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set grid_pin_layers {}
set grid_straps {
  TopMetal1 2.2 75.6 13.6
  TopMetal2 2.2 75.6 17.38
}
set grid_connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
# the straps run through the core margin to the outline: the chip feeds the
# TopMetal2 straps at the east and west edges, and the TopMetal1 straps take
# the vias of the core's outermost rails
set straps_to_boundary 1
# the lane rows under the partitions meet no strap above them, and a 4.8 um
# channel takes none: a TopMetal2 pair along the south edge feeds them, the
# ground strap over the rows' ground rail, the power strap 2 um above it
# (with the rows fed only along their Metal1 rails from the hub column, the
# lane buffers under port 0 dropped 3.3 % in sign-off)
set south_straps {TopMetal2 2.2 2.0 -3.1}

# scan
set scan_enable_port scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set sync_first_stage {*stage1*}

# placement
set place_density 0.70

# clock tree: roots in the band above the hub column, leaves of seven
# registers so that an SRAM clock pin joining a leaf keeps the kit's limit of
# eight loads; the top's own skew bounded well inside the block-wide 0.8 ns,
# which the partitions' trees share
set clock_roots {u_clock_reset.u_core_clock_mux.u_mux -5.0 u_clock_reset.u_axil_clock_mux.u_mux 5.0}
set sram_clock_pins {A_CLK B_CLK}
set cts_cluster_size 7
set cts_max_skew 0.5
set matched_clock {axil_clk core_clk u_clock_reset.u_axil_clock_mux.u_mux}
# partitions' clock pins: delayed on the routed layout until their leaves'
# mean arrival is within 0.1 ns of the top registers'
set partition_clock core_clk
set partition_clock_pin core_clk
set partition_clock_buffer sg13g2_buf_2
set partition_clock_step 0.1
set hold_margin 0.05
set routed_hold_margin 0.15

# lane buffers: one cell between each lane pin and its partition pin, in the
# row under the partition; the transmit lanes take delay cells, the same on
# data and clock, so that the outputs in shift mode change after the mean
# clock arrival while the window against tx_clk stays as it was
set lane_buffer_cells {
  rx_data sg13g2_buf_2
  rx_clk sg13g2_buf_2
  tx_data sg13g2_dlygate4sd3_1
  tx_clk sg13g2_dlygate4sd3_1
}

# slews surveyed on the routed layout against 95 % of each pin's limit, on
# the slow corner's extraction, which read the failing nets of the first
# release from 3 % below to 1.2 % above sign-off's
set slew_share 0.95

# hold repaired on the routed layout at the fast corner and in shift mode,
# with 0.10 ns in hand, after the slew repair; with 0.15 ns the top's setup
# fell to -0.456 ns and an SRAM input behind a delay cell read 1.27 ns of
# slew
set eco_hold_margin 0.10
# in shift mode the input ports' budgets count from the mean clock arrival,
# which sign-off put at 1.58 ns at the fast corner and this flow's timing at
# 1.85 ns; the hold of s_axil_bready read +0.057 ns here and -0.038 ns in
# sign-off (23 endpoints), so the repair sees their inputs arrive 0.15 ns
# earlier than the constraints say
proc eco_hold_constraints {mode} {
  if {$mode eq "shift"} {
    set inputs [get_ports {scan_in* hub_in_* up_out_* s_axil_* rx_data_*} -filter "direction == input"]
    set_input_delay {*}[at_mean_arrival scan_clk] -min -0.15 $inputs
  }
}
