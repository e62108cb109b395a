# stand-alone constraints of one mode at one corner: the project's
# constraints read in the static timer on the routed netlist with that
# corner's libraries and extracted wires, as sign-off times them, and
# written out with plain values
#
# The layout tool reads the clock arrivals about 5 ps earlier than the static
# timer at the slow corner and chose other reference registers, so these
# files are written here. With the corners extracted apart, no one register
# lies within a few ps of the mean at all three, so each corner has its own.

foreach name {LIBS NETLIST TOP SPEF CONSTRAINTS MODE CORNER WRITTEN SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $top
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(CONSTRAINTS)
write_sdc -no_timestamp -digits 4 $::env(WRITTEN)

# clock arrival at a register pin, midway between early and late
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cannot read the arrival of $clock at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

set written [open $::env(WRITTEN)]
set body [read $written]
close $written
set references [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  dict set references $clock $pin
}

set sdc [open $::env(SDC_OUT) w]
puts $sdc "# $top, [expr {$mode eq "func" ? "functional" : "scan shift"}] mode, $corner corner: [file tail $::env(CONSTRAINTS)]"
puts $sdc "# of the project, which gives the reason for each exception, as read on the"
puts $sdc "# routed netlist with propagated clocks and this corner's extracted wires,"
puts $sdc "# and written out with plain values"
puts $sdc "#"
if {[dict size $references]} {
  puts $sdc "# port budgets count from the clock's arrival at the register named by"
  puts $sdc "# -reference_pin, the one nearest the mean arrival at the clock's registers"
  puts $sdc "# at this corner; arrivals in ns, midway between early and late:"
  dict for {clock pin} $references {
    puts $sdc [format "#   %s mean %.4f, at %s %.4f" $clock [mean_clock_arrival $clock] $pin [pin_arrival $pin $clock]]
  }
} else {
  puts $sdc "# no port budget counts from a register: every budget counts from its clock's pin"
}
puts $sdc ""

# the driving cell names no library, so that any corner's cells serve
set statements 0
foreach line [split $body "\n"] {
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $sdc $line
  incr statements
}
close $sdc
puts "stand-alone constraints $::env(SDC_OUT): $statements lines, [dict size $references] reference registers"
