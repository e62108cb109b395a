source flow/setup.tcl
read_physical
read_timing
read_verilog $netlist
link_design $level
read_constraints

set block [ord::get_db_block]

# standard cell area, with every flop at its scan twin's size
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# area for the cells once the clock tree and repair have grown them, and for
# the level's macros, at the sizing utilization (partitions of the top excluded)
set macro_area 0.0
foreach inst [instances_of $sram_macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set needed_area [expr {($cell_area * $growth + $macro_area) / $sizing_utilization}]

proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# outline, macros, pins and keep-outs of the level
source $floorplan_script

# routing layers
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set sizes [open $out/size.txt w]
puts $sizes "cell_area_um2 [format %.0f $cell_area]"
puts $sizes "flops $flop_count"
puts $sizes "needed_area_um2 [format %.0f $needed_area]"
foreach {name value} $size_report {
  puts $sizes "$name $value"
}
close $sizes

save_stage floorplan
