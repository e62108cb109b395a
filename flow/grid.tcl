source flow/setup.tcl
load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1 and the level's straps
if {[llength $grid_pin_layers]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_reach [expr {[info exists straps_to_boundary] && $straps_to_boundary ? "-extend_to_boundary" : ""}]
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$strap_reach
}
# supply straps along the south edge, under the partitions: the rows there
# reach the grid through them, since the straps above stop at the partitions
if {[info exists south_straps]} {
  lassign $south_straps layer width spacing offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -offset $offset \
    -pitch [expr {2 * ($width + $spacing)}] -number_of_straps 2 -starts_with POWER
}
foreach layers $grid_connects {
  add_pdn_connect -grid core -layers $layers
}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_macros -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 pins meet the TopMetal2 straps
foreach block $blocks {
  define_pdn_grid -name $block -macro -cells $block
  add_pdn_connect -grid $block -layers {TopMetal1 TopMetal2}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage grid
