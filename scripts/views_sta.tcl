# a hand-off view timed in the static timer alone: worst slack at each port

foreach name {LIBS NETLIST TOP CONSTRAINTS SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source flow/port_slacks.tcl

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# constraints that choose reference registers by their clock arrival need the
# parasitics first; port loads set after them count only once they are read again
set ::clock_tree_built 1
if {$spef ne "" && [info exists ::env(SPEF_FIRST)] && $::env(SPEF_FIRST)} {
  read_spef $spef
}
read_sdc $::env(CONSTRAINTS)
if {$spef ne ""} {
  read_spef $spef

  # every driver with a load must have its parasitics; those without a load,
  # and those held constant, need none
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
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
    error "[llength $unannotated] loaded drivers have no parasitics in $spef, first [lindex $unannotated 0]"
  }
  puts "PASS parasitics [file tail $spef]: every loaded driver annotated ($count drivers without parasitics have no load or a constant)"
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_port_slacks $::env(SLACKS)
