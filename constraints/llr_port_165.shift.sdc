source /opt/signoff/sdc.tcl

# scan clock
# in shift mode the top drives scan_clk onto the partition's core_clk pin
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# transmit clock
# llr_clock_forward inverts whatever reaches core_clk, here scan_clk
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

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
set shift_inputs [get_ports {core_rst_n rx_data* cell_valid cell_last cell_class* cell_data* cfg_write cfg_read cfg_addr* cfg_wdata* scan_in*}]
set shift_outputs [get_ports {tx_data* cell_want* up_* cfg_rdata* event_* scan_out*}]
set_input_delay {*}$scan -max 10.0 $shift_inputs
set_input_delay {*}$scan -min 0.0 $shift_inputs
set_output_delay {*}$scan -max 10.0 $shift_outputs
set_output_delay {*}$scan -min 0.0 $shift_outputs

# lane reset
# rx_rst_n still reaches the asynchronous pins of the reset synchronizers in
# shift mode; it is bounded as in functional mode
set_max_delay 5.4 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
