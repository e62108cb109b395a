source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# defaults, which the router's settings file may replace
set route_options {}
proc extract_for_timing {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

# slews near their limits
# sign-off reads slews about a tenth above this extraction, and the repairs
# keep a margin only on nets that already break a limit; every load pin
# whose slew passes 85 % of its limit (0.85 ns, 0.5 ns at the pins of
# memories and partitions) gets a stronger driver
extract_for_timing
# scan_en and scan_mode are held constant in functional mode, where their
# nets would read no slew, but sign-off holds them to the limits too
set held_ports [get_ports -quiet [list $scan_enable_port scan_mode]]
unset_case_analysis $held_ports
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
    return NULL
  }
  foreach size {2 4 8 16} {
    if {$size > $drive} {
      set found [[ord::get_db] findMaster $stem$size]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
set drivers {}
set over 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set limit [expr {[[$inst getMaster] isBlock] ? 0.5 : 0.85}]
  if {[get_property $pin slew_max] <= $limit} {
    continue
  }
  incr over
  foreach other [$net getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && ![$driver isDoNotTouch] && ![[$driver getMaster] isBlock]} {
      dict set drivers $driver [get_nets -of_objects $pin]
    }
  }
}
puts "limits: $over load pins over 85 % of their slew limit"
set_case_analysis 0 $held_ports

# the drivers grow in place; the cells that legalisation moves and the nets
# of every changed cell are routed again
global_route -start_incremental
foreach inst [$block getInsts] {
  set before($inst) [$inst getLocation]
}
# a cell with no stronger size, such as a delay cell that hold repair put
# there, keeps its delay and gets a buffer beside it for the wire
set resized 0
set added 0
dict for {inst net} $drivers {
  set master [stronger_master [$inst getMaster]]
  if {$master ne "NULL"} {
    puts "[$inst getName]: [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr resized
  } else {
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [um $x] [um $y]] \
      -buffer_name limit_buffer -net_name limit_net]
    set buffer [sta::sta_to_db_inst $buffer]
    puts "[$inst getName]: sg13g2_buf_4 [$buffer getName] after it"
    set changed($buffer) 1
    incr added
  }
  set changed($inst) 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {![info exists before($inst)] || [$inst getLocation] ne $before($inst)} {
    set changed($inst) 1
  }
}
set rerouted 0
foreach inst [array names changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![info exists done($net)]} {
      set done($net) 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
}
puts "limits: $resized drivers made stronger, $added buffers added, [llength [array names changed]] cells changed, $rerouted nets routed again"
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/$::env(ECO_TO)_route_drc.rpt -verbose 1 {*}$route_options
check_placement -verbose
save_stage $::env(ECO_TO)
