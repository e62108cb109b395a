source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set mode $::env(ECO_MODE)
set sdc constraints/$level.$mode.sdc
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]

proc repair_hold_routed {margin} {
  error "no hold repair on the routed wires without the router's settings"
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}
if {[llength [info procs eco_hold_constraints]]} {
  eco_hold_constraints $mode
}

# hold of one corner and mode by new cells alone: every cell in place keeps
# its size and its place, so that the ECO moves no start cell
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
# the frozen layout holds the flow's margin to within rounding (one top
# endpoint at 0.0999 ns drew a buffer that, with its neighbours locked, stood
# far away and broke the slew limit), so the ECO repairs only ends that its
# change brings under half of that margin
repair_hold_routed [expr {$eco_hold_margin / 2.0}]
foreach inst $kept {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
check_placement -verbose
save_stage $::env(ECO_TO)
