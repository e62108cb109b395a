# laypnr's own settings of the partition's detailed route

# the route stops after this much wall time, with its violations left
set route_options [list -droute_time_limit $::env(ROUTE_SECONDS) -droute_stop_file $out/route_stop]

# timing reads the extraction only when asked to
proc extract_for_timing {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# hold and limits on extracted wires, each round routed and extracted again
proc repair_routed {} {
  global platform hold_margin
  repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_SECONDS)]
}

# violations left after fill, counted by the router's own checker
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
}
