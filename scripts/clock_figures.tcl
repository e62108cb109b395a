source scripts/flat_design.tcl

if {$mode ne "func" || $clocks ne "propagated"} {
  error "clock figures need functional mode and the clock tree"
}
set out [need OUT]
file mkdir $out
set rows [open $out/clock_figures.$corner.tsv w]
puts $rows "# top parasitics $top_spef, partition parasitics $port_spef"

proc owner {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# every sink: register and SRAM clock pins, latest and earliest arrival
# after the source edge
set clock_names {core_clk axil_clk}
foreach instance $instances {
  lappend clock_names rx_clk_[string range $instance end end]
}
foreach name $clock_names {
  set clock [get_clocks $name]
  lassign [$clock waveform] rise fall
  set count 0
  foreach {edge option time} [list rise -rise_clock $rise fall -fall_clock $fall] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      # the register list ignores case analysis, so a sink counts only where
      # the timer sees this clock, and alone, since arrivals are per pin
      set reaching [lmap other [get_property $pin clocks] {get_name $other}]
      if {$name ni $reaching} continue
      if {[llength $reaching] != 1} {
        error "[get_full_name $pin]: reached by [join $reaching {, }]"
      }
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "[get_full_name $pin]: no $name arrival"
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set kind [expr {[string match RM_IHPSG13_* $cell] ? "macro" : "register"}]
      set full [get_full_name $pin]
      puts $rows [join [list sink $corner $name [owner $full] $kind $full \
        [format %.4f [expr {$late - $time}]] [format %.4f [expr {$early - $time}]]] \t]
      incr count
    }
  }
  if {!$count} {
    error "$name reaches no register"
  }
}

# partition clock pins
# a hierarchical pin has no arrival of its own, so the cells that the pin's
# net drives inside the partition stand for it, and their wire from the pin
# counts as the top's
foreach instance $instances {
  set lane [string range $instance end end]
  foreach {pin name} [list core_clk core_clk rx_clk rx_clk_$lane] {
    set late {}
    set early {}
    foreach load [get_pins -of_objects [get_nets $instance/$pin] -filter "direction == input"] {
      if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]]} continue
      set value [get_property $load arrival_max_rise]
      if {[string is double -strict $value]} {
        lappend late $value
        lappend early [get_property $load arrival_min_rise]
      }
    }
    if {![llength $late]} {
      error "$instance/$pin: no clock arrival inside the partition"
    }
    puts $rows [join [list pin $corner $name $instance $pin $instance/$pin \
      [format %.4f [tcl::mathfunc::min {*}$late]] [format %.4f [tcl::mathfunc::min {*}$early]]] \t]
  }
}
close $rows
