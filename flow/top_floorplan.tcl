set block [ord::get_db_block]

# partitions in port order, from the number in their names
set ports {}
foreach inst [instances_of $blocks] {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    error "partition [$inst getName] has no port number in its name"
  }
  lappend ports [list $number $inst]
}
set ports [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
if {[llength $ports] != 4} {
  error "expected four partitions, found [llength $ports]"
}
set port_master [[lindex $ports 0] getMaster]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]

# hub SRAM pairs, bottom to top
set pairs {}
foreach patterns $hub_pairs {
  set pair {}
  foreach pattern $patterns {
    set found {}
    foreach sram [instances_of $sram_macros] {
      if {[string match $pattern [$sram getName]]} {
        lappend found $sram
      }
    }
    if {[llength $found] != 1} {
      error "hub SRAM pattern $pattern matches [llength $found] instances"
    }
    lappend pair [lindex $found 0]
  }
  lappend pairs $pair
}
set sram_master [[lindex $pairs 0 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# outline: the hub column between ports 1 and 2, the band above all
set hub_width [snap [expr {$sram_width + 2 * $hub_lane}] 0.48]
# the channel is a limit, so it snaps down to the site grid
set channel [expr {floor($port_channel / 0.48 + 1e-9) * 0.48}]
set width [expr {4 * $port_width + 2 * $channel + $hub_width}]
set partition_area [expr {4 * $port_width * $port_height}]
set height [expr {$south_gap + $port_height + $band}]
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width [expr {$width + $margin_left + $margin_right}]
set die_height [expr {$height + $margin_bottom + $margin_top}]
if {$die_width * $die_height > $outline_limit} {
  error "die of [format %.0f [expr {$die_width * $die_height}]] um2 is over the outline limit of $outline_limit um2"
}
set stack_height [expr {3 * (2 * $sram_height + $hub_pair_channel) + 2 * $hub_pair_gap}]
if {$stack_height > $port_height - 100.0} {
  error "hub SRAM stack of $stack_height um does not fit the column of [expr {$port_height + $south_gap}] um"
}

# the core keeps a margin from the outline, so that the rails' via stacks and
# the wells of the edge rows stay inside it; every place below counts from
# the core's corner (x0, y0)
set x0 $margin_left
set y0 $margin_bottom
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]"
make_routing_tracks

# rows from the core's corner, whatever the margin: the floorplan keeps rows
# on whole row heights from the die's corner
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count [expr {round($height * $dbu) / [$site getHeight]}]
set row_sites [expr {round($width * $dbu) / [$site getWidth]}]
for {set index 0} {$index < $row_count} {incr index} {
  odb::dbRow_create $block ROW_$index $site [expr {round($x0 * $dbu)}] \
    [expr {round($y0 * $dbu) + $index * [$site getHeight]}] [expr {$index % 2 ? "MX" : "R0"}] \
    HORIZONTAL $row_sites [$site getWidth]
}

# partitions abut the south edge, all R0
set hub_x [expr {$x0 + 2 * $port_width + $channel}]
set port_x [list $x0 [expr {$x0 + $port_width + $channel}] [expr {$hub_x + $hub_width}] [expr {$hub_x + $hub_width + $port_width + $channel}]]
foreach port $ports x $port_x {
  place_macro -macro_name [$port getName] -location "$x [expr {$y0 + $south_gap}]" -orientation R0
  $port setPlacementStatus FIRM
  create_blockage -region "$x [expr {$y0 + $lane_row}] [expr {$x + $port_width}] [expr {$y0 + $south_gap}]"
}


# hub SRAMs: three facing pairs from the hub strip up, pins in the pair
# channel; the ground between the stack and the band takes the queue manager
# and the cell distribution, so that only the SRAMs' own buses cross the stack
set band_y [expr {$y0 + $south_gap + $port_height}]
set stack_bottom [expr {$y0 + $hub_strip + $hub_pair_gap}]
set stack_top [expr {$stack_bottom + $stack_height}]
set sram_x [expr {$hub_x + $hub_lane}]
set pair_y $stack_bottom
foreach pair $pairs {
  lassign $pair lower upper
  place_macro -macro_name [$lower getName] -location "$sram_x [snap $pair_y 0.01]" -orientation MX
  place_macro -macro_name [$upper getName] -location "$sram_x [snap [expr {$pair_y + $sram_height + $hub_pair_channel}] 0.01]" -orientation R0
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
  set pair_y [expr {$pair_y + 2 * $sram_height + $hub_pair_channel + $hub_pair_gap}]
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set read_halo 2.0
source flow/read_registers.tcl

# side lanes of the hub column are kept for the wires that cross the stack
create_blockage -region "$hub_x $stack_bottom [expr {$sram_x - 2.0}] $stack_top"
create_blockage -region "[expr {$sram_x + $sram_width + 2.0}] $stack_bottom [expr {$hub_x + $hub_width}] $stack_top"

# the channels between partitions take no cells: logic there could reach the
# band only across the partitions' own wiring
foreach x [list [expr {$x0 + $port_width}] [expr {$hub_x + $hub_width + $port_width}]] {
  create_blockage -region "$x $y0 [expr {$x + $channel}] $band_y"
}

source flow/top_regions.tcl

# lane pins under their partition's pins, in the same order
set placed_pins {}
foreach port $ports number {0 1 2 3} {
  foreach iterm [$port getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rx_data|rx_clk|tx_data|tx_clk)(.*)$} $pin -> group bit]} {
      continue
    }
    set name ${group}_$number$bit
    if {[$block findBTerm $name] eq "NULL"} {
      error "no top port $name for $pin of [$port getName]"
    }
    set box [$iterm getBBox]
    set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location "$x 0" -force_to_die_boundary
    lappend placed_pins $name

    # the lane row under the partition is the only row near the pin, so
    # repair leaves the net alone; the lane buffer goes in with the tree
    set_dont_touch [get_nets -of_objects [get_ports $name]]
  }

  # lane row: an exclusive fence that only the lane buffers join
  set dbu [$block getDbUnitsPerMicron]
  set box [$port getBBox]
  set region [odb::dbRegion_create $block lane_row_$number]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round($y0 * $dbu)}] [$box xMax] [expr {round(($y0 + $lane_row) * $dbu)}]
  odb::dbGroup_create $region lane_row_$number
}

