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
# sign-off reads slews above this extraction, and the repairs keep a margin
# only on nets that already break a limit; every load pin whose slew passes
# the level's share of the 1 ns limit (slew_share), or 0.5 ns at the pins of
# memories, whose limit is 0.595 ns, gets a stronger driver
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
  set limit [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? 0.5 : $slew_share}]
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
puts "limits: $over load pins over their share of the slew limit"
set_case_analysis 0 $held_ports

# the drivers grow in place; the cells that legalisation moves and the nets
# of every changed cell are routed again
# the layers and the capacity of the main route, which a new session does
# not keep; the band over the ports is full in the global router's terms, as
# it was in the main route, and held to its capacity a repeater's 560 um
# wire in the band went down the hub lane and back along the lane row under
# port 1 (5.2 mm, 3.8 ns), with overflow allowed as well; the new wires are
# routed globally as if capacity had no limit, so that their guides keep to
# the band, where the wires that they replace have left their tracks free
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion -infinite_cap
foreach inst [$block getInsts] {
  set before($inst) [list [$inst getLocation] [[$inst getMaster] getName]]
}
# where the farthest load lies more than $long_wire um from the driver, the
# wire's own resistance sets the slew, and a rerouted wire may come back
# with twice the vias: a 1.8 mm band wire read 0.88 ns behind an
# sg13g2_inv_8 and 1.50 ns behind an sg13g2_inv_16 once rerouted with 165
# vias instead of 82; such a wire gets sg13g2_buf_8 repeaters about every
# $repeater_step um on the line from its driver to its farthest load; a
# buffer inserted on a net takes over the net's loads, so they go in from
# the driver's end, each new one between the one before and the loads.
# Repeaters for each far load apart, tried too, left 860 router violations
# at the top. Nets of the clock trees, which carry a non-default rule, are
# left alone
set long_wire 800.0
set repeater_step 600.0
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}
# driver, its pin, the farthest load's pin and its distance
proc farthest_load {db_net} {
  set driver NULL
  set from {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set from [pin_xy $iterm]
    }
  }
  if {$driver eq "NULL"} {
    return {}
  }
  set far $from
  set far_distance 0.0
  foreach iterm [$db_net getITerms] {
    if {[$iterm getInst] eq $driver} {
      continue
    }
    set xy [pin_xy $iterm]
    set distance [expr {abs([lindex $xy 0] - [lindex $from 0]) + abs([lindex $xy 1] - [lindex $from 1])}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $xy
    }
  }
  return [list $driver $from $far $far_distance]
}
set repeaters 0
proc add_repeaters {net} {
  global repeater_step repeaters changed
  set db_net [sta::sta_to_db_net $net]
  lassign [farthest_load $db_net] driver from far far_distance
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$db_net getNonDefaultRule] ne "NULL"} {
    return
  }
  set count [expr {max(1, int(ceil($far_distance / $repeater_step)) - 1)}]
  for {set k 1} {$k <= $count} {incr k} {
    set f [expr {double($k) / ($count + 1)}]
    set x [expr {[lindex $from 0] + $f * ([lindex $far 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $f * ([lindex $far 1] - [lindex $from 1])}]
    set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name limit_repeater -net_name limit_wire]
    set changed([sta::sta_to_db_inst $buffer]) 1
    incr repeaters
  }
  puts "[$driver getName]: [format %.0f $far_distance] um to the farthest load, $count repeaters"
}

# a driver of a shorter wire grows; a cell with no stronger size, such as a
# delay cell that hold repair put there, keeps its delay and gets a buffer
# beside it for the wire
set resized 0
set added 0
set short_drivers {}
dict for {inst net} $drivers {
  if {[lindex [farthest_load [sta::sta_to_db_net $net]] 3] > $long_wire} {
    add_repeaters $net
    continue
  }
  dict set short_drivers $inst $net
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

# a swapped cell's nets lose their parasitics, so the wires are extracted
# again; a shorter wire whose load pins still pass their share of the limit
# behind the stronger driver gets repeaters too
extract_for_timing
unset_case_analysis $held_ports
set slow_nets {}
dict for {inst net} $short_drivers {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load_master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set limit [expr {[string match RM_IHPSG13_* [$load_master getName]] ? 0.5 : $slew_share}]
    if {[get_property $pin slew_max] > $limit} {
      lappend slow_nets $net
      break
    }
  }
}
set_case_analysis 0 $held_ports
foreach net $slow_nets {
  add_repeaters $net
}

# a long wire stays slow behind any driver: repair_design splits it, with the
# test ports free, since scan_en and scan_mode run across the die in
# functional mode unrepaired (a scan_mode wire of 1.7 mm at the top read
# 2.1 ns in sign-off); it keeps a 15 % slew margin, as the survey above does
set instances_before [llength [$block getInsts]]
unset_case_analysis $held_ports
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 $held_ports
puts "limits: repair_design added [expr {[llength [$block getInsts]] - $instances_before}] cells"

# only new and resized cells move in legalisation: every other cell is
# locked for it, so that no neighbour's nets need routing again; the nets of
# every changed cell are routed again
proc route_changes {} {
  global block before changed routing_layers out route_options
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists before($inst)] && ![info exists changed($inst)]
        && [lindex $before($inst) 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![info exists before($inst)]
        || [list [$inst getLocation] [[$inst getMaster] getName]] ne $before($inst)} {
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
  puts "limits: [llength [array names changed]] cells changed, $rerouted nets routed again"
  global_route -end_incremental
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/$::env(ECO_TO)_route_drc.rpt -verbose 1 {*}$route_options
}

puts "limits: $resized drivers made stronger, $added buffers added, $repeaters repeaters on long wires"
route_changes

# a second look on the rerouted wires: where load pins still pass their share
# of the limit, the line of repeaters towards the farthest load has left them
# aside (a scan_mode net fans out from its last repeater to reset gates
# 1.6 mm apart across the hub column, 1.14 ns in sign-off); those pins get a
# sg13g2_buf_8 of their own, halfway from the driver to their centre
extract_for_timing
unset_case_analysis $held_ports
set late {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set limit [expr {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] ? 0.5 : $slew_share}]
  if {[get_property $pin slew_max] > $limit} {
    dict lappend late [$net getName] $pin
  }
}
set_case_analysis 0 $held_ports
puts "limits: [dict size $late] nets over their share after the first round"
if {[dict size $late]} {
  global_route -start_incremental -allow_congestion -infinite_cap
  array unset before
  array unset changed
  foreach inst [$block getInsts] {
    set before($inst) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  dict for {name pins} $late {
    lassign [farthest_load [$block findNet $name]] driver from
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [pin_xy [sta::sta_to_db_pin $pin]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    set x [expr {([lindex $from 0] + $sx / $n) / 2.0}]
    set y [expr {([lindex $from 1] + $sy / $n) / 2.0}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name limit_repeater -net_name limit_wire]
    set changed([sta::sta_to_db_inst $buffer]) 1
    puts "$name: sg13g2_buf_8 for $n pins at ([format %.0f $x], [format %.0f $y])"
  }
  route_changes
}
check_placement -verbose
save_stage $::env(ECO_TO)
