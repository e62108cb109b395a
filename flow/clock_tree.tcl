source flow/setup.tcl
load_stage placed
set block [ord::get_db_block]

# constants
# placement repair buffered some tie nets, which it does not time, through
# chains of weak buffers and inverters that then drove several tie-off pins
# across the partition at up to 1.9 ns of slew; each load behind such a
# chain gets a tie cell of its value beside it, and the chain goes
set tie_master(1) [[ord::get_db] findMaster sg13g2_tiehi]
set tie_master(0) [[ord::get_db] findMaster sg13g2_tielo]
set tie_pin(1) L_HI
set tie_pin(0) L_LO
set chain_cells {}
set chain_loads {}
set reached {}
foreach value {1 0} {
  foreach tie [instances_of [list [$tie_master($value) getName]]] {
    lappend reached [list [[$tie findITerm $tie_pin($value)] getNet] $value 0]
  }
}
while {[llength $reached]} {
  set next {}
  foreach entry $reached {
    lassign $entry net value behind
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      set output ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![llength [[$iterm getNet] getBTerms]]} {
          set output $iterm
        }
      }
      if {[string match sg13g2_buf_* $master] && $output ne ""} {
        lappend chain_cells $cell
        lappend next [list [$output getNet] $value 1]
      } elseif {[string match sg13g2_inv_* $master] && $output ne ""} {
        lappend chain_cells $cell
        lappend next [list [$output getNet] [expr {1 - $value}] 1]
      } elseif {$behind} {
        lappend chain_loads [list $load $value]
      }
    }
  }
  set reached $next
}
set tie_count 0
foreach entry $chain_loads {
  lassign $entry load value
  set cell [$load getInst]
  set tie [odb::dbInst_create $block $tie_master($value) "tie_load_$tie_count"]
  set net [odb::dbNet_create $block "tie_load_${tie_count}_net"]
  lassign [$cell getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm $tie_pin($value)] connect $net
  $load disconnect
  $load connect $net
  incr tie_count
}
foreach cell [lsort -unique $chain_cells] {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $cell
}
foreach value {1 0} {
  foreach tie [instances_of [list [$tie_master($value) getName]]] {
    set net [[$tie findITerm $tie_pin($value)] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      if {$net ne "NULL"} {
        [$tie findITerm $tie_pin($value)] disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $tie
    }
  }
}
puts "cells on tie nets removed: [llength [lsort -unique $chain_cells]], loads given a tie: $tie_count"
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# lane buffers
# each lane pin meets its buffer in the row under its partition, straight
# above the pin; data and clock of a lane get the same cell
if {[info exists lane_buffer_cells]} {
  set dbu [$block getDbUnitsPerMicron]
  set lane_buffers 0
  foreach partition [instances_of $blocks] {
    regexp {(\d+)$} [$partition getName] -> number
    set group [$block findGroup lane_row_$number]
    foreach iterm [$partition getITerms] {
      if {![regexp {^(rx_data|rx_clk|tx_data|tx_clk)} [[$iterm getMTerm] getName] -> kind]} {
        continue
      }
      set net [$iterm getNet]
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1 || $group eq "NULL"} {
        error "lane pin [[$iterm getMTerm] getName] of [$partition getName] reaches no single top pin or lane row"
      }
      set box [[lindex $bterms 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      unset_dont_touch [get_nets [$net getName]]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [dict get $lane_buffer_cells $kind] \
        -location [list $x [expr {[lindex $core_margin 0] + $lane_row / 2.0}]] -buffer_name lane_buffer_$lane_buffers -net_name lane_net_$lane_buffers
      set buffer ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $partition} {
          set buffer [$other getInst]
        }
      }
      $group addInst $buffer
      foreach pin [$buffer getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          set_dont_touch [get_nets [[$pin getNet] getName]]
        }
      }
      set_dont_touch [get_cells [$buffer getName]]
      incr lane_buffers
    }
  }
  puts "lane buffers: $lane_buffers"
}

# ports
# each switching port meets a buffer of its own before any logic
buffer_ports

# the port buffers are the smallest buffer, and repair keeps them; behind
# core_rst_n, whose tree reaches every register of the partition, that cost
# 0.36 ns of the reset's recovery budget, so the buffers of the ports that
# the level names are made strong
if {[info exists strong_port_buffers]} {
  set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  foreach name $strong_port_buffers {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name not found"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] swapMaster $strong_buffer
        puts "port buffer of $name made [$strong_buffer getName]"
      }
    }
  }
}
detailed_placement
check_placement -verbose

# clock roots
# the top's clock muxes stand in the band above the hub column, halfway
# between the outer partitions' clock pins, so that the trunks to the four
# partitions are alike and axil_clk starts beside core_clk
if {[info exists clock_roots]} {
  set column_x {}
  foreach sram [instances_of $sram_macros] {
    set box [$sram getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set band_y 0
  foreach partition [instances_of $blocks] {
    set band_y [expr {max($band_y, [[$partition getBBox] yMax])}]
  }
  set root_x [expr {round([tcl::mathop::+ {*}$column_x] / double([llength $column_x]))}]
  set root_y [expr {round(($band_y + [[$block getDieArea] yMax]) / 2)}]
  foreach {name offset} $clock_roots {
    set root [$block findInst $name]
    if {$root eq "NULL"} {
      error "clock root $name not found"
    }
    $root setLocation [expr {$root_x + round($offset * [$block getDbUnitsPerMicron])}] $root_y
    $root setPlacementStatus PLACED
    puts "clock root $name at [format %.1f [um $root_x]] [format %.1f [um $root_y]] um"
  }
  detailed_placement
  foreach {name offset} $clock_roots {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# each SRAM's clock pin stays off the tree and joins, afterwards, the leaf of
# its own clock nearest to it that has room left; the read registers sit on
# a gated clock of the replay buffer, so their own leaf is no place for it
set sram_clocks {}
foreach sram [instances_of $sram_macros] {
  foreach pin $sram_clock_pins {
    set iterm [$sram findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

foreach entry $sram_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads >= 8} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] on [$best getName], [format %.1f [um $best_distance]] um from its driver"
}

# axil_clk follows core_clk
# the two clocks are aligned at the pins and timed as one, so axil_clk's small
# tree gets buffers at its root until its registers' mean arrival is within
# 0.1 ns of core_clk's
set ::clock_tree_built 1
if {[info exists matched_clock]} {
  lassign $matched_clock follower leader root_name
  set root_net ""
  foreach iterm [[$block findInst $root_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [[$iterm getNet] getName]
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  for {set added 0} {$added <= 24} {incr added} {
    set gap [expr {[mean_clock_arrival $leader] - [mean_clock_arrival $follower]}]
    puts "$follower registers [format %.3f $gap] ns ahead of $leader's after $added root buffers"
    if {$gap < 0.1} {
      break
    }
    insert_buffer -net $root_net -buffer_cell sg13g2_buf_2 -buffer_name ${follower}_match -net_name ${follower}_match
    estimate_parasitics -placement
  }
}

# port budgets follow the tree: the constraints are read again once it stands
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $out/reports
report_clock_skew > $out/reports/cts_skew.rpt
report_worst_slack -max -digits 3 > $out/reports/cts_summary.rpt
report_worst_slack -min -digits 3 >> $out/reports/cts_summary.rpt
report_tns -max -digits 3 >> $out/reports/cts_summary.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
  > $out/reports/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out/reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_limits.rpt

set summary [open $out/cts.txt w]
puts $summary "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [sta::worst_slack -min]]"
close $summary
save_stage cts
