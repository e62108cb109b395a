# laypnr's own settings of the partition's detailed route

# the route stops after this much wall time, with its violations left
set route_options [list -droute_time_limit $::env(ROUTE_SECONDS) -droute_stop_file $out/route_stop]

# timing reads the extraction only when asked to
proc extract_for_timing {} {
  global rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# setup, hold and limits on extracted wires, each round routed and extracted
# again, with the extra turns for limits (three rounds left two pins over
# their limits at the top); setup keeps 0.15 ns and slew 30 % in hand; the
# lane reset's bound is out of reach, so the other ends are closed without it
proc repair_routed {} {
  global rules routed_hold_margin
  set_opt_config -close_reachable 1
  repair_routed_timing -setup_margin 0.15 -hold_margin $routed_hold_margin -more_rounds \
    -design_args [list -slew_margin 30] \
    -extract_args [list -ext_model_file $rules] \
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
  global rules
  repair_routed_timing -setup_margin 0 -hold_margin $margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_SECONDS)]
}

# a round of the slew repair is a trial, taken back with its wiring when it
# leaves the slews worse
proc begin_round {} {
  begin_trial
}
proc end_round {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
