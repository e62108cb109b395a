# a block's abstract as the layout tool reads it: outline, pin shapes and
# obstructed layers, one line each, in microns

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster $::env(LEVEL)]
if {$master eq "NULL"} {
  error "$::env(LEF) holds no macro $::env(LEVEL)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set dump [open $::env(DUMP) w]
puts $dump "size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump "pin [$mterm getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $dump "obstruction [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $dump
