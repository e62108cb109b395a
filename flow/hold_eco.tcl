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

# a level may tighten its constraints for the repair
if {[llength [info procs eco_hold_constraints]]} {
  eco_hold_constraints $mode
}

# the cells in place keep their sizes, so hold is mended by new cells alone:
# at the fast corner the repair had cut buffers to their smallest size,
# whose slews then broke limits at the slow corner (an SRAM address pin at
# 0.630 ns against 0.595 ns in sign-off)
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# hold of one corner and one mode
# the route is repaired at the slow corner in functional mode; the fast corner
# and the shift mode get their hold ends here, a session each, as sign-off
# times them one at a time
repair_hold_routed $eco_hold_margin
foreach inst $kept {
  $inst setDoNotTouch 0
}
check_placement -verbose
save_stage $::env(ECO_TO)
