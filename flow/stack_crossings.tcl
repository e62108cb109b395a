source flow/setup.tcl
read_physical
read_db $out/placed.odb

set block [ord::get_db_block]

# hub SRAM stack, bottom to top, and the column that holds it
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [instances_of $sram_macros]]
if {![llength $srams]} {
  error "no SRAMs of $sram_macros in $level"
}
set column_low [[[lindex $srams 0] getBBox] xMin]
set column_high [[[lindex $srams 0] getBBox] xMax]
foreach sram $srams {
  set count([$sram getName]) 0
}

# a net crosses an SRAM when it has pins below and above it and spans the
# column; each buffered segment is a net of its own, and is counted under the
# units that drive and load it through the buffers of repair
proc unit_of {inst} {
  return [lindex [split [$inst getName] .] 0]
}

proc is_repair {inst} {
  return [regexp {^(rebuffer|max_length|load_slew|wire|split|max_cap)\d+$} [$inst getName]]
}

proc net_source {net {want unit}} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
    }
    if {![is_repair $driver]} {
      return [expr {$want eq "unit" ? [unit_of $driver] : [$driver getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [unit_of $driver]
    }
    set net [$input getNet]
  }
  return deep
}

proc net_sinks {net} {
  set found {}
  set pending [list $net]
  set seen 0
  while {[llength $pending] && $seen < 2000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr seen
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found port 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repair $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        dict set found [unit_of $inst] 1
      }
    }
  }
  return [lsort [dict keys $found]]
}

proc net_group {net} {
  set sinks [net_sinks $net]
  if {[llength $sinks] > 3} {
    set sinks [concat [lrange $sinks 0 2] ...]
  }
  return "[net_source $net] -> [join $sinks ,]"
}

set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  if {$x_high < $column_low || $x_low > $column_high} {
    continue
  }
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set group ""
  foreach sram $srams {
    set box [$sram getBBox]
    if {$y_low < [$box yMin] && $y_high > [$box yMax]} {
      incr count([$sram getName])
      dict set signals([$sram getName]) [net_source $net instance] 1
      if {$group eq ""} {
        set group [net_group $net]
        incr nets
      }
      dict incr by_group($group) [$sram getName]
    }
  }
}

file mkdir $out/reports
set report [open $out/reports/stack_crossings.rpt w]
puts $report "sram bottom_um top_um nets signals"
foreach sram $srams {
  set box [$sram getBBox]
  set sources [expr {[info exists signals([$sram getName])] ? [dict size $signals([$sram getName])] : 0}]
  puts $report [format "%s %.1f %.1f %d %d" [$sram getName] [um [$box yMin]] [um [$box yMax]] $count([$sram getName]) $sources]
}
puts $report "\nnets: buffered segments counted one by one; signals: their drivers ahead of the buffers of repair"

puts $report "\nnets crossing at least one SRAM: $nets\n"
puts $report "by driver, SRAMs crossed bottom to top"
set rows {}
foreach group [array names by_group] {
  set counts [lmap sram $srams {expr {[dict exists $by_group($group) [$sram getName]] ? [dict get $by_group($group) [$sram getName]] : 0}}]
  lappend rows [list $group [tcl::mathop::+ {*}$counts] $counts]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row group total counts
  puts $report [format "%-60s %s" $group $counts]
}
close $report
