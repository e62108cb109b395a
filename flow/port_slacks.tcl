# worst setup and hold slack of the paths from each input and to each output,
# one line a port and check, for comparing two timings of the same ports

proc write_port_slacks {path} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }

  set out [open $path w]
  puts $out "port\tdirection\tcheck\tslack_ns"
  set ports {}
  foreach object [get_ports *] {
    lappend ports [list [get_full_name $object] $object]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port object
    if {[lsearch -exact $clock_sources $port] >= 0} {
      continue
    }
    set direction [get_property $object direction]
    if {$direction ni {input output inout}} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $out [join [list $port $direction $check [expr {$worst eq "" ? "none" : [format %.4f $worst]}]] \t]
    }
  }
  close $out
}
