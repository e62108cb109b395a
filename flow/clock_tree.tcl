source flow/setup.tcl
load_stage placed
set block [ord::get_db_block]

# constants
# placement repair buffered some tie nets, which it does not time, and one
# weak buffer then drove several tie-off pins across the partition at up to
# 1.9 ns of slew; the buffers go and each load gets a tie cell beside it
set tie_buffers {}
set reached [instances_of {sg13g2_tiehi sg13g2_tielo}]
while {[llength $reached]} {
  set next {}
  foreach inst $reached {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend tie_buffers [$cell getName]
          lappend next $cell
        }
      }
    }
  }
  set reached $next
}
puts "buffers on tie nets: [llength $tie_buffers]"
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# ports
# each switching port meets a buffer of its own before any logic
buffer_ports
detailed_placement
check_placement -verbose

# each SRAM's clock pin stays off the tree and joins the leaf of its read
# registers afterwards, so that the read path sees no skew between the two
set sram_clocks {}
foreach sram [instances_of $sram_macros] {
  set group [$block findGroup "read_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"]
  if {$group eq "NULL" || ![llength [$group getInsts]]} {
    error "no read registers for [$sram getName]"
  }
  foreach pin $sram_clock_pins {
    set iterm [$sram findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm disconnect
    lappend sram_clocks [list $iterm [$group getInsts]]
  }
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# a leaf with room left, since the two SRAMs of a pair may share one
foreach entry $sram_clocks {
  lassign $entry iterm registers
  set joined 0
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    set loads [llength [lmap load [$net getITerms] {if {[$load isOutputSignal]} continue; set load}]]
    if {$loads < 8} {
      $iterm connect $net
      set joined 1
      break
    }
  }
  if {!$joined} {
    error "no leaf of its read registers has room for [[$iterm getInst] getName]"
  }
}

# port budgets follow the tree: the constraints are read again once it stands
set ::clock_tree_built 1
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
