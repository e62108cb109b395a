source flow/setup.tcl
load_stage grid

set block [ord::get_db_block]

# scan enable net, made when synthesis left the port unconnected
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no port $scan_enable_port in $level"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# every flop becomes its scan twin in place
set swapped 0
foreach inst [instances_of [dict keys $scan_twin]] {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net

  # the flop shifts its own output until the chains are stitched
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

global_connect
set plain [llength [instances_of [dict keys $scan_twin]]]
if {$plain} {
  error "$plain flops left without scan"
}
save_stage scan
