set block [ord::get_db_block]
set scan_masters [dict values $scan_twin]
set clock_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_dlygate*}
set clock_inputs {A CLK}

# clock root of a flop: through buffers, inverters and gates up to a port or a clock mux
proc clock_root {flop} {
  global clock_cells clock_inputs
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    set through 0
    foreach pattern $clock_cells {
      if {[string match $pattern $master]} {
        set through 1
      }
    }
    if {!$through} {
      return [$driver getName]
    }
    foreach pin $clock_inputs {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
}

# flops by clock tree
set trees [dict create]
foreach flop [instances_of $scan_masters] {
  dict lappend trees [clock_root $flop] $flop
}
set roots [lsort -command {apply {{a b} {
  upvar #0 trees trees
  expr {[llength [dict get $trees $a]] - [llength [dict get $trees $b]]}
}}} [dict keys $trees]]
foreach root $roots {
  puts "scan: tree $root has [llength [dict get $trees $root]] flops"
}

# equal chains: the smaller trees whole into the first chains, the largest
# tree split by x, so that few chains change trees
set chain_count [llength $scan_chains]
set total [llength [instances_of $scan_masters]]
set chain_length [expr {int(ceil($total / double($chain_count)))}]
set largest [lindex $roots end]
set members [lrepeat $chain_count {}]
set index 0
foreach root [lrange $roots 0 end-1] {
  foreach flop [dict get $trees $root] {
    while {[llength [lindex $members $index]] >= $chain_length} {
      incr index
    }
    lset members $index end+1 [list $flop $root]
  }
}
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $trees $largest]]
foreach flop $by_x {
  while {[llength [lindex $members $index]] >= $chain_length} {
    incr index
  }
  lset members $index end+1 [list $flop $largest]
}

# within a chain: down the west half of its share of the largest tree, through
# the smaller trees, and up the east half, in 20 um bands, so that the chain
# starts and ends by the scan pins on the north edge
proc serpentine {a b} {
  lassign [[lindex $a 0] getLocation] ax ay
  lassign [[lindex $b 0] getLocation] bx by
  set band_a [expr {$ay / 20000}]
  set band_b [expr {$by / 20000}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  if {$band_a % 2} {
    return [expr {$bx - $ax}]
  }
  return [expr {$ax - $bx}]
}
set chain_members {}
foreach list $members {
  set main {}
  set others {}
  foreach member $list {
    if {[lindex $member 1] eq $largest} {
      lappend main $member
    } else {
      lappend others $member
    }
  }
  set main [lsort -command {apply {{a b} {expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} $main]
  set half [expr {[llength $main] / 2}]
  set ordered [lreverse [lsort -command serpentine [lrange $main 0 [expr {$half - 1}]]]]
  foreach root $roots {
    set part {}
    foreach member $others {
      if {[lindex $member 1] eq $root} {
        lappend part $member
      }
    }
    lappend ordered {*}[lsort -command serpentine $part]
  }
  lappend ordered {*}[lsort -command serpentine [lrange $main $half end]]
  lappend chain_members $ordered
}

# a synchronizer's first stage is followed by the flop that it feeds, so that
# its output reaches no other scan input
set moves 0
for {set chain 0} {$chain < [llength $chain_members]} {incr chain} {
  for {set i 0} {$i < [llength [lindex $chain_members $chain]]} {incr i} {
    set stage [lindex $chain_members $chain $i 0]
    if {![string match $sync_first_stage [$stage getName]]} {
      continue
    }
    set next ""
    set nets [list [[$stage findITerm Q] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "D" && [$master getName] in $scan_masters} {
          lappend next [$load getInst]
        } elseif {[string match sg13g2_buf_* [$master getName]] && [[$load getMTerm] getName] eq "A"} {
          # placement may buffer the wire between two stages
          lappend nets [[[$load getInst] findITerm X] getNet]
        }
      }
    }
    if {[llength $next] != 1} {
      error "synchronizer stage [$stage getName] feeds [llength $next] flops"
    }
    for {set other 0} {$other < [llength $chain_members]} {incr other} {
      set j [lsearch -exact -index 0 [lindex $chain_members $other] $next]
      if {$j >= 0} {
        break
      }
    }
    if {$other == $chain && $j == $i + 1} {
      continue
    }
    set member [lindex $chain_members $other $j]
    lset chain_members $other [lreplace [lindex $chain_members $other] $j $j]
    if {$other == $chain && $j < $i} {
      incr i -1
    }
    lset chain_members $chain [linsert [lindex $chain_members $chain] [expr {$i + 1}] $member]
    incr moves
  }
}
puts "scan: $moves second stages moved behind their first"

set lockups 0
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no scan port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_chain"]
    $port connect $net
  }
  return $net
}

set report [open $out/chains.txt w]
foreach chain $scan_chains members $chain_members {
  lassign $chain input_name output_name

  # a chain never ends on a synchronizer's first stage
  set last [lindex $members end 0]
  if {[string match $sync_first_stage [$last getName]]} {
    for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $sync_first_stage [[lindex $members $i 0] getName]]} {
        set moved [lindex $members $i]
        set members [linsert [lreplace $members $i $i] end $moved]
        break
      }
    }
  }

  set previous_net [port_net $block $input_name]
  set previous_root ""
  set previous_flop ""
  foreach member $members {
    lassign $member flop root

    # lockup latch, open while the launching clock is low, where the chain changes trees
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_${lockups}_hi"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_flop getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockups
    }

    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous_net [$output getNet]
    set previous_root $root
    set previous_flop $flop
    puts $report "$output_name [$flop getName] $root"
  }

  # the chain's last flop drives the scan output; the old driver goes if nothing else reads it
  set port [$block findBTerm $output_name]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![$driver isPlaced] || [[$driver getMaster] getName] in $scan_masters} {
      break
    }
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    if {$next_net ne "NULL" && ([llength [$next_net getITerms]] > 0 || [llength [$next_net getBTerms]] > 0)} {
      set old_net "NULL"
    } else {
      set old_net $next_net
    }
  }
  puts "scan: chain $output_name from $input_name has [llength $members] flops"
}
close $report
puts "scan: $lockups lockup latches"
global_connect
