source scripts/flat_design.tcl

if {$mode ne "func"} {
  error "the lane windows are timed in functional mode"
}
set out [need OUT]
file mkdir $out
set stem $out/lane_windows.$corner
set rows [open $stem.tsv w]
puts $rows "# clocks $clocks, top parasitics $top_spef, partition parasitics $port_spef"

proc ns {time} {
  format %.4f [sta::time_sta_ui $time]
}

# the worst path end of one pin and side, which must lie in the lane's partition
proc worst_end {direction port side instance} {
  set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "[get_full_name $port]: no $side path"
  }
  set end [lindex $ends 0]
  set register [expr {$direction eq "-from" ? [$end pin] : [$end startpoint]}]
  if {![string match $instance/* [get_full_name $register]]} {
    error "[get_full_name $port] reaches [get_full_name $register], outside $instance"
  }
  return $end
}

# windows at the pins
# receive data is valid from 1.4 ns before to 1.0 ns after the rising
# rx_clk edge, and transmit data from 1.8 ns before to 1.4 ns after the
# rising tx_clk edge; the constraints' clock uncertainty stays in
set rx_before 1.4
set rx_after 1.0
set tx_before 1.8
set tx_after 1.4
foreach instance $instances {
  set lane [string range $instance end end]
  set rx_period [get_property [get_clocks rx_clk_$lane] period]
  set rx_pins [get_ports rx_data_${lane}*]
  set tx_pins [get_ports tx_data_${lane}*]
  if {[llength $rx_pins] != 10 || [llength $tx_pins] != 36} {
    error "lane $lane has [llength $rx_pins] receive and [llength $tx_pins] transmit pins"
  }
  set_input_delay -clock rx_clk_$lane -max [expr {$rx_period - $rx_before}] $rx_pins
  set_input_delay -clock rx_clk_$lane -min $rx_after $rx_pins
  set_output_delay -clock tx_clk_$lane -max $tx_before $tx_pins
  set_output_delay -clock tx_clk_$lane -min [expr {-$tx_after}] $tx_pins
}

# receive: what the capture flop asks of the pin, and clock minus data at
# the flop, from the rx_clk pin and the data pin
foreach instance $instances {
  set lane [string range $instance end end]
  set rx_period [get_property [get_clocks rx_clk_$lane] period]
  foreach port [get_ports rx_data_${lane}*] {
    set late [worst_end -from $port max $instance]
    set early [worst_end -from $port min $instance]
    set setup_data [expr {[sta::time_sta_ui [$late data_arrival_time]] - ($rx_period - $rx_before)}]
    set hold_data [expr {[sta::time_sta_ui [$early data_arrival_time]] - $rx_after}]
    set setup_skew [expr {[sta::time_sta_ui [$late target_clk_delay]] - $setup_data}]
    set hold_skew [expr {[sta::time_sta_ui [$early target_clk_delay]] - $hold_data}]
    puts $rows [join [list rx $corner $instance $lane [get_full_name $port] [get_full_name [$late pin]] \
      [format %.4f [expr {$rx_before - [sta::time_sta_ui [$late slack]]}]] \
      [format %.4f [expr {$rx_after - [sta::time_sta_ui [$early slack]]}]] \
      [ns [$late slack]] [ns [$early slack]] [format %.4f $setup_skew] [format %.4f $hold_skew]] \t]
  }
}

# transmit: data at the pin against the forwarded clock at its own pin, with
# the credit for the clock path that both share; the timer gives that credit
# the sign of its effect on the required time
foreach instance $instances {
  set lane [string range $instance end end]
  foreach port [get_ports tx_data_${lane}*] {
    set late [worst_end -to $port max $instance]
    set early [worst_end -to $port min $instance]
    set lead [expr {[sta::time_sta_ui [$late target_clk_arrival]] + [sta::time_sta_ui [$late check_crpr]] \
      - [sta::time_sta_ui [$late data_arrival_time]]}]
    set lag [expr {[sta::time_sta_ui [$early data_arrival_time]] - [sta::time_sta_ui [$early target_clk_arrival]] \
      - [sta::time_sta_ui [$early check_crpr]]}]
    puts $rows [join [list tx $corner $instance $lane [get_full_name $port] [get_full_name [$late startpoint]] \
      [format %.4f $lead] [format %.4f $lag] [ns [$late slack]] [ns [$early slack]]] \t]
  }
}
close $rows

foreach instance $instances {
  set lane [string range $instance end end]
  report_checks -from [get_ports rx_data_${lane}*] -path_delay min_max -format full_clock_expanded > $stem.$instance.rpt
  report_checks -to [get_ports tx_data_${lane}*] -path_delay min_max -format full_clock_expanded >> $stem.$instance.rpt
}
