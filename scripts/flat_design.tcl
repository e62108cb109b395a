# the flat design of one mode and corner, for the flat checks

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

set mode [need MODE]
set corner [need CORNER]
set clocks [need CLOCKS]
set instances {u_port_0 u_port_1 u_port_2 u_port_3}
if {$mode ni {func shift} || $corner ni {slow fast} || $clocks ni {propagated ideal}} {
  error "MODE func|shift, CORNER slow|fast and CLOCKS propagated|ideal, not $mode $corner $clocks"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# libraries, one corner per session
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}

# netlists
read_verilog [need_file PORT_NETLIST]
read_verilog [need_file TOP_NETLIST]
link_design marinduque_llr
foreach instance $instances {
  if {[get_property [get_cells $instance] ref_name] ne "llr_port"} {
    error "$instance is not a copy of llr_port"
  }
}

# parasitics
set top_spef [need_file TOP_SPEF]
set port_spef [need_file PORT_SPEF]
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $port_spef
}

# constraints
# the layout's clock tree is timed as built; before it is built the clocks
# stay ideal and the port budgets count from the clock pins
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/marinduque_llr.$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# partition crossings
# the top's constraints see each partition only at its pins, so the bounds
# that the partition's own functional constraints put on its receive FIFO,
# its reset synchronizers and its lockup latches are set again on every copy,
# with the lane's own receive clock
if {$mode eq "func"} {
  foreach instance $instances {
    set lane [string range $instance end end]
    set sync_inputs [get_pins $instance/*stage1*/D]
    foreach stage [get_cells $instance/*stage2*] {
      regsub {stage2[^.]*$} [get_full_name $stage] {stage*} siblings
      lappend sync_inputs {*}[get_pins -quiet $siblings/RESET_B]
    }
    set storage [get_cells $instance/*storage*]
    if {![llength $sync_inputs] || ![llength $storage]} {
      error "$instance: no synchronizer inputs or FIFO entries found"
    }
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to $sync_inputs
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to $sync_inputs
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
    set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs
    set_max_delay 6.0 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
    set_false_path -hold -from $storage -to [get_clocks core_clk]
    set lockups [get_pins -quiet $instance/scan_lockup_*/Q]
    if {[llength $lockups]} {
      set_max_delay 6.0 -ignore_clock_latency -through $lockups
      set_false_path -hold -through $lockups
    }
  }
}

# annotation
# drivers without loads, and nets held constant by a tie cell, need no
# parasitics; any other driver without them stops the session
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set pin [lindex $pin 0]
  if {[sta::object_type $pin] eq "Pin" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}
