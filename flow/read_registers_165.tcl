# read registers of each SRAM go into a strip of the channel beside its pins,
# since the read leaves no time for wire between pin and register; the router
# keeps a region for its own cells alone, so the strip is four rows deep, or
# as deep as the level's read_strip_rows
if {![info exists read_strip_rows]} {
  set read_strip_rows 4
}
set read_depth [expr {$read_halo + $read_strip_rows * 3.78}]
set flop_masters [concat [dict keys $scan_twin] [dict values $scan_twin]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach sram [instances_of $sram_macros] {
  set box [$sram getBBox]
  set registers {}
  set pin_y 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_y [[$iterm getBBox] yMin]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $flop_masters} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    continue
  }
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set low [$box yMax]
    set high [expr {[$box yMax] + int($read_depth * $dbu)}]
  } else {
    set low [expr {[$box yMin] - int($read_depth * $dbu)}]
    set high [$box yMin]
  }
  set name "read_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts "read registers: [llength $registers] beside [$sram getName]"
}
