source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# transmit clocks
# the clock muxes pass scan_clk to the ports' core_clk pins, and llr_clock_forward inverts it
foreach lane {0 1 2 3} {
    create_generated_clock -name tx_clk_$lane -source [get_ports scan_clk] -divide_by 1 -invert [get_ports tx_clk_$lane]
    set_clock_uncertainty -setup 1.2 [get_clocks tx_clk_$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks tx_clk_$lane]
}

# ideal clocks
# before the tree the clock nets are unbuffered, and the partitions' timing
# views read the slew at their clock pins; until the clocks are propagated,
# which ignores this, a leaf's slew stands in
set_clock_transition 0.2 [all_clocks]

# shift mode
# scan_mode 1 puts scan_clk on every clock root and holds the resets inactive
set_case_analysis 1 [get_ports scan_mode]
# scan_en 1 shifts the chains
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ports
set scan [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* hub_in_* up_out_* s_axil_* rx_data_*} -filter "direction == input"]
set shift_outputs [get_ports {scan_out* hub_in_* up_out_* s_axil_* tx_data_*} -filter "direction == output"]
set_input_delay {*}$scan -max 10.0 $shift_inputs
set_input_delay {*}$scan -min 0.0 $shift_inputs
set_output_delay {*}$scan -max 10.0 $shift_outputs
set_output_delay {*}$scan -min 0.0 $shift_outputs

# receive clocks
# the partitions clock their receive lanes from scan_clk in shift mode, so
# rx_clk_N is idle and the partition views see it as a plain input
set_input_delay {*}$scan -max 10.0 [get_ports rx_clk_*]
set_input_delay {*}$scan -min 0.0 [get_ports rx_clk_*]

# resets
# the raw resets still reach the asynchronous pins of the reset synchronizers
# in shift mode; they are bounded as in functional mode
set reset_inputs [get_ports {core_rst_n axil_rst_n rx_rst_n_*}]
set_max_delay 5.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
