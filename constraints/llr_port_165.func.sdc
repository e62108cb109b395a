source /opt/signoff/sdc.tcl

# core clock
# the duty cycle is 50 +/- 5 %, so the falling edge sits at 45 % and
# half-cycle paths see the short phase
create_clock -name core_clk -period 6.060 -waveform {0.0 2.727} [get_ports core_clk]
set_clock_uncertainty -setup 0.182 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# transmit clock
# tx_clk is core_clk through the inverter of llr_clock_forward, so the lane
# data launched on the rising core edge is centred on the rising tx_clk edge
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk]
set_clock_uncertainty -setup 0.182 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# receive clock
create_clock -name rx_clk -period 6.058 [get_ports rx_clk]
set_clock_uncertainty -setup 0.182 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# functional mode
# scan_mode 0 selects rx_clk at the lane clock mux and lets the resets through
set_case_analysis 0 [get_ports scan_mode]
# scan_en 0 keeps the scan flops on their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# the outputs toward the top's band drive its wire up to the first buffer
# there, which the top's repair places within about 150 um of the pin
set_load 0.030 [get_ports {cell_want* up_* cfg_rdata* event_* scan_out*}]

# electrical limits
# the cells' tables run to 2.5 ns, so a small cell may drive a long wire at a
# slew that costs a nanosecond in the stages after it; 1.0 ns, 15 % of the
# period and the SRAM pins' own default, has repair_design rebuffer such wires
set_max_transition 1.0 [current_design]
# eight loads a net, as the kit's sign-off holds every net to; repair then
# builds trees for the wide reset and enable nets instead of chains of buffers
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# top interface
set core [at_mean_arrival core_clk]
set interface_inputs [get_ports {cell_valid cell_last cell_class* cell_data* cfg_write cfg_read cfg_addr* cfg_wdata*}]
set interface_outputs [get_ports {cell_want* up_* cfg_rdata* event_*}]
set_input_delay {*}$core -max 4.0 $interface_inputs
set_input_delay {*}$core -min 0.0 $interface_inputs
# the core reset comes from one release register of the top for each
# partition, through the scan mode's gate, while its tree here reaches every
# register of the partition; it gets the smaller share of the period outside
set_input_delay {*}$core -max 3.5 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_output_delay {*}$core -max 4.1 $interface_outputs
set_output_delay {*}$core -min 0.0 $interface_outputs

# scan paths
# with scan_en held at 0 the scan ports carry nothing that leaves the block;
# they keep the budget of the other top-interface ports
set_input_delay {*}$core -max 4.1 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.1 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
    # a lockup latch joins two clock trees of one chain and passes shift data
    # only; in functional mode its crossing is bounded like the others
    set_max_delay 5.4 -ignore_clock_latency -through $lockups
    set_false_path -hold -through $lockups
}

# receive lane
set_input_delay -clock rx_clk -max 4.658 [get_ports rx_data*]
set_input_delay -clock rx_clk -min 1.0 [get_ports rx_data*]

# transmit lane
# the top's lane cells delay tx_clk more than the data, by 0.17 ns at the
# fast corner and 0.38 ns at the slow one, so the window at these pins is
# the block's (1.8 ns before to 1.4 ns after the clock) moved by the least
# of those amounts for setup and the most for hold
set_output_delay -clock tx_clk -max 1.63 [get_ports tx_data*]
set_output_delay -clock tx_clk -min -1.78 [get_ports tx_data*]

# lane reset
# rx_rst_n is asynchronous and enters only reset synchronizers of both
# domains; its wire is bounded below one lane period instead of being timed
set_max_delay 5.4 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# receive fifo crossings
# the first stage of each llr_sync, and both stages of each llr_reset_sync,
# whose clear comes from the other domain
set sync_inputs [get_pins *stage1*/D]
foreach stage [get_cells *stage2*] {
    regsub {stage2[^.]*$} [get_full_name $stage] {stage*} siblings
    lappend sync_inputs {*}[get_pins -quiet $siblings/RESET_B]
}
set fifo_storage [get_cells *storage*]
# gray pointers and reset requests enter only these first stages; the bound
# keeps the pointer bits within one lane period of each other
set_max_delay 5.4 -ignore_clock_latency -from [get_clocks rx_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks rx_clk] -to $sync_inputs
# the same for pointers and resets sent back into the lane domain
set_max_delay 5.4 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs
# fifo entries are read only at addresses that the synchronized write pointer
# has passed, so they are stable for two core cycles when sampled
set_max_delay 5.4 -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]
