source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set mode $::env(ECO_MODE)
set sdc constraints/$level.$mode.sdc
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]

# default, which the router's settings file replaces
proc repair_hold_routed {margin} {
  error "no hold repair on the routed wires without the router's settings"
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

# hold of one corner and one mode
# the route is repaired at the slow corner in functional mode; the fast corner
# and the shift mode get their hold ends here, a session each, as sign-off
# times them one at a time
repair_hold_routed $eco_hold_margin
check_placement -verbose
save_stage $::env(ECO_TO)
