# laypnr's own settings of the partition's detailed route

# the route stops after this much wall time, with its violations left
set route_options [list -droute_time_limit $::env(ROUTE_SECONDS) -droute_stop_file $out/route_stop]

# timing reads the extraction only when asked to
proc extract_for_timing {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# setup, hold and limits on extracted wires, each round routed and extracted
# again; sign-off's slow corner takes the maximum RC, which read paths about
# 0.1 ns and slews about a third later than this extraction, so setup keeps
# 0.15 ns and slew 30 % in hand; the lane reset's bound is out of reach, so
# the other ends are closed without it
proc repair_routed {} {
  global platform routed_hold_margin
  set_opt_config -close_reachable 1
  repair_routed_timing -setup_margin 0.15 -hold_margin $routed_hold_margin \
    -design_args [list -slew_margin 30] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_SECONDS)]
}

# violations left after fill, counted by the router's own checker
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
}

# opens, dead ends and loops of the wiring, by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}

# hold ends of one corner and mode on the routed layout, routed again
proc repair_hold_routed {margin} {
  global platform
  repair_routed_timing -setup_margin 0 -hold_margin $margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_SECONDS)]
}
