source flow/base/top_regions.tcl

# whole modules in the strip
# the hub ingress's share credits stand one register behind the hub pins'
# first registers, so the hub's cone leaves them out; at 165 MHz they settled
# in the channel above the lowest SRAM, and their loop through the port
# ready registers in the strip crossed that SRAM twice. The registers of the
# modules that strip_modules names join the strip with the logic in front of
# their data inputs back to the next registers.
set joined 0
set pending {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $strip_modules {
    if {[string match $pattern [$inst getName]]} {
      $strip_group addInst $inst
      incr joined
      lappend pending $inst
      break
    }
  }
}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || [$source getGroup] ne "NULL" || [[$source getMaster] isBlock]
          || [[$source getMaster] isSequential]} {
        continue
      }
      $strip_group addInst $source
      incr joined
      lappend pending $source
    }
  }
}
puts "hub strip: $joined cells of [join $strip_modules {, }] and their input logic joined, [llength [$strip_group getInsts]] in all"
