source /opt/signoff/sdc.tcl

# core clock
# the duty cycle is 50 +/- 5 %, so the falling edge sits at 45 % and
# half-cycle paths see the short phase
create_clock -name core_clk -period 6.060 -waveform {0.0 2.727} [get_ports core_clk]
set_clock_uncertainty -setup 0.182 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi4-lite clock
# axil_clk rises with every second core_clk edge at the pins, and paths
# between the two are timed as synchronous. Its period is exactly two core
# periods (12.120 ns) because the timer would otherwise let the edges drift
# apart and pair two of them 1 ps apart.
create_clock -name axil_clk -period 12.120 -waveform {0.0 6.060} [get_ports axil_clk]
set_clock_uncertainty -setup 0.364 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# transmit clocks
# each tx_clk_N is core_clk inverted by llr_clock_forward inside port N
foreach lane {0 1 2 3} {
    create_generated_clock -name tx_clk_$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk_$lane]
    set_clock_uncertainty -setup 0.182 [get_clocks tx_clk_$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks tx_clk_$lane]
}

# receive clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk_$lane -period 6.058 [get_ports rx_clk_$lane]
    set_clock_uncertainty -setup 0.182 [get_clocks rx_clk_$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk_$lane]
}

# ideal clocks
# before the tree the clock nets are unbuffered, and the partitions' timing
# views read the slew at their clock pins; until the clocks are propagated,
# which ignores this, a leaf's slew stands in
set_clock_transition 0.2 [all_clocks]

# functional mode
# scan_mode 0 selects the functional clock at every clock mux and lets the resets through
set_case_analysis 0 [get_ports scan_mode]
# scan_en 0 keeps the scan flops on their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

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

# hub cell buses
set core [at_mean_arrival core_clk]
set hub_inputs [get_ports -filter "direction == input" {hub_in_* up_out_*}]
set hub_outputs [get_ports -filter "direction == output" {hub_in_* up_out_*}]
set_input_delay {*}$core -max 2.7 $hub_inputs
set_input_delay {*}$core -min 0.0 $hub_inputs
set_output_delay {*}$core -max 2.7 $hub_outputs
set_output_delay {*}$core -min 0.0 $hub_outputs

# scan paths
# with scan_en held at 0 the scan ports carry nothing that leaves the block;
# they get a small outside budget and leave the rest to the wires across the die
set_input_delay {*}$core -max 1.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
    # a lockup latch joins two clock trees of one chain and passes shift data
    # only; in functional mode its crossing is bounded like the others
    set_max_delay 5.4 -ignore_clock_latency -through $lockups
    set_false_path -hold -through $lockups
}

# axi4-lite
set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil -max 6.7 $axil_inputs
set_input_delay {*}$axil -min 0.0 $axil_inputs
set_output_delay {*}$axil -max 6.7 $axil_outputs
set_output_delay {*}$axil -min 0.0 $axil_outputs

# receive lanes
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk_$lane -max 4.658 [get_ports rx_data_$lane*]
    set_input_delay -clock rx_clk_$lane -min 1.0 [get_ports rx_data_$lane*]
}

# transmit lanes
foreach lane {0 1 2 3} {
    set_output_delay -clock tx_clk_$lane -max 1.8 [get_ports tx_data_$lane*]
    set_output_delay -clock tx_clk_$lane -min -1.4 [get_ports tx_data_$lane*]
}

# resets
# core_rst_n, axil_rst_n and rx_rst_n_N are asynchronous and enter only reset
# synchronizers; their wires are bounded below one core period instead of timed
set reset_inputs [get_ports {core_rst_n axil_rst_n rx_rst_n_*}]
set_max_delay 5.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# partition lane resets
# each partition's core reset comes from its own release flop; inside the
# partition the lane side is cleared from a core_clk register (lane_clear_n),
# so the partition's views time core_rst_n against core_clk alone and the top
# needs no bound towards rx_clk_N