# the lowest row runs the whole width, so that its rails under the partitions
# meet the grid in the channels and the hub column; cutting the rows round
# the macros had left none under the partitions
set row_y [expr {round($y0 * $dbu)}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    odb::dbRow_destroy $row
  }
}
odb::dbRow_create $block lane_row $site [expr {round($x0 * $dbu)}] $row_y R0 HORIZONTAL \
  [expr {round($width * $dbu) / [$site getWidth]}] [$site getWidth]

# ports of each name in a pin order, buses from the highest bit down
proc ordered_ports {names} {
  global block
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      error "pin order names $name, which is no port of $block"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# hub buses on the south edge of the hub column, west to east, at the widest
# pitch in whole tracks that fits
set hub_pins [ordered_ports $hub_pin_order]
set hub_pitch [expr {floor(($hub_width - 20.0) / ([llength $hub_pins] - 1) / 0.48) * 0.48}]
set pin_x [snap [expr {$hub_x + ($hub_width - $hub_pitch * ([llength $hub_pins] - 1)) / 2}] 0.48]
foreach name $hub_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location "$pin_x 0" -force_to_die_boundary
  set pin_x [expr {$pin_x + $hub_pitch}]
  lappend placed_pins $name
}

# the rest on the west edge of the band, north to south, the layers taken in turn
set west_pins [ordered_ports $west_pin_order]
set west_pitch [expr {floor(($band - 10.0) / ([llength $west_pins] - 1) / 0.42) * 0.42}]
set pin_y [expr {floor(($y0 + $height - 5.0) / 0.42) * 0.42}]
set layer_index 0
foreach name $west_pins {
  set layer [lindex $west_pin_layers [expr {$layer_index % [llength $west_pin_layers]}]]
  place_pin -pin_name $name -layer $layer -location "0 $pin_y" -force_to_die_boundary
  set pin_y [expr {$pin_y - $west_pitch}]
  incr layer_index
  lappend placed_pins $name
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] is in no pin order"
  }
}

set free_area [expr {$width * $height - $partition_area}]
set size_report [list width_um $width height_um $height band_um $band hub_width_um $hub_width \
  partition_um "$port_width x $port_height" stack_bottom_um [format %.1f $stack_bottom] \
  area_mm2 [format %.3f [expr {$die_width * $die_height / 1e6}]] aspect [format %.2f [expr {$die_width / $die_height}]] \
  utilization_now [format %.3f [expr {($cell_area + $macro_area) / $free_area}]] \
  utilization_grown [format %.3f [expr {($cell_area * $growth + $macro_area) / $free_area}]]]
