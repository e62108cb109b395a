source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
read_timing
read_db $::env(ECO_START)
read_constraints
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# defaults, which the router's settings files replace
set route_options {}
proc extract_for_timing {} {
  global rules
  extract_parasitics -ext_model_file $rules
}
proc apply_netlist_change {netlist} {
  error "no netlist change without the router's ECO settings"
}
foreach settings {ROUTE_SETTINGS ECO_SETTINGS} {
  if {[info exists ::env($settings)]} {
    source $::env($settings)
  }
}

# start cells and their places
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# fill goes, so that new cells find free sites; finishing places it again
remove_fillers
set fill_removed [expr {[dict size $start] - [llength [$block getInsts]]}]

global_route -start_incremental -allow_congestion -infinite_cap
apply_netlist_change $::env(ECO_NETLIST)

# start cells stay locked in their places until the end of the stage
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# the new logic's nets get drivers and buffers for their loads, and its
# paths are repaired; start cells keep their sizes, and nets that join no new
# cell keep their wiring, since the estimates would otherwise buffer nets
# that met every limit when routed
proc hold_start {} {
  global block start
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set joins 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start [[$iterm getInst] getName]]} {
        set joins 1
        break
      }
    }
    if {!$joins} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}
proc release_start {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
set held [hold_start]
estimate_parasitics -placement
repair_design -slew_margin 30
repair_timing -setup -setup_margin 0.15
release_start $held

# new cells sit beside the logic that they join
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
detailed_placement
check_placement -verbose

# nets of the new cells are routed again; the netlist change has taken the
# wires of every net whose pins changed
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set rerouted [$net getName] 1
  }
}
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
file mkdir $out/reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/eco_function_route_drc.rpt -verbose 1 {*}$route_options

# repair on extracted wires, new cells only; scan_en is freed for it, as
# in the first route, so that its loads are repaired too
proc repair_routed {} {
  puts "eco: no repair on the routed wires without the router's settings"
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}
set held [hold_start]
unset_case_analysis [get_ports $scan_enable_port]
repair_routed
set_case_analysis 0 [get_ports $scan_enable_port]
release_start $held
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# what changed
set removed 0
set moved 0
set resized 0
foreach {name record} $start {
  lassign $record master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
      incr removed
    }
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set added [lmap inst [$block getInsts] {expr {[dict exists $start [$inst getName]] ? [continue] : $inst}}]
set new_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    incr new_nets
  }
}
extract_for_timing
set summary [open $out/eco_function.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "fill_removed $fill_removed"
puts $summary "nets_new $new_nets"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [sta::worst_slack -min]]"
close $summary
set listing [open $out/eco_cells.txt w]
foreach inst $added {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $out/reports/eco_function_paths.rpt
save_stage eco_function
