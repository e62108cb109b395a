# logic between a hub pin and its first registers, both ways
proc hub_cone {bterm} {
  set found {}
  set pending [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [info exists taken($inst)]} {
        continue
      }
      set taken($inst) 1
      lappend found $inst
      if {[$master isSequential]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] == $forward && [$next getNet] ne "NULL" && [[$next getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $found
}

# hub strip: the hub pins' registers and their logic, the upstream read-out among them
set strip_cells {}
foreach bterm [$block getBTerms] {
  foreach pattern [concat {*}$hub_pin_patterns] {
    if {[string match $pattern [$bterm getName]]} {
      lappend strip_cells {*}[hub_cone $bterm]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block hub_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($hub_x * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round(($hub_x + $hub_width) * $dbu)}] \
  [expr {round(($y0 + $hub_strip) * $dbu)}]
set strip_group [odb::dbGroup_create $region hub_strip]
foreach inst [lsort -unique $strip_cells] {
  $strip_group addInst $inst
}

# a cell whose loads all stand in the strip joins them, such as the
# released-reset copy of the hub's registers, so that its wires stay there
set moved 1
set pulled 0
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set target ""
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set target none
        break
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        incr loads
        set group [[$load getInst] getGroup]
        if {$group eq "NULL" || [$group getName] ne "hub_strip"} {
          set target none
          break
        }
        set target $group
      }
      if {$target eq "none"} {
        break
      }
    }
    if {$loads && $target ne "" && $target ne "none"} {
      $target addInst $inst
      set moved 1
      incr pulled
    }
  }
}
puts "hub strip: [llength [$strip_group getInsts]] cells, $pulled of them for their loads"
