source flow/setup.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set views $::env(VIEWS)
set check $::env(CHECK)
file mkdir $views $check

# abstract: supply pins and obstructions are rewritten after it
if {$view eq "lef"} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $check/$level.raw.lef
  exit
}

# netlist as the database holds it, to be compared with the routed netlist
if {$view eq "netlist"} {
  read_db $out/final.odb
  write_verilog $check/$level.database.v
  exit
}

# parasitics of one corner, extracted as for the partition's timing views,
# with that corner's libraries and rules loaded
if {$view eq "spef"} {
  set ::clock_tree_built 1
  load_stage final
  extract_parasitics -ext_model_file $rules
  write_spef $views/${level}_$corner.spef
  exit
}

if {$view ne "sdc"} {
  error "VIEW is lef, netlist, spef or sdc, not $view"
}

# stand-alone constraints of one mode: the project's constraints read on the
# routed layout with every corner loaded, so that each port budget keeps the
# reference register that lies nearest the mean clock arrival at all corners
set mode $::env(MODE)
set corners {slow typ fast}
define_corners {*}$corners
foreach name $corners {
  read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cell_corner($name).lib
  foreach macro $sram_macros {
    read_liberty -corner $name $sram_dir/lib/${macro}_$sram_corner($name).lib
  }
  foreach block $blocks {
    read_liberty -corner $name $block_dir/$block/abstract_$name.lib
  }
}
read_db $out/final.odb
foreach name $corners {
  read_spef -corner $name $views/${level}_$name.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp -digits 4 $check/$level.$mode.written.sdc

# clock arrival at a register pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cannot read the arrival of $clock at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

set written [open $check/$level.$mode.written.sdc]
set body [read $written]
close $written
set references [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  dict set references $clock $pin
}

set sdc [open $views/$level.$mode.sdc w]
puts $sdc "# $level, [expr {$mode eq "func" ? "functional" : "scan shift"}] mode: constraints/$level.$mode.sdc, which gives the"
puts $sdc "# reason for each exception, as read on the routed layout with propagated"
puts $sdc "# clocks and written out with plain values"
puts $sdc "#"
if {[dict size $references]} {
  puts $sdc "# port budgets count from the clock's arrival at the register named by"
  puts $sdc "# -reference_pin, the one nearest the mean arrival at the clock's registers"
  puts $sdc "# at every corner; arrivals in ns, midway between early and late, with the"
  puts $sdc "# extracted wires of this layout:"
  dict for {clock pin} $references {
    set means [lmap name $corners {format "%s %.3f" $name [mean_clock_arrival $clock $name]}]
    set pins [lmap name $corners {format "%s %.3f" $name [pin_arrival $pin $clock $name]}]
    puts $sdc "#   $clock mean: [join $means {, }]"
    puts $sdc "#   $clock at $pin: [join $pins {, }]"
  }
} else {
  puts $sdc "# no port budget counts from a register: every budget counts from its clock's pin"
}
puts $sdc ""

# the driving cell names no library, so that any corner's cells serve
foreach line [split $body "\n"] {
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $sdc $line
}
close $sdc
