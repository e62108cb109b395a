source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# defaults, which the router's settings file may replace
set route_options {}
proc extract_for_timing {} {
  global rules
  extract_parasitics -ext_model_file $rules
}
proc begin_round {} {}
proc end_round {keep} {
  if {!$keep} {
    puts "limits: a round cannot be taken back without the router's settings, so it stays"
  }
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

# slews near their limits
# every pin, inputs and driver outputs alike, is held to its share
# (slew_share) of its limit: the constraints' 1 ns, or less where its own
# library says so (the SRAMs' data and address pins, the partition's inputs
# by its model); the extraction is the slow corner's, as sign-off reads it
set held_ports [get_ports -quiet [list $scan_enable_port scan_mode]]
proc library_slew_limits {path} {
  set limits {}
  set pin ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
      dict set limits $pin $value
    }
  }
  close $file
  return $limits
}
set design_slew_limit 1.0
set master_limits {}
foreach macro $sram_macros {
  dict set master_limits $macro [library_slew_limits $sram_dir/lib/${macro}_$sram_corner($corner).lib]
}
foreach partition $blocks {
  dict set master_limits $partition [library_slew_limits $block_dir/$partition/abstract_$corner.lib]
}
proc pin_slew_limit {iterm} {
  global design_slew_limit master_limits
  set master [[$iterm getInst] getMaster]
  set limit $design_slew_limit
  if {[dict exists $master_limits [$master getName]]} {
    set pins [dict get $master_limits [$master getName]]
    set name [[$iterm getMTerm] getName]
    regsub {\[\d+\]$} $name {} bus
    foreach key [list $name $bus] {
      if {[dict exists $pins $key]} {
        set limit [expr {min($limit, [dict get $pins $key])}]
        break
      }
    }
  }
  return $limit
}

# nets with a pin over its share, each with those pins; the count of pins
# over their limit and the worst share of a limit are kept for the rounds
proc slow_nets {} {
  global held_ports slew_share over_limit worst
  unset_case_analysis $held_ports
  set late {}
  set worst 0.0
  set over_limit 0
  set highest {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    set limit [pin_slew_limit $iterm]
    set worst [expr {max($worst, $slew / $limit)}]
    if {$slew > $limit} {
      incr over_limit
    }
    if {$slew > 0.9 * $slew_share * $limit} {
      lappend highest [list [expr {$slew / $limit}] [get_full_name $pin] $slew $limit]
    }
    if {$slew > $slew_share * $limit} {
      dict lappend late [$net getName] $pin
    }
  }
  set_case_analysis 0 $held_ports
  puts "limits: [dict size $late] nets over their share, $over_limit pins over the limit,\
    worst at [format %.3f $worst] of its limit"
  foreach entry [lrange [lsort -real -decreasing -index 0 $highest] 0 9] {
    lassign $entry share name slew limit
    puts "  [format {%.3f ns of %.3f ns} $slew $limit] at $name"
  }
  return $late
}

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

# where the farthest load lies more than $long_wire um from the driver, the
# wire's own resistance sets the slew: such a wire is driven from its source
# by an sg13g2_buf_8, unless a buffer or inverter of that strength drives it
# already, and gets sg13g2_buf_8 repeaters about every $repeater_step um on
# the line to its farthest load (a scan flop of the smallest size drove 970
# um of a band wire at 1.36 ns in sign-off); a buffer inserted on a net takes
# over the net's loads, so they go in from the driver's end, each new one
# between the one before and the loads. Nets of the clock trees, which carry
# a non-default rule, are left alone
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
proc strong_driver {inst} {
  return [regexp {^sg13g2_(buf|inv)_(8|16)$} [[$inst getMaster] getName]]
}
set repeaters 0
set source_buffers 0
proc add_repeaters {net} {
  global repeater_step repeaters source_buffers changed wanted
  set db_net [sta::sta_to_db_net $net]
  lassign [farthest_load $db_net] driver from far far_distance
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$db_net getNonDefaultRule] ne "NULL"} {
    return
  }
  if {![strong_driver $driver]} {
    set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location $from \
      -buffer_name limit_source -net_name limit_wire]
    set changed([sta::sta_to_db_inst $buffer]) 1
    set wanted([sta::sta_to_db_inst $buffer]) $from
    incr source_buffers
  }
  set count [expr {max(1, int(ceil($far_distance / $repeater_step)) - 1)}]
  for {set k 1} {$k <= $count} {incr k} {
    set f [expr {double($k) / ($count + 1)}]
    set x [expr {[lindex $from 0] + $f * ([lindex $far 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $f * ([lindex $far 1] - [lindex $from 1])}]
    set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name limit_repeater -net_name limit_wire]
    set changed([sta::sta_to_db_inst $buffer]) 1
    set wanted([sta::sta_to_db_inst $buffer]) [list $x $y]
    incr repeaters
  }
  puts "[$driver getName]: [format %.0f $far_distance] um to the farthest load, $count repeaters"
}

