source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]

# default, which the router's settings file replaces
proc extract_for_timing {} {
  error "no extraction without the router's settings"
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}
extract_for_timing
set block [ord::get_db_block]

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# reads that still miss
# the delay cells that may go in front of a read delay buffer, fastest first
set sram_read_front_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# on the routed layout's extraction, each delay buffer in front of a read
# register whose read misses setup by less than sram_read_eco_margin takes
# the next cell of sram_read_clock_cells, as long as the registers behind it
# stay within sram_clock_early_max of their SRAM clock, their clock pins'
# slew within sram_clock_slew_max, and their worst read gains; a swap keeps
# the wires, so the timer needs no new extraction
set changed {}
foreach sram [instances_of $sram_macros] {
  foreach pin_name $sram_clock_pins {
    set iterm [$sram findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sram_pin [$sram getName]/$pin_name
    set port [string index $pin_name 0]
    array unset group
    foreach output [$sram getITerms] {
      if {![string match ${port}_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set flop [$load getInst]
        if {$flop eq $sram || ![$load isInputSignal] || [$flop findITerm CLK] eq "NULL"} {
          continue
        }
        set clock_net [[$flop findITerm CLK] getNet]
        foreach driver [$clock_net getITerms] {
          if {[$driver isOutputSignal] && [string match sram_read_delay_* [[$driver getInst] getName]]} {
            lappend group([[$driver getInst] getName]) [list [$flop getName]/CLK [$flop getName]/[[$load getMTerm] getName]]
          }
        }
      }
    }
    foreach name [lsort [array names group]] {
      set clocks {}
      set data {}
      foreach entry $group($name) {
        lappend clocks [lindex $entry 0]
        lappend data [lindex $entry 1]
      }
      set worst 1e9
      foreach pin $data {
        set worst [expr {min($worst, [get_property [get_pins $pin] slack_max])}]
      }
      if {$worst >= $sram_read_eco_margin} {
        continue
      }
      set buffer [$block findInst $name]
      set start [[$buffer getMaster] getName]
      set best $start
      set best_worst $worst
      foreach cell [lrange $sram_read_clock_cells [expr {[lsearch $sram_read_clock_cells $start] + 1}] end] {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set early [expr {[mean_arrival $clocks] - [pin_arrival $sram_pin]}]
        set slack 1e9
        foreach pin $data {
          set slack [expr {min($slack, [get_property [get_pins $pin] slack_max])}]
        }
        set slew 0.0
        foreach pin $clocks {
          set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
        if {$early <= $sram_clock_early_max && $slew <= $sram_clock_slew_max && $slack > $best_worst} {
          set best $cell
          set best_worst $slack
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      puts "read eco: $name in front of [llength $clocks] reads of [$sram getName], [format %.3f $worst] ns, $start to $best, [format %.3f $best_worst] ns"
      if {$best ne $start} {
        lappend changed $buffer
      }

      # reads still within the margin once no slower cell keeps their clock
      # pins' slew: a delay cell in front of the buffer delays them further
      # and leaves the buffer to drive the registers; the fastest cell of
      # sram_read_front_cells that brings the reads, and the paths that leave
      # their registers, to the margin, else the one that brings them
      # closest, within sram_clock_early_max. The grade's top kept reads of
      # ingress RAM 3 at +0.003 ns while only reads that missed took a cell
      if {$best_worst < $sram_read_eco_margin} {
        lassign [$buffer getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set front [insert_buffer -load_pins [get_pins $name/A] -buffer_cell [lindex $sram_read_front_cells 0] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${name}_front -net_name ${name}_front]
        set front [$block findInst [get_full_name $front]]
        set chosen ""
        set chosen_worst $best_worst
        foreach cell $sram_read_front_cells {
          $front swapMaster [[ord::get_db] findMaster $cell]
          set early [expr {[mean_arrival $clocks] - [pin_arrival $sram_pin]}]
          set slack 1e9
          foreach pin $data {
            set slack [expr {min($slack, [get_property [get_pins $pin] slack_max])}]
          }
          foreach pin $clocks {
            set slack [expr {min($slack, [get_property [get_pins [file dirname $pin]/Q] slack_max])}]
          }
          if {$early <= $sram_clock_early_max && $slack > $chosen_worst
              && ($chosen eq "" || $chosen_worst < $sram_read_eco_margin)} {
            set chosen $cell
            set chosen_worst $slack
          }
        }
        if {$chosen eq "" && $best_worst < 0.0} {
          error "read eco: no cell of sram_read_front_cells in front of $name gains on [format %.3f $best_worst] ns within $sram_clock_early_max ns"
        }
        if {$chosen eq ""} {
          # remove_buffers with no match would strip every buffer
          set front_cells [get_cells -quiet ${name}_front]
          if {[llength $front_cells] != 1} {
            error "read eco: ${name}_front not found"
          }
          remove_buffers $front_cells
          puts "read eco: no cell in front of $name gains on [format %.3f $best_worst] ns within $sram_clock_early_max ns"
          continue
        }
        $front swapMaster [[ord::get_db] findMaster $chosen]
        puts "read eco: $chosen in front of $name, [format %.3f $best_worst] to [format %.3f $chosen_worst] ns"
        lappend changed $front
      }
    }
  }
}

# hold buffers on paths that miss
# the hold repair of the fast corner can leave a hold buffer of one drive on
# a trunk, in front of a large inverter: behind the port buffer of core_rst_n
# it cost 0.300 ns of every recovery path behind it at the slow corner, and
# behind that of cell_valid 0.194 ns of the intake's enables. Each hold
# buffer on a path that misses setup takes the weakest of hold_swap_cells
# that brings those paths to hold_swap_margin, or the one that brings them
# closest, so that it keeps as much of its delay for hold as it can
if {[info exists hold_swap_cells]} {
  array unset through
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      set name [file dirname [get_full_name $pin]]
      if {[string match hold* $name]} {
        lappend through($name) [get_full_name [$path_end pin]]
      }
    }
  }
  foreach name [lsort [array names through]] {
    set ends [lsort -unique $through($name)]
    set buffer [$block findInst $name]
    set start [[$buffer getMaster] getName]
    set best $start
    set best_worst -1e9
    foreach cell $hold_swap_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set worst 1e9
      foreach pin $ends {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
          set object [get_ports $pin]
        }
        set worst [expr {min($worst, [get_property $object slack_max])}]
      }
      if {$worst > $best_worst + 0.001} {
        set best $cell
        set best_worst $worst
      }
      if {$worst >= $hold_swap_margin} {
        break
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    puts "hold buffer eco: $name in front of [llength $ends] missing ends, $start to $best, [format %.3f $best_worst] ns"
    if {$best ne $start} {
      lappend changed $buffer
    }
  }
}

# the changed cells legalized with every other cell in place, and their
# nets, clock nets with them, routed again
if {[llength $changed]} {
  global_route -start_incremental -allow_congestion -infinite_cap
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/$::env(ECO_TO)_route_drc.rpt -verbose 1 {*}$route_options
  extract_for_timing
}
puts "read and hold buffer eco: [llength $changed] cells changed, worst setup [format %.3f [sta::worst_slack -max]] ns"
check_placement -verbose
save_stage $::env(ECO_TO)
