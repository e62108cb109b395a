proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set libraries [need LIBS]
foreach library $libraries {
  read_liberty $library
}
read_db [need DATABASE]
read_sdc [need SDC]

# standard cells, SRAMs and hardened partitions
set standard [file normalize [lindex $libraries 0]]
set kind [dict create]
set macros {}
foreach cell [get_cells -hierarchical *] {
  set model [get_property $cell liberty_cell]
  if {$model eq "" || $model eq "NULL"} {
    dict set kind $cell none
  } elseif {[file normalize [get_property [get_property $model library] filename]] eq $standard} {
    dict set kind $cell standard
  } elseif {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    dict set kind $cell sram
    lappend macros $cell
  } else {
    dict set kind $cell block
    lappend macros $cell
  }
}

# the power session's copies of the macro models time each clock-to-output
# arc as combinational, which would carry the clock on into the read data;
# the macros end the clock tree, so their arcs are disabled here
if {[llength $macros]} {
  set_disable_timing $macros
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers $cell 1
}

# an instance with a clock on any output is in the clock network: tree
# buffers and inverters, clock gates and muxes, and a register only if it
# divides a clock
set rows [open [need OUT] w]
puts $rows "instance\tcell\tgroup"
set counts [dict create]
dict for {cell group} $kind {
  if {$group eq "standard"} {
    set group other
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set group clock
        break
      }
    }
    if {$group eq "other" && [dict exists $registers $cell]} {
      set group register
    }
  }
  dict incr counts $group
  puts $rows [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] $group] \t]
}
close $rows

dict for {group count} $counts {
  puts "GROUP $group $count"
}
puts "GROUPS WRITTEN"
