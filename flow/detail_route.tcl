source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# defaults, which the router's settings file may replace
set route_options {}
proc repair_routed {} {
  puts "no repair on the routed wires without the router's settings"
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

# diodes at the edge
# a level's view carries no antenna figures, so the level above routes its
# wires into the input pins blind, and the top routes blind out of a
# partition's output pins; each gate behind such a pin gets a diode of its
# own before the route
set edge_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] ni {POWER GROUND}} {
    lappend edge_nets $net
  }
}
foreach partition [instances_of $blocks] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
      lappend edge_nets $net
    }
  }
}
set edge_diodes 0
foreach net $edge_nets {
  if {[info exists seen_edge($net)]} {
    continue
  }
  set seen_edge($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set load [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "edge_diode_$edge_diodes"]
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {[$load getGroup] ne "NULL"} {
      [$load getGroup] addInst $diode
    }
    # a lane net is held from repair, not from its diode
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr edge_diodes
  }
}
puts "edge diodes: $edge_diodes"
global_connect
detailed_placement
check_placement -verbose

# global route again with the diodes in, then antenna repair on its wires
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $out/reports/final_congestion_regions.rpt
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# detailed route
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/final_route_drc.rpt -verbose 1 {*}$route_options

# repair on extracted wires
# scan_en is held at 0 in functional mode, so repair would leave its tree
# alone, but sign-off holds its slew to the functional limit too; the case
# analysis is lifted for the repair and set again after it
unset_case_analysis [get_ports $scan_enable_port]
repair_routed
set_case_analysis 0 [get_ports $scan_enable_port]

check_placement -verbose
save_stage routed
