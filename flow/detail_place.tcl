source flow/setup.tcl
load_stage global

estimate_parasitics -placement
repair_design
source flow/region_buffers.tcl
detailed_placement

# the placer's and repair_design's buffers on wide nets (selects, resets) form
# chains of small cells whose delay swings with where the loads land; timing
# repair sizes and rebuilds them on the legal placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
source flow/region_buffers.tcl
detailed_placement
improve_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
file mkdir $out/reports
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
report_worst_slack -max -digits 3 > $out/reports/placed_summary.rpt
report_tns -max -digits 3 >> $out/reports/placed_summary.rpt
report_design_area >> $out/reports/placed_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $out/reports/placed_worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
  >> $out/reports/placed_worst_paths.rpt
report_checks -path_delay max -through $sram_outputs -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $out/reports/placed_sram_reads.rpt
report_checks -path_delay max -through $sram_outputs -group_path_count 4 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
  >> $out/reports/placed_sram_reads.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/placed_limits.rpt

set summary [open $out/placed.txt w]
puts $summary "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
set sram_path [lindex [find_timing_paths -through $sram_outputs -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $summary "sram_read_slack_ns [format %.3f [expr {[$sram_path slack] * 1e9}]]"

# cells and SRAMs over the core, the top's less its partitions
set cell_area 0.0
set cells 0
set macro_area 0.0
set partition_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $blocks} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary "cells $cells"
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary

save_stage placed
write_verilog $out/placed.v
