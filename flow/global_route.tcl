source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $out/reports
global_route -verbose -allow_congestion -congestion_report_file $out/reports/route_congestion_regions.rpt

# repair on the global routes' wires, then route again around what moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -allow_congestion -congestion_report_file $out/reports/route_congestion_regions.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $out/reports/route_summary.rpt
report_worst_slack -min -digits 3 >> $out/reports/route_summary.rpt
report_tns -max -digits 3 >> $out/reports/route_summary.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
  > $out/reports/route_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out/reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_limits.rpt

set summary [open $out/route.txt w]
puts $summary "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [sta::worst_slack -min]]"
close $summary
save_stage route
