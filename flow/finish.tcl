source flow/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set ::clock_tree_built 1
load_stage $::env(FINISH_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set edge_diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] edge_diode_*]]

# defaults, which the router's settings file may replace
proc extract_for_timing {} {
  global rules
  extract_parasitics -ext_model_file $rules
}
proc count_route_violations {report} {
  drt::check_drc -output_file $report
}
proc count_wiring_faults {} {
  puts "no check of the wiring without the router's settings"
  return -1
}
if {[info exists ::env(ROUTE_SETTINGS)]} {
  source $::env(ROUTE_SETTINGS)
}

# fill, plain cells only
# fill keeps 2.5 um from the two-port SRAMs, more than the placement halo:
# a fill cell 2.0 um beside one's corner left less than the 1.8 um of PWell
# that NW.b1 asks between NWells of different nets
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.5 * $dbu)}]
set fill_keepouts {}
foreach inst [instances_of {RM_IHPSG13_2P_*}] {
  set box [$inst getBBox]
  lappend fill_keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
    [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach keepout $fill_keepouts {
  odb::dbBlockage_destroy $keepout
}

# TopMetal2 straps widened to 9 um, those along the die's edge aside
# the chip feeds the top only at the west and east ends of its TopMetal2
# straps, so they carry the whole current to the middle of the die, where
# they dropped 27 mV (2.3 %) at 2.2 um; no signal uses TopMetal2, so the
# routed layout takes the wider metal as it stands, whereas a wider grid
# from the start moved the placement
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
set strap_width [expr {round(2.2 * $dbu)}]
set wide [expr {round(9.0 * $dbu)}]
set widened 0
set die [$block getDieArea]
# the straps under the partitions stand two microns apart and keep their
# width, and so does the lowest regular strap, which a 9 um width would
# bring within the 5 um that wide TopMetal2 needs of them (TM2.bR in the
# kit's DRC)
set south_limit [expr {[info exists south_straps] ? round(([lindex $core_margin 0] + $south_gap + 9.0) * $dbu) : [$die yMin]}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal || [$box getWireShapeType] ne "STRIPE"
          || [$box yMax] - [$box yMin] != $strap_width || [$box xMax] - [$box xMin] < 50 * $dbu} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle - $wide / 2 < [$die yMin] || $middle + $wide / 2 > [$die yMax] || $middle < $south_limit} {
        continue
      }
      odb::dbSBox_create $swire $top_metal [$box xMin] [expr {$middle - $wide / 2}] \
        [$box xMax] [expr {$middle + $wide / 2}] STRIPE
      incr widened
    }
  }
}
puts "TopMetal2 strap pieces widened: $widened"

# the straps along the south edge run to the east and west edges, where the
# chip feeds them; the grid ends each at its last via, up to 51 um inside
set reached 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal || [$box getWireShapeType] ne "STRIPE"
          || [$box yMax] - [$box yMin] != $strap_width || [$box xMax] - [$box xMin] < [$die dx] / 2
          || ([$box yMin] + [$box yMax]) / 2 >= $south_limit} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        odb::dbSBox_create $swire $top_metal [$die xMin] [$box yMin] [$die xMax] [$box yMax] STRIPE
        incr reached
      }
    }
  }
}
puts "TopMetal2 south straps run to the edges: $reached"
global_connect
check_placement -verbose
count_route_violations $out/reports/final_route_drc.rpt
check_antennas -report_file $out/reports/final_antennas.rpt
save_stage final
write_verilog $out/final.v

# timing on extracted wires
extract_for_timing
report_worst_slack -max -digits 3 > $out/reports/final_summary.rpt
report_worst_slack -min -digits 3 >> $out/reports/final_summary.rpt
report_tns -max -digits 3 >> $out/reports/final_summary.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
  > $out/reports/final_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_limits.rpt

# what the landing checks hold the layout to
set route_violations 0
set report [open $out/reports/final_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr route_violations
  }
}
close $report
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $out/reports/final_unconstrained.rpt
set unconstrained 0
set report [open $out/reports/final_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $line -> verb count]} {
    set unconstrained $count
  } elseif {[regexp {unconstrained} $line]} {
    puts "unread line of the constraint check: $line"
    set unconstrained -1
  }
}
close $report

set summary [open $out/final.txt w]
puts $summary "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "edge_diodes $edge_diodes"
puts $summary "route_violations $route_violations"
puts $summary "wiring_faults [count_wiring_faults]"
puts $summary "open_supply_pins $open_supplies"
puts $summary "unconstrained_endpoints $unconstrained"
close $summary
