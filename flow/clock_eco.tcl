source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
source $::env(ROUTE_SETTINGS)
set block [ord::get_db_block]

# a level without partitions passes unchanged
if {![llength $blocks]} {
  save_stage $::env(ECO_TO)
  exit
}

# insertion of a partition's clock pin in its timing view: the mean of the
# earliest and latest leaf, at the slew that the pin sees
proc view_insertion {lib_file pin_name slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set at [string first "pin(\"$pin_name\")" $text]
  if {$at < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set body [string range $text $at end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $body -> template row]} {
      error "$lib_file has no $kind for $pin_name"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> axis]} {
      error "$lib_file has no template $template"
    }
    set axis [split [string map {" " ""} $axis] ,]
    set row [split [string map {" " ""} $row] ,]
    set value [lindex $row end]
    for {set i 0} {$i < [llength $axis] - 1} {incr i} {
      set low [lindex $axis $i]
      set high [lindex $axis [expr {$i + 1}]]
      if {$slew <= $high || $i == [llength $axis] - 2} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $row $i] + $share * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# partitions' leaves follow the top's registers
# the tree balances each partition's clock pin against the top's registers
# with the insertion of its view, but on the routed wires the top's deeper
# tree comes out later than the partitions' pins (0.55 ns at the slow
# corner in the first routed layout, against 0.8 ns of block-wide skew);
# each pin gets buffers in front of it until its leaves' mean arrival is
# within one buffer of the top registers' mean
extract_for_timing
set dbu [$block getDbUnitsPerMicron]
set added {}
foreach partition [instances_of $blocks] {
  set name [$partition getName]
  set master [[$partition getMaster] getName]
  set iterm [$partition findITerm $partition_clock_pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 2.0}]
  set count 0
  while {1} {
    set pin [get_pins $name/$partition_clock_pin]
    set top_mean [mean_clock_arrival $partition_clock]
    set leaves [expr {[get_property $pin arrival_max_rise] \
      + [view_insertion $block_dir/$master/abstract_$corner.lib $partition_clock_pin [get_property $pin slew_max_rise]]}]
    set gap [expr {$top_mean - $leaves}]
    puts "clock eco: $name leaves at [format %.3f $leaves] ns, top registers at [format %.3f $top_mean] ns, after $count buffers"
    if {$gap < $partition_clock_step || $count >= 24} {
      break
    }
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $partition_clock_buffer -location [list $x $y] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    lappend added [$block findInst [get_full_name $buffer]]
    incr count
  }
}

# only the new buffers move in legalisation, and only their nets are routed again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -start_incremental -allow_congestion -infinite_cap
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
file mkdir $out/reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/$::env(ECO_TO)_route_drc.rpt -verbose 1 {*}$route_options

# arrivals on the new wires
extract_for_timing
foreach partition [instances_of $blocks] {
  set name [$partition getName]
  set pin [get_pins $name/$partition_clock_pin]
  set leaves [expr {[get_property $pin arrival_max_rise] \
    + [view_insertion $block_dir/[[$partition getMaster] getName]/abstract_$corner.lib $partition_clock_pin [get_property $pin slew_max_rise]]}]
  puts "clock eco: $name routed, leaves at [format %.3f $leaves] ns, top registers at [format %.3f [mean_clock_arrival $partition_clock]] ns"
}
save_stage $::env(ECO_TO)
