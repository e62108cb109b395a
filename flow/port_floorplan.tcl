set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $sram_macros]]
if {[llength $banks] != 4} {
  error "expected four replay banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# outline: the bank column and the logic strip beside it, as tall as the area needs
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_width [expr {$bank_x + $bank_width + $logic_width}]
set core_height [expr {$needed_area / $core_width}]
set width [expr {[snap $core_width 0.48] + $margin_left + $margin_right}]
set height [expr {[snap $core_height 3.78] + $margin_bottom + $margin_top}]

initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
  -core_area "$margin_left $margin_bottom [expr {$width - $margin_right}] [expr {$height - $margin_top}]"
make_routing_tracks

# replay banks: lower bank of each pair mirrored so that both face the channel
set column_height [expr {4 * $bank_height + 2 * $bank_channel + $bank_pair_gap}]
set column_y [snap [expr {($height - $column_height) / 2}] 0.42]
set bank_y [list \
  $column_y \
  [expr {$column_y + $bank_height + $bank_channel}] \
  [expr {$column_y + 2 * $bank_height + $bank_channel + $bank_pair_gap}] \
  [expr {$column_y + 3 * $bank_height + 2 * $bank_channel + $bank_pair_gap}]]
foreach bank $banks y $bank_y orient {MX R0 MX R0} {
  place_macro -macro_name [$bank getName] -location "$bank_x [snap $y 0.01]" -orientation $orient
  $bank setPlacementStatus FIRM
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
set read_halo $bank_halo
source flow/read_registers.tcl

# keep-outs: the channel mouths stay clear for the wires of the bank pins
# partial blockages act as full ones in global placement here, so the channels
# themselves stay open and the read registers settle at their pins
set column_east [expr {$bank_x + $bank_width}]
foreach low {0 2} {
  set channel_bottom [expr {[lindex $bank_y $low] + $bank_height + $bank_halo}]
  set channel_top [expr {[lindex $bank_y [expr {$low + 1}]] - $bank_halo}]
  create_blockage -region "$column_east $channel_bottom [expr {$column_east + $bank_mouth}] $channel_top"
}
create_blockage -region "$margin_left $column_y $bank_x [expr {$column_y + $column_height}]"

# lane pins at the middle of the south edge, in order
set block [ord::get_db_block]
set lane_span [expr {([llength $lane_pins] - 1) * $lane_pin_pitch}]
set pin_x [snap [expr {($width - $lane_span) / 2}] 0.48]
foreach pin $lane_pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "lane pin $pin is not a port of $level"
  }
  place_pin -pin_name $pin -layer $pin_layer_vertical -location "$pin_x 0" -force_to_die_boundary
  set pin_x [expr {$pin_x + $lane_pin_pitch}]
}

# every other pin on the north edge
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $lane_pins $name] >= 0} {
    continue
  }
  set matched 0
  foreach pattern $north_pin_patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    error "port $name has no edge in the floorplan"
  }
  lappend north_pins $name
}
lassign $north_pin_span span_west span_east
set_io_pin_constraint -pin_names $north_pins \
  -region "top:[snap [expr {$width * $span_west}] 0.48]-[expr {floor($width * $span_east / 0.48) * 0.48}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10

set core_area [expr {($width - $margin_left - $margin_right) * ($height - $margin_bottom - $margin_top)}]
set size_report [list width_um $width height_um $height macro_area_um2 [format %.0f $macro_area] \
  utilization_now [format %.3f [expr {($cell_area + $macro_area) / $core_area}]] \
  utilization_grown [format %.3f [expr {($cell_area * $growth + $macro_area) / $core_area}]]]
