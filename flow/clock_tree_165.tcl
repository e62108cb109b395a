source flow/base/clock_tree.tcl

# SRAM clock pins on register leaves
# the base flow hangs each SRAM clock pin on the nearest net of the tree named
# as a leaf that has room. A leaf that feeds the replay buffer's clock gates
# sits a level of the tree above the registers' leaves (bank 2 of the 150 MHz
# partition came 0.87 ns ahead of its reads there in the first layout with
# cell_want_fill), and the tree's first net is named as a leaf although it
# feeds the next level's buffers (bank 3 came 1.08 ns ahead on it in the
# first layout of the mended places). Both are beyond what the delays below
# can take back, so such a pin moves to the nearest leaf that feeds only
# clock pins of registers and SRAMs
proc register_leaf {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]] || [[$load getMTerm] getName] ni {CLK A_CLK B_CLK}} {
      return 0
    }
  }
  return 1
}
foreach sram [instances_of $sram_macros] {
  foreach pin_name $sram_clock_pins {
    set iterm [$sram findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [register_leaf [$iterm getNet]]} {
      continue
    }
    set old_net [[$iterm getNet] getName]
    if {![regexp {^clknet_leaf_\d+_(.+)$} $old_net -> root]} {
      error "[$sram getName]/$pin_name is on $old_net, which is no leaf"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net [[ord::get_db_block] getNets] {
      if {![string match "clknet_leaf_*_$root" [$net getName]] || ![register_leaf $net]} {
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
      error "no register leaf of $root has room for [$sram getName]"
    }
    $iterm disconnect
    $iterm connect $best
    puts "[$sram getName] moved from $old_net to [$best getName], [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um from its driver"
  }
}

# SRAM clock pins of the top on early leaves
# the nearest leaf with room can sit late in the tree: in the grade's top of
# the mended places the ingress RAMs' clocks came 0.12 ns after the mean of
# the top's registers, and their read registers, up to
# sram_clock_early_max behind them, set the block-wide skew at 0.837 ns.
# Where sram_leaf_reach is set, each SRAM clock pin moves to the register
# leaf with room, within that many um of the pin, whose driver the clock
# reaches first; the reads follow it below, so their slack stays
if {[info exists sram_leaf_reach]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach sram [instances_of $sram_macros] {
    foreach pin_name $sram_clock_pins {
      set iterm [$sram findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set old_net [$iterm getNet]
      if {![regexp {^clknet_leaf_\d+_(.+)$} [$old_net getName] -> root]} {
        error "[$sram getName]/$pin_name is on [$old_net getName], which is no leaf"
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      foreach net [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_$root" [$net getName]] || ![register_leaf $net]} {
          continue
        }
        set output ""
        set loads 0
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            set output $load
          } else {
            incr loads
          }
        }
        if {$output eq "" || ($loads >= 8 && $net ne $old_net)} {
          continue
        }
        lassign [[$output getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $sram_leaf_reach} {
          continue
        }
        set arrival [get_property [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]] arrival_max_rise]
        if {$best eq "" || $arrival < $best_arrival} {
          set best $net
          set best_arrival $arrival
          set best_distance $distance
        }
      }
      if {$best eq "" || $best eq $old_net} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts "[$sram getName]/$pin_name moved from [$old_net getName] to [$best getName], [format %.1f $best_distance] um from its driver, driver at [format %.3f $best_arrival] ns"
    }
  }
}

# early SRAM clocks
# at 6.06 ns an SRAM read leaves its read registers about 0.1 ns, so each
# SRAM clock is taken ahead of its read registers, the registers that its
# data outputs feed: their clock pins move, leaf by leaf, behind a buffer of
# their own, each the cell of sram_read_clock_cells that takes its registers
# furthest behind the SRAM clock within sram_clock_early_max and with the
# clock pins' slew within sram_clock_slew_max, so that the SRAM clock is that
# much ahead of them. Moving the SRAM pins up the tree
# instead served only where a net there had room for a load, and a buffered
# tap from an upper net came out 0.06 ns late once its 520 um wire was
# estimated.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc read_slack {data} {
  set worst 1e9
  foreach pin $data {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  return $worst
}
proc early_of {sram_pin reads} {
  set arrivals {}
  foreach read $reads {
    lappend arrivals [pin_arrival [get_pins $read]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [expr {$mean - [pin_arrival $sram_pin]}]
}

# register inputs that a net drives, also through the buffers and inverters
# that repair puts between an SRAM output and its read register
proc read_loads {net sram} {
  set loads {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {$cell eq $sram || ![$load isInputSignal]} {
      continue
    }
    if {[$cell findITerm CLK] ne "NULL"} {
      lappend loads $load
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName]]} {
      foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend loads {*}[read_loads [$pin getNet] $sram]
        }
      }
    }
  }
  return $loads
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set delays 0
set report [open $out/reports/cts_sram_clocks.rpt w]
puts $report [format "%-44s %-6s %6s %6s %6s %6s  %s" sram pin reads before after slack "cells"]
foreach sram [instances_of $sram_macros] {
  foreach pin_name $sram_clock_pins {
    set iterm [$sram findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sram_pin [get_pins [$sram getName]/$pin_name]

    # read registers by their clock net
    set port [string index $pin_name 0]
    set reads {}
    set data {}
    array unset by_net
    foreach output [$sram getITerms] {
      if {![string match ${port}_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [read_loads [$output getNet] $sram] {
        set flop [$load getInst]
        set clock_net [[$flop findITerm CLK] getNet]
        lappend reads [$flop getName]/CLK
        lappend data [get_pins [$flop getName]/[[$load getMTerm] getName]]
        lappend by_net([$clock_net getName]) [$flop getName]/CLK
      }
    }
    if {![llength $reads]} {
      continue
    }
    set before [early_of $sram_pin $reads]

    # one buffer a leaf in front of the read registers' clock pins
    set groups {}
    foreach net_name [lsort [array names by_net]] {
      set pins [lsort -unique $by_net($net_name)]
      if {[llength $pins] > 1} {
        insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pins] -buffer_cell [lindex $sram_read_clock_cells 0] \
          -buffer_name sram_read_delay_$delays -net_name sram_read_clock_$delays
      } else {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex $sram_read_clock_cells 0] \
          -buffer_name sram_read_delay_$delays -net_name sram_read_clock_$delays
      }
      set flop [$block findInst [file dirname [lindex $pins 0]]]
      foreach driver [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend groups [list [$driver getInst] $pins]
        }
      }
      incr delays
    }
    estimate_parasitics -placement

    # each buffer the cell that takes its registers furthest behind the SRAM
    # within sram_clock_early_max; a swap keeps the wires, so the timer needs
    # no new estimate
    set cells {}
    foreach group $groups {
      lassign $group buffer pins
      set chosen ""
      set chosen_early -1e9
      set least ""
      set least_early 1e9
      foreach cell $sram_read_clock_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set early [early_of $sram_pin $pins]
        if {[worst_slew $pins] > $sram_clock_slew_max} {
          continue
        }
        if {$early <= $sram_clock_early_max && $early > $chosen_early} {
          set chosen $cell
          set chosen_early $early
        }
        if {$early < $least_early} {
          set least $cell
          set least_early $early
        }
      }
      if {$chosen eq ""} {
        set chosen $least
      }
      $buffer swapMaster [[ord::get_db] findMaster $chosen]
      lappend cells $chosen
    }
    set after [early_of $sram_pin $reads]
    if {$after < $sram_clock_early_min || $after > $sram_clock_early_max} {
      error "[$sram getName]/$pin_name: [format %.3f $after] ns ahead of its reads, outside $sram_clock_early_min to $sram_clock_early_max ns"
    }
    set counts {}
    foreach cell [lsort -unique $cells] {
      lappend counts "[llength [lsearch -all $cells $cell]] $cell"
    }
    puts $report [format "%-44s %-6s %6d %6.3f %6.3f %6.3f  %s" [$sram getName] $pin_name [llength $reads] $before \
      $after [read_slack $data] [join $counts {, }]]
  }
}
close $report

# the delays change the reads' setup and the read registers' own paths: repair again, as after the tree
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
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
