# cells that repair put inside a fence join it where they stand, since the
# detailed placer would else move every unfenced cell out of it
set fences {hub_strip}
set joined 0
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {$group eq "" || [$region getName] ni $fences} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area [$region getBoundaries] {
      if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
}
puts "fences: $joined cells of repair joined the fence they stand in"