# only new and resized cells move in legalisation: every other cell is
# locked for it, so that no neighbour's nets need routing again; the nets of
# every changed cell are routed again (with cells within 10 um of the new
# ones free as well, legalisation moved input buffers by up to 194 um)
proc route_changes {} {
  global block before changed wanted routing_layers out route_options
  # a buffer put beside a driver in the hub strip joins its fence
  source flow/region_buffers.tcl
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
  # cells that legalisation took far from where they were put
  foreach inst [array names changed] {
    lassign [$inst getLocation] new_x new_y
    if {[info exists wanted($inst)]} {
      lassign $wanted($inst) x y
      set moved [expr {abs([um $new_x] - $x) + abs([um $new_y] - $y)}]
    } elseif {[info exists before($inst)]} {
      lassign [lindex $before($inst) 0] x y
      set moved [um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    } else {
      continue
    }
    if {$moved > 20.0} {
      puts "limits: [$inst getName] placed [format %.1f $moved] um from where it was put"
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

# rounds of survey, repair and route, each on the new wires' extraction, until
# no pin passes its share; a short wire's driver grows, and one that cannot
# (a delay cell that hold repair put there, a flop at its largest size) gets
# an sg13g2_buf_8 beside it; a strong driver whose pins still pass their
# share has left them off its line, and they get an sg13g2_buf_8 of their
# own halfway to their centre (a scan_mode net fanned out from its last
# repeater to reset gates 1.6 mm apart, 1.14 ns in sign-off). Only the nets
# found are mended: repair_design here, on the top's routed layout, added 24
# cells whose legalisation and routing pushed neighbouring band wires from
# under 0.96 ns to 2.16 ns. The router moves neighbouring wires in any case,
# so a round stays only if it leaves fewer pins over the limit, or as many
# at a lower worst share, and is taken back with its wiring otherwise
set rounds 3
extract_for_timing
set late [slow_nets]
for {set round 1} {$round <= $rounds && [dict size $late]} {incr round} {
  set over_before $over_limit
  set worst_before $worst
  begin_round
  global_route -start_incremental -allow_congestion -infinite_cap
  array unset before
  array unset changed
  array unset wanted
  foreach inst [$block getInsts] {
    set before($inst) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set resized 0
  set added 0
  set placed_repeaters $repeaters
  dict for {name pins_over} $late {
    set db_net [$block findNet $name]
    lassign [farthest_load $db_net] driver from far distance
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
      continue
    }
    set net [get_nets -of_objects [lindex $pins_over 0]]
    if {$distance > $long_wire} {
      add_repeaters $net
      continue
    }
    set master [stronger_master [$driver getMaster]]
    if {![strong_driver $driver] && $master ne "NULL"} {
      puts "[$driver getName]: [[$driver getMaster] getName] to [$master getName]"
      $driver swapMaster $master
      set changed($driver) 1
      incr resized
    } elseif {![strong_driver $driver]} {
      set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location $from \
        -buffer_name limit_buffer -net_name limit_net]
      set changed([sta::sta_to_db_inst $buffer]) 1
      set wanted([sta::sta_to_db_inst $buffer]) $from
      puts "[$driver getName]: sg13g2_buf_8 after it"
      incr added
    } else {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach pin $pins_over {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isOutputSignal]} {
          continue
        }
        lappend pins $pin
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      if {![llength $pins]} {
        continue
      }
      set x [expr {([lindex $from 0] + $sx / [llength $pins]) / 2.0}]
      set y [expr {([lindex $from 1] + $sy / [llength $pins]) / 2.0}]
      set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name limit_repeater -net_name limit_wire]
      set changed([sta::sta_to_db_inst $buffer]) 1
      set wanted([sta::sta_to_db_inst $buffer]) [list $x $y]
      puts "$name: sg13g2_buf_8 for [llength $pins] pins at ([format %.0f $x], [format %.0f $y])"
      incr added
    }
  }

  puts "limits: round $round, $resized drivers made stronger, $added buffers added,\
    [expr {$repeaters - $placed_repeaters}] repeaters on long wires, $source_buffers source buffers in all"
  route_changes
  extract_for_timing
  set late [slow_nets]
  if {$over_limit < $over_before || ($over_limit == $over_before && $worst < $worst_before)} {
    end_round 1
  } else {
    end_round 0
    puts "limits: round $round taken back, it left $over_limit pins over the limit (worst at\
      [format %.3f $worst] of it) against $over_before (at [format %.3f $worst_before])"
    break
  }
}
check_placement -verbose
save_stage $::env(ECO_TO)
